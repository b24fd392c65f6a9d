# placed standard cells without fill, decap or tap cells, against the requirements' estimate
read_db $::env(AMR_ODB)
set block [ord::get_db_block]
set count 0
set ties 0
set buffers 0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  if {[$master getType] ne "CORE"} continue
  set name [$master getName]
  if {[regexp {^sg13g2_(fill|decap|antenna)} $name]} continue
  if {![$inst isPlaced]} {
    puts "FAIL cells: [$inst getName] is not placed"
    exit 1
  }
  incr count
  if {[regexp {^sg13g2_tie} $name]} { incr ties }
  if {[regexp {^sg13g2_(buf|dlygate)} $name]} { incr buffers }
  if {[regexp {^sg13g2_s?df} $name]} { incr flops }
}
if {$count == 0} {
  puts "FAIL cells: no placed standard cell in $::env(AMR_ODB)"
  exit 1
}
set estimate 31000
puts [format "cells_as_placed %d (flops %d, buffers and delay cells %d, ties %d), %.0f%% of the estimate of %d" \
  $count $flops $buffers $ties [expr {100.0 * $count / $estimate}] $estimate]
