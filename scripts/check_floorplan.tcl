source $::env(AMR_ROOT)/flow/geometry.tcl
read_db $::env(RESULTS_DIR)/$::env(AMR_CHECK_ODB)
if {[info exists ::env(AMR_FAULT)]} {
  puts "check: applying $::env(AMR_FAULT)"
  source $::env(AMR_FAULT)
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures {}
proc fail {message} {
  lappend ::failures $message
  puts "FAIL $message"
}
proc um {value} {
  return [expr {$value / double($::dbu)}]
}
proc near {a b} {
  return [expr {abs($a - $b) < 0.01}]
}

# outline
set core_box [core_box $block]
lassign $core_box lx ly ux uy
set width [expr {$ux - $lx}]
set height [expr {$uy - $ly}]
set aspect [expr {$width / $height}]
if {abs($aspect / $::env(AMR_ASPECT_RATIO) - 1) > 0.01} {
  fail "outline: aspect ratio [format %.3f $aspect], expected $::env(AMR_ASPECT_RATIO)"
}

# Utilization counts cells and macros on the netlist that entered placement, before placement buffered it,
# with one tie cell for every eight tied pins as placement leaves them.
set start_db [odb::dbDatabase_create]
odb::read_db $start_db $::env(RESULTS_DIR)/2_floorplan.odb
set area 0.0
set tie_pins {}
foreach inst [[[$start_db getChip] getBlock] getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master getName] in {sg13g2_tiehi sg13g2_tielo}} {
    dict incr tie_pins [$master getName]
    dict set tie_area [$master getName] $cell_area
    continue
  }
  set area [expr {$area + $cell_area}]
}
dict for {name pins} $tie_pins {
  set area [expr {$area + ($pins + 7) / 8 * [dict get $tie_area $name]}]
}
set utilization [expr {100.0 * $area / ($width * $height)}]
set narrowest [row_width {*}[lindex $::bank_gaps end]]
set target_miss [expr {$width > $narrowest + 0.48 && abs($utilization - $::env(AMR_UTILIZATION)) > 0.5}]
set narrow_miss [expr {!($width > $narrowest + 0.48) && $utilization > $::env(AMR_UTILIZATION) + 0.5}]
if {$target_miss} {
  fail "utilization: [format %.1f $utilization]% at placement, target $::env(AMR_UTILIZATION)%"
} elseif {$narrow_miss} {
  fail "utilization: [format %.1f $utilization]% at placement, above $::env(AMR_UTILIZATION)% in the narrowest core"
}
puts [format "check: core %.2f x %.2f um, aspect %.3f, utilization %.1f%% at placement" $width $height $aspect $utilization]

# banks 0 to 3 on the north edge facing south, 4 to 7 under them on the south edge facing north
set banks {}
set table ""
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq $::bank_master && [regexp {bank\D*(\d+)} [$inst getName] -> number]} {
    dict set banks $number $inst
  } elseif {$master eq $::table_master} {
    set table $inst
  }
}
if {[lsort -integer [dict keys $banks]] ne {0 1 2 3 4 5 6 7} || $table eq ""} {
  fail "macros: banks 0 to 7 and the segment table expected, found banks [lsort [dict keys $banks]]"
  set banks {}
}
set columns {}
dict for {number inst} $banks {
  set box [$inst getBBox]
  set north [expr {$number < 4}]
  set orientation [expr {$north ? "R0" : "MX"}]
  if {[$inst getOrient] ne $orientation} {
    fail "macros: [$inst getName] is [$inst getOrient], expected $orientation"
  }
  if {($north && ![near [um [$box yMax]] $uy]) || (!$north && ![near [um [$box yMin]] $ly])} {
    fail "macros: [$inst getName] is not flush with the [expr {$north ? {north} : {south}}] core edge"
  }
  dict lappend columns [expr {$number % 4}] [um [$box xMin]]
}
set gap_lx 0
set gap_ux 0
if {[dict size $columns] == 4} {
  set x {}
  dict for {column places} $columns {
    if {![near {*}$places]} {
      fail "macros: bank [expr {$column + 4}] is not under bank $column"
    }
    lappend x [lindex $places 0]
  }
  set west_gap [expr {[lindex $x 1] - [lindex $x 0] - $::bank_width}]
  set east_gap [expr {[lindex $x 3] - [lindex $x 2] - $::bank_width}]
  set gap_lx [expr {[lindex $x 1] + $::bank_width}]
  set gap_ux [lindex $x 2]
  if {![near $west_gap $east_gap] || [lsearch -exact [lmap gaps $::bank_gaps {near $west_gap [lindex $gaps 0]}] 1] < 0} {
    fail [format "macros: banks in a half stand %.2f and %.2f um apart, expected 20 or 10" $west_gap $east_gap]
  }
  if {$gap_ux - $gap_lx < 115.0} {
    fail [format "macros: central gap %.2f um, at least 115 um needed for the south pins" [expr {$gap_ux - $gap_lx}]]
  }
  puts [format "check: banks %.2f um apart in a half, central gap %.2f um wide from x = %.2f um" \
    $west_gap [expr {$gap_ux - $gap_lx}] $gap_lx]
}

# segment table in the channel under bank 3, pins facing south
if {$table ne "" && [dict exists $banks 3]} {
  set box [$table getBBox]
  if {[$table getOrient] ne "R0"} {
    fail "macros: [$table getName] is [$table getOrient], expected R0"
  }
  set bank_3 [dict get $banks 3]
  if {![near [um [$box xMin]] [um [[$bank_3 getBBox] xMin]]] || [um [$box yMin]] < $ly + $::bank_height || [um [$box yMax]] > $uy - $::bank_height} {
    fail "macros: [$table getName] is not in the channel under bank 3"
  }
}

# every macro fixed, with rows kept clear of its halo
set bank_gap [expr {[info exists west_gap] ? $west_gap : 0}]
set halo_x [expr {max($::env(AMR_HALO), $bank_gap / 2)}]
set halo_y $::env(AMR_HALO)
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    fail "macros: $name is not fixed"
  }
  set keep_out [list [expr {[$box xMin] - round($halo_x * $dbu)}] [expr {[$box yMin] - round($halo_y * $dbu)}] \
    [expr {[$box xMax] + round($halo_x * $dbu)}] [expr {[$box yMax] + round($halo_y * $dbu)}]]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMin] < [lindex $keep_out 2] && [lindex $keep_out 0] < [$row_box xMax] &&
        [$row_box yMin] < [lindex $keep_out 3] && [lindex $keep_out 1] < [$row_box yMax]} {
      fail "keep-out: row [$row getName] enters the halo of $name"
      break
    }
  }
}

# soft blockages in front of every macro's pins
set mouths 0
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    incr mouths
  }
}
if {$mouths < 9} {
  fail "keep-out: $mouths soft blockages, one in front of each macro expected"
}

# pins on their edges, in the written order, on the signal layers of that edge
set die [$block getDieArea]
foreach {edge layers} {north {Metal2} south {Metal2 Metal4} west {Metal3}} {
  set previous ""
  foreach name [read_pin_order $::env(AMR_ROOT)/flow/pins/$edge.txt] {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      fail "pins: $name is in the $edge order but not in the design"
      continue
    }
    set pin [lindex [$bterm getBPins] 0]
    set box [$pin getBBox]
    set layer [[[lindex [$pin getBoxes] 0] getTechLayer] getName]
    set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
    switch $edge {
      north {set on_edge [expr {[$box yMax] == [$die yMax] && $x > $gap_lx && $x < $gap_ux}]; set position $x}
      south {set on_edge [expr {[$box yMin] == [$die yMin] && $x > $gap_lx && $x < $gap_ux}]; set position $x}
      west {set on_edge [expr {[$box xMin] == [$die xMin]}]; set position [expr {-$y}]}
    }
    if {!$on_edge} {
      fail "pins: $name is off its place on the $edge edge"
    }
    if {$layer ni $layers} {
      fail "pins: $name is on $layer, expected [join $layers { or }]"
    }
    if {$previous ne "" && $position <= $previous} {
      fail "pins: $name breaks the $edge pin order"
    }
    set previous $position
  }
}
set ordered {}
foreach edge {north south west} {
  foreach name [read_pin_order $::env(AMR_ROOT)/flow/pins/$edge.txt] {
    dict incr ordered $name
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  if {![dict exists $ordered $name] || [dict get $ordered $name] != 1} {
    fail "pins: $name is not in exactly one pin order"
  }
}
foreach bterm [$block getBTerms] {
  if {[string match rd0_* [$bterm getName]] && [um [[$bterm getBBox] xMax]] > ($gap_lx + $gap_ux) / 2} {
    fail "pins: [$bterm getName] lies in the east half of the south gap"
  }
  if {[string match rd1_* [$bterm getName]] && [um [[$bterm getBBox] xMin]] < ($gap_lx + $gap_ux) / 2} {
    fail "pins: [$bterm getName] lies in the west half of the south gap"
  }
}

# routing layers: signals from Metal2 to Metal5, supplies on TopMetal1 at most, TopMetal2 empty
if {$::env(MIN_ROUTING_LAYER) ne "Metal2" || $::env(MAX_ROUTING_LAYER) ne "Metal5"} {
  fail "layers: the flow routes on $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER), expected Metal2 to Metal5"
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "TopMetal2"} {
        fail "layers: [$net getName] has a wire on TopMetal2"
        break
      }
    }
  }
}
set tech [[ord::get_db] getTech]
set lowest [[$tech findRoutingLayer [$block getMinRoutingLayer]] getName]
set highest [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]
if {$lowest ne "Metal2" || $highest ne "Metal5"} {
  fail "layers: the design routes on $lowest to $highest, expected Metal2 to Metal5"
}
foreach name {VDD VSS} {
  foreach pin [[$block findBTerm $name] getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getName] ne "TopMetal1"} {
        fail "layers: a $name block pin lies on [[$box getTechLayer] getName], expected TopMetal1"
      }
    }
  }
}

# scan chains: from each scan_in to its scan_out, one clock per chain, every scan flop on exactly one chain
# the port behind a net, through buffers, inverters and clock gates
proc port_behind {net} {
  for {set depth 0} {$depth < 50 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
        set input [expr {[string match sg13g2_slgcp* [[$driver getMaster] getName]] ? "CLK" : "A"}]
        if {[$driver findITerm $input] ne "NULL"} {
          set next [[$driver findITerm $input] getNet]
        }
      }
    }
    set net $next
  }
  return ""
}

# the scan flops and scan outputs that a net reaches through buffers and delay cells
proc scan_loads {net} {
  set loads {}
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      lappend loads [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_sdf* $master] && [[$iterm getMTerm] getName] eq "SCD"} {
      lappend loads [list flop $inst]
    } elseif {[regexp {^sg13g2_(buf|dlygate)} $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend loads {*}[scan_loads [$output getNet]]
        }
      }
    }
  }
  return $loads
}

set on_chain {}
for {set chain 0} {$chain < 8} {incr chain} {
  set expected_clock [expr {$chain < 7 ? "clk_acq" : "clk_cfg"}]
  set loads [scan_loads [[$block findBTerm "scan_in\[$chain\]"] getNet]]
  set length 0
  set last ""
  while {1} {
    if {[llength $loads] != 1} {
      fail "scan: chain $chain branches or breaks after [expr {$last eq {} ? {scan_in} : [$last getName]}]"
      break
    }
    lassign [lindex $loads 0] kind object
    if {$kind eq "port"} {
      if {$object ne "scan_out\[$chain\]"} {
        fail "scan: chain $chain ends on $object"
      }
      break
    }
    if {[dict exists $on_chain [$object getName]]} {
      fail "scan: [$object getName] sits on two chains"
      break
    }
    dict set on_chain [$object getName] $chain
    set clock [port_behind [[$object findITerm CLK] getNet]]
    if {$clock ne $expected_clock} {
      fail "scan: chain $chain holds [$object getName] clocked by $clock"
    }
    incr length
    set last $object
    set loads [scan_loads [[$object findITerm Q] getNet]]
  }
  if {$last ne "" && [string match $::env(AMR_SYNC_FIRST_STAGE) [$last getName]]} {
    fail "scan: chain $chain ends on the synchronizer stage [$last getName]"
  }
  puts "check: chain $chain, $length registers on $expected_clock"
}
set flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_df* $master]} {
    fail "scan: [$inst getName] is not a scan flip-flop"
  }
  if {![string match sg13g2_sdf* $master]} continue
  incr flops
  if {![dict exists $on_chain [$inst getName]]} {
    fail "scan: [$inst getName] is on no chain"
  }
  if {[port_behind [[$inst findITerm SCE] getNet]] ne "scan_en"} {
    fail "scan: the scan enable of [$inst getName] does not come from scan_en"
  }
}
puts "check: $flops scan flip-flops, [dict size $on_chain] on chains"

if {[llength $failures]} {
  puts "check: [llength $failures] failures"
  exit 1
}
puts "check: floorplan and scan targets met"
