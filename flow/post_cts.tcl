# tree buffers whose loads all lie across a macro go over to them
source $::env(AMR_ROOT)/flow/clock_branches.tcl
move_across_macros
detailed_placement
source $::env(AMR_ROOT)/flow/clock_fanout.tcl
split_clock_buffers 8
source $::env(AMR_ROOT)/flow/sram_clocks.tcl
source $::env(AMR_ROOT)/flow/clock_pairs.tcl
pair_gates "after the tree"
# leaf masters from the computed gate-to-register delay, and splits of the clusters that no master
# brings early enough; the new and resized leaves are legalized, and the gates put beside them again
source $::env(AMR_ROOT)/flow/clock_leaf_choice.tcl
set_propagated_clock [all_clocks]
choose_leaves
detailed_placement
pair_gates "after the leaf choice"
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
pair_gates "after the repair"
check_placement -verbose
global_connect
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
