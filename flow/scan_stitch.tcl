set block [ord::get_db_block]
set db [ord::get_db]
set buffer_master [$db findMaster sg13g2_buf_2]

# clock port and edge of a register, traced back through clock gates, buffers and inverters
proc clock_source {inst} {
  set inverted 0
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [list [$bterm getName] $inverted]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} break
    set master [[$driver getMaster] getName]
    if {[string match sg13g2_slgcp* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^sg13g2_(buf|inv)_} $master -> kind]} {
      set inverted [expr {$inverted ^ ($kind eq "inv")}]
      set net [[$driver findITerm A] getNet]
    } else {
      break
    }
  }
  error "scan: no clock port found for [$inst getName]"
}

# scan flops that a first stage reaches through at most two gates
proc next_stages {inst} {
  set found {}
  set nets [list [[$inst findITerm Q] getNet]]
  for {set level 0} {$level < 3} {incr level} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set load [$iterm getInst]
        if {[string match sg13g2_sdf* [[$load getMaster] getName]]} {
          if {[[$iterm getMTerm] getName] eq "D" && $load ni $found} {
            lappend found $load
          }
        } else {
          foreach output [$load getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next [$output getNet]
            }
          }
        }
      }
    }
    set nets $next
  }
  return $found
}

# serpentine through a band: east along its lower half, back west along its upper half
proc serpentine {flops} {
  set by_y [lsort -real -index 2 $flops]
  set half [expr {[llength $by_y] / 2}]
  set lower [lsort -real -index 1 [lrange $by_y 0 [expr {$half - 1}]]]
  set upper [lsort -real -decreasing -index 1 [lrange $by_y $half end]]
  set order {}
  foreach flop [concat $lower $upper] {
    lappend order [lindex $flop 0]
  }
  return $order
}

# Falling-edge flops lead their chain, so that the chain changes edge once and needs no lockup latch.
proc chain_order {flops} {
  set falling {}
  set rising {}
  foreach flop $flops {
    if {[lindex $flop 3]} {
      lappend falling $flop
    } else {
      lappend rising $flop
    }
  }
  return [concat [serpentine $falling] [serpentine $rising]]
}

# registers by clock, with their places
set domains {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
  lassign [clock_source $inst] clock inverted
  set box [$inst getBBox]
  dict lappend domains $clock [list $inst [$box xMin] [$box yMin] $inverted]
}
foreach clock [dict keys $domains] {
  if {$clock ni {clk_acq clk_cfg}} {
    error "scan: registers on an unexpected clock $clock"
  }
}

# chains 0 to 6 take equal shares of the clk_acq registers, in bands from north to south
set chains {}
set acq [lsort -real -decreasing -index 2 [dict get $domains clk_acq]]
set share [expr {double([llength $acq]) / 7}]
for {set chain 0} {$chain < 7} {incr chain} {
  set first [expr {round($chain * $share)}]
  set last [expr {round(($chain + 1) * $share) - 1}]
  dict set chains $chain [chain_order [lrange $acq $first $last]]
}
dict set chains 7 [chain_order [dict get $domains clk_cfg]]

# Each synchronizer's second stage follows its first stage, so no chain ends on a first stage and the
# first stage's output reaches only its own second stage.
# A second stage in another band of the same clock moves to its first stage's chain.
set pattern $::env(AMR_SYNC_FIRST_STAGE)
foreach chain [dict keys $chains] {
  foreach inst [dict get $chains $chain] {
    if {![string match $pattern [$inst getName]]} continue
    set seconds [next_stages $inst]
    if {[llength $seconds] != 1} {
      error "scan: synchronizer stage [$inst getName] feeds [llength $seconds] registers, expected one"
    }
    set second [lindex $seconds 0]
    set home ""
    foreach other [dict keys $chains] {
      if {[lsearch -exact [dict get $chains $other] $second] >= 0} {
        set home $other
      }
    }
    if {$home eq "" || ($home == 7) != ($chain == 7)} {
      error "scan: [$inst getName] and [$second getName] are on different clocks"
    }
    set other_order [dict get $chains $home]
    set index [lsearch -exact $other_order $second]
    dict set chains $home [lreplace $other_order $index $index]
    set order [dict get $chains $chain]
    set order [linsert $order [expr {[lsearch -exact $order $inst] + 1}] $second]
    dict set chains $chain $order
  }
}

# the output of a net's driver, and removal of a tie cell left without loads
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc drop_unused_tie {net} {
  set driver [driver_of $net]
  if {$driver ne "" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    odb::dbInst_destroy [$driver getInst]
    odb::dbNet_destroy $net
  }
}

# stitch: scan_in through a buffer, SCD to Q along the chain, scan_out through a buffer
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
dict for {chain order} $chains {
  set in_bterm [$block findBTerm "scan_in\[$chain\]"]
  set buffer [odb::dbInst_create $block $buffer_master "scan_in_buffer_$chain"]
  [$buffer findITerm A] connect [$in_bterm getNet]
  set previous [odb::dbNet_create $block "scan_in_buffered_$chain"]
  [$buffer findITerm X] connect $previous
  set pin [$in_bterm getBBox]
  $buffer setLocation [$pin xMin] [$pin yMin]
  $buffer setPlacementStatus PLACED

  foreach inst $order {
    set scd [$inst findITerm SCD]
    if {[$scd getNet] ne "NULL"} {
      $scd disconnect
    }
    $scd connect $previous
    set previous [[$inst findITerm Q] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_q_[$inst getName]"]
      [$inst findITerm Q] connect $previous
    }
  }

  # The RTL ties scan_out low, so the tie gives way to the chain's last register. Port buffering may
  # already have put a buffer between the two.
  set out_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set driver [driver_of $out_net]
  if {$driver ne "" && [string match sg13g2_buf* [[[$driver getInst] getMaster] getName]]} {
    set buffer [$driver getInst]
    set tie_net [[$buffer findITerm A] getNet]
    [$buffer findITerm A] disconnect
    drop_unused_tie $tie_net
  } else {
    if {$driver ne ""} {
      $driver disconnect
      odb::dbInst_destroy [$driver getInst]
    }
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
    [$buffer findITerm X] connect $out_net
    $buffer setLocation {*}[[lindex $order end] getLocation]
    $buffer setPlacementStatus PLACED
  }
  [$buffer findITerm A] connect $previous

  set clock [lindex [clock_source [lindex $order 0]] 0]
  puts "scan: chain $chain on $clock, [llength $order] registers"
  puts $report "chain $chain $clock [llength $order]"
  foreach inst $order {
    puts $report "  [$inst getName]"
  }
}
close $report

# port and scan buffers added since the grid was built
global_connect
