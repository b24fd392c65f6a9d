source $::env(AMR_ROOT)/flow/clock_fanout.tcl
split_clock_buffers 8
source $::env(AMR_ROOT)/flow/sram_clocks.tcl
source $::env(AMR_ROOT)/flow/clock_pairs.tcl
source $::env(AMR_ROOT)/flow/clock_trim.tcl

# Port budgets count from the built tree's mean arrival, so the constraints are read again before timing repair.
set ::clock_tree_built 1
read_sdc $::env(AMR_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# each clone loads its gate's enable and test nets, which then pass the fanout limit
repair_design_helper
repair_timing_helper
detailed_placement
source $::env(AMR_ROOT)/flow/clock_pairs.tcl
check_placement -verbose
global_connect
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
