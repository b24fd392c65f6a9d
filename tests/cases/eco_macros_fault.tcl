# bank 5 one site east, rd0_valid one site west
set block [ord::get_db_block]
set site [[lindex [$block getRows] 0] getSite]
set step [$site getWidth]

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "RM_IHPSG13_1P_512x64_c2_bm_bist" && [string match {*bank?5?*} [$inst getName]]} {
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$x + $step}] $y
    $inst setPlacementStatus FIRM
  }
}

set bterm [$block findBTerm rd0_valid]
foreach pin [$bterm getBPins] {
  set shapes [lmap box [$pin getBoxes] {list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]}]
  set status [$pin getPlacementStatus]
  odb::dbBPin_destroy $pin
  set moved [odb::dbBPin_create $bterm]
  $moved setPlacementStatus $status
  foreach shape $shapes {
    lassign $shape layer x_low y_low x_high y_high
    odb::dbBox_create $moved $layer [expr {$x_low - $step}] $y_low [expr {$x_high - $step}] $y_high
  }
}
