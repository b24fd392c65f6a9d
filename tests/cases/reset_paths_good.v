// reset_paths_fault.v with both reset edges taken through the synchronizer stages on the clock
module amr (clk_acq, rst_acq_n, clk_cfg, rst_cfg_n, test_mode, cap_valid, rd0_valid, rd1_valid, axi_awvalid,
  axi_awready);
  input clk_acq;
  input rst_acq_n;
  input clk_cfg;
  input rst_cfg_n;
  input test_mode;
  input cap_valid;
  output rd0_valid;
  output rd1_valid;
  input axi_awvalid;
  output axi_awready;

  wire high;
  wire acq_rst_n;
  wire cfg_rst_n;
  wire \u_acq_reset.stage_1 ;
  wire \u_acq_reset.stage_2 ;
  wire \u_cfg_reset.stage_1 ;
  wire \u_cfg_reset.stage_2 ;
  wire \u_config_regs.u_acq_reset_sync.stage_1 ;
  wire \u_config_regs.acq_reset_n_seen ;
  wire \u_config_regs.write_ready ;
  wire \u_config_regs.write_take ;
  wire \u_config_regs.config_start ;
  wire \u_capture_writer.take ;
  wire \u_capture_writer.granule_valid ;

  sg13g2_tiehi _00_ (.L_HI(high));

  // clk_acq reset
  sg13g2_dfrbpq_1 \u_acq_reset.stage_1$_DFF_P_  (.CLK(clk_acq), .D(rst_acq_n), .Q(\u_acq_reset.stage_1 ), .RESET_B(high));
  sg13g2_dfrbpq_1 \u_acq_reset.stage_2$_DFF_P_  (.CLK(clk_acq), .D(\u_acq_reset.stage_1 ), .Q(\u_acq_reset.stage_2 ), .RESET_B(high));
  sg13g2_mux2_1 _01_ (.A0(\u_acq_reset.stage_2 ), .A1(rst_acq_n), .S(test_mode), .X(acq_rst_n));

  // clk_cfg reset
  sg13g2_dfrbpq_1 \u_cfg_reset.stage_1$_DFF_P_  (.CLK(clk_cfg), .D(rst_cfg_n), .Q(\u_cfg_reset.stage_1 ), .RESET_B(high));
  sg13g2_dfrbpq_1 \u_cfg_reset.stage_2$_DFF_P_  (.CLK(clk_cfg), .D(\u_cfg_reset.stage_1 ), .Q(\u_cfg_reset.stage_2 ), .RESET_B(high));
  sg13g2_mux2_1 _02_ (.A0(\u_cfg_reset.stage_2 ), .A1(rst_cfg_n), .S(test_mode), .X(cfg_rst_n));

  // clk_acq reset as seen on clk_cfg
  sg13g2_dfrbpq_1 \u_config_regs.u_acq_reset_sync.stage_1$_DFF_P_  (.CLK(clk_cfg), .D(rst_acq_n), .Q(\u_config_regs.u_acq_reset_sync.stage_1 ), .RESET_B(high));
  sg13g2_dfrbpq_1 \u_config_regs.u_acq_reset_sync.data_out$_DFF_P_  (.CLK(clk_cfg), .D(\u_config_regs.u_acq_reset_sync.stage_1 ), .Q(\u_config_regs.acq_reset_n_seen ), .RESET_B(high));

  // capture
  sg13g2_and2_1 _03_ (.A(cap_valid), .B(acq_rst_n), .X(\u_capture_writer.take ));
  sg13g2_dfrbpq_1 \u_capture_writer.granule_valid$_DFF_P_  (.CLK(clk_acq), .D(\u_capture_writer.take ), .Q(\u_capture_writer.granule_valid ), .RESET_B(high));
  sg13g2_dfrbpq_1 \u_capture_writer.running$_DFF_PN0_  (.CLK(clk_acq), .D(cap_valid), .Q(rd0_valid), .RESET_B(acq_rst_n));

  // start seen on clk_acq
  sg13g2_dfrbpq_1 \u_ring_control.start_seen$_DFF_P_  (.CLK(clk_acq), .D(\u_config_regs.config_start ), .Q(rd1_valid), .RESET_B(high));

  // configuration port
  sg13g2_dfrbpq_1 \u_config_regs.write_ready$_DFF_P_  (.CLK(clk_cfg), .D(axi_awvalid), .Q(\u_config_regs.write_ready ), .RESET_B(high));
  sg13g2_and2_1 _04_ (.A(\u_config_regs.write_ready ), .B(cfg_rst_n), .X(axi_awready));
  sg13g2_and2_1 _05_ (.A(axi_awvalid), .B(\u_config_regs.acq_reset_n_seen ), .X(\u_config_regs.write_take ));
  sg13g2_dfrbpq_1 \u_config_regs.config_start$_DFF_PN0_  (.CLK(clk_cfg), .D(\u_config_regs.write_take ), .Q(\u_config_regs.config_start ), .RESET_B(cfg_rst_n));
endmodule
