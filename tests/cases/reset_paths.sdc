create_clock -name clk_acq -period 8.5106 [get_ports clk_acq]
create_clock -name clk_cfg -period 17.0212 [get_ports clk_cfg]

# functional operation holds test_mode at 0
set_case_analysis 0 [get_ports test_mode]

set_input_delay -clock clk_acq 3.4 [get_ports {rst_acq_n cap_valid}]
set_input_delay -clock clk_cfg 3.4 [get_ports {rst_cfg_n axi_awvalid}]
set_output_delay -clock clk_cfg 7.7 [get_ports axi_awready]
set_output_delay -clock clk_acq 3.0 [get_ports {rd0_valid rd1_valid}]
