# The trim chain ahead of each clock tap (release 1.3): every tap has one of the same depth
# (AMR_TRIM_DEPTH cells), and the masters of its cells are chosen so that the tap's register level
# (chain_register_level) at the slow corner comes nearest a common target. flow/clock_trim.tcl sets
# the chains on the tree stage's estimates, and flow/clock_retrim.tcl again on the routed tree's extraction.
#
# A chain of buffers costs about 0.13 ns a cell at the slow corner, so three buffers ahead of the
# latest tap put the mean insertion of run r28 at about 2.54 ns, above the plan's 2.5 ns; an inverter
# pair costs about 0.076 ns. The cells may therefore be inverters, in even numbers, as well as
# buffers and delay cells, which also fills the gaps between the chains' delays: the smallest tap
# (clock_tap_0, 34 registers) must come about 0.7 ns later than the largest. The head, whose input
# lies on the column net that the tap's neighbour shares, takes no cell with a large input, and the
# last cell, which drives the tap's sg13g2_buf_16, no delay cell and no small cell (sg13g2_buf_1 there
# read 0.139 ns of slew in run r16, sg13g2_dlygate4sd1_1 0.142 ns with 10% more capacitance in
# release 1.1).
set ::amr_chain_head {sg13g2_inv_1 sg13g2_inv_2 sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4
  sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
set ::amr_chain_middle {sg13g2_inv_1 sg13g2_inv_2 sg13g2_inv_4 sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8
  sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
set ::amr_chain_driver {sg13g2_inv_4 sg13g2_inv_8 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
# the largest slew at a chain cell's input or the tap's input that a chain may give at the slow corner
set ::amr_chain_slew 0.120
# the combinations nearest the target by their tap-input arrival that are timed in full
set ::amr_chain_checked 12

proc chain_choices {position length} {
  if {$position == $length - 1} {
    return $::amr_chain_driver
  }
  return [expr {$position == 0 ? $::amr_chain_head : $::amr_chain_middle}]
}

# every combination with an even number of inverters
proc chain_combos {length} {
  set combos {{}}
  for {set position 0} {$position < $length} {incr position} {
    set next {}
    foreach combo $combos {
      foreach master [chain_choices $position $length] {
        lappend next [concat $combo [list $master]]
      }
    }
    set combos $next
  }
  return [lmap combo $combos {
    expr {[llength [lsearch -all $combo sg13g2_inv_*]] % 2 == 0 ? $combo : [continue]}
  }]
}

# The combinations that keep each cell's kind (inverter, or buffer and delay cell) as in the masters
# given, so that every change is a swap of master. A cell made again (chain_set) loses the parasitics
# of its nets, the shared column net at the head among them, and the timer then reads its tap and
# the tap beside it early until the next extraction: in run r31 the routed trims read clock_tap_7 at
# 2.325 ns with its chain unchanged, and 2.346 ns once extracted again. A swapped cell keeps them.
proc chain_output_name {master} {
  foreach mterm [[[ord::get_db] findMaster $master] getMTerms] {
    if {[$mterm getIoType] eq "OUTPUT"} {
      return [$mterm getName]
    }
  }
  error "clock chain: $master has no output"
}

proc chain_combos_kept {masters} {
  set combos {{}}
  set length [llength $masters]
  for {set position 0} {$position < $length} {incr position} {
    set kind [chain_output_name [lindex $masters $position]]
    set next {}
    foreach combo $combos {
      foreach master [chain_choices $position $length] {
        if {[chain_output_name $master] eq $kind} {
          lappend next [concat $combo [list $master]]
        }
      }
    }
    set combos $next
  }
  return $combos
}

# the trim cells ahead of a tap, the head first and the tap's driver last
proc chain_cells {tap} {
  set cells {}
  set input [$tap findITerm A]
  while 1 {
    set source [[$input getNet] getFirstOutput]
    if {$source eq "NULL" || ![string match clock_trim_* [[$source getInst] getName]]} {
      return $cells
    }
    set cells [linsert $cells 0 [$source getInst]]
    set input [[$source getInst] findITerm A]
  }
}

proc chain_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "clock chain: [$inst getName] has no output"
}

# A buffer and an inverter have different output pins, so a cell that changes between them is made
# again under its name, at its place, on its nets; any other change is a swap of master.
proc chain_set {tap masters} {
  set block [ord::get_db_block]
  foreach cell [chain_cells $tap] master $masters {
    if {[[$cell getMaster] getName] eq $master} continue
    set new_master [[ord::get_db] findMaster $master]
    set output [chain_output $cell]
    set pin [[$output getMTerm] getName]
    if {[$new_master findMTerm $pin] ne "NULL"} {
      $cell swapMaster $new_master
      continue
    }
    set name [$cell getName]
    set location [$cell getLocation]
    set orient [$cell getOrient]
    set status [$cell getPlacementStatus]
    set input_net [[$cell findITerm A] getNet]
    set output_net [$output getNet]
    odb::dbInst_destroy $cell
    set new [odb::dbInst_create $block $new_master $name]
    $new setOrient $orient
    $new setLocation {*}$location
    $new setPlacementStatus $status
    [$new findITerm A] connect $input_net
    [chain_output $new] connect $output_net
  }
}

proc chain_pin_value {pin key} {
  set value [get_property $pin $key]
  if {![string is double -strict $value]} {
    error "clock chain: no $key at [get_full_name $pin]"
  }
  return $value
}

# The level of a tap's register arrivals that the chains bring to one target. The skew is the spread
# of all registers, so the union of the taps' windows: with the windows' middles aligned it is the
# widest tap's window, with their means aligned the largest rise above a mean plus the largest fall
# below one, which r27's taps (runs/r27_skew_parts.txt) put 6 ps higher. AMR_TRIM_ALIGN is mid (the
# middle of the earliest and the latest register) or mean.
proc chain_register_level {pins} {
  set sum 0.0
  set low 1e9
  set high -1e9
  foreach pin $pins {
    set arrival [chain_pin_value $pin arrival_max_rise]
    set sum [expr {$sum + $arrival}]
    set low [expr {min($low, $arrival)}]
    set high [expr {max($high, $arrival)}]
  }
  switch -- $::env(AMR_TRIM_ALIGN) {
    mean {return [expr {$sum / [llength $pins]}]}
    mid {return [expr {($low + $high) / 2.0}]}
    default {error "clock chain: AMR_TRIM_ALIGN is $::env(AMR_TRIM_ALIGN), not mean or mid"}
  }
}

# {arrival slew} at the tap's input, the slew the worst over the chain's inputs and the tap's
proc chain_probe {tap} {
  set slew 0.0
  foreach cell [concat [chain_cells $tap] [list $tap]] {
    set pin [get_pins [$cell getName]/A]
    set slew [expr {max($slew, [chain_pin_value $pin slew_max_rise], [chain_pin_value $pin slew_max_fall])}]
  }
  return [list [chain_pin_value [get_pins [$tap getName]/A] arrival_max_rise] $slew]
}

# Every combination is timed at the tap's input alone, and its register level predicted from the
# present chain's; the result is {predicted combo} sorted by the prediction. The chain is left as
# it was.
proc chain_table {tap pins {combos {}}} {
  set start [lmap cell [chain_cells $tap] {[$cell getMaster] getName}]
  set reference_mean [chain_register_level $pins]
  set reference_input [lindex [chain_probe $tap] 0]
  set table {}
  if {[llength $combos] == 0} {
    set combos [chain_combos [llength $start]]
  }
  foreach combo $combos {
    chain_set $tap $combo
    lassign [chain_probe $tap] input slew
    if {$slew <= $::amr_chain_slew} {
      lappend table [list [expr {$reference_mean + $input - $reference_input}] $combo]
    }
  }
  chain_set $tap $start
  if {[llength $table] == 0} {
    error "clock chain: no chain of [$tap getName] keeps its slews within $::amr_chain_slew ns"
  }
  return [lsort -real -index 0 $table]
}

# the combination whose register level, timed in full, is nearest the target: {level combo}
proc chain_pick {tap pins table target} {
  set ranked [lsort -real -index 0 [lmap row $table {list [expr {abs([lindex $row 0] - $target)}] [lindex $row 1]}]]
  set best {}
  foreach row [lrange $ranked 0 [expr {$::amr_chain_checked - 1}]] {
    chain_set $tap [lindex $row 1]
    set mean [chain_register_level $pins]
    if {$best eq {} || abs($mean - $target) < abs([lindex $best 0] - $target) - 1e-6} {
      set best [list $mean [lindex $row 1]]
    }
  }
  chain_set $tap [lindex $best 1]
  return $best
}

# the earliest level that a chain reaches, timed in full
proc chain_floor {tap pins table} {
  set start [lmap cell [chain_cells $tap] {[$cell getMaster] getName}]
  set floor {}
  foreach row [lrange $table 0 [expr {$::amr_chain_checked - 1}]] {
    chain_set $tap [lindex $row 1]
    set mean [chain_register_level $pins]
    if {$floor eq {} || $mean < $floor} {
      set floor $mean
    }
  }
  chain_set $tap $start
  return $floor
}
