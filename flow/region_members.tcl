# The global placer leaves some members of a region outside it, which the detailed placer cannot
# legalize across 1 mm. Such members are moved to the nearest point inside their region first.
set block [ord::get_db_block]
foreach group [$block getGroups] {
  set region [$group getRegion]
  if {$region eq "NULL"} continue
  set box [lindex [$region getBoundaries] 0]
  set moved 0
  foreach inst [$group getInsts] {
    lassign [$inst getLocation] x y
    set master [$inst getMaster]
    set inside_x [expr {min(max($x, [$box xMin]), [$box xMax] - [$master getWidth])}]
    set inside_y [expr {min(max($y, [$box yMin]), [$box yMax] - [$master getHeight])}]
    if {$inside_x != $x || $inside_y != $y} {
      $inst setLocation $inside_x $inside_y
      incr moved
    }
  }
  puts "region [$region getName]: $moved of [llength [$group getInsts]] members moved inside"
}
