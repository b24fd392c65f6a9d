# Each SRAM clock pin hangs on the register tree beside the register that takes its data, so the macro
# and that register's clock gate see the same clock. An sg13g2_buf_8 drives the pin from the leaf's
# parent net, placed beside that net's cell nearest the pin. Run r17 drove the wires with sg13g2_buf_16, the leaf
# net's own kind: with only the clocks toggling, at the typical corner, the SRAM clock drivers took
# 0.28 mW against 0.16 mW in release 1.1, and sign-off's clock power rose by 0.10 mW, while the slew
# at the SRAM clock pins was 0.051 to 0.085 ns at the slow corner.
set ::amr_sram_clock_master [[ord::get_db] findMaster sg13g2_buf_8]
set block [ord::get_db_block]
foreach {inst_name pin_name} $::amr_sram_clocks {
  set macro [$block findInst $inst_name]
  # the register that takes A_DOUT[0], through any buffers that repair put in front of it
  set nets [list [[$macro findITerm {A_DOUT[0]}] getNet]]
  set register {}
  for {set level 0} {$level < 4 && $register eq {} && [llength $nets] > 0} {incr level} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        set load [$iterm getInst]
        if {![$iterm isInputSignal] || ![$load isCore]} {
          continue
        }
        if {[[$load getMaster] isSequential]} {
          set register $load
          break
        }
        foreach output [$load getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      }
      if {$register ne {}} {
        break
      }
    }
    set nets $next
  }
  if {$register eq {}} {
    error "sram clocks: no register takes $inst_name A_DOUT\[0\]"
  }
  # above a gated register, the leaf is the net at its clock gate's input
  set leaf_net [[$register findITerm CLK] getNet]
  set net $leaf_net
  for {set level 0} {$level < 12} {incr level} {
    set source [$net getFirstOutput]
    if {$source eq "NULL"} {
      break
    }
    set gate [$source getInst]
    if {[[$gate getMaster] getName] eq "sg13g2_slgcp_1"} {
      set leaf_net [[$gate findITerm CLK] getNet]
      break
    }
    set net [[$gate findITerm A] getNet]
    if {$net eq "NULL"} {
      break
    }
  }
  # a full parent gives the pin to the next net up, one buffer earlier
  set driver [[$leaf_net getFirstOutput] getInst]
  set parent_net [[$driver findITerm A] getNet]
  for {set level 0} {$level < 3 && [llength [$parent_net getITerms]] > 8} {incr level} {
    set driver [[$parent_net getFirstOutput] getInst]
    set parent_net [[$driver findITerm A] getNet]
  }
  if {[llength [$parent_net getITerms]] > 8} {
    error "sram clocks: no net above [$leaf_net getName] of $inst_name has room for another load"
  }
  set name "clock_sram_[string map {. _} [lindex [split $inst_name .] 0]]"
  set buffer [odb::dbInst_create $block $::amr_sram_clock_master $name]
  # The driver stands beside the cell on its input net (the tree buffer that drives it, or one of its
  # leaf gates) nearest the macro pin, so that its input adds only a short stub to a net that is
  # routed there anyway, and it drives the rest of the way to the pin itself. Beside the macro pin
  # (release 1.1), the tree buffer drove that wire, and the driver's input reached 0.154 ns of slew at
  # the slow corner; beside the tree buffer (run r19), an sg13g2_buf_8 drove up to 526 um and its pin
  # read 0.144 ns.
  set source [[$parent_net getFirstOutput] getInst]
  set pin_box [[$macro findITerm $pin_name] getBBox]
  set target_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set target_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set nearest $source
  set nearest_distance {}
  foreach iterm [$parent_net getITerms] {
    lassign [[$iterm getInst] getLocation] x y
    set distance [expr {abs($x - $target_x) + abs($y - $target_y)}]
    if {$nearest_distance eq {} || $distance < $nearest_distance} {
      set nearest [$iterm getInst]
      set nearest_distance $distance
    }
  }
  $buffer setLocation {*}[$nearest getLocation]
  $buffer setPlacementStatus PLACED
  $buffer setSourceType TIMING
  [$buffer findITerm A] connect $parent_net
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$buffer findITerm X] connect $output

  # The wire to the pin is split by repeaters of the same cell into runs of at most
  # AMR_SRAM_CLOCK_REACH um. The segment table's register sits about 930 um from its macro, and
  # one run of that length read 0.154 ns of slew at its far end at the slow corner in release 1.1.
  lassign [$buffer getLocation] x0 y0
  set x1 [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set y1 [expr {[$pin_box yMin] < [[$source getBBox] yMin] ? [$pin_box yMax] + 2000 : [$pin_box yMin] - 6000}]
  set reach [expr {$::env(AMR_SRAM_CLOCK_REACH) * [$block getDbUnitsPerMicron]}]
  set runs [expr {int(ceil(double(abs($x1 - $x0) + abs($y1 - $y0)) / $reach))}]
  for {set index 1} {$index < $runs} {incr index} {
    set repeater [odb::dbInst_create $block $::amr_sram_clock_master ${name}_repeater_$index]
    $repeater setLocation [expr {$x0 + ($x1 - $x0) * $index / $runs}] [expr {$y0 + ($y1 - $y0) * $index / $runs}]
    $repeater setPlacementStatus PLACED
    $repeater setSourceType TIMING
    [$repeater findITerm A] connect $output
    set output [odb::dbNet_create $block ${name}_repeater_${index}_net]
    $output setSigType CLOCK
    [$repeater findITerm X] connect $output
  }
  [$macro findITerm $pin_name] connect $output
  puts [format "sram clocks: %s on %s beside %s, %.0f um from the pin in %d runs" $inst_name [$parent_net getName] \
    [$register getName] [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / 1000.0}] $runs]
}
detailed_placement
