# Trims again on the routed, extracted design. flow/clock_trim.tcl sets each tap's chain of trim
# cells from placement estimates, and routing then moved the taps' mean register arrivals apart: in
# run r20 the taps came out from 0.010 to 0.057 ns later than clock_tap_4, the tap without trims
# that the chains were set against, which put the mean insertion 0.017 ns above release 1.1's.
# Here each chain keeps its cells and places, and each cell may take another of the trim masters
# (the chain's first cell, which drives the tap's sg13g2_buf_16, one of the tap drivers), whichever
# brings the tap's mean register arrival at the slow corner nearest to that of the taps without
# trims, and then, in a second pass, to the mean of all registers. The masters are those of
# flow/clock_trim.tcl. The caller has read the extraction of every
# corner; a swapped cell keeps its nets' parasitics, and legalization then moves only it.
set ::amr_retrim_masters {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_dlygate4sd1_1}
set ::amr_retrim_tap_drivers {sg13g2_buf_2 sg13g2_buf_4}
# chains up to this long are searched in full, longer ones cell by cell
set ::amr_retrim_full 4

proc retrim_register_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    if {[$master getName] eq "sg13g2_slgcp_1"} {
      lappend pins {*}[retrim_register_pins [[$inst findITerm GCLK] getNet]]
    } elseif {[$master isSequential]} {
      lappend pins [get_pins [$inst getName]/CLK]
    } else {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pins {*}[retrim_register_pins [$output getNet]]
        }
      }
    }
  }
  return $pins
}

proc retrim_mean {pins} {
  set sum 0.0
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} {
      error "clock retrim: no arrival at [get_full_name $pin]"
    }
    set sum [expr {$sum + $arrival}]
  }
  return [expr {$sum / [llength $pins]}]
}

# the trim cells ahead of a tap, the tap's driver last
proc retrim_chain {inst} {
  set cells {}
  set input [$inst findITerm A]
  while 1 {
    set source [[$input getNet] getFirstOutput]
    if {$source eq "NULL" || ![string match clock_trim_* [[$source getInst] getName]]} {
      return $cells
    }
    set cells [linsert $cells 0 [$source getInst]]
    set input [[$source getInst] findITerm A]
  }
}

proc retrim_set {cells masters} {
  foreach cell $cells master $masters {
    if {[[$cell getMaster] getName] ne $master} {
      $cell swapMaster [[ord::get_db] findMaster $master]
    }
  }
}

proc retrim_choices {position length} {
  return [expr {$position == $length - 1 ? $::amr_retrim_tap_drivers : $::amr_retrim_masters}]
}

proc retrim_tap {inst pins target} {
  set cells [retrim_chain $inst]
  set start_masters [lmap cell $cells {[$cell getMaster] getName}]
  set start [retrim_mean $pins]
  set best_masters $start_masters
  set best_error [expr {abs($start - $target)}]
  set length [llength $cells]
  if {$length <= $::amr_retrim_full} {
    set combos {{}}
    for {set position 0} {$position < $length} {incr position} {
      set next {}
      foreach combo $combos {
        foreach master [retrim_choices $position $length] {
          lappend next [concat $combo [list $master]]
        }
      }
      set combos $next
    }
    foreach combo $combos {
      retrim_set $cells $combo
      set error [expr {abs([retrim_mean $pins] - $target)}]
      if {$error < $best_error - 1e-6} {
        set best_error $error
        set best_masters $combo
      }
    }
  } else {
    for {set pass 0} {$pass < 4} {incr pass} {
      set changed 0
      for {set position 0} {$position < $length} {incr position} {
        foreach master [retrim_choices $position $length] {
          set trial [lreplace $best_masters $position $position $master]
          retrim_set $cells $trial
          set error [expr {abs([retrim_mean $pins] - $target)}]
          if {$error < $best_error - 1e-6} {
            set best_error $error
            set best_masters $trial
            set changed 1
          }
        }
      }
      if {!$changed} break
    }
  }
  retrim_set $cells $best_masters
  puts [format "clock retrim: %s, %d registers from %.3f to %.3f ns against %.3f ns, %s -> %s" \
    [$inst getName] [llength $pins] $start [retrim_mean $pins] $target [join $start_masters ", "] [join $best_masters ", "]]
}

proc retrim_taps {} {
  set block [ord::get_db_block]
  set taps {}
  foreach inst [$block getInsts] {
    if {[string match clock_tap_* [$inst getName]]} {
      lappend taps $inst
    }
  }
  set taps [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $taps]
  set reference {}
  set trimmed {}
  set tap_pins [dict create]
  foreach inst $taps {
    set pins [retrim_register_pins [[$inst findITerm X] getNet]]
    dict set tap_pins [$inst getName] $pins
    puts [format "clock retrim: %s, %d registers, mean %.3f ns, %d trim cells" [$inst getName] [llength $pins] \
      [retrim_mean $pins] [llength [retrim_chain $inst]]]
    if {[llength [retrim_chain $inst]] == 0} {
      lappend reference {*}$pins
    } else {
      lappend trimmed $inst
    }
  }
  if {[llength $reference] == 0} {
    error "clock retrim: every tap has trim cells, so there is no reference"
  }
  set target [retrim_mean $reference]
  foreach inst $trimmed {
    retrim_tap $inst [dict get $tap_pins [$inst getName]] $target
  }
  # Taps whose chains cannot come as early as the reference stay later, and a small tap set to the
  # reference is then the earliest at the fast corner: in run r21 clock_tap_0 (34 registers) read
  # 0.884 to 0.900 ns there against 0.908 ns for the reference's first register, and set the fast
  # corner's skew. A second pass sets each chain against the mean of all registers.
  set all {}
  dict for {name pins} $tap_pins {
    lappend all {*}$pins
  }
  set centre [retrim_mean $all]
  puts [format "clock retrim: mean of all %d registers %.3f ns after the first pass" [llength $all] $centre]
  foreach inst $trimmed {
    retrim_tap $inst [dict get $tap_pins [$inst getName]] $centre
  }
}

# each tap's mean register arrival at the slow corner, from the timer as it stands
proc retrim_report {} {
  set taps [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match clock_tap_* [$inst getName]]} {
      dict set taps [$inst getName] $inst
    }
  }
  foreach name [lsort [dict keys $taps]] {
    set pins [retrim_register_pins [[[dict get $taps $name] findITerm X] getNet]]
    puts [format "clock retrim: %s, mean %.3f ns over %d registers, extracted again" $name \
      [retrim_mean $pins] [llength $pins]]
  }
}

retrim_taps
