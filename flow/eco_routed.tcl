source $::env(SCRIPTS_DIR)/load.tcl
source $::env(AMR_ROOT)/flow/extract_corners.tcl
source $::env(AMR_ROOT)/flow/fanout.tcl

# The repair stage judges the design before its final route, so the wires that the route then lays
# can break what it repaired (one net at 329 fF against 300 in run r09). Each round extracts the
# routed design and stops if it is clean, or repairs what fails and reroutes only the nets of new,
# resized or moved cells. Extraction drops the router's patches, which the detailed router then
# cannot read back (DRT-1010 on wires that end on macro pins and ports), so each step is a session
# of its own, and the extraction session writes parasitics only.
set step $::env(AMR_ECO_STEP)
set round $::env(AMR_ECO_ROUND)
set changed_file $::env(RESULTS_DIR)/5_5_changed.txt

# The clock choice reads the slow corner's wires with AMR_CLOCK_CHOICE_CAP times their capacitance
proc read_choice_spef {round} {
  set scale [expr {1.12 * $::env(AMR_CLOCK_CHOICE_CAP)}]
  exec sed "s/^\\*C_UNIT .*/*C_UNIT $scale PF/" $::env(RESULTS_DIR)/5_5_round${round}.spef \
    > $::env(RESULTS_DIR)/5_5_round${round}_choice_slow.spef
  read_spef -corner slow $::env(RESULTS_DIR)/5_5_round${round}_choice_slow.spef
  puts "eco round $round: the clock choice reads the slow corner's wires at [format %.3f $scale] of the extraction"
}

# extraction and check
if {$step eq "check"} {
  load_design 5_5_eco.odb 5_route.sdc
  set_max_fanout 8 [current_design]
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  extract_corners 5_5_round$round
  report_state "eco round $round"
  # fanout as sign-off counts it, antenna diodes aside; the timer's count takes them for loads
  set fanout [fanout_violations 8]
  foreach entry $fanout {
    puts "eco round $round: [lindex $entry 0] has [lindex $entry 1] loads, antenna diodes aside"
  }
  puts "eco round $round: the timer counts [sta::max_fanout_violation_count] fanout violations with antenna diodes,\
 [llength $fanout] without"
  # A hold miss starts a round, and so does an endpoint within the flow's hold margin that the repair
  # step's delay cell can serve (setup slack of 1 ns or more): in run r20 the check passed at
  # +0.043 ns of hold at the fast corner, under the margin of 0.05 ns that the flow repairs to.
  # The paths that find_timing_paths returns are freed by its next call (a segmentation fault in
  # r21 and r22), so the endpoints and their hold slack are taken first and the setup slack then
  # read from each pin.
  set within_margin 0
  set ends {}
  foreach path [find_timing_paths -path_delay min -slack_max $::env(HOLD_SLACK_MARGIN) -group_path_count 100 -endpoint_path_count 1 -sort_by_slack] {
    lappend ends [list [get_property $path endpoint] [get_property $path slack]]
  }
  foreach end $ends {
    lassign $end pin hold
    set setup [get_property $pin slack_max]
    if {[string is double -strict $setup] && $setup >= 1.0} {
      puts "eco round $round: hold [format %.3f $hold] ns at [get_full_name $pin], setup [format %.3f $setup] ns, within the margin"
      incr within_margin
    }
  }
  set found [list setup [expr {[sta::worst_slack -max] < 0}] hold [expr {[sta::worst_slack -min] < 0 || $within_margin > 0}] \
    slew [sta::max_slew_violation_count] capacitance [sta::max_capacitance_violation_count] \
    fanout [llength $fanout]]
  # the leaves' slew as the clock choice reads it (flow/clock_leaf_choice.tcl), on this round's route
  read_choice_spef $round
  source $::env(AMR_ROOT)/flow/clock_leaf_choice.tcl
  set misses [leaf_slew_misses]
  foreach miss $misses {
    puts [format "eco round %d: %s (%s) at %.3f ns of slew against %.3f ns" $round [[lindex $miss 0] getName] \
      [[[lindex $miss 0] getMaster] getName] [lindex $miss 1] $::amr_releaf_slew]
  }
  dict set found leaf_slew [llength $misses]
  source $::env(AMR_ROOT)/flow/clock_branches.tcl
  dict set found trunk_detour [llength [trunk_detours]]
  if {[tcl::mathop::+ {*}[dict values $found]] == 0} {
    puts "eco: clean in round $round"
  } else {
    puts "eco round $round: $found"
  }
  exit
}

# repair on the extracted parasitics, only new and resized cells move
if {$step eq "repair"} {
  load_design 5_5_eco.odb 5_route.sdc
  set_max_fanout 8 [current_design]
  set_propagated_clock [all_clocks]
  set before [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  remove_fillers
  estimate_parasitics -placement
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/5_5_round${round}_$corner.spef
  }

  # The repair stage sets the leaf masters and the trims on the routed tree and then routes every
  # net again, the clock nets among them, which moved them: in run r31 the taps' windows, which the
  # leaf choice had brought to 0.071 to 0.116 ns, read 0.076 to 0.119 ns in sign-off's extraction and
  # the register skew 0.149 ns. The first round therefore sets them once more on the final route, by
  # swaps of master only, which keep every net's parasitics, and reroutes only the nets of the cells
  # that it changed.
  # The choice reads the slow corner's wires with AMR_CLOCK_CHOICE_CAP times their capacitance, between
  # the kit's and the late kit update's 10% more: run r31's smaller leaves moved the register skew from
  # 0.149 ns on the frozen database to 0.163 ns with 10% more capacitance, and one leaf's registers
  # from 0.138 to 0.147 ns of slew, so the choice is made where both readings lie near it.
  read_choice_spef $round
  source $::env(AMR_ROOT)/flow/clock_leaf_choice.tcl
  if {$round == 0} {
    source $::env(AMR_ROOT)/flow/clock_branches.tcl
    balance_branches "eco round 0"
    rechoose_leaves
    source $::env(AMR_ROOT)/flow/clock_retrim.tcl
    retrim_taps kept
  } else {
    # the route of the round before moved a leaf's wire past the slew limit (run r37)
    repair_leaf_slew "eco round $round"
  }
  split_slow_leaves "eco round $round" [list apply {{round} {
    read_spef -corner slow $::env(RESULTS_DIR)/5_5_round${round}_choice_slow.spef
    read_spef -corner fast $::env(RESULTS_DIR)/5_5_round${round}_fast.spef
  }} $round]
  # a master swapped in the database leaves the estimator's state behind the timer's, and the
  # repair then stops (EST-0104, run r34), so the wires are estimated and read again as above
  estimate_parasitics -placement
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/5_5_round${round}_$corner.spef
  }

  # The resizer takes antenna diodes for loads and would buffer nets that only they put over the
  # fanout limit, so slew, capacitance and fanout are repaired only where the check finds a violation.
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  set design_violations [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] \
    + [llength [fanout_violations 8]]}]
  if {$design_violations > 0} {
    repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin [expr {2 * $::env(CAP_MARGIN)}]
  } else {
    puts "eco round $round: no slew, capacitance or fanout violation, no repair_design"
  }
  # On the routed design setup is repaired to 0.4 ns, not to the flow's 0.1 ns: in run r23 the worst
  # path (g_client[1].u_merger.read_index[1] to out_data[24], +0.273 ns) ran through six sg13g2_buf_1
  # of the placement's repair, five of them driving 57 to 87 fF at up to 0.55 ns of slew, and no step
  # looked at it because it was above the margin. About two endpoints lie below 0.4 ns.
  repair_timing -setup -setup_margin 0.4
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)

  # repair_timing estimates the nets from placement once it has started, so a hold miss of a few ps
  # on the extracted wires can read as met to it: in run r17 it found u_bank_1's A_DIN[41] at
  # -0.003 ns, reported 0.051 ns without a change, and three rounds left it. The extraction is read
  # again, and each endpoint still within the flow's hold margin at either corner gets a delay cell
  # ahead of it, if its setup slack can carry one.
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/5_5_round${round}_$corner.spef
  }
  set delays 0
  set endpoints [dict create]
  foreach path [find_timing_paths -path_delay min -slack_max $::env(HOLD_SLACK_MARGIN) -group_path_count 100 -endpoint_path_count 1 -sort_by_slack] {
    dict set endpoints [get_full_name [get_property $path endpoint]] [get_property $path slack]
  }
  dict for {name slack} $endpoints {
    set pin [get_pins $name]
    set setup_path [lindex [find_timing_paths -to $pin -path_delay max -group_path_count 1] 0]
    set setup [expr {$setup_path eq "" ? "none" : [get_property $setup_path slack]}]
    if {$setup eq "none" || $setup < 1.0} {
      puts "eco round $round: hold [format %.3f $slack] ns at $name stays, setup slack $setup ns"
      continue
    }
    insert_buffer -buffer_cell sg13g2_dlygate4sd1_1 -load_pins $pin -buffer_name hold_delay_${round}_$delays \
      -net_name hold_delay_${round}_${delays}_net
    puts "eco round $round: hold [format %.3f $slack] ns at $name gets hold_delay_${round}_$delays (setup [format %.3f $setup] ns)"
    incr delays
  }

  # Nets whose route runs far longer than their placement estimate keep their slew, since
  # repair_design reads the estimate: in run r48 the sg13g2_a22oi_1 ahead of
  # u_config_regs.register_data[27] drove 230 fF of routed wire round the segment table to a load
  # 190 um away, at 3.34 ns of slew against 2.51, through three rounds. On the extraction read above,
  # a net that breaks a slew or capacitance limit at a macro input gets an sg13g2_buf_4 beside that
  # pin, and any other an sg13g2_buf_8 beside its driver, which then drives the net alone. The
  # extraction still gives the driver its old wire until the route that follows.
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators
  set report [sta::redirect_string_end]
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set long_nets [dict create]
  foreach line [split $report "\n"] {
    if {![regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> name]} continue
    # an instance name's brackets need escaping, while a macro's bus pin (A_DIN[12]) is found only
    # by its plain name
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    if {[llength $pin] != 1} {
      set pin [get_pins -quiet $name]
    }
    if {[llength $pin] != 1} {
      puts "eco round $round: $name over its limit is no instance pin, left"
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      puts "eco round $round: $name over its limit is on no net, left"
      continue
    }
    set net [$iterm getNet]
    if {[$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]} {
      puts "eco round $round: $name over its limit is on [$net getName], which the repair may not touch"
      continue
    }
    if {[[[$iterm getInst] getMaster] isBlock] && [$iterm isInputSignal]} {
      dict set long_nets [$net getName] [list macro $iterm]
    } elseif {![dict exists $long_nets [$net getName]]} {
      dict set long_nets [$net getName] [list driver $iterm]
    }
  }
  set long_count 0
  dict for {name entry} $long_nets {
    lassign $entry kind iterm
    set net [$block findNet $name]
    set label long_net_${round}_$long_count
    if {$kind eq "macro"} {
      lassign [$iterm getAvgXY] found x y
      set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      # the pin's antenna diode (flow/sram_diodes.tcl) goes over to the new net with it
      set diode ""
      set nearest ""
      foreach other [$net getITerms] {
        if {![string match sram_antenna_* [[$other getInst] getName]]} continue
        lassign [$other getAvgXY] found dx dy
        set distance [expr {abs($dx - $x) + abs($dy - $y)}]
        if {$nearest eq "" || $distance < $nearest} {
          set nearest $distance
          set diode [get_pins [[$other getInst] getName]/A]
        }
      }
      set loads [concat $pin $diode]
      insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $loads -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name $label -net_name ${label}_net
      puts "eco round $round: $name over its limit at [get_full_name $pin] gets $label beside the macro\
        ([expr {$diode eq "" ? "no antenna diode" : "with [get_full_name $diode]"}])"
    } else {
      set source [$net getFirstOutput]
      if {$source eq "NULL"} {
        puts "eco round $round: $name over its limit has no driver, left"
        continue
      }
      lassign [$source getAvgXY] found x y
      set loads [lmap load [$net getITerms] {expr {[$load isInputSignal] ? [get_pins [[$load getInst] getName]/[[$load getMTerm] getName]] : [continue]}}]
      insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $loads -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name $label -net_name ${label}_net
      puts "eco round $round: $name over its limit gets $label beside its driver [[$source getInst] getName]"
    }
    incr long_count
  }

  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name]
        && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  # a leaf that took a wider master may have been moved off its gate, which goes beside it again
  # (run r31 left two gates 14.3 um at most from their leaves)
  source $::env(AMR_ROOT)/flow/clock_pairs.tcl
  pair_gates "after the routed leaf choice, round $round"

  check_placement -verbose

  set changed {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[string match sg13g2_fill* [[$inst getMaster] getName]]} continue
    if {![dict exists $before $name] || [dict get $before $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
      lappend changed $name
    }
  }
  set channel [open $changed_file w]
  puts $channel [join $changed "\n"]
  close $channel
  puts "eco round $round: [llength $changed] cells added, resized or moved"
  orfs_write_db $::env(RESULTS_DIR)/5_5_eco_repair.odb
  exit
}

# reroute of the nets on changed cells
load_design 5_5_eco_repair.odb 5_route.sdc
set block [ord::get_db_block]
set touched [dict create]
foreach name [split [string trim [read [open $changed_file]]] "\n"] {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}

# trunk and column nets that a route took round a hot spot go again
source $::env(AMR_ROOT)/flow/clock_branches.tcl
foreach net [trunk_detours] {
  dict set touched [$net getName] $net
}

# The incremental global router takes up only nets whose pins change within its session, so one
# pin of each touched net is held off until it has started.
set held {}
foreach net [dict values $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  set iterm [lindex [$net getITerms] 0]
  if {$iterm ne "" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    $iterm disconnect
    lappend held $iterm $net
  }
}
source $::env(FASTROUTE_TCL)
global_route -start_incremental
foreach {iterm net} $held {
  $iterm connect $net
}
global_route -end_incremental -verbose
puts "eco round $round: [dict size $touched] nets rerouted"

set route_args [list -output_drc $::env(REPORTS_DIR)/5_5_route_drc.rpt -verbose 1 -droute_end_iter 64]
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
