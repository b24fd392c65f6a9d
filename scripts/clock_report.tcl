# clock skew, leaf delay and clock slew at one corner and mode a session
set corner $::env(AMR_CORNER)
set mode $::env(AMR_MODE)
set spef $::env(AMR_SPEF)
foreach file [list $::env(AMR_ODB) $spef] {
  if {![file exists $file]} {
    puts "FAIL clocks $mode $corner: $file is missing"
    exit 1
  }
}

read_db $::env(AMR_ODB)
if {[info exists ::env(AMR_FAULT)]} {
  puts "clock report: applying $::env(AMR_FAULT)"
  source $::env(AMR_FAULT)
}
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
read_liberty $platform/sg13g2_stdcell_$corner.lib
foreach macro {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist} {
  read_liberty $platform/${macro}_[string map {m40C m55C} $corner].lib
}
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]
read_spef $spef

# The plan's skew figure for the registers of the clk_acq tree, used as the bar for every clock. Sign-off
# holds clock pins to 150 ps of slew at the typical corner only, and this report holds every pin of the
# clock network to it at each corner. Since release 1.3 the clk_acq registers are held to 0.145 ns at
# the slow corner (AMR_SKEW_LIMIT, given by the Makefile), which keeps 5 ps from the plan's figure
# there; clk_cfg keeps the plan's figure.
set skew_limit 0.150
set acq_skew_limit $skew_limit
if {[info exists ::env(AMR_SKEW_LIMIT)]} {
  set acq_skew_limit $::env(AMR_SKEW_LIMIT)
}
set slew_limit 0.150
if {[info exists ::env(AMR_SLEW_LIMIT)]} {
  set slew_limit $::env(AMR_SLEW_LIMIT)
}
# pins within this much of the limit are listed with their net, so that each can be traced to its cause
set slew_near 0.010
set gate_cell sg13g2_slgcp_1
set block [ord::get_db_block]
set status 0

proc fail {text} {
  puts "FAIL $text"
  exit 1
}

proc worst_slew {pin} {
  set rise [get_property $pin slew_max_rise]
  set fall [get_property $pin slew_max_fall]
  if {![string is double -strict $rise] || ![string is double -strict $fall]} {
    fail "slew $::mode $::corner: no slew at [get_full_name $pin]"
  }
  return [expr {max($rise, $fall)}]
}

foreach clock [get_clocks *] {
  set name [get_name $clock]

  # register and SRAM clock pins of this clock
  set registers [dict create]
  foreach pin [all_registers -clock $name -clock_pins] {
    dict set registers [get_full_name $pin] $pin
  }

  # clock network from the clock's ports, with the nearest clock gate above each register
  set network {}
  set gate_above [dict create]
  set visited [dict create]
  set queue {}
  foreach port [get_property $clock sources] {
    set bterm [$block findBTerm [get_full_name $port]]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      fail "slew $mode $corner $name: source [get_full_name $port] is not a connected port"
    }
    lappend queue [list [get_nets [[$bterm getNet] getName]] ""]
  }
  while {[llength $queue] > 0} {
    set queue [lassign $queue entry]
    lassign $entry net gate
    foreach pin [get_pins -quiet -of_objects $net -filter "direction==input"] {
      set pin_name [get_full_name $pin]
      if {[dict exists $visited $pin_name]} continue
      dict set visited $pin_name 1
      lappend network $pin
      if {[dict exists $registers $pin_name]} {
        dict set gate_above $pin_name $gate
        continue
      }
      set inst [$pin instance]
      set cell [get_lib_cells -of_objects $inst]
      if {[string match sg13g2_antenna* [get_name $cell]]} {
        # an antenna diode that the router's repair put on a clock net: a load without an output, whose
        # slew is read with the network's (run r31 has one, ANTENNA_375)
        continue
      }
      if {[get_name $cell] eq $gate_cell && [get_property $pin lib_pin_name] eq "CLK"} {
        set below $pin
      } elseif {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
        set below $gate
      } else {
        fail "slew $mode $corner $name: $pin_name ([get_name $cell]) on the clock network is no buffer, inverter, clock gate or clock pin"
      }
      foreach output [get_pins -of_objects $inst -filter "direction==output"] {
        set output_net [$output net]
        if {$output_net eq "NULL"} continue
        lappend network $output
        lappend queue [list $output_net $below]
      }
    }
  }
  set missed [expr {[dict size $registers] - [dict size $gate_above]}]
  if {$missed > 0} {
    fail "slew $mode $corner $name: $missed clock pins of the clock are not reached from its port"
  }

  # register skew, SRAM clock pins apart, since they lead their output registers by design
  set arrivals {}
  set macro_arrivals {}
  set leaf_delays {}
  set plain 0
  dict for {pin_name pin} $registers {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} {
      fail "clocks $mode $corner: no arrival at $pin_name"
    }
    if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
      lappend macro_arrivals $arrival
      continue
    }
    lappend arrivals $arrival
    set gate [dict get $gate_above $pin_name]
    if {$gate eq ""} {
      incr plain
      continue
    }
    set gate_arrival [get_property $gate arrival_max_rise]
    if {![string is double -strict $gate_arrival]} {
      fail "clocks $mode $corner: no arrival at [get_full_name $gate]"
    }
    lappend leaf_delays [expr {$arrival - $gate_arrival}]
  }
  if {[llength $arrivals] == 0} {
    fail "clocks $mode $corner: no clock pin on $name"
  }
  set sorted [lsort -real $arrivals]
  set low [lindex $sorted 0]
  set high [lindex $sorted end]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set skew [expr {$high - $low}]
  set limit [expr {$name eq "clk_acq" ? $acq_skew_limit : $skew_limit}]
  set verdict PASS
  if {$skew > $limit} {
    set verdict FAIL
    set status 1
  }
  set macros ""
  if {[llength $macro_arrivals] > 0} {
    set macro_sorted [lsort -real $macro_arrivals]
    set macros [format ", %d SRAM clock pins %.3f to %.3f ns" [llength $macro_arrivals] [lindex $macro_sorted 0] [lindex $macro_sorted end]]
  }
  puts [format "%s clocks %s %s %s: %d register pins, insertion %.3f ns (%.3f to %.3f), skew %.3f ns (at most %.3f)%s" \
    $verdict $mode $corner $name [llength $arrivals] $mean $low $high $skew $limit $macros]

  # leaf delay from the clock gate's CLK pin to each register below it
  set plain_text ""
  if {$plain > 0} {
    set plain_text ", $plain with no gate"
  }
  if {[llength $leaf_delays] == 0} {
    puts "leaf $mode $corner $name: no register behind a clock gate$plain_text"
  } else {
    set leaf_sorted [lsort -real $leaf_delays]
    set leaf_low [lindex $leaf_sorted 0]
    set leaf_high [lindex $leaf_sorted end]
    puts [format "leaf %s %s %s: %d registers, clock gate to register %.3f to %.3f ns, spread %.3f ns%s" \
      $mode $corner $name [llength $leaf_delays] $leaf_low $leaf_high [expr {$leaf_high - $leaf_low}] $plain_text]
  }

  # slew at every pin of the clock network
  set slews {}
  foreach pin $network {
    lappend slews [list [get_full_name $pin] [worst_slew $pin]]
  }
  set slews [lsort -real -decreasing -index 1 $slews]
  lassign [lindex $slews 0] worst_pin worst
  set over {}
  foreach entry $slews {
    if {[lindex $entry 1] <= $slew_limit} break
    lappend over $entry
  }
  foreach entry $slews {
    if {[lindex $entry 1] <= $slew_limit - $slew_near} break
    set pin [get_pins [lindex $entry 0]]
    set net [$pin net]
    set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
    set driver_text "a port"
    if {[llength $driver] > 0} {
      set driver_text "[get_full_name $driver] ([get_name [get_lib_cells -of_objects [$driver instance]]])"
    }
    # the timer's name drops the escapes of a bus-indexed net (g_client[0].u_merger.skid_clock), which
    # findNet then misses (run r40), so the database net is taken from the timer's net itself
    set db_net [sta::sta_to_db_net $net]
    set box [$db_net getTermBBox]
    puts [format "near slew %s %s %s: %.3f ns at %s, net %s of %d pins, %.0f x %.0f um, driven by %s" \
      $mode $corner $name [lindex $entry 1] [lindex $entry 0] [get_full_name $net] [llength [get_pins -of_objects $net]] \
      [expr {[$box dx] / 1000.0}] [expr {[$box dy] / 1000.0}] $driver_text]
  }
  if {[llength $over] == 0} {
    puts [format "PASS slew %s %s %s: %d pins, worst %.3f ns at %s (at most %.3f)" \
      $mode $corner $name [llength $slews] $worst $worst_pin $slew_limit]
  } else {
    set status 1
    puts [format "FAIL slew %s %s %s: %d of %d pins over %.3f ns, worst %.3f ns at %s" \
      $mode $corner $name [llength $over] [llength $slews] $slew_limit $worst $worst_pin]
    foreach entry [lrange $over 0 9] {
      puts [format "  %.3f ns at %s" [lindex $entry 1] [lindex $entry 0]]
    }
  }
}
exit $status
