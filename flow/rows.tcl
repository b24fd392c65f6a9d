source $::env(AMR_ROOT)/flow/geometry.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set geometry [floorplan_geometry [core_box $block]]

# Rows end half a bank gap from each macro side, so the gaps between banks of a half hold no cells.
# Pieces narrower than the TopMetal1 strap pitch are dropped, since no strap pair would reach their rails.
set halo $::env(AMR_HALO)
cut_rows -halo_width_x [expr {max($halo, [dict get $geometry bank_gap] / 2)}] -halo_width_y $halo -row_min_width 75.6

# soft blockages in front of the pin edges keep room for the pin escapes
set depth $::env(AMR_MOUTH_DEPTH)
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  set box [$inst getBBox]
  set lx [$box xMin]
  set ux [$box xMax]
  if {[$inst getOrient] eq "MX"} {
    set ly [expr {[$box yMax] + round($halo * $dbu)}]
    set uy [expr {$ly + round($depth * $dbu)}]
  } else {
    set uy [expr {[$box yMin] - round($halo * $dbu)}]
    set ly [expr {$uy - round($depth * $dbu)}]
  }
  set blockage [odb::dbBlockage_create $block $lx $ly $ux $uy]
  $blockage setSoft
}

source $::env(AMR_ROOT)/flow/clk_cfg_region.tcl
