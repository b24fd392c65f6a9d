# bank 2 turned to face north, cap_valid moved to the south edge, a clk_cfg register moved to clk_acq,
# signal routing allowed up to TopMetal2
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "RM_IHPSG13_1P_512x64_c2_bm_bist" && [string match {*bank?2?*} [$inst getName]]} {
    $inst setPlacementStatus PLACED
    $inst setOrient MX
    $inst setPlacementStatus FIRM
  }
}

set die [$block getDieArea]
place_pin -pin_name cap_valid -layer Metal2 -location [list [expr {([$die xMax] / 2) / 1000.0}] 0] -force_to_die_boundary

set clk_cfg [[$block findBTerm clk_cfg] getNet]
foreach iterm [$clk_cfg getITerms] {
  set inst [$iterm getInst]
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    $iterm disconnect
    $iterm connect [[$block findBTerm clk_acq] getNet]
    break
  }
}

$block setMaxRoutingLayer 7
