set ::bank_master RM_IHPSG13_1P_512x64_c2_bm_bist
set ::table_master RM_IHPSG13_1P_64x64_c2_bm_bist
set ::bank_width 784.48
set ::bank_height 191.34

# Global routing works on 7.2 um cells from the die origin. A macro pin edge that falls just short of a
# cell boundary puts its pins into a cell that the macro fills, which then overflows.
set ::routing_cell 7.2

# wide and narrow spacing of the bank rows, in um: between banks of a half, and the central gap
set ::bank_gaps {{20.0 150.0} {10.0 115.0}}

proc row_width {bank_gap center_gap} {
  return [expr {4 * $::bank_width + 2 * $bank_gap + $center_gap}]
}

# the core of the loaded block as {lx ly ux uy} in um
proc core_box {block} {
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  return [list [expr {[$core xMin] / double($dbu)}] [expr {[$core yMin] / double($dbu)}] \
    [expr {[$core xMax] / double($dbu)}] [expr {[$core yMax] / double($dbu)}]]
}

proc snap {value grid} {
  return [expr {round($value / $grid) * $grid}]
}

# bank and table positions (lower left, um) for a core {lx ly ux uy}
proc floorplan_geometry {core} {
  lassign $core lx ly ux uy
  set width [expr {$ux - $lx}]
  set gaps [lindex $::bank_gaps end]
  foreach candidate $::bank_gaps {
    if {[row_width {*}$candidate] <= $width} {
      set gaps $candidate
      break
    }
  }
  lassign $gaps bank_gap center_gap
  set x0 [expr {$lx + [snap [expr {($width - [row_width $bank_gap $center_gap]) / 2}] 0.48]}]
  set gap_lx [expr {$x0 + 2 * $::bank_width + $bank_gap}]
  set gap_ux [expr {$gap_lx + $center_gap}]

  set columns [list $x0 [expr {$x0 + $::bank_width + $bank_gap}] $gap_ux [expr {$gap_ux + $::bank_width + $bank_gap}]]
  set banks {}
  for {set column 0} {$column < 4} {incr column} {
    set x [lindex $columns $column]
    dict set banks $column [list $x [expr {$uy - $::bank_height}] R0]
    dict set banks [expr {$column + 4}] [list $x $ly MX]
  }

  # The table sits at the east end of the channel under bank 3, its pin edge near the channel's middle
  # line and halfway up a routing cell. No layer crosses it north to south, and under bank 1 it made the
  # nets between the south banks and the mergers go round it, up to 1 mm further.
  set half [expr {$::routing_cell / 2}]
  set middle [expr {[snap [expr {($ly + $uy) / 2 - $half}] $::routing_cell] + $half}]
  set table [list [lindex $columns 3] [snap $middle 0.005] R0]

  return [dict create bank_gap $bank_gap center_gap $center_gap gap [list $gap_lx $gap_ux] \
    channel [list [expr {$ly + $::bank_height}] [expr {$uy - $::bank_height}]] banks $banks table $table]
}

# port names of one edge in order, buses written name[a:b] from bit a to bit b
proc read_pin_order {file} {
  set names {}
  set channel [open $file]
  foreach line [split [read $channel] "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} continue
    if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $line -> bus first last]} {
      set step [expr {$last >= $first ? 1 : -1}]
      for {set bit $first} {$bit != $last + $step} {incr bit $step} {
        lappend names "$bus\[$bit\]"
      }
    } else {
      lappend names $line
    }
  }
  close $channel
  return $names
}
