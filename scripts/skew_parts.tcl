# The clk_acq register skew read in three parts at one corner (func mode), from a routed database and
# its extracted parasitics: the taps' mean register arrivals with their trim chains, the spread of the
# clock gate (clone) arrivals inside each tap, and the leaf stage of each cluster (gate, leaf buffer
# and the registers on the leaf net). The registers with the earliest and the latest arrival are named
# with the part that puts each there: a register's arrival less the mean of all registers is the sum
# of its tap's mean less that mean, its gate's arrival less the tap's mean gate arrival, and its leaf
# delay less the tap's mean leaf delay (means over the tap's registers).
# AMR_ODB, AMR_SPEF, AMR_CORNER; AMR_CLUSTERS names a file for the full cluster table.
# AMR_SPEF=estimate reads a placed database (the tree stage) with the flow's placement estimates at the
# slow corner instead.
set corner $::env(AMR_CORNER)
set spef $::env(AMR_SPEF)
set estimate [expr {$spef eq "estimate"}]
foreach file [expr {$estimate ? [list $::env(AMR_ODB)] : [list $::env(AMR_ODB) $spef]}] {
  if {![file exists $file]} {
    puts "FAIL skew parts $corner: $file is missing"
    exit 1
  }
}
if {$estimate && $corner ne "slow_1p08V_125C"} {
  puts "FAIL skew parts $corner: placement estimates are read at the slow corner only"
  exit 1
}
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set macros {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist}
if {$estimate} {
  # the flow's two corners, which its wire settings name
  define_corners slow fast
  foreach {name lib_corner macro_corner} {slow slow_1p08V_125C slow_1p08V_125C fast fast_1p32V_m40C fast_1p32V_m55C} {
    read_liberty -corner $name $platform/sg13g2_stdcell_$lib_corner.lib
    foreach macro $macros {
      read_liberty -corner $name $platform/${macro}_$macro_corner.lib
    }
  }
} else {
  read_liberty $platform/sg13g2_stdcell_$corner.lib
  foreach macro $macros {
    read_liberty $platform/${macro}_[string map {m40C m55C} $corner].lib
  }
}
read_db $::env(AMR_ODB)
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
if {$estimate} {
  # the flow's wire settings, which name their own corner variable
  set saved_corner $corner
  source flow/set_rc.tcl
  set corner $saved_corner
  estimate_parasitics -placement
} else {
  read_spef $spef
}

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set gate_cell sg13g2_slgcp_1

proc fail {text} {
  puts "FAIL skew parts $::corner: $text"
  exit 1
}

proc arrival {pin} {
  set value [get_property $pin arrival_max_rise]
  if {![string is double -strict $value]} {
    fail "no arrival at [get_full_name $pin]"
  }
  return $value
}

proc slew {pin} {
  set value [get_property $pin slew_max_rise]
  if {![string is double -strict $value]} {
    fail "no slew at [get_full_name $pin]"
  }
  return $value
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc driver_inst {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return NULL
  }
  set source [$net getFirstOutput]
  if {$source eq "NULL"} {
    return NULL
  }
  return [$source getInst]
}

# trim cells ahead of a tap, the one farthest from the tap first
proc trim_chain {tap} {
  set cells {}
  set input [$tap findITerm A]
  while 1 {
    set source [driver_inst $input]
    if {$source eq "NULL" || ![string match clock_trim_* [$source getName]]} {
      return $cells
    }
    set cells [linsert $cells 0 $source]
    set input [$source findITerm A]
  }
}

# the clock tap above a clock gate, through the buffers of its tap's tree
proc tap_above {gate} {
  set input [$gate findITerm CLK]
  for {set depth 0} {$depth < 64} {incr depth} {
    set source [driver_inst $input]
    if {$source eq "NULL"} {
      return ""
    }
    if {[string match clock_tap_* [$source getName]]} {
      return [$source getName]
    }
    set input [$source findITerm A]
    if {$input eq "NULL"} {
      return ""
    }
  }
  return ""
}

# registers of clk_acq by leaf buffer, gate and tap
set acq_pins [all_registers -clock clk_acq -clock_pins]
set clusters [dict create]
set register_count 0
foreach pin $acq_pins {
  set inst [sta::sta_to_db_inst [$pin instance]]
  if {[[$inst getMaster] isBlock]} continue
  set iterm [$inst findITerm [get_property $pin lib_pin_name]]
  set leaf [driver_inst $iterm]
  if {$leaf eq "NULL"} {
    fail "no driver on the clock of [$inst getName]"
  }
  set gate [driver_inst [$leaf findITerm A]]
  if {$gate eq "NULL" || [[$gate getMaster] getName] ne $gate_cell} {
    fail "[$inst getName] has no clock gate one leaf buffer above it"
  }
  dict lappend clusters [$gate getName] $pin
  incr register_count
}

# per cluster: tap, gate arrival, leaf, distances, loads, delays and the farthest register's slew
set rows {}
set tap_registers [dict create]
set register_parts {}
set sta_corner [expr {$estimate ? [sta::find_scene slow] : [sta::cmd_scene]}]
dict for {gate_name pins} $clusters {
  set gate [$block findInst $gate_name]
  set tap [tap_above $gate]
  if {$tap eq ""} {
    fail "no clock tap above $gate_name"
  }
  set gate_pin [get_pins $gate_name/CLK]
  set gate_arrival [arrival $gate_pin]
  set leaf [driver_inst [[sta::sta_to_db_inst [[lindex $pins 0] instance]] findITerm [get_property [lindex $pins 0] lib_pin_name]]]
  lassign [$gate getLocation] gx gy
  lassign [$leaf getLocation] lx ly
  set distance [expr {(abs($gx - $lx) + abs($gy - $ly)) / $dbu}]
  set leaf_net [get_nets [[[$leaf findITerm X] getNet] getName]]
  set pin_cap [expr {[$leaf_net pin_capacitance $sta_corner max] * 1e15}]
  set wire_cap [expr {[$leaf_net wire_capacitance $sta_corner max] * 1e15}]
  set box [[[$leaf findITerm X] getNet] getTermBBox]
  set span [expr {([$box dx] + [$box dy]) / $dbu}]
  set delays {}
  set latest ""
  set latest_delay -1
  foreach pin $pins {
    set delay [expr {[arrival $pin] - $gate_arrival}]
    lappend delays $delay
    if {$delay > $latest_delay} {
      set latest_delay $delay
      set latest $pin
    }
    dict lappend tap_registers $tap [list $pin [arrival $pin] $gate_arrival $delay $gate_name]
  }
  set sorted [lsort -real $delays]
  lappend rows [list $gate_name $tap $distance [[$leaf getMaster] getName] [llength $pins] $pin_cap $wire_cap $span \
    [lindex $sorted 0] [lindex $sorted end] [slew $latest] $gate_arrival [$leaf getName]]
}

# part 1: taps
set all_arrivals {}
dict for {tap entries} $tap_registers {
  foreach entry $entries {
    lappend all_arrivals [lindex $entry 1]
  }
}
set all_mean [mean $all_arrivals]
set sorted_all [lsort -real $all_arrivals]
puts [format "skew parts %s: %d clk_acq registers in %d clusters, mean %.3f ns, %.3f to %.3f ns, skew %.3f ns" \
  $corner $register_count [dict size $clusters] $all_mean [lindex $sorted_all 0] [lindex $sorted_all end] \
  [expr {[lindex $sorted_all end] - [lindex $sorted_all 0]}]]
puts ""
puts "part 1, taps: mean, earliest and latest register arrival (ns) and the trim chain ahead of the tap"
puts [format "%-12s %9s %7s %7s %7s %7s  %s" tap registers mean min max vs_mean "trim chain (first cell to the tap's driver)"]
set tap_means [dict create]
set tap_gate_means [dict create]
set tap_leaf_means [dict create]
foreach tap [lsort [dict keys $tap_registers]] {
  set entries [dict get $tap_registers $tap]
  set arrivals [lmap entry $entries {lindex $entry 1}]
  set sorted [lsort -real $arrivals]
  set tap_mean [mean $arrivals]
  dict set tap_means $tap $tap_mean
  dict set tap_gate_means $tap [mean [lmap entry $entries {lindex $entry 2}]]
  dict set tap_leaf_means $tap [mean [lmap entry $entries {lindex $entry 3}]]
  set chain [lmap cell [trim_chain [$block findInst $tap]] {[$cell getMaster] getName}]
  puts [format "%-12s %9d %7.3f %7.3f %7.3f %+7.3f  %s" $tap [llength $entries] $tap_mean [lindex $sorted 0] \
    [lindex $sorted end] [expr {$tap_mean - $all_mean}] [expr {[llength $chain] ? [join $chain ", "] : "none"}]]
}
set means [lsort -real [dict values $tap_means]]
puts [format "tap means %.3f to %.3f ns, spread %.3f ns" [lindex $means 0] [lindex $means end] \
  [expr {[lindex $means end] - [lindex $means 0]}]]

# part 2: gate arrivals inside each tap
puts ""
puts "part 2, clock gate (clone) CLK arrivals inside each tap (ns)"
puts [format "%-12s %6s %7s %7s %7s %7s  %-28s %-28s" tap gates mean min max spread earliest latest]
set gate_spreads {}
foreach tap [lsort [dict keys $tap_registers]] {
  set gates {}
  foreach row $rows {
    if {[lindex $row 1] eq $tap} {
      lappend gates [list [lindex $row 0] [lindex $row 11]]
    }
  }
  set gates [lsort -real -index 1 $gates]
  set values [lmap gate $gates {lindex $gate 1}]
  set spread [expr {[lindex $values end] - [lindex $values 0]}]
  lappend gate_spreads $spread
  puts [format "%-12s %6d %7.3f %7.3f %7.3f %7.3f  %-28s %-28s" $tap [llength $gates] [mean $values] [lindex $values 0] \
    [lindex $values end] $spread [lindex $gates 0 0] [lindex $gates end 0]]
}
puts [format "largest gate spread inside one tap %.3f ns" [tcl::mathfunc::max {*}$gate_spreads]]

# part 3: leaf stage
set leaf_low [tcl::mathfunc::min {*}[lmap row $rows {lindex $row 8}]]
set leaf_high [tcl::mathfunc::max {*}[lmap row $rows {lindex $row 9}]]
set far_count 0
set far_worst 0
set masters [dict create]
foreach row $rows {
  if {[lindex $row 2] > 10.0} {
    incr far_count
  }
  set far_worst [expr {max($far_worst, [lindex $row 2])}]
  dict incr masters [lindex $row 3]
}
puts ""
puts [format "part 3, leaf stage: %d clusters, gate to register %.3f to %.3f ns, spread %.3f ns; %d gates more than 10 um from their leaf, farthest %.1f um; leaf masters %s" \
  [llength $rows] $leaf_low $leaf_high [expr {$leaf_high - $leaf_low}] $far_count $far_worst \
  [join [lmap {master count} [dict get $masters] {format "%s %d" $master $count}] ", "]]
set header [format "%-34s %-12s %8s %-20s %4s %7s %7s %7s %7s %7s %7s %7s" gate tap gate_um leaf regs pin_fF wire_fF span_um \
  first_ns last_ns slew_ns gate_at]
proc cluster_line {row} {
  lassign $row gate tap distance master count pin_cap wire_cap span low high last_slew gate_arrival
  return [format "%-34s %-12s %8.1f %-20s %4d %7.1f %7.1f %7.0f %7.3f %7.3f %7.3f %7.3f" $gate $tap $distance $master $count \
    $pin_cap $wire_cap $span $low $high $last_slew $gate_arrival]
}
set by_high [lsort -real -index 9 $rows]
puts "earliest 12 clusters by their latest register:"
puts $header
foreach row [lrange $by_high 0 11] {
  puts [cluster_line $row]
}
puts "latest 12 clusters by their latest register:"
puts $header
foreach row [lrange $by_high end-11 end] {
  puts [cluster_line $row]
}
set by_distance [lsort -real -decreasing -index 2 $rows]
puts "gates farthest from their leaf:"
puts $header
foreach row [lrange $by_distance 0 5] {
  puts [cluster_line $row]
}
if {[info exists ::env(AMR_CLUSTERS)]} {
  set out [open $::env(AMR_CLUSTERS) w]
  puts $out $header
  foreach row [lsort -index 0 $rows] {
    puts $out [cluster_line $row]
  }
  close $out
  puts "every cluster: $::env(AMR_CLUSTERS)"
}

# the earliest and latest registers, with the part that puts each there
puts ""
set all_entries {}
dict for {tap entries} $tap_registers {
  foreach entry $entries {
    lappend all_entries [list $tap {*}$entry]
  }
}
set all_entries [lsort -real -index 2 $all_entries]
foreach label {earliest latest} entries [list [lrange $all_entries 0 2] [lreverse [lrange $all_entries end-2 end]]] {
  foreach entry $entries {
    lassign $entry tap pin value gate_arrival delay gate_name
    set parts [list tap [expr {[dict get $tap_means $tap] - $all_mean}] \
      gate [expr {$gate_arrival - [dict get $tap_gate_means $tap]}] \
      leaf [expr {$delay - [dict get $tap_leaf_means $tap]}]]
    set main ""
    set size 0
    foreach {part amount} $parts {
      if {abs($amount) > $size} {
        set size [expr {abs($amount)}]
        set main $part
      }
    }
    puts [format "%s register %s: %.3f ns (%+.3f against the mean) under %s and %s; tap %+.3f, gate %+.3f, leaf %+.3f ns; mostly the %s part" \
      $label [get_full_name $pin] $value [expr {$value - $all_mean}] $tap $gate_name {*}[lmap {part amount} $parts {set amount}] $main]
  }
}
