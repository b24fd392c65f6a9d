source $::env(AMR_ROOT)/flow/geometry.tcl
suppress_message PPL 70

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set geometry [floorplan_geometry [core_box $block]]
lassign [dict get $geometry gap] gap_lx gap_ux
set gap_middle [snap [expr {($gap_lx + $gap_ux) / 2}] 0.48]
set die_top [expr {[$die yMax] / double($dbu)}]
set die_left [expr {[$die xMin] / double($dbu)}]
set die_bottom [expr {[$die yMin] / double($dbu)}]

# north edge: every second Metal2 track, centered on the gap
set names [read_pin_order $::env(AMR_ROOT)/flow/pins/north.txt]
set pitch 0.96
set x [expr {$gap_middle - ([llength $names] - 1) / 2.0 * $pitch}]
foreach name $names {
  place_pin -pin_name $name -layer Metal2 -location [list $x $die_top] -force_to_die_boundary
  set x [expr {$x + $pitch}]
}

# The 232 south pins fill every track of the gap, so neighbours alternate between Metal2 and Metal4.
# The middle track stays empty between the two clients.
set names [read_pin_order $::env(AMR_ROOT)/flow/pins/south.txt]
set pitch 0.48
set half [expr {[llength $names] / 2}]
set index 0
foreach name $names {
  set offset [expr {$index < $half ? $index - $half : $index - $half + 1}]
  set layer [expr {$index % 2 ? "Metal4" : "Metal2"}]
  place_pin -pin_name $name -layer $layer -location [list [expr {$gap_middle + $offset * $pitch}] $die_bottom] -force_to_die_boundary
  incr index
}

# west edge: every fourth Metal3 track, centered on the channel
set names [read_pin_order $::env(AMR_ROOT)/flow/pins/west.txt]
lassign [dict get $geometry channel] channel_bottom channel_top
set pitch 1.68
set y [snap [expr {($channel_bottom + $channel_top) / 2 + ([llength $names] - 1) / 2.0 * $pitch}] 0.42]
foreach name $names {
  place_pin -pin_name $name -layer Metal3 -location [list $die_left $y] -force_to_die_boundary
  set y [expr {$y - $pitch}]
}

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  error "pins: ports missing from the pin order: [join $unplaced {, }]"
}
