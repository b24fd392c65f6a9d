`timescale 1ns/10ps

module scan_shift_tb;

  localparam int Chains = 8;
  localparam int Margin = 256;
  localparam real Period = 40.0;

  logic clk = 1'b0;
  logic [7:0] scan_in = '0;
  wire  [7:0] scan_out;

  int chain_length [Chains];
  int mismatches [Chains];
  int first_mismatch [Chains];
  logic expected_at_first [Chains];
  logic seen_at_first [Chains];

  // both clocks run together in shift, with the reset pins held high
  amr dut (
    .clk_acq           (clk),
    .clk_cfg           (clk),
    .rst_acq_n         (1'b1),
    .rst_cfg_n         (1'b1),
    .test_mode         (1'b1),
    .scan_en           (1'b1),
    .scan_in           (scan_in),
    .scan_out          (scan_out),
    .cap_valid         (1'b0),
    .cap_data          (64'd0),
    .cap_trigger       (1'b0),
    .cap_trigger_phase (3'd0),
    .rd0_req_valid     (1'b0),
    .rd0_req_segment   (6'd0),
    .rd0_req_offset    (16'd0),
    .rd0_req_length    (13'd0),
    .rd0_req_increment (12'd0),
    .rd0_ready         (1'b0),
    .rd1_req_valid     (1'b0),
    .rd1_req_segment   (6'd0),
    .rd1_req_offset    (16'd0),
    .rd1_req_length    (13'd0),
    .rd1_req_increment (12'd0),
    .rd1_ready         (1'b0),
    .axi_awvalid       (1'b0),
    .axi_awaddr        (12'd0),
    .axi_wvalid        (1'b0),
    .axi_wdata         (32'd0),
    .axi_wstrb         (4'd0),
    .axi_bready        (1'b0),
    .axi_arvalid       (1'b0),
    .axi_araddr        (12'd0),
    .axi_rready        (1'b0)
  );

  always #(Period / 2) clk = ~clk;

  // 64 cycles of 0011, 32 of 0, 32 of 1, then 0011 again, started a few cycles apart on each chain
  function automatic logic pattern(int chain, int cycle);
    int index = cycle + 5 * chain;
    if (index >= 64 && index < 96) return 1'b0;
    if (index >= 96 && index < 128) return 1'b1;
    return index[1];
  endfunction

  initial begin
    int longest;
    int cycles;
    int source;
    int given;

    longest = 0;

    foreach (chain_length[chain]) begin
      if (!$value$plusargs($sformatf("length_%0d=%%d", chain), given) || given < 1) begin
        $fatal(1, "FAIL chain %0d: no length given", chain);
      end
      chain_length[chain] = given;
      if (chain_length[chain] > longest) longest = chain_length[chain];
      mismatches[chain] = 0;
    end
    cycles = longest + Margin;

    // Inputs change and outputs are sampled 10 ns before each rising edge. Chains that start with
    // falling-edge flops then show the same delay as the others.
    #(Period / 4);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < Chains; chain++) begin
        source = cycle - chain_length[chain];
        if (source >= 0 && scan_out[chain] !== pattern(chain, source)) begin
          if (mismatches[chain] == 0) begin
            first_mismatch[chain] = cycle;
            expected_at_first[chain] = pattern(chain, source);
            seen_at_first[chain] = scan_out[chain];
          end
          mismatches[chain]++;
        end
        scan_in[chain] = pattern(chain, cycle);
      end
      #(Period);
    end

    foreach (chain_length[chain]) begin
      if (mismatches[chain] == 0) begin
        $display("PASS chain %0d: %0d flops, %0d cycles checked", chain, chain_length[chain], cycles - chain_length[chain]);
      end else begin
        $display("FAIL chain %0d: %0d flops, %0d of %0d cycles wrong, first at cycle %0d (expected %b, got %b)",
                 chain, chain_length[chain], mismatches[chain], cycles - chain_length[chain],
                 first_mismatch[chain], expected_at_first[chain], seen_at_first[chain]);
      end
    end
    $finish;
  end

endmodule
