# Trims again on the routed, extracted design. flow/clock_trim.tcl sets each tap's chain of trim
# cells from placement estimates, and routing then moves the taps' mean register arrivals apart: in
# run r20 the taps came out from 0.010 to 0.057 ns later than clock_tap_4, and in run r27 (release
# 1.2), where clock_tap_4 had no chain and the others were set against it, the taps' means still
# spread 0.057 ns at the slow corner, since a chain can only add delay. Since release 1.3 every tap
# has a chain of the same depth, and here each chain keeps its cells and places while each cell may
# take another master (the chain's last cell, which drives the tap's sg13g2_buf_16, one of the tap
# drivers): every combination is timed, and each tap takes the one that brings its
# register level (flow/clock_chain.tcl) at the slow corner nearest one common target. The caller has
# read the extraction of every corner; a swapped cell keeps its nets' parasitics, and legalization then moves only it.
source $::env(AMR_ROOT)/flow/clock_chain.tcl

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

# Every tap has a chain of the same depth. Each chain's combinations are timed once, since a chain
# moves only its own tap's registers; the target is the taps' levels weighted by their registers, or
# the earliest level that the slowest tap can reach if that is later, and a second pass sets the
# target again from the levels that the first pass left. With kind "kept" only the combinations that
# keep each cell's kind are timed (chain_combos_kept), so that the timer keeps every net's extracted
# parasitics, and the target is the weighted level alone.
proc retrim_taps {{kind all}} {
  set block [ord::get_db_block]
  set taps {}
  foreach inst [$block getInsts] {
    if {[string match clock_tap_* [$inst getName]]} {
      lappend taps $inst
    }
  }
  set taps [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $taps]
  set tap_pins [dict create]
  set tables [dict create]
  set start [dict create]
  set floors {}
  foreach inst $taps {
    set name [$inst getName]
    set cells [chain_cells $inst]
    if {[llength $cells] != $::env(AMR_TRIM_DEPTH)} {
      error "clock retrim: $name has [llength $cells] trim cells, not $::env(AMR_TRIM_DEPTH)"
    }
    set pins [retrim_register_pins [[$inst findITerm X] getNet]]
    dict set tap_pins $name $pins
    dict set start $name [list [chain_register_level $pins] [lmap cell $cells {[$cell getMaster] getName}]]
    if {$kind eq "kept"} {
      set table [chain_table $inst $pins [chain_combos_kept [lindex [dict get $start $name] 1]]]
    } else {
      set table [chain_table $inst $pins]
    }
    dict set tables $name $table
    lappend floors [chain_floor $inst $pins $table]
    puts [format "clock retrim (%s): %s, %d registers, level %.3f ns, %s; %d chains within the slew limit, %.3f to %.3f ns" \
      $kind $name [llength $pins] [lindex [dict get $start $name] 0] [join [lindex [dict get $start $name] 1] ", "] \
      [llength $table] [lindex $floors end] [lindex $table end 0]]
  }
  set floor [tcl::mathfunc::max {*}$floors]
  set picks [dict create]
  dict for {name entry} $start {
    dict set picks $name [lindex $entry 0]
  }
  foreach pass {1 2} {
    set sum 0.0
    set count 0
    dict for {name pins} $tap_pins {
      set sum [expr {$sum + [dict get $picks $name] * [llength $pins]}]
      incr count [llength $pins]
    }
    set centre [expr {$sum / $count}]
    set target [expr {$kind eq "kept" ? $centre : max($centre, $floor)}]
    puts [format "clock retrim (%s): pass %d, the taps' levels weighted by their %d registers %.3f ns, the slowest tap's earliest %.3f ns, target %.3f ns" \
      $kind $pass $count $centre $floor $target]
    foreach inst $taps {
      set name [$inst getName]
      dict set picks $name [lindex [chain_pick $inst [dict get $tap_pins $name] [dict get $tables $name] $target] 0]
    }
  }
  foreach inst $taps {
    set name [$inst getName]
    puts [format "clock retrim (%s): %s, %d registers from %.3f to %.3f ns against %.3f ns, %s -> %s" $kind $name \
      [llength [dict get $tap_pins $name]] [lindex [dict get $start $name] 0] [dict get $picks $name] $target \
      [join [lindex [dict get $start $name] 1] ", "] [join [lmap cell [chain_cells $inst] {[$cell getMaster] getName}] ", "]]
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
    puts [format "clock retrim: %s, mean %.3f ns, level %.3f ns over %d registers, extracted again" $name \
      [retrim_mean $pins] [chain_register_level $pins] [llength $pins]]
  }
}
