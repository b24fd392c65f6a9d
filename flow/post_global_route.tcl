# the clock cells that flow/pre_global_route.tcl held are placed as before again
foreach inst $::amr_held_clock_cells {
  $inst setPlacementStatus PLACED
}
puts "clock cells: [llength $::amr_held_clock_cells] let go after global routing"
