source $::env(SCRIPTS_DIR)/load.tcl
source $::env(AMR_ROOT)/eco/cell_functions.tcl
source $::env(AMR_ROOT)/flow/fanout.tcl

set started [clock seconds]
set step $::env(AMR_ECO_STEP)
set results $::env(RESULTS_DIR)
set frozen_odb $::env(AMR_ECO_FROZEN)

# Each round repairs on the extraction of the round before and reroutes what it changed.
set round [expr {[info exists ::env(AMR_ECO_ROUND)] ? $::env(AMR_ECO_ROUND) : 1}]
set previous [expr {$round - 1}]
if {$round == 1} {
  set round_start $results/eco_1_replace.odb
  set round_parasitics replaced
  set round_reference $frozen_odb
} else {
  set round_start $results/eco_3_route_$previous.odb
  set round_parasitics routed_$previous
  set round_reference $round_start
}
set start [dict get [dict create extract_frozen $frozen_odb replace $frozen_odb extract_replace $results/eco_1_replace.odb \
  repair $round_start route $results/eco_2_repair_$round.odb extract_route $results/eco_3_route_$round.odb] $step]

# LAYER_PARASITICS_FILE and RCX_RULES are the updated ones, which the Makefile passes in
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $start
read_sdc [file rootname $start].sdc
source $::env(LAYER_PARASITICS_FILE)
set block [ord::get_db_block]

set banned [split [string trim [read [open $::env(AMR_ECO_BANNED)]]] "\n"]
if {[llength $banned] == 0} {
  error "eco: the banned cell list $::env(AMR_ECO_BANNED) is empty"
}
set_dont_use [concat $::env(DONT_USE_CELLS) $banned]
set_max_fanout 8 [current_design]
set_propagated_clock [all_clocks]

# Extraction rewrites the wires and drops the router's patches, which the detailed router then
# cannot read back (DRT-1010 on wires that end on macro pins and ports). It therefore runs in a
# session of its own that writes no database.
proc extract_corners {tag} {
  foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(RESULTS_DIR)/eco_$tag.spef
  write_spef $spef
  # sign-off scales the extracted capacitance by corner, which the SPEF's capacitance unit carries
  foreach {corner scale} {slow 1.12 fast 0.88} {
    exec sed "s/^\\*C_UNIT .*/*C_UNIT $scale PF/" $spef > $::env(RESULTS_DIR)/eco_${tag}_$corner.spef
    read_spef -corner $corner $::env(RESULTS_DIR)/eco_${tag}_$corner.spef
  }
}

proc read_corners {tag} {
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/eco_${tag}_$corner.spef
  }
}

proc worst_slack {corner delay} {
  set path [lindex [find_timing_paths -path_delay $delay -corner $corner -sort_by_slack -group_path_count 1] 0]
  if {$path eq ""} {
    error "eco: no $delay path at the $corner corner"
  }
  get_property $path slack
}

proc report_state {tag} {
  set clean 1
  foreach corner {slow fast} {
    set setup [worst_slack $corner max]
    set hold [worst_slack $corner min]
    set tns [expr {1e9 * [sta::total_negative_slack_scene_cmd [sta::find_scene $corner] max]}]
    puts [format "eco %s %s: setup %.3f ns, tns %.3f ns, hold %.3f ns" $tag $corner $setup $tns $hold]
    if {$setup < 0 || $hold < 0} {
      set clean 0
    }
  }
  # The timer's fanout count takes antenna diodes for loads, so the fanout violations are counted as
  # sign-off counts them; the timer's figure is printed beside it.
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  set fanout [fanout_violations 8]
  foreach entry $fanout {
    puts "eco $tag: [lindex $entry 0] has [lindex $entry 1] loads, antenna diodes aside"
  }
  set violations [list [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [llength $fanout]]
  puts [format "eco %s: %d slew, %d capacitance and %d fanout violations (the timer counts %d with antenna diodes)" \
    $tag {*}$violations [sta::max_fanout_violation_count]]
  if {$violations ne {0 0 0}} {
    set clean 0
  }
  puts "eco $tag: [expr {$clean ? "clean" : "not clean"}]"
}

proc instance_masters {} {
  set masters [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return $masters
}

# Cells that kept their master are locked, so only new and changed cells move.
proc legalize {masters_before} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters_before $name]
        && [dict get $masters_before $name] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

proc write_step {name} {
  global start
  write_db $::env(RESULTS_DIR)/$name.odb
  file copy -force [file rootname $start].sdc $::env(RESULTS_DIR)/$name.sdc
}

# the new cell keeps the old one's name and place
proc replace_instance {name cell pin_map} {
  set block [ord::get_db_block]
  set old [$block findInst $name]
  set location [$old getLocation]
  set orient [$old getOrient]
  set connections {}
  foreach {old_pin new_pin} $pin_map {
    lappend connections $new_pin [[$old findITerm $old_pin] getNet]
  }
  odb::dbInst_destroy $old
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
  $inst setOrient $orient
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
  foreach {pin net} $connections {
    if {$net ne "NULL"} {
      [$inst findITerm $pin] connect $net
    }
  }
  return $inst
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# An instance that becomes its complement inverts its output, unless an odd number of its inputs
# come inverted from other such instances into pins that flip the output (the inputs of an XOR).
proc output_inverted {name} {
  global complemented inversion
  if {[dict exists $inversion $name]} {
    return [dict get $inversion $name]
  }
  dict set inversion $name 1
  set inst [[ord::get_db_block] findInst $name]
  set cell [[$inst getMaster] getName]
  set flips 1
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set driver [net_driver [$iterm getNet]]
    if {$driver ne "" && [dict exists $complemented [$driver getName]]
        && [output_inverted [$driver getName]] && [pin_is_odd $cell [[$iterm getMTerm] getName]]} {
      incr flips
    }
  }
  dict set inversion $name [expr {$flips % 2}]
  return [dict get $inversion $name]
}

proc net_signature {net} {
  set pins [lmap iterm [$net getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]
  }]
  lsort [concat $pins [lmap bterm [$net getBTerms] {$bterm getName}]]
}

# Instances and nets against an earlier database. Fill is left out, since it is removed and placed
# again. A net counts as changed if its pins differ or one of its cells is new, changed or moved.
proc compare_with {path} {
  set skip {^sg13g2_(fill|decap)}
  set earlier_db [odb::dbDatabase_create]
  odb::read_db $earlier_db $path
  set earlier [[$earlier_db getChip] getBlock]
  set before [dict create]
  foreach inst [$earlier getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp $skip $master]} {
      dict set before [$inst getName] [list $master [$inst getLocation] [$inst getOrient]]
    }
  }
  set changes [dict create added {} removed {} resized {} moved {} nets {}]
  set changed_cells [dict create]
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[regexp $skip $master]} {
      continue
    }
    if {![dict exists $before $name]} {
      dict lappend changes added $name
    } elseif {[lindex [dict get $before $name] 0] ne $master} {
      dict lappend changes resized $name
    } elseif {[lrange [dict get $before $name] 1 2] ne [list [$inst getLocation] [$inst getOrient]]} {
      dict lappend changes moved $name
    } else {
      continue
    }
    dict set changed_cells $name 1
  }
  dict for {name state} $before {
    if {[$block findInst $name] eq "NULL"} {
      dict lappend changes removed $name
    }
  }
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set old [$earlier findNet [$net getName]]
    set changed [expr {$old eq "NULL" || [net_signature $old] ne [net_signature $net]}]
    foreach iterm [$net getITerms] {
      if {[dict exists $changed_cells [[$iterm getInst] getName]]} {
        set changed 1
      }
    }
    if {$changed && [llength [net_signature $net]] > 0} {
      dict lappend changes nets $net
    }
  }
  odb::dbDatabase_destroy $earlier_db
  return $changes
}

proc count_by_master {names} {
  set counts [dict create]
  foreach name $names {
    dict incr counts [[[[ord::get_db_block] findInst $name] getMaster] getName]
  }
  join [lmap {master count} [lsort -stride 2 -index 0 $counts] {string cat "$master $count"}] ", "
}

# Placement estimates serve the nets without wires, and the extraction all others.
if {[regexp {^extract_(.*)$} $step -> stage]} {
  set tag [dict get [dict create frozen frozen replace replaced route routed_$round] $stage]
  estimate_parasitics -placement

  # Before routing, the old wires of changed nets miss the new pins and would give nets without
  # connections in the SPEF, so those nets are estimated too.
  if {$stage eq "replace"} {
    foreach net [dict get [compare_with $frozen_odb] nets] {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  extract_corners $tag
  report_state $tag
}

if {$step eq "replace"} {
  remove_fillers
  set masters_before [instance_masters]
  set legal [legal_cells $banned]

  # recipes from the Liberty functions
  set recipes [dict create]
  foreach cell $banned {
    dict set recipes $cell [find_recipe $cell $legal]
    lassign [dict get $recipes $cell] kind new_cell pin_map new_output tie_pin tie_level
    puts "eco recipe $cell: $kind, $new_cell, pins $pin_map, output [lindex [cell_logic $cell] 1] to $new_output[expr {$kind eq "tied" ? ", $tie_pin tied to $tie_level" : ""}]"
  }

  set found [dict create]
  foreach cell $banned {
    dict set found $cell {}
  }
  foreach inst [$block getInsts] {
    set cell [[$inst getMaster] getName]
    if {$cell in $banned} {
      dict lappend found $cell [$inst getName]
    }
  }
  dict for {cell names} $found {
    puts "eco banned $cell: [llength $names] instances"
  }

  # outputs inverted by the complement recipe
  set complemented [dict create]
  set inversion [dict create]
  dict for {cell names} $found {
    if {[lindex [dict get $recipes $cell] 0] eq "complement"} {
      foreach name $names {
        dict set complemented $name $cell
      }
    }
  }
  set inverted_nets {}
  set restored 0
  dict for {name cell} $complemented {
    if {[output_inverted $name]} {
      set net [[[$block findInst $name] findITerm [lindex [cell_logic $cell] 1]] getNet]
      if {$net ne "NULL"} {
        lappend inverted_nets $net
      }
    } else {
      incr restored
    }
  }
  puts "eco complemented outputs: [llength $inverted_nets] inverted, $restored restored by an odd number of inverted inputs"

  # Each inverted net is taken up by its sinks' twins where every sink has one, and by one
  # inverter otherwise. A complemented sink on a pin that flips its output absorbs it as it is.
  set plan [dict create]
  set sinks [dict create]
  set absorbed [dict create]
  foreach net $inverted_nets {
    set name [$net getName]
    dict set plan $name [expr {[llength [$net getBTerms]] > 0 ? "inverter" : "twin"}]
    dict set sinks $name {}
    dict set absorbed $name {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set sink [[$iterm getInst] getName]
      set cell [[[$iterm getInst] getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[dict exists $complemented $sink] && [pin_is_odd $cell $pin]} {
        dict lappend absorbed $name [list $sink $pin]
        continue
      }
      dict lappend sinks $name [list $sink $pin]
      if {$cell in $banned || [find_twin $cell [list $pin] $legal] eq ""} {
        dict set plan $name inverter
      }
    }
  }

  # a sink with several inverted inputs needs one twin for all of them
  set settled 0
  while {!$settled} {
    set settled 1
    set flipped [dict create]
    set nets_of [dict create]
    dict for {name choice} $plan {
      if {$choice eq "twin"} {
        foreach sink [dict get $sinks $name] {
          lassign $sink instance pin
          dict lappend flipped $instance $pin
          dict lappend nets_of $instance $name
        }
      }
    }
    dict for {instance pins} $flipped {
      set cell [[[$block findInst $instance] getMaster] getName]
      if {[find_twin $cell $pins $legal] eq ""} {
        foreach name [dict get $nets_of $instance] {
          dict set plan $name inverter
        }
        set settled 0
      }
    }
  }

  # banned cells
  set tie_pins {}
  dict for {cell names} $found {
    lassign [dict get $recipes $cell] kind new_cell pin_map new_output tie_pin tie_level
    set output [lindex [cell_logic $cell] 1]
    foreach name $names {
      set inst [replace_instance $name $new_cell [concat $pin_map [list $output $new_output]]]
      if {$kind eq "tied"} {
        lappend tie_pins [list [$inst findITerm $tie_pin] $tie_level]
      }
    }
  }

  # twins
  set twins [dict create]
  dict for {instance pins} $flipped {
    set cell [[[$block findInst $instance] getMaster] getName]
    lassign [find_twin $cell $pins $legal] twin_cell pin_map twin_output output
    replace_instance $instance $twin_cell [concat $pin_map [list $output $twin_output]]
    dict incr twins "$cell to $twin_cell"
  }

  # Inverters go between the new output and the sinks that are not absorbed, so the original net
  # keeps its polarity and its wires.
  set inverter [find_cell {1 0} A sg13g2_inv_1 $legal]
  lassign $inverter inverter_cell inverter_pins inverter_output
  set inverter_input [dict get $inverter_pins A]
  set inverters 0
  dict for {name choice} $plan {
    if {$choice ne "inverter"} {
      continue
    }
    set net [$block findNet $name]
    set driver [net_driver $net]
    set driver_pin [lindex [dict get $recipes [dict get $complemented [$driver getName]]] 3]
    incr inverters
    set inverted [odb::dbNet_create $block eco_inverted_$inverters]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $inverter_cell] eco_inverter_$inverters]
    $inst setLocation {*}[$driver getLocation]
    $inst setPlacementStatus PLACED
    [$driver findITerm $driver_pin] disconnect
    [$driver findITerm $driver_pin] connect $inverted
    foreach sink [dict get $absorbed $name] {
      lassign $sink instance pin
      set iterm [[$block findInst $instance] findITerm $pin]
      $iterm disconnect
      $iterm connect $inverted
    }
    [$inst findITerm $inverter_input] connect $inverted
    [$inst findITerm $inverter_output] connect $net
  }

  # Shared tie cells, each with at most 8 loads within 100 um, placed at the middle of its loads.
  set ties 0
  set dbu [$block getDbUnitsPerMicron]
  set reach [expr {100 * $dbu}]
  foreach level {0 1} {
    set pending [lsort -integer -index 1 [lmap entry $tie_pins {
      if {[lindex $entry 1] != $level} continue
      list [lindex $entry 0] {*}[[[lindex $entry 0] getInst] getLocation]
    }]]
    if {$pending eq ""} {
      continue
    }
    lassign [find_constant_cell $level] tie_cell tie_output
    while {[llength $pending] > 0} {
      lassign [lindex $pending 0] seed seed_x seed_y
      set near [lsort -integer -index 3 [lmap entry $pending {
        lassign $entry iterm x y
        list $iterm $x $y [expr {abs($x - $seed_x) + abs($y - $seed_y)}]
      }]]
      set group [lrange [lmap entry $near {expr {[lindex $entry 3] <= $reach ? $entry : [continue]}}] 0 7]
      incr ties
      set net [odb::dbNet_create $block eco_tie_${ties}_net]
      set inst [odb::dbInst_create $block [[ord::get_db] findMaster $tie_cell] eco_tie_$ties]
      set sum_x 0
      set sum_y 0
      foreach entry $group {
        [lindex $entry 0] connect $net
        incr sum_x [lindex $entry 1]
        incr sum_y [lindex $entry 2]
      }
      $inst setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
      $inst setPlacementStatus PLACED
      [$inst findITerm $tie_output] connect $net
      set taken [lmap entry $group {lindex $entry 0}]
      set pending [lmap entry $pending {expr {[lindex $entry 0] in $taken ? [continue] : $entry}}]
    }
  }

  global_connect
  legalize $masters_before

  set left 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $banned} {
      incr left
    }
  }
  dict for {cell names} $found {
    lassign [dict get $recipes $cell] kind new_cell
    puts "eco replaced $cell by $new_cell ($kind): [llength $names]"
  }
  puts "eco ties added: $ties"
  puts "eco inverters added: $inverters"
  puts "eco twins: [join [lmap {change count} $twins {string cat "$change $count"}] ", "]"
  puts "eco twin instances: [dict size $flipped] on [llength [lmap {name choice} $plan {expr {$choice eq "twin" ? $name : [continue]}}]] nets"
  puts "eco banned instances left: $left"
  if {$left > 0} {
    error "eco: $left banned instances remain"
  }
  write_step eco_1_replace
}

# The repair may not touch a clock cell: a buffer, inverter, delay cell or clock gate on the clock
# network from either port, and the tie cells that hold a gate's enables. Each such cell and every
# net on one of its signal pins is marked dont-touch for the repair, so that the resizer neither
# resizes nor removes the cell nor buffers any of its nets (in r14 the second round's repair_timing
# removed a buffer ahead of the test enable of clock_clone_793 to 795). The marks are taken off
# before the database is written.
proc clock_cells {} {
  set block [ord::get_db_block]
  set cells [dict create]
  set traced [dict create]
  set nets [lmap port {clk_acq clk_cfg} {[$block findBTerm $port] getNet}]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    if {$net eq "NULL" || [dict exists $traced [$net getName]]} continue
    dict set traced [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set cell [$master getName]
      if {[string match sg13g2_antenna* $cell] || [$master isBlock]} continue
      if {[regexp {^sg13g2_(s?lgcp|buf|inv|dlygate)} $cell]} {
        dict set cells [$inst getName] $inst
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} {
            lappend nets [$output getNet]
          }
        }
        if {[regexp {^sg13g2_s?lgcp} $cell]} {
          foreach pin {GATE SCE} {
            set source [[[$inst findITerm $pin] getNet] getFirstOutput]
            if {$source ne "NULL" && [[[$source getInst] getMaster] getName] eq "sg13g2_tiehi"} {
              dict set cells [[$source getInst] getName] [$source getInst]
            }
          }
        }
      } elseif {![$master isSequential]} {
        error "eco: [$inst getName] ($cell) takes the clock but is no register, buffer, inverter, delay cell, gate or SRAM"
      }
    }
  }
  return $cells
}

proc guard_clock_cells {state} {
  set nets [dict create]
  dict for {name inst} [clock_cells] {
    $inst setDoNotTouch $state
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ni {POWER GROUND} && [$iterm getNet] ne "NULL"} {
        dict set nets [[$iterm getNet] getName] [$iterm getNet]
      }
    }
  }
  dict for {name net} $nets {
    $net setDoNotTouch $state
  }
  return [list [dict size [clock_cells]] [dict size $nets]]
}

if {$step eq "repair"} {
  remove_fillers
  estimate_parasitics -placement
  read_corners $round_parasitics
  lassign [guard_clock_cells 1] guarded_cells guarded_nets
  puts "eco guard: $guarded_cells clock cells and $guarded_nets nets on their pins are dont-touch for the repair"

  # slew and capacitance first, then setup and hold, each with the flow's margins
  set masters_before [instance_masters]
  repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
  repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)

  # repair_timing estimates the nets from placement once it has started, so a hold miss of a few ps
  # on the extracted wires can read as met to it (the flow's routed rounds of run r17). The
  # extraction is read again, and each endpoint still within the flow's hold margin gets a delay
  # cell ahead of it, if its setup slack can carry one and its net is not a clock cell's.
  read_corners $round_parasitics
  set delays 0
  set endpoints [dict create]
  foreach path [find_timing_paths -path_delay min -slack_max $::env(HOLD_SLACK_MARGIN) -group_path_count 100 -endpoint_path_count 1 -sort_by_slack] {
    dict set endpoints [get_full_name [get_property $path endpoint]] [get_property $path slack]
  }
  dict for {name slack} $endpoints {
    set pin [get_pins $name]
    set setup_path [lindex [find_timing_paths -to $pin -path_delay max -group_path_count 1] 0]
    set setup [expr {$setup_path eq "" ? "none" : [get_property $setup_path slack]}]
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {$setup eq "none" || $setup < 1.0 || [$net isDoNotTouch]} {
      puts "eco hold: [format %.3f $slack] ns at $name stays, setup slack $setup ns, dont-touch [$net isDoNotTouch]"
      continue
    }
    insert_buffer -buffer_cell sg13g2_dlygate4sd1_1 -load_pins $pin -buffer_name hold_delay_eco_${round}_$delays \
      -net_name hold_delay_eco_${round}_${delays}_net
    puts "eco hold: [format %.3f $slack] ns at $name gets hold_delay_eco_${round}_$delays (setup [format %.3f $setup] ns)"
    incr delays
  }

  # The resizer left two inputs of the segment table 240 um from their drivers over their slew limit
  # under the raised capacitance (0.635 ns against 0.595 ns in r11). A macro input above 0.55 ns
  # gets a buffer of its own beside the pin.
  set slew_fixes 0
  foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ RM_IHPSG13_*"] -filter "direction == input"] {
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew] || $slew <= 0.55} continue
    set iterm [sta::sta_to_db_pin $pin]
    set macro [$iterm getInst]
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2000.0}]
    set y [expr {[$box yMin] <= [[$macro getBBox] yMin] ? [$box yMin] / 1000.0 - 6.0 : [$box yMax] / 1000.0 + 2.0}]
    insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $pin -location [list $x $y] \
      -buffer_name eco_slew_$slew_fixes -net_name eco_slew_${slew_fixes}_net
    puts "eco slew: [get_full_name $pin] at [format %.3f $slew] ns gets eco_slew_$slew_fixes"
    incr slew_fixes
  }

  # Release 1.0's ECO also copied a leaf buffer beside any register more than 400 um from it. The
  # leaf-gate tree keeps each register within its cluster's 300 um, the step copied none in r14, and a
  # copy would be a new clock cell, so it is gone.
  puts "eco repair: $slew_fixes macro input buffers"

  set added {}
  set resized {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters_before $name]} {
      lappend added $name
    } elseif {[dict get $masters_before $name] ne [[$inst getMaster] getName]} {
      lappend resized $name
    }
  }
  puts "eco repair added [llength $added]: [count_by_master $added]"
  puts "eco repair resized [llength $resized]: [count_by_master $resized]"
  legalize $masters_before
  guard_clock_cells 0
  report_state repaired_$round
  write_step eco_2_repair_$round
}

if {$step eq "route"} {
  source $::env(FASTROUTE_TCL)
  set touched [dict get [compare_with $round_reference] nets]

  # The incremental router takes up only nets whose pins change between its start and its end, so
  # one pin of each touched net is held off until it has started.
  set held {}
  foreach net $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    set iterm [lindex [$net getITerms] 0]
    if {$iterm ne "" && [llength [net_signature $net]] > 1} {
      $iterm disconnect
      lappend held $iterm $net
    }
  }
  global_route -start_incremental
  foreach {iterm net} $held {
    $iterm connect $net
  }
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt -verbose

  set route_args [list -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1 -droute_end_iter 64]
  detailed_route {*}$route_args

  # each pass of diodes is routed again
  for {set pass 0} {$pass < 4 && [check_antennas] > 0} {incr pass} {
    repair_antennas -ratio_margin 10
    detailed_route {*}$route_args
  }
  set antennas [check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log]
  set markers [regexp -all -line {^\s*violation type} [read [open $::env(REPORTS_DIR)/eco_route_drc.rpt]]]
  puts "eco route: $markers routing violations and $antennas antenna violations left"

  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement -verbose

  write_step eco_3_route_$round

  set changes [compare_with $frozen_odb]
  foreach kind {added removed resized moved} {
    set names [dict get $changes $kind]
    set listed [expr {$kind eq "removed" || $names eq "" ? "" : ": [count_by_master $names]"}]
    puts "eco cells $kind [llength $names]$listed"
  }
  puts "eco nets rerouted: [llength $touched] in round $round, [llength [dict get $changes nets]] changed from the frozen database"
}

puts "eco $step: [expr {[clock seconds] - $started}] s"
