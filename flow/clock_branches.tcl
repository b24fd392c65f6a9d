# Branch balance inside a tap tree, on the routed and extracted design. The tree builder balances
# each tap tree on placement estimates, which miss the detours that the router lays round a macro:
# in run r50 the branches of clock_tap_6 that reach round the segment table carried 89 fF of wire
# where the estimate had about half, and the tap's clock gates spread 0.088 ns at the slow corner
# (0.028 to 0.062 ns in the other taps), more than the leaf choice could take back. Here a tree
# buffer whose whole branch is early may take a smaller master, which delays its branch; a swap keeps
# every net's parasitics, and legalization then moves only the swapped cell. The timer must hold the
# extraction of every corner.
set ::amr_branch_masters {sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_4}
set ::amr_branch_spread $::env(AMR_BRANCH_SPREAD)
set ::amr_branch_slew $::env(AMR_BRANCH_SLEW)

proc branch_value {pin key} {
  set value [get_property $pin $key]
  if {![string is double -strict $value]} {
    error "branch balance: no $key at [get_full_name $pin]"
  }
  return $value
}

proc branch_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# the tree below a net: dict with the tree buffers (each with the gates of its branch) and the gates
proc branch_walk {net buffer_name tree} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master getName] eq "sg13g2_slgcp_1"} {
      dict lappend tree gates [$inst getName]
      foreach name $buffer_name {
        dict lappend tree branch,$name [$inst getName]
      }
      continue
    }
    if {[$master isBlock] || [$master isSequential]} {
      continue
    }
    set output [branch_output $inst]
    if {$output eq "" || [$output getNet] eq "NULL"} {
      continue
    }
    set names $buffer_name
    if {[string match clkbuf_* [$inst getName]] && [$master getName] in $::amr_branch_masters} {
      dict lappend tree buffers [$inst getName]
      lappend names [$inst getName]
    }
    set tree [branch_walk [$output getNet] $names $tree]
  }
  return $tree
}

proc branch_arrivals {gates} {
  return [lmap gate $gates {branch_value [get_pins $gate/CLK] arrival_max_rise}]
}

proc branch_spread {gates} {
  set arrivals [branch_arrivals $gates]
  return [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
}

# the worst slew at a buffer's input and at its loads
proc branch_slew {inst} {
  set slew 0.0
  set pins [list [get_pins [$inst getName]/A]]
  foreach iterm [[[branch_output $inst] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
  }
  foreach pin $pins {
    set slew [expr {max($slew, [branch_value $pin slew_max_rise], [branch_value $pin slew_max_fall])}]
  }
  return $slew
}

# Each step takes the one swap, over every tree buffer whose branch ends early and every smaller
# master within the slew limit, that narrows the tap's gate window most, until none narrows it by
# 2 ps. Only taps whose gates spread more than AMR_BRANCH_SPREAD are balanced.
proc balance_branches {tag} {
  set block [ord::get_db_block]
  # a pin's arrival read before the first full timing of the session crashed the timer
  sta::worst_slack -max
  set taps {}
  foreach inst [$block getInsts] {
    if {[string match clock_tap_* [$inst getName]]} {
      lappend taps $inst
    }
  }
  foreach tap [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $taps] {
    set tree [branch_walk [[$tap findITerm X] getNet] {} [dict create]]
    if {![dict exists $tree gates] || ![dict exists $tree buffers]} {
      continue
    }
    set gates [dict get $tree gates]
    set spread [branch_spread $gates]
    if {$spread <= $::amr_branch_spread} {
      puts [format "branch balance (%s): %s, %d gates spread %.3f ns, kept" $tag [$tap getName] [llength $gates] $spread]
      continue
    }
    set start $spread
    set swaps {}
    while 1 {
      set arrivals [branch_arrivals $gates]
      set top [tcl::mathfunc::max {*}$arrivals]
      set best {}
      foreach name [dict get $tree buffers] {
        set branch [dict get $tree branch,$name]
        if {[tcl::mathfunc::max {*}[branch_arrivals $branch]] > $top - 0.010} {
          continue
        }
        set inst [$block findInst $name]
        set old [[$inst getMaster] getName]
        foreach master [lrange $::amr_branch_masters [expr {[lsearch $::amr_branch_masters $old] + 1}] end] {
          $inst swapMaster [[ord::get_db] findMaster $master]
          set slew [branch_slew $inst]
          set trial [branch_spread $gates]
          $inst swapMaster [[ord::get_db] findMaster $old]
          if {$slew <= $::amr_branch_slew && ($best eq {} || $trial < [lindex $best 0])} {
            set best [list $trial $name $master $old]
          }
        }
      }
      if {$best eq {} || [lindex $best 0] > $spread - 0.002} {
        break
      }
      lassign $best spread name master old
      [$block findInst $name] swapMaster [[ord::get_db] findMaster $master]
      lappend swaps "$name $old -> $master"
    }
    puts [format "branch balance (%s): %s, %d gates spread %.3f to %.3f ns, %d swaps" $tag [$tap getName] \
      [llength $gates] $start [branch_spread $gates] [llength $swaps]]
    foreach swap $swaps {
      puts "branch balance ($tag):   $swap"
    }
  }
}

# Tree buffers across the segment table. The table stands in the middle of clock_tap_6's and
# clock_tap_7's halves and blocks the vertical layers, so a net from a buffer on one side to loads on
# the other goes round the table's end; the tree builder's estimate does not see that. In run r50
# clknet_5_6__leaf_clock_tap_6_net, from a buffer below the table to 7 gates above it, read 0.142 ns
# of slew at a gate with 10% more capacitance. A tree buffer whose loads all lie across a macro
# from it is put at its loads' centre, from the leaves up, so that only nets with few loads, high in
# the tree, cross the macro; the caller legalizes.
proc branch_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc branch_across {point other box} {
  lassign $point x y
  lassign $other u v
  if {$x < [$box xMin] || $x > [$box xMax] || $u < [$box xMin] || $u > [$box xMax]} {
    return 0
  }
  return [expr {($y < [$box yMin] && $v > [$box yMax]) || ($y > [$box yMax] && $v < [$box yMin])}]
}

proc move_across_macros {} {
  set block [ord::get_db_block]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros [$inst getBBox]
    }
  }
  set moved 0
  for {set pass 0} {$pass < 16} {incr pass} {
    set changed 0
    foreach inst [$block getInsts] {
      if {![string match clkbuf_* [$inst getName]] || [branch_output $inst] eq ""} {
        continue
      }
      set net [[branch_output $inst] getNet]
      if {$net eq "NULL"} {
        continue
      }
      set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]}}]
      if {[llength $loads] == 0} {
        continue
      }
      set here [branch_centre $inst]
      set across 0
      foreach box $macros {
        set all 1
        foreach load $loads {
          if {![branch_across $here [branch_centre $load] $box]} {
            set all 0
            break
          }
        }
        if {$all} {
          set across 1
          break
        }
      }
      if {!$across} {
        continue
      }
      set sum_x 0
      set sum_y 0
      foreach load $loads {
        lassign [branch_centre $load] x y
        incr sum_x $x
        incr sum_y $y
      }
      set x [expr {$sum_x / [llength $loads] - [[$inst getMaster] getWidth] / 2}]
      set y [expr {$sum_y / [llength $loads] - [[$inst getMaster] getHeight] / 2}]
      puts [format "tree across a macro: %s moved from (%.1f, %.1f) to its %d loads at (%.1f, %.1f) um" [$inst getName] \
        [expr {[lindex $here 0] / 1000.0}] [expr {[lindex $here 1] / 1000.0}] [llength $loads] [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      incr changed
      incr moved
    }
    if {$changed == 0} {
      break
    }
  }
  puts "tree across a macro: $moved buffers moved"
}

# Trunk detours. The routed repair routes every net again, and in run r51 its congestion passes took
# clock_trunk_east_net round the hot spot at the segment table's west end, 160 um south on Metal2:
# 1,178 um of wire over 812 um of pins, where the stage before had laid it straight (885 um), and
# clock_column_2/A read 0.149 ns of slew at the slow corner against 0.085 ns in run r50. Routed again
# alone on the finished route it took 833 um. A trunk or column net routed longer than
# AMR_TRUNK_DETOUR times the half perimeter of its pins, plus 20 um, is such a detour.
proc trunk_detours {} {
  set detours {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^clock_(trunk|column)_} [$inst getName]]} {
      continue
    }
    set net [[$inst findITerm X] getNet]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} {
      continue
    }
    sta::redirect_string_begin
    report_wire_length -net [$net getName] -detailed_route
    set report [sta::redirect_string_end]
    if {![regexp {length: ([0-9.]+)um} $report -> length]} {
      error "trunk detours: no routed length for [$net getName]"
    }
    set box [$net getTermBBox]
    set pins [expr {([$box dx] + [$box dy]) / double([[ord::get_db_block] getDbUnitsPerMicron])}]
    if {$length > $::env(AMR_TRUNK_DETOUR) * $pins + 20.0} {
      puts [format "trunk detour: %s routed %.0f um over %.0f um of pins" [$net getName] $length $pins]
      lappend detours $net
    }
  }
  return $detours
}
