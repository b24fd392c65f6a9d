source /opt/signoff/sdc.tcl

# clocks
create_clock -name clk_acq -period 8.5106 [get_ports clk_acq]
create_clock -name clk_cfg -period 17.0212 [get_ports clk_cfg]
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# the pins of clk_acq and clk_cfg may arrive up to 0.2 ns apart in either direction,
# so paths between the clocks carry that on top of the uncertainty within a clock
set_clock_uncertainty -from clk_acq -to clk_cfg -setup 0.45
set_clock_uncertainty -from clk_cfg -to clk_acq -setup 0.45
set_clock_uncertainty -from clk_acq -to clk_cfg -hold 0.25
set_clock_uncertainty -from clk_cfg -to clk_acq -hold 0.25

# derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# test inputs
# functional operation holds test_mode and scan_en at 0
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# capture interface
set acq [at_mean_arrival clk_acq]
set_input_delay {*}$acq -max 3.4 [get_ports cap_*]
set_input_delay {*}$acq -min 0.1 [get_ports cap_*]

# readout clients
set read_inputs [get_ports {rd0_req_valid rd0_req_segment* rd0_req_offset* rd0_req_length* rd0_req_increment* rd0_ready
                            rd1_req_valid rd1_req_segment* rd1_req_offset* rd1_req_length* rd1_req_increment* rd1_ready}]
set read_outputs [get_ports {rd0_req_ready rd0_valid rd0_data* rd0_last rd1_req_ready rd1_valid rd1_data* rd1_last}]
set_input_delay {*}$acq -max 3.0 $read_inputs
set_input_delay {*}$acq -min 0.1 $read_inputs
set_output_delay {*}$acq -max 3.0 $read_outputs
set_output_delay {*}$acq -min 0.0 $read_outputs

# configuration port
set cfg [at_mean_arrival clk_cfg]
set axi_inputs [get_ports {axi_awvalid axi_awaddr* axi_wvalid axi_wdata* axi_wstrb* axi_bready axi_arvalid axi_araddr* axi_rready}]
set axi_outputs [get_ports {axi_awready axi_wready axi_bvalid axi_bresp* axi_arready axi_rvalid axi_rdata* axi_rresp*}]
set_input_delay {*}$cfg -max 7.7 $axi_inputs
set_input_delay {*}$cfg -min 0.1 $axi_inputs
set_output_delay {*}$cfg -max 7.7 $axi_outputs
set_output_delay {*}$cfg -min 0.0 $axi_outputs

# scan ports
set acq_test_inputs [get_ports {test_mode scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set acq_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$acq -max 3.4 $acq_test_inputs
set_input_delay {*}$acq -min 0.1 $acq_test_inputs
set_output_delay {*}$acq -max 3.0 $acq_scan_outputs
set_output_delay {*}$acq -min 0.0 $acq_scan_outputs
set_input_delay {*}$cfg -max 3.4 [get_ports {scan_in[7]}]
set_input_delay {*}$cfg -min 0.1 [get_ports {scan_in[7]}]
set_output_delay {*}$cfg -max 3.0 [get_ports {scan_out[7]}]
set_output_delay {*}$cfg -min 0.0 [get_ports {scan_out[7]}]

# resets
# Both pins are timed as inputs of their own clock. That also bounds the raw rst_acq_n on its way into
# the clk_cfg synchronizer of the configuration registers.
set_input_delay {*}$acq -max 3.4 [get_ports rst_acq_n]
set_input_delay {*}$acq -min 0.1 [get_ports rst_acq_n]
set_input_delay {*}$cfg -max 3.4 [get_ports rst_cfg_n]
set_input_delay {*}$cfg -min 0.1 [get_ports rst_cfg_n]
