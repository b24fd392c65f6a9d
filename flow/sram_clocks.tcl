# Each SRAM clock pin hangs on the register tree beside the register that takes its data, so the macro
# and that register's clock gate see the same clock. A buffer of the leaf's own kind drives the pin
# from the leaf's parent net.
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
  set buffer [odb::dbInst_create $block [$driver getMaster] $name]
  set pin_box [[$macro findITerm $pin_name] getBBox]
  $buffer setLocation [$pin_box xMin] [expr {[$pin_box yMin] < [[$driver getBBox] yMin] ? [$pin_box yMax] + 2000 : [$pin_box yMin] - 6000}]
  $buffer setPlacementStatus PLACED
  $buffer setSourceType TIMING
  [$buffer findITerm A] connect $parent_net
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$buffer findITerm X] connect $output
  [$macro findITerm $pin_name] connect $output
  puts "sram clocks: $inst_name on [$parent_net getName] beside [$register getName]"
}
detailed_placement
