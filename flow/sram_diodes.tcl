# Antenna diodes at the SRAM inputs and at the gates that the SRAM outputs drive, before global
# routing.
#
# check_antennas and repair_antennas judge a net from its routed metal and the cells' LEF. In the
# GDS a net into an SRAM also carries the macro's own wire behind the pin (the LEF's
# ANTENNAPARTIALMETALAREA: 10.95 um2 over a gate of 0.20 um2 on A_ADDR, a ratio of 55 of the kit's
# 200), and on run r52's databases check_antennas passed a net that the GDS read at 247
# (u_bank_5 A_ADDR[6], Metal3). Every SRAM input that a signal drives (not a tie cell) therefore
# gets an sg13g2_antennanp of its own, placed in the first row outside the macro's halo, straight
# off the pin, so that the router joins the diode to the pin on the pin's own layer (Metal2) or the
# next. A diode or a driver counts in the GDS only from the metal that joins it, so a diode that
# the route reaches only through a higher metal would not protect the lower layers; make
# gds_antennas reads the final GDS with the kit's deck made strict in that way.

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set diode_master [$db findMaster sg13g2_antennanp]
if {$diode_master eq "NULL"} {
  error "sram_diodes: sg13g2_antennanp not found"
}
set diode_width [$diode_master getWidth]
set diode_height [$diode_master getHeight]
set halo [expr {round($::env(AMR_HALO) * $dbu)}]

proc tied_net {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [regexp {^sg13g2_tie(hi|lo)} [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

# The detailed placer keeps every cell that is not a region's member out of that region: a diode whose
# pin faces the clk_cfg region joins the region, or it is taken up to 140 um away.
proc region_group {block x y} {
  foreach group [$block getGroups] {
    set region [$group getRegion]
    if {$region eq "NULL"} continue
    foreach box [$region getBoundaries] {
      if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
        return $group
      }
    }
  }
  return ""
}

set count 0
set tied 0
set in_regions 0
set macros 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  incr macros
  set box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    if {[tied_net $net]} {
      incr tied
      continue
    }
    set pin [$iterm getBBox]
    set px [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set py [expr {([$pin yMin] + [$pin yMax]) / 2}]
    # the pins lie on one long edge of the macro: the diode goes outside that edge
    if {$py - [$box yMin] < [$box yMax] - $py} {
      set y [expr {[$box yMin] - $halo - $diode_height}]
    } else {
      set y [expr {[$box yMax] + $halo}]
    }
    set x [expr {$px - $diode_width / 2}]
    incr count
    set diode [odb::dbInst_create $block $diode_master "sram_antenna_$count"]
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    odb::dbITerm_connect [$diode findITerm A] $net
    set group [region_group $block [expr {$x + $diode_width / 2}] [expr {$y + $diode_height / 2}]]
    if {$group ne ""} {
      $group addInst $diode
      incr in_regions
    }
  }
}
if {$macros != 9} {
  error "sram_diodes: $macros macros found, 9 expected"
}
puts "sram diodes: $count diodes at the inputs of $macros macros ($in_regions in a region), $tied tied inputs left without"

# The SRAM's output driver counts in the GDS only from the metal inside the macro that joins it to
# its pin, so a gate that an SRAM output drives gets a diode of its own too, in its row beside the
# cell that holds it (one for each cell and net) and in that cell's region if it has one. A route
# that changes moves antenna faults from net to net, so every such gate has one, not only those
# that a check reported.
set load_count 0
set load_regions 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    set loads {}
    foreach other [$net getITerms] {
      if {![$other isInputSignal]} continue
      set load [$other getInst]
      if {[[$load getMaster] isBlock]} continue
      if {[string match sg13g2_antenna* [[$load getMaster] getName]]} continue
      if {[lsearch -exact $loads $load] < 0} {
        lappend loads $load
      }
    }
    foreach load $loads {
      set cell [$load getBBox]
      # left of the cell, or right of it at the core's left edge
      set x [expr {[$cell xMin] - $diode_width}]
      if {$x < [[$block getCoreArea] xMin]} {
        set x [$cell xMax]
      }
      incr load_count
      set diode [odb::dbInst_create $block $diode_master "sram_load_antenna_$load_count"]
      $diode setLocation $x [$cell yMin]
      $diode setPlacementStatus PLACED
      odb::dbITerm_connect [$diode findITerm A] $net
      set group [$load getGroup]
      if {$group ne "NULL"} {
        $group addInst $diode
        incr load_regions
      }
    }
  }
}
puts "sram diodes: $load_count diodes beside the gates that the macros' outputs drive ($load_regions in a region)"

global_connect
detailed_placement
check_placement -verbose

# how far the legalizer took each diode from its pin
set worst 0
set worst_name ""
foreach inst [$block getInsts] {
  if {![string match sram_antenna_* [$inst getName]]} continue
  set iterm [$inst findITerm A]
  set net [$iterm getNet]
  set nearest ""
  foreach other [$net getITerms] {
    if {![[[$other getInst] getMaster] isBlock]} continue
    set pin [$other getBBox]
    set cell [$inst getBBox]
    set dx [expr {abs(([$pin xMin] + [$pin xMax]) / 2 - ([$cell xMin] + [$cell xMax]) / 2)}]
    set dy [expr {abs(([$pin yMin] + [$pin yMax]) / 2 - ([$cell yMin] + [$cell yMax]) / 2)}]
    set distance [expr {double($dx + $dy) / $dbu}]
    if {$nearest eq "" || $distance < $nearest} {
      set nearest $distance
      set nearest_name "[$inst getName] at [[$other getInst] getName]/[[$other getMTerm] getName]"
    }
  }
  # a net that reaches several macros has a diode at each of their pins
  if {$nearest ne "" && $nearest > $worst} {
    set worst $nearest
    set worst_name $nearest_name
  }
}
puts [format "sram diodes: farthest diode %.1f um from its pin (%s)" $worst $worst_name]

# and how far from the cell whose gate it guards
set worst 0
set worst_name ""
foreach inst [$block getInsts] {
  if {![string match sram_load_antenna_* [$inst getName]]} continue
  set net [[$inst findITerm A] getNet]
  set cell [$inst getBBox]
  set nearest ""
  foreach other [$net getITerms] {
    set load [$other getInst]
    if {$load eq $inst || ![$other isInputSignal]} continue
    if {[[$load getMaster] isBlock] || [string match sg13g2_antenna* [[$load getMaster] getName]]} continue
    set box [$load getBBox]
    set dx [expr {max(0, max([$box xMin] - [$cell xMax], [$cell xMin] - [$box xMax]))}]
    set dy [expr {abs([$box yMin] - [$cell yMin])}]
    set distance [expr {double($dx + $dy) / $dbu}]
    if {$nearest eq "" || $distance < $nearest} {
      set nearest $distance
      set nearest_name "[$inst getName] at [$load getName]"
    }
  }
  if {$nearest ne "" && $nearest > $worst} {
    set worst $nearest
    set worst_name $nearest_name
  }
}
puts [format "sram diodes: farthest load diode %.1f um from its gate's cell (%s)" $worst $worst_name]
