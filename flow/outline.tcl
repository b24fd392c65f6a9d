source $::env(AMR_ROOT)/flow/geometry.tcl
source $::env(AMR_ROOT)/flow/scan_replace.tcl

# Synthesis buffers go before the core is sized, so that utilization counts the netlist that enters placement.
remove_buffers

# area as placed
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]

  # placement ends with a tie cell for every eight tied pins
  if {[$master getName] in {sg13g2_tiehi sg13g2_tielo}} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set loads [expr {[llength [[$iterm getNet] getITerms]] - 1}]
        set cell_area [expr {$cell_area + (($loads + 7) / 8 - 1) * $area}]
      }
    }
  }
}

# core from utilization and aspect ratio, never narrower than the narrow bank rows
lassign $::env(AMR_CORE_MARGIN) margin_x margin_y
if {[info exists ::env(CORE_AREA)] && [info exists ::env(DIE_AREA)]} {
  lassign $::env(CORE_AREA) lx ly ux uy
  set width [expr {$ux - $lx}]
  set height [expr {$uy - $ly}]
  puts "outline: fixed by CORE_AREA"
} else {
  set utilization [expr {$::env(AMR_UTILIZATION) / 100.0}]
  set aspect $::env(AMR_ASPECT_RATIO)
  set width [expr {sqrt(($cell_area + $macro_area) / $utilization * $aspect)}]
  set narrowest [row_width {*}[lindex $::bank_gaps end]]
  if {$width < $narrowest} {
    puts "outline: core widened from [format %.1f $width] um to the narrow bank rows, $narrowest um"
    set width $narrowest
  }
  set width [expr {ceil($width / 0.48) * 0.48}]
  set height [expr {round($width / $aspect / 3.78) * 3.78}]

  # one more row when the north banks' pin edge would sit within 0.5 um of a routing cell boundary
  set pin_edge [expr {fmod($margin_y + $height - $::bank_height, $::routing_cell)}]
  if {$pin_edge < 0.5 || $pin_edge > $::routing_cell - 0.5} {
    set height [expr {$height + 3.78}]
  }
  set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin_x $margin_y [expr {$margin_x + $width}] [expr {$margin_y + $height}]]
  set ::env(DIE_AREA) [format "%.3f %.3f %.3f %.3f" 0 0 [expr {$width + 2 * $margin_x}] [expr {$height + 2 * $margin_y}]]
}

puts [format "outline: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um, utilization %.1f%%" \
  $cell_area $macro_area $width $height [expr {100.0 * ($cell_area + $macro_area) / ($width * $height)}]]
