source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc

# cells as loaded, so that only new, resized and split ones move in legalization
set masters_before [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  dict set masters_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# repair_design keeps to the Liberty's fanout limit of 8 only when it is set
set_max_fanout 8 [current_design]

source $::env(AMR_ROOT)/flow/extract_corners.tcl

# Placement estimates serve the nets that the repair changes, and the extraction all others. Without
# them the resizer falls back to wire load models (EST-0027) and sees no wire on a new net.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
extract_corners 5_4_before
report_state before

# the tap trees' branches, the leaf masters and then the trims set again on the routed clock tree,
# ahead of the repair, which then times the new clock
source $::env(AMR_ROOT)/flow/clock_branches.tcl
balance_branches routed
source $::env(AMR_ROOT)/flow/clock_leaf_choice.tcl
rechoose_leaves
split_slow_leaves "leaf choice, routed" {
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/5_4_before_$corner.spef
  }
}
source $::env(AMR_ROOT)/flow/clock_retrim.tcl
retrim_taps
# A master swapped in the database leaves the estimator's state behind the timer's, and repair_design
# then stops (EST-0104, run r22), so the wires are estimated and extracted again, as above.
estimate_parasitics -placement
extract_corners 5_4_retrim
retrim_report
report_state "after the trims"
# The trims once more on the extraction of the chains just set, each cell keeping its kind, so that
# every change is a swap and the timer keeps every net's parasitics (flow/clock_chain.tcl).
retrim_taps kept
estimate_parasitics -placement
extract_corners 5_4_kept
retrim_report
report_state "after the kept trims"

remove_fillers

# Chains of rebuffer cells, each driving only the next, go before the repair, which buffers the net
# again. In run r46 the tree step's setup repair strung 40 sg13g2_buf_1 in series on the path from
# rd1_req_valid to g_client[0].u_splitter.state[4] (4.8 ns, -1.202 ns of slack after the tree).
set chain_next [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match rebuffer* [$inst getName]] || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm X] getNet]
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    continue
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [$iterm getInst]
    }
  }
  if {[llength $loads] == 1 && [string match rebuffer* [[lindex $loads 0] getName]]
      && [string match sg13g2_buf_* [[[lindex $loads 0] getMaster] getName]]} {
    dict set chain_next [$inst getName] [[lindex $loads 0] getName]
  }
}
set chain_members [dict values $chain_next]
set chain_buffers {}
foreach head [dict keys $chain_next] {
  if {$head in $chain_members} {
    continue
  }
  set chain [list $head]
  while {[dict exists $chain_next [lindex $chain end]]} {
    lappend chain [dict get $chain_next [lindex $chain end]]
  }
  if {[llength $chain] >= 4} {
    puts "rebuffer chain: [llength $chain] cells from $head"
    lappend chain_buffers {*}$chain
  }
}
puts "rebuffer chains: [llength $chain_buffers] cells removed"
# remove_buffers strips every buffer of the design when its argument matches nothing, so the count
# is checked
if {[llength $chain_buffers] > 0} {
  set count_before [llength [[ord::get_db_block] getInsts]]
  remove_buffers {*}$chain_buffers
  set removed [expr {$count_before - [llength [[ord::get_db_block] getInsts]]}]
  if {$removed != [llength $chain_buffers]} {
    error "rebuffer chains: $removed cells removed, [llength $chain_buffers] expected"
  }
  estimate_parasitics -placement
}

# slew and capacitance first, then setup and hold, each with the flow's margins
# Twice the flow's capacitance margin, because the route that follows lengthened one net by 37% (r09).
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin [expr {2 * $::env(CAP_MARGIN)}]
# On the routed design setup is repaired to 0.4 ns, not to the flow's 0.1 ns: in run r23 the worst
# path (g_client[1].u_merger.read_index[1] to out_data[24], +0.273 ns) ran through six sg13g2_buf_1
# of the placement's repair, five of them driving 57 to 87 fF at up to 0.55 ns of slew, and no step
# looked at it because it was above the margin. About two endpoints lie below 0.4 ns.
repair_timing -setup -setup_margin 0.4
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)

# only new, resized and split cells move, so the repaired placement stays as it was timed
set locked {}
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters_before $name]
      && [dict get $masters_before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
# split halves and leaves that took a wider master may have been moved off their gates
source $::env(AMR_ROOT)/flow/clock_pairs.tcl
pair_gates "after the routed repair"
check_placement -verbose

# The router takes every net with a guide as new and cannot read back wires that end on macro pins
# (DRT-1010), so every signal wire goes and the design is routed again.
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
source $::env(FASTROUTE_TCL)
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_repair.rpt -congestion_iterations 30 -congestion_report_iter_step 5 -verbose
repair_antennas -ratio_margin 10

set route_args [list -output_drc $::env(REPORTS_DIR)/5_4_route_drc.rpt -verbose 1 -droute_end_iter 64]
detailed_route {*}$route_args

# Each round of diodes is routed again. One round left six nets on SRAM inputs up to a ratio of 344,
# so the rounds go on until none is left, with a margin against the sign-off deck's rules.
for {set round 0} {$round < 4 && [check_antennas] > 0} {incr round} {
  repair_antennas -ratio_margin 10
  detailed_route {*}$route_args
}

# trunk and column nets that the route took round a hot spot go again alone, on the finished route
set detours [trunk_detours]
if {[llength $detours] > 0} {
  set held {}
  foreach net $detours {
    odb::dbWire_destroy [$net getWire]
    set iterm [lindex [$net getITerms] 0]
    $iterm disconnect
    lappend held $iterm $net
  }
  global_route -start_incremental
  foreach {iterm net} $held {
    $iterm connect $net
  }
  global_route -end_incremental -verbose
  detailed_route {*}$route_args
  for {set round 0} {$round < 4 && [check_antennas] > 0} {incr round} {
    repair_antennas -ratio_margin 10
    detailed_route {*}$route_args
  }
  set left [trunk_detours]
  puts "trunk detours: [llength $detours] routed again, [llength $left] left"
}
check_antennas -report_file $::env(REPORTS_DIR)/5_4_antennas.log

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# The database is written ahead of the extraction, which drops the router's patches (and with them
# the minimum-area fixes) from the wires.
orfs_write_db $::env(RESULTS_DIR)/5_4_repair.odb
extract_corners 5_4_after
report_state after
