set odb $::env(AMR_ODB)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set macros {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist}
set corners {slow slow_1p08V_125C slow_1p08V_125C fast fast_1p32V_m40C fast_1p32V_m55C}
set files [list $odb]
foreach {corner cells_view macros_view} $corners {
  lappend files $platform/sg13g2_stdcell_$cells_view.lib
  foreach macro $macros {
    lappend files $platform/${macro}_$macros_view.lib
  }
}
foreach file $files {
  if {![file exists $file]} {
    puts "FAIL roles: $file is missing"
    exit 1
  }
}

read_db $odb
if {[info exists ::env(AMR_FAULT)]} {
  puts "roles: applying $::env(AMR_FAULT)"
  source $::env(AMR_FAULT)
}

# slow and fast views, for the flow's wire parasitics
define_corners slow fast
foreach {corner cells_view macros_view} $corners {
  read_liberty -corner $corner $platform/sg13g2_stdcell_$cells_view.lib
  foreach macro $macros {
    read_liberty -corner $corner $platform/${macro}_$macros_view.lib
  }
}
source flow/set_rc.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc fail {message} {
  incr ::failures
  puts "FAIL roles: $message"
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc input_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# clock network from the clock ports
set clock_cells [dict create]
set clock_nets [dict create]

proc trace_clock {net gated} {
  if {[dict exists $::clock_nets [$net getName]]} {
    return [dict get $::clock_nets [$net getName]]
  }
  dict set ::clock_nets [$net getName] {}
  set below {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set pin [[$iterm getMTerm] getName]
    if {[string match sg13g2_antenna* [$master getName]]} {
      continue
    } elseif {[$master isBlock]} {
      lappend below sram
    } elseif {[regexp {^sg13g2_s?lgcp} [$master getName]] && $pin eq "CLK"} {
      set gclk [[$inst findITerm GCLK] getNet]
      if {$gclk ne "NULL"} {
        trace_clock $gclk 1
      }
      dict set ::clock_cells [$inst getName] $gated
      lappend below gate
    } elseif {[regexp {^sg13g2_(buf|inv|dlygate)} [$master getName]]} {
      set output [output_net $inst]
      set kinds {}
      if {$output ne "NULL"} {
        set kinds [trace_clock $output $gated]
      }
      dict set ::clock_cells [$inst getName] [list $gated {*}$kinds]
      lappend below {*}$kinds
    } elseif {$pin eq "CLK"} {
      lappend below register
    } else {
      fail "[$inst getName]/$pin ([$master getName]) takes the clock but is no register, buffer, gate or SRAM"
    }
  }
  set below [lsort -unique $below]
  dict set ::clock_nets [$net getName] $below
  return $below
}

foreach port {clk_acq clk_cfg} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    puts "FAIL roles: clock port $port is missing or unconnected"
    exit 1
  }
  trace_clock [$bterm getNet] 0
}

# roles by name and by place on the clock network
set roles {
  "clock trunk and taps" "tap trees" "plain register trees" "gate trees" "balancing chains"
  "SRAM clock drivers" "leaf buffers" "trim cells" "clock dummy loads" "tree builder delay buffers"
  "hold" "setup repair, global placement" "fanout repair, global placement"
  "slew or capacitance repair, global placement" "long wire repair, global placement"
  "setup repair, resizer" "design repair, resizer" "long route repair, routed rounds" "port buffers"
}
set other_roles {
  "inverters, clock dummy loads" "inverters, clock tree" "inverters, logic" "clock gates, RTL"
  "clock gate clones" "plain clock gates" "ties" "clock ties"
}
set role_of [dict create]
foreach role [concat $roles $other_roles] {
  dict set role_of $role {}
}
set placement {}
set named {}
set data_repair [dict create]

foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  set on_clock [dict exists $clock_cells $name]
  set clock_name [regexp {^(clock_|clkbuf|clkload|delaybuf)} $name]
  set role ""
  if {[regexp {^sg13g2_(buf|dlygate)} $master]} {
    if {$on_clock} {
      lassign [dict get $clock_cells $name] gated
      set below [lrange [dict get $clock_cells $name] 1 end]
      switch -glob -- $name {
        clock_trunk_* - clock_column_* - clock_tap_* { set role "clock trunk and taps" }
        clock_delay_* { set role "balancing chains" }
        clock_sram_* { set role "SRAM clock drivers" }
        clock_leaf_* { set role "leaf buffers" }
        clock_trim_* { set role "trim cells" }
        clkload* { set role "clock dummy loads" }
        delaybuf_* { set role "tree builder delay buffers" }
        clkbuf* {
          if {$gated} {
            set role "gate trees"
          } elseif {"gate" in $below || "sram" in $below} {
            set role "tap trees"
          } else {
            set role "plain register trees"
          }
        }
      }
      if {$role eq ""} {
        fail "$name ($master) is on the clock network but is not a clock cell"
        continue
      }
    } elseif {$clock_name} {
      fail "$name ($master) is named as a clock cell but is not on the clock network"
      continue
    } else {
      switch -glob -- $name {
        hold* { set role "hold" }
        place* { lappend placement $inst }
        rebuffer* - split* { set role "setup repair, resizer" }
        fanout* - load_slew* - max_cap* - wire* {
          set role "design repair, resizer"
          lappend named $inst
        }
        long_net_* { set role "long route repair, routed rounds" }
        input* - output* - scan_in_buffer_* - scan_out_buffer_* { set role "port buffers" }
        default {
          fail "$name ($master) cannot be placed in a role"
          continue
        }
      }
      if {$role ne "port buffers"} {
        dict set data_repair $name 1
      }
    }
  } elseif {[regexp {^sg13g2_inv} $master]} {
    if {!$on_clock && [string match clkload* $name]} {
      fail "$name ($master) is named as a clock load but is not on the clock network"
      continue
    }
    if {!$on_clock} {
      set role "inverters, logic"
    } elseif {[string match clkload* $name]} {
      set role "inverters, clock dummy loads"
    } else {
      set role "inverters, clock tree"
    }
  } elseif {[regexp {^sg13g2_s?lgcp} $master]} {
    if {!$on_clock} {
      fail "$name ($master) is a clock gate off the clock network"
      continue
    }
    switch -glob -- $name {
      clock_clone_* { set role "clock gate clones" }
      clock_plain_gate_* { set role "plain clock gates" }
      default { set role "clock gates, RTL" }
    }
  } elseif {[regexp {^sg13g2_tie} $master]} {
    set role [expr {[string match clock_tie_* $name] ? "clock ties" : "ties"}]
  }
  if {$role ne ""} {
    dict lappend role_of $role $inst
  }
}

# liberty limits of the slow corner
proc liberty_limits {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  if {![regexp {capacitive_load_unit\s*\(\s*1\s*,\s*pf\s*\)} $text] ||
      ![regexp {default_max_transition\s*:\s*"?([0-9.eE+-]+)} $text -> default_transition]} {
    puts "FAIL roles: $file has no picofarad unit or no default_max_transition"
    exit 1
  }
  set starts [regexp -all -indices -inline {\n\s*cell\s*\(\s*"?(\w+)"?\s*\)} $text]
  if {[llength $starts] == 0} {
    puts "FAIL roles: no cell read from $file"
    exit 1
  }
  lappend starts [list [string length $text] 0] {}
  foreach {cell_match name_match} [lrange $starts 0 end-2] {next_match -} [lrange $starts 2 end] {
    set cell [string range $text {*}$name_match]
    set body [string range $text [lindex $cell_match 1] [lindex $next_match 0]]
    set transitions [regexp -all -inline {max_transition\s*:\s*"?([0-9.eE+-]+)} $body]
    set capacitances [regexp -all -inline {max_capacitance\s*:\s*"?([0-9.eE+-]+)} $body]
    dict set ::transition_limit $cell [tcl::mathfunc::min $default_transition {*}[lmap {- value} $transitions {set value}]]
    # The kit's SRAM views give A_DOUT a max_capacitance of 6.4e-14 under a picofarad unit, so a value
    # that small is read as farads, as the flow's corrected copies do.
    if {[llength $capacitances] > 0} {
      set values [lmap {- value} $capacitances {expr {$value < 1e-6 ? $value * 1e12 : $value}}]
      dict set ::capacitance_limit $cell [tcl::mathfunc::min {*}$values]
    }
  }
  return $default_transition
}
set transition_limit [dict create]
set capacitance_limit [dict create]
set cells_transition [liberty_limits $platform/sg13g2_stdcell_slow_1p08V_125C.lib]
foreach macro $macros {
  liberty_limits $platform/${macro}_slow_1p08V_125C.lib
}

proc pin_capacitance {iterm} {
  set key [[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]
  if {![dict exists $::pin_capacitance $key]} {
    set lib_pin [lindex [get_lib_pins $key] 0]
    if {$lib_pin eq "" || ![string is double -strict [set value [get_property $lib_pin capacitance]]]} {
      puts "FAIL roles: no Liberty capacitance for $key"
      exit 1
    }
    dict set ::pin_capacitance $key [expr {[sta::capacitance_ui_sta $value] * 1e12}]
  }
  return [dict get $::pin_capacitance $key]
}
set pin_capacitance [dict create]

proc center {object} {
  set box [$object getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

proc tree_below {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[dict exists $::data_repair [$inst getName]]} {
      lappend ::tree_buffers $inst
      set output [output_net $inst]
      if {$output ne "NULL"} {
        tree_below $output
      }
    } else {
      lappend ::tree_leaves $iterm
    }
  }
  lappend ::tree_ports {*}[$net getBTerms]
}

# A placement buffer takes the cause of its whole tree, from the root driver through every repair and
# hold buffer to the leaf pins: fanout for more than 8 leaves, else long wire for a leaf farther from the
# root than the resizer's max wire length, else slew or capacitance for an unbuffered load (leaf pins and
# the pins' bounding box of wire) over the root's max_capacitance less the flow's 20% margin, else setup.
# Slew is taken as linear in load, so an SRAM input scales that limit by its max_transition over the
# cells' own. The resizer's named buffers go through the same rule as a check on it.
foreach inst $placement {
  dict set data_repair [$inst getName] 1
}
set wire_capacitance [expr {[est::wire_signal_capacitance [sta::find_scene slow]] * 1e6}]
set max_wire [expr {[rsz::find_max_wire_length] * 1e6}]
set margin 0.2
set cause_of [dict create]
set causes {fanout "long wire" "slew or capacitance" setup}
set tree_counts [dict create]
set buffer_counts [dict create]
set named_causes [dict create]
foreach cause $causes {
  dict set tree_counts $cause 0
  dict set buffer_counts $cause 0
  foreach prefix {fanout load_slew max_cap wire} {
    dict set named_causes "$prefix $cause" 0
  }
}
set least 0
set over [dict create fanout 0 "long wire" 0 capacitance 0 slew 0]

foreach inst [concat $placement $named] {
  if {[dict exists $cause_of [$inst getName]]} continue
  set iterm [input_iterm $inst]
  while 1 {
    set net [$iterm getNet]
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq "NULL" || ![dict exists $data_repair [[$driver getInst] getName]]} break
    set iterm [input_iterm [$driver getInst]]
  }
  if {$driver ne "NULL"} {
    set root $driver
    set root_cell [[[$driver getInst] getMaster] getName]
  } elseif {[llength [$net getBTerms]] == 1} {
    set root [lindex [$net getBTerms] 0]
    set root_cell ""
  } else {
    fail "[$inst getName] has no driver above it on [$net getName]"
    continue
  }

  set tree_buffers {}
  set tree_leaves {}
  set tree_ports {}
  tree_below $net
  lassign [center $root] root_x root_y
  set xs [list $root_x]
  set ys [list $root_y]
  set reach 0.0
  foreach leaf [concat $tree_leaves $tree_ports] {
    lassign [center $leaf] x y
    lappend xs $x
    lappend ys $y
    set reach [expr {max($reach, abs($x - $root_x) + abs($y - $root_y))}]
  }
  set xs [lsort -real $xs]
  set ys [lsort -real $ys]
  set extent [expr {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}]
  set load [expr {$wire_capacitance * $extent}]
  set tightest $cells_transition
  foreach leaf $tree_leaves {
    set load [expr {$load + [pin_capacitance $leaf]}]
    set tightest [expr {min($tightest, [dict get $transition_limit [[[$leaf getInst] getMaster] getName]])}]
  }

  # a port without a port buffer counts as driven by the flow's port buffer, sg13g2_buf_1
  if {$root_cell eq ""} {
    set root_cell sg13g2_buf_1
  }
  if {![dict exists $capacitance_limit $root_cell]} {
    fail "no max_capacitance for $root_cell, the root of [$inst getName]"
    continue
  }
  set load_limit [expr {(1 - $margin) * [dict get $capacitance_limit $root_cell]}]
  set slew_limit [expr {$load_limit * min(1.0, $tightest / $cells_transition)}]
  set leaves [expr {[llength $tree_leaves] + [llength $tree_ports]}]
  if {$leaves > 8} {
    set cause fanout
  } elseif {$reach > $max_wire} {
    set cause "long wire"
  } elseif {$load > $slew_limit} {
    set cause "slew or capacitance"
  } else {
    set cause setup
  }

  set count 0
  foreach buffer $tree_buffers {
    set name [$buffer getName]
    dict set cause_of $name $cause
    if {[string match place* $name]} {
      dict lappend role_of "$cause repair, global placement" $buffer
      incr count
    } elseif {[regexp {^(fanout|load_slew|max_cap|wire)} $name -> prefix]} {
      dict incr named_causes "$prefix $cause"
    }
  }
  if {$count == 0} continue
  dict incr tree_counts $cause
  dict incr buffer_counts $cause $count
  if {$leaves > 8} {
    dict incr over fanout
    incr least [expr {($leaves - 2) / 7}]
  }
  if {$reach > $max_wire} { dict incr over "long wire" }
  if {$load > $load_limit} { dict incr over capacitance }
  if {$load > $slew_limit && $load <= $load_limit} { dict incr over slew }
}
foreach inst [concat $placement $named] {
  if {![dict exists $cause_of [$inst getName]]} {
    fail "[$inst getName] ([[$inst getMaster] getName]) was not reached from any tree root"
  }
}

# report
proc masters {insts} {
  set counts [dict create]
  foreach inst $insts {
    dict incr counts [string map {sg13g2_ ""} [[$inst getMaster] getName]]
  }
  return [join [lmap key [lsort -dictionary [dict keys $counts]] {format "%s %d" $key [dict get $counts $key]}] ", "]
}

puts [format "%-44s %6s  %s" role cells masters]
set total 0
foreach role [concat $roles [list "buffers and delay cells"] $other_roles] {
  if {$role eq "buffers and delay cells"} {
    puts [format "%-44s %6d" $role $total]
    continue
  }
  set insts [dict get $role_of $role]
  if {$role in $roles} {
    incr total [llength $insts]
  }
  puts [string trimright [format "%-44s %6d  %s" $role [llength $insts] [masters $insts]]]
}

puts ""
puts [format "placement buffer trees: max wire length %.0f um, wire %.3f fF/um at the slow corner" $max_wire [expr {$wire_capacitance * 1000}]]
puts [format "%-20s %6s %8s  %s" cause trees buffers "trees over a limit, by any cause"]
set notes [dict create \
  fanout "[dict get $over fanout] over 8 leaves, which need at least $least buffers" \
  "long wire" "[dict get $over {long wire}] beyond the max wire length" \
  "slew or capacitance" "[dict get $over capacitance] over capacitance, [dict get $over slew] more over slew at an SRAM input" \
  setup ""]
foreach cause $causes {
  set line [format "%-20s %6d %8d  %s" $cause [dict get $tree_counts $cause] [dict get $buffer_counts $cause] [dict get $notes $cause]]
  puts [string trimright $line]
}

puts ""
puts "resizer's named buffers by the same rule"
puts [format "%-20s %8s %10s %20s %6s" name fanout "long wire" "slew or capacitance" setup]
foreach prefix {fanout load_slew max_cap wire} {
  set counts [lmap cause $causes {dict get $named_causes "$prefix $cause"}]
  puts [format "%-20s %8d %10d %20d %6d" $prefix {*}$counts]
}

set buffers [llength [lsearch -all -regexp [lmap inst [$block getInsts] {[$inst getMaster] getName}] {^sg13g2_(buf|dlygate)}]]
if {$total != $buffers} {
  fail "$total buffers and delay cells in roles, [expr {$buffers - $total}] of $buffers left out"
}
if {$failures > 0} {
  puts "FAIL roles: $failures faults in $odb"
  exit 1
}
puts "PASS roles: $total buffers and delay cells in roles"
