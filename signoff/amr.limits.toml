kind = "block"
kit = "ihp-sg13g2"
cells = 62000

[[corner]]
name = "slow_1p08V_125C"
role = "slow"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# clocks
[[timing.clock]]
name = "clk_acq"
modes = ["func"]
period_ns = 8.5106
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "clk_cfg"
modes = ["func"]
period_ns = 17.0212
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

# functional ports
[[timing.port]]
name = "cap_*"
modes = ["func"]
input_ns = [0.1, 3.4]

[[timing.port]]
name = "rd0_*"
modes = ["func"]
input_ns = [0.1, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = "rd1_*"
modes = ["func"]
input_ns = [0.1, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = "axi_*"
modes = ["func"]
input_ns = [0.1, 7.7]
output_ns = [0.0, 7.7]

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.1, 3.4]
output_ns = [0.0, 3.0]

# scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.1, 10.0]
output_ns = [0.0, 10.0]

# every port, every mode
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

# throughput and latency, from the testbench's FIGURE lines
[[goal]]
figure = "bench_readout_rate_permille"
min = 1000

[[goal]]
figure = "bench_max_first_sample_cycles"
max = 12

[[goal]]
figure = "bench_single_bank_rate_permille"
min = 875

# outline, fixed at RTL freeze: 3,445.44 x 994.14 um die at 52% starting utilization and 3.5:1
[[goal]]
figure = "die_area_um2"
max = 3425250
