# The tree builder balances each listed net on its own. A gated register comes 0.5 to 1.2 ns after its
# clock gate, depending on the size of the gate's tree, a plain register about 0.9 ns before the gated
# ones of its tap, and clk_cfg about 1.7 ns before clk_acq. Chains of buffers ahead of the clock gates,
# the plain register trees and clk_cfg bring their mean arrival at the slow corner to within half a
# stage of the latest gate's tree.
set block [ord::get_db_block]
set ::amr_delay_master [[ord::get_db] findMaster sg13g2_buf_4]
set ::amr_delay_count 0

# register clock pins below a net, through buffers and clock gates
proc clock_sinks {net gated} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    if {[$master getName] eq "sg13g2_slgcp_1"} {
      if {$gated} {
        lappend sinks {*}[clock_sinks [[$inst findITerm GCLK] getNet] 1]
      }
    } elseif {[$master isSequential]} {
      if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] eq "CLK"} {
        lappend sinks [$inst getName]
      }
    } else {
      set output [$inst findITerm X]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend sinks {*}[clock_sinks [$output getNet] $gated]
      }
    }
  }
  return $sinks
}

proc mean_arrival {names} {
  set sum 0.0
  foreach name $names {
    set sum [expr {$sum + [get_property [dict get $::amr_clock_pins $name] arrival_max_rise]}]
  }
  return [expr {$sum / [llength $names]}]
}

# one buffer after a net, which takes over all of the net's loads
proc delay_net {net} {
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  set name "clock_delay_$::amr_delay_count"
  incr ::amr_delay_count
  set buffer [odb::dbInst_create [ord::get_db_block] $::amr_delay_master $name]
  set location [[[lindex $loads 0] getInst] getLocation]
  $buffer setLocation [lindex $location 0] [lindex $location 1]
  $buffer setPlacementStatus PLACED
  set output [odb::dbNet_create [ord::get_db_block] ${name}_net]
  $output setSigType CLOCK
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $output
  return $output
}

# a chain of buffers ahead of one clock pin
proc delay_pin {iterm count} {
  set net [$iterm getNet]
  set location [[$iterm getInst] getLocation]
  $iterm disconnect
  for {set stage 0} {$stage < $count} {incr stage} {
    set name "clock_delay_$::amr_delay_count"
    incr ::amr_delay_count
    set buffer [odb::dbInst_create [ord::get_db_block] $::amr_delay_master $name]
    $buffer setLocation [lindex $location 0] [lindex $location 1]
    $buffer setPlacementStatus PLACED
    set output [odb::dbNet_create [ord::get_db_block] ${name}_net]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $output
    set net $output
  }
  $iterm connect $net
}

proc balance {net target plain_pins label} {
  for {set stage 0} {$stage < 24} {incr stage} {
    estimate_parasitics -placement
    set plain [mean_arrival $plain_pins]
    if {$plain >= $target - 0.06} {
      break
    }
    set net [delay_net $net]
  }
  puts "clock balance: $label, [llength $plain_pins] registers at [format %.3f $plain] ns\
 against [format %.3f $target] ns, $stage buffers"
}

set_propagated_clock [all_clocks]
set ::amr_clock_pins [dict create]
foreach pin [all_registers -clock_pins] {
  dict set ::amr_clock_pins [[sta::sta_to_db_inst [$pin instance]] getName] $pin
}

# Every gate's tree and every plain register tree of a clock is brought to the mean arrival of the
# latest one. Each round adds stages where a group lies more than half a stage early, fewer than its
# deficit needs. The target stays fixed, because a chain also loads the net that feeds it and
# moved the latest group, which made a moving target climb by 1 ns in 16 rounds.
proc balance_groups {groups label} {
  set half_stage 0.055
  set full_stage 0.13
  estimate_parasitics -placement
  set means [lmap group $groups {mean_arrival [lindex $group 2]}]
  puts "clock balance: $label, [llength $groups] groups, means from [format %.3f [tcl::mathfunc::min {*}$means]]\
 to [format %.3f [tcl::mathfunc::max {*}$means]] ns"
  set target [tcl::mathfunc::max {*}$means]
  for {set round 0} {$round < 16} {incr round} {
    set added 0
    set next {}
    foreach group $groups mean $means {
      lassign $group kind object sinks
      set deficit [expr {$target - $mean}]
      if {$deficit > $half_stage} {
        set count [expr {max(1, int($deficit / $full_stage))}]
        if {$kind eq "pin"} {
          delay_pin $object $count
        } else {
          for {set stage 0} {$stage < $count} {incr stage} {
            set object [delay_net $object]
          }
        }
        incr added $count
      }
      lappend next [list $kind $object $sinks]
    }
    set groups $next
    estimate_parasitics -placement
    set means [lmap group $groups {mean_arrival [lindex $group 2]}]
    puts "clock balance: $label, round $round, $added buffers"
    if {$added == 0} {
      break
    }
  }
  puts "clock balance: $label, group means from [format %.3f [tcl::mathfunc::min {*}$means]] to\
 [format %.3f [tcl::mathfunc::max {*}$means]] ns"
}

# clock gates and the registers behind each, by clock
set cfg_names [lmap pin [all_registers -clock clk_cfg -clock_pins] {[sta::sta_to_db_inst [$pin instance]] getName}]
set acq_groups {}
set cfg_groups {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} {
    continue
  }
  set output [[$inst findITerm GCLK] getNet]
  if {$output eq "NULL"} {
    continue
  }
  set sinks [clock_sinks $output 1]
  if {[llength $sinks] == 0} {
    continue
  }
  if {[lindex $sinks 0] in $cfg_names} {
    lappend cfg_groups [list pin [$inst findITerm CLK] $sinks]
  } else {
    lappend acq_groups [list pin [$inst findITerm CLK] $sinks]
  }
}

# plain registers of each tap, and of clk_cfg
for {set index 0} {$index < 4} {incr index} {
  # a tap with registers alone gets no separate register tree, and its own net is delayed
  set plain_net [$block findNet clock_tap_${index}_net_regs]
  if {$plain_net eq "NULL"} {
    set plain_net [$block findNet clock_tap_${index}_net]
    if {$plain_net eq "NULL" || [llength [clock_sinks $plain_net 1]] != [llength [clock_sinks $plain_net 0]]} {
      puts "clock balance: tap $index has no separate register tree"
      continue
    }
  }
  set plain [clock_sinks $plain_net 0]
  if {[llength $plain] > 0} {
    lappend acq_groups [list net $plain_net $plain]
  }
}
set plain_net [$block findNet clk_cfg_regs]
if {$plain_net ne "NULL" && [llength [clock_sinks $plain_net 0]] > 0} {
  lappend cfg_groups [list net $plain_net [clock_sinks $plain_net 0]]
}

balance_groups $acq_groups clk_acq
balance_groups $cfg_groups clk_cfg

# clk_cfg against the whole of clk_acq, delayed at its port
set acq_names [lmap pin [all_registers -clock clk_acq -clock_pins] {[sta::sta_to_db_inst [$pin instance]] getName}]
set acq_names [lmap name $acq_names {expr {[[[$block findInst $name] getMaster] isBlock] ? [continue] : $name}}]
balance [$block findNet clk_cfg] [mean_arrival $acq_names] $cfg_names "clk_cfg"
detailed_placement
