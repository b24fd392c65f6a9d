source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_5_eco.odb 5_route.sdc
source $::env(AMR_ROOT)/flow/extract_corners.tcl

# The repair stage judges the design before its final route, so the wires that the route then lays
# can break what it repaired (one net at 329 fF against 300 in run r09). Each round extracts the
# routed design and stops if it is clean, or repairs what fails with twice the flow's capacitance
# margin and routes again. A round is a session of its own, because extraction drops the router's
# patches from the wires.
set_max_fanout 8 [current_design]
set_propagated_clock [all_clocks]
set route_args [list -output_drc $::env(REPORTS_DIR)/5_5_route_drc.rpt -verbose 1 -droute_end_iter 64]

proc failures {} {
  return [list setup [expr {[sta::worst_slack -max] < 0}] hold [expr {[sta::worst_slack -min] < 0}] \
    slew [sta::max_slew_violation_count] capacitance [sta::max_capacitance_violation_count] \
    fanout [sta::max_fanout_violation_count]]
}

set round $::env(AMR_ECO_ROUND)
estimate_parasitics -placement
extract_corners 5_5_round$round
report_state "eco round $round"
set found [failures]
if {[tcl::mathop::+ {*}[dict values $found]] == 0} {
  puts "eco: clean in round $round"
  exit
}
puts "eco round $round: $found"

set before [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
remove_fillers

repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin [expr {2 * $::env(CAP_MARGIN)}]
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)

# only new and resized cells move
set locked {}
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name]
      && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

set changed 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
    incr changed
  }
}
puts "eco round $round: $changed cells added, resized or moved"

# The router reads back no wire of a routed database here: kept wires gave DRT-1010 on 43 nets that
# end on macro pins and ports, and with those rerouted as well the first pass still found 293,249
# violations (minimum area on Metal2, shorts on Metal3) between kept and new wires. Every signal
# wire therefore goes and the design is routed again, as in the repair stage.
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
source $::env(FASTROUTE_TCL)
global_route -congestion_iterations 30 -verbose
repair_antennas -ratio_margin 10
detailed_route {*}$route_args
for {set antenna_round 0} {$antenna_round < 4 && [check_antennas] > 0} {incr antenna_round} {
  repair_antennas -ratio_margin 10
  detailed_route {*}$route_args
}
check_antennas -report_file $::env(REPORTS_DIR)/5_5_antennas.log
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
orfs_write_db $::env(RESULTS_DIR)/5_5_eco.odb
