# The clk_cfg registers are pulled east by the table readback and status that they hold, which
# spread the clk_cfg tree over 2.5 mm in run r09. A region at the west end keeps every register and
# clock gate of clk_cfg near the AXI pins, so the data crosses the strip and the clock stays short.
source $::env(AMR_ROOT)/flow/geometry.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set geometry [floorplan_geometry [core_box $block]]

# registers and clock gates below the clk_cfg port, through buffers and clock gates
set members {}
set nets [list [[$block findBTerm clk_cfg] getNet]]
while {[llength $nets] > 0} {
  set next {}
  foreach net $nets {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match sg13g2_slgcp* $master]} {
        lappend members $inst
        lappend next [[$inst findITerm GCLK] getNet]
      } elseif {[regexp {^sg13g2_(buf|inv)_} $master]} {
        lappend next [[$inst findITerm [expr {[string match sg13g2_inv* $master] ? "Y" : "X"}]] getNet]
      } elseif {[[$inst getMaster] isSequential]} {
        lappend members $inst
      } else {
        error "clk_cfg region: [$inst getName] ($master) on the clk_cfg tree"
      }
    }
  }
  set nets [lmap net $next {expr {$net eq "NULL" ? [continue] : $net}}]
}
if {[llength $members] == 0} {
  error "clk_cfg region: no register found below the clk_cfg port"
}

# the box keeps to whole sites and rows, or the detailed placer takes a cell on its edge as outside
lassign [dict get $geometry channel] channel_bottom channel_top
lassign [core_box $block] core_left core_bottom
set site [[lindex [$block getRows] 0] getSite]
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]
lassign $::env(AMR_CFG_REGION) left right
set left [expr {$core_left + ceil($left / $site_width) * $site_width}]
set right [expr {$core_left + floor($right / $site_width) * $site_width}]
set channel_bottom [expr {$core_bottom + ceil(($channel_bottom - $core_bottom) / $row_height) * $row_height}]
set channel_top [expr {$core_bottom + floor(($channel_top - $core_bottom) / $row_height) * $row_height}]
set region [odb::dbRegion_create $block clk_cfg_west]
odb::dbBox_create $region [expr {round($left * $dbu)}] [expr {round($channel_bottom * $dbu)}] \
  [expr {round($right * $dbu)}] [expr {round($channel_top * $dbu)}]
set group [odb::dbGroup_create $region clk_cfg_west]
foreach inst $members {
  $group addInst $inst
}
puts "clk_cfg region: [llength $members] registers and clock gates within $left to $right um,\
 y $channel_bottom to $channel_top um"
