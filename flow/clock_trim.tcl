# The tree builder balances each tap's tree on its own, and a tap with more leaves is a level deeper.
# Every tap gets a chain of trim cells of the same depth (AMR_TRIM_DEPTH) ahead of it
# (flow/clock_chain.tcl), and each chain's masters are chosen so that every tap's mean register
# arrival at the slow corner comes nearest one common target, which lies a little later
# (AMR_TRIM_ROOM) than the earliest mean that the slowest tap can reach, so that the trims set again
# on the routed tree can move each tap in either direction. In release 1.2 only the earlier taps had
# chains and clock_tap_4 none, so routing left every trimmed tap that came out later than clock_tap_4
# late, and the taps' means spread 0.057 ns in run r27. Cells ahead of the clk_cfg tree bring clk_cfg
# to the mean of clk_acq, added one at a time from the masters below.
set block [ord::get_db_block]
set ::amr_trim_masters {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_dlygate4sd1_1}
# The cell that drives the clk_cfg tree: sg13g2_buf_1 driving an sg13g2_buf_16 input read 0.139 ns of
# slew at the slow corner in run r16 (clock_tap_1), and sg13g2_dlygate4sd1_1 0.142 ns with 10% more
# capacitance in release 1.1 (clock_tap_7).
set ::amr_tap_drivers {sg13g2_buf_2 sg13g2_buf_4}
set ::amr_trim_count 0
foreach inst [$block getInsts] {
  if {[regexp {^clock_trim_(\d+)$} [$inst getName] -> index]} {
    set ::amr_trim_count [expr {max($::amr_trim_count, $index + 1)}]
  }
}
set ::amr_trim_depth $::env(AMR_TRIM_DEPTH)
set ::amr_trim_room $::env(AMR_TRIM_ROOM)

proc register_pins {net} {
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
      lappend pins {*}[register_pins [[$inst findITerm GCLK] getNet]]
    } elseif {[$master isSequential]} {
      lappend pins [dict get $::amr_clock_pins [$inst getName]]
    } else {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pins {*}[register_pins [$output getNet]]
        }
      }
    }
  }
  return $pins
}

proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}

# A trim buffer goes in ahead of the tap, where it drives only the tap's input, so that its delay does
# not depend on the tap's tree. Each new cell goes in at the head of the chain, so the first one stays
# the tap's driver, and that one is one of amr_tap_drivers.
proc chain_head {inst} {
  set input [$inst findITerm A]
  while 1 {
    set source [[$input getNet] getFirstOutput]
    if {$source eq "NULL" || ![string match clock_trim_* [[$source getInst] getName]]} {
      return $input
    }
    set input [[$source getInst] findITerm A]
  }
}

proc trim_buffer {inst master} {
  set input [chain_head $inst]
  set net [$input getNet]
  set name clock_trim_$::amr_trim_count
  incr ::amr_trim_count
  set buffer [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  $buffer setLocation {*}[$inst getLocation]
  $buffer setPlacementStatus PLACED
  set output [odb::dbNet_create [ord::get_db_block] ${name}_net]
  $output setSigType CLOCK
  $input disconnect
  $input connect $output
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $output
  return $buffer
}

proc remove_trim {buffer inst} {
  set net [[$buffer findITerm A] getNet]
  set output [[$buffer findITerm X] getNet]
  set load [lindex [lmap iterm [$output getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0]
  $load disconnect
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output
  $load connect $net
}

proc trim_to {inst pins target label} {
  set start [mean_arrival $pins]
  set added {}
  set cells {}
  for {set stage 0} {$stage < 24} {incr stage} {
    set error [expr {abs($target - [mean_arrival $pins])}]
    set best {}
    set masters $::amr_trim_masters
    if {[llength $added] == 0} {
      set masters $::amr_tap_drivers
    }
    foreach master $masters {
      set buffer [trim_buffer $inst $master]
      estimate_parasitics -placement
      set trial [expr {abs($target - [mean_arrival $pins])}]
      remove_trim $buffer $inst
      if {$trial < $error} {
        set error $trial
        set best $master
      }
    }
    if {$best eq {}} {
      break
    }
    lappend cells [trim_buffer $inst $best]
    lappend added $best
  }

  # The greedy steps come in coarse amounts once the tap's driver must be a buffer (two sg13g2_buf_1
  # left clock_tap_2 63 ps late), so each cell of the chain then tries every other master in turn,
  # and keeps the one that brings the mean nearest, until no change helps.
  for {set pass 0} {$pass < 4 && [llength $cells] > 0} {incr pass} {
    set changed 0
    set position -1
    foreach cell $cells {
      incr position
      set error [expr {abs($target - [mean_arrival $pins])}]
      set current [[$cell getMaster] getName]
      set best $current
      foreach master $::amr_trim_masters {
        if {$master eq $current || ($position == 0 && $master ni $::amr_tap_drivers)} continue
        $cell swapMaster [[ord::get_db] findMaster $master]
        estimate_parasitics -placement
        set trial [expr {abs($target - [mean_arrival $pins])}]
        if {$trial < $error} {
          set error $trial
          set best $master
        }
      }
      $cell swapMaster [[ord::get_db] findMaster $best]
      if {$best ne $current} {
        set changed 1
      }
    }
    if {!$changed} break
  }
  set added [lmap cell $cells {[$cell getMaster] getName}]
  estimate_parasitics -placement
  puts [format "clock trim: %s, %d registers from %.3f to %.3f ns against %.3f ns, %s" \
    $label [llength $pins] $start [mean_arrival $pins] $target [expr {[llength $added] ? [join $added ", "] : "no cells"}]]
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
set ::amr_clock_pins [dict create]
foreach pin [all_registers -clock_pins] {
  dict set ::amr_clock_pins [[sta::sta_to_db_inst [$pin instance]] getName] $pin
}

set taps {}
foreach inst [$block getInsts] {
  if {[string match clock_tap_* [$inst getName]]} {
    lappend taps [list $inst [[$inst findITerm X] getNet]]
  }
}
set taps [lsort -command {apply {{a b} {string compare [[lindex $a 0] getName] [[lindex $b 0] getName]}}} $taps]
set tap_pins [dict create]
set means {}
foreach tap $taps {
  lassign $tap inst net
  set pins [register_pins $net]
  dict set tap_pins [$inst getName] $pins
  lappend means [mean_arrival $pins]
  puts [format "clock trim: %s, %d registers, mean %.3f ns" [$inst getName] [llength $pins] [lindex $means end]]
}
# each tap gets its chain (flow/clock_chain.tcl), set to the combination of masters that brings its
# mean register arrival nearest the common target
source $::env(AMR_ROOT)/flow/clock_chain.tcl
foreach tap $taps {
  lassign $tap inst net
  for {set position 0} {$position < $::amr_trim_depth} {incr position} {
    trim_buffer $inst [expr {$position == 0 ? "sg13g2_buf_4" : "sg13g2_buf_2"}]
  }
}
estimate_parasitics -placement
set tables [dict create]
set floors {}
foreach tap $taps {
  lassign $tap inst net
  set pins [dict get $tap_pins [$inst getName]]
  set table [chain_table $inst $pins]
  dict set tables [$inst getName] $table
  lappend floors [chain_floor $inst $pins $table]
  puts [format "clock trim: %s, %d registers, %d chains of %d cells within the slew limit, %.3f to %.3f ns" [$inst getName] \
    [llength $pins] [llength $table] $::amr_trim_depth [lindex $floors end] [lindex $table end 0]]
}
set floor [tcl::mathfunc::max {*}$floors]
set target [expr {$floor + $::amr_trim_room}]
puts [format "clock trim: the slowest tap reaches %.3f ns at the earliest, common target %.3f ns" $floor $target]
foreach tap $taps mean $means {
  lassign $tap inst net
  set best [chain_pick $inst [dict get $tap_pins [$inst getName]] \
    [dict get $tables [$inst getName]] $target]
  puts [format "clock trim: %s, %d registers from %.3f to %.3f ns against %.3f ns, %s" [$inst getName] \
    [llength [dict get $tap_pins [$inst getName]]] $mean [lindex $best 0] $target [join [lindex $best 1] ", "]]
}
estimate_parasitics -placement

set acq_pins [register_pins [[$block findBTerm clk_acq] getNet]]
set cfg_net [[$block findBTerm clk_cfg] getNet]
set cfg_root [[lindex [lmap iterm [$cfg_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0] getInst]
trim_to $cfg_root [register_pins $cfg_net] [mean_arrival $acq_pins] clk_cfg
detailed_placement
