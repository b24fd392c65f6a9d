# register arrivals at the slow corner by trunk tap and by clock gate, to decide the tap trims
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(AMR_CHECK_ODB)
set ::clock_tree_built 1
read_sdc $::env(AMR_ROOT)/constraints/func.sdc
set_propagated_clock [all_clocks]
# a routed database is read with the slow corner's extracted parasitics where they are given
if {[info exists ::env(AMR_SPEF)]} {
  read_spef -corner slow $::env(AMR_SPEF)
} else {
  source $::env(LAYER_PARASITICS_FILE)
  estimate_parasitics -placement
}

set ::gate_cell sg13g2_slgcp_1
set ::above [dict create]

proc driver_of {net} {
  return [get_pins -quiet -of_objects $net -filter "direction==output"]
}

# nearest clock gate CLK pin and the trunk tap or port above a clock net, remembered by net
proc origin {net} {
  set key [get_full_name $net]
  if {[dict exists $::above $key]} {
    return [dict get $::above $key]
  }
  set ports [get_ports -quiet -of_objects $net]
  set driver [driver_of $net]
  if {[llength $ports] > 0} {
    set result [list "" [get_full_name [lindex $ports 0]]]
  } elseif {[llength $driver] != 1} {
    set result [list "" unknown]
  } else {
    set inst [$driver instance]
    set name [get_full_name $inst]
    set cell [get_property $inst ref_name]
    if {[string match clock_tap_* $name]} {
      set result [list "" $name]
    } elseif {$cell eq $::gate_cell} {
      set clock [get_pins -of_objects $inst -filter "lib_pin_name==CLK"]
      set result [list $clock [lindex [origin [$clock net]] 1]]
    } else {
      set input [lindex [get_pins -of_objects $inst -filter "direction==input"] 0]
      set result [origin [$input net]]
    }
  }
  dict set ::above $key $result
  return $result
}

# the enable net that a gate's clones share with the original, above any buffers that repair added
proc enable_root {gate} {
  set net [[get_pins -of_objects $gate -filter "lib_pin_name==GATE"] net]
  while {1} {
    set driver [driver_of $net]
    if {[llength $driver] != 1} {
      return [list $net ""]
    }
    set inst [$driver instance]
    if {![get_property [get_lib_cells -of_objects $inst] is_buffer]} {
      return [list $net [get_property $inst ref_name]]
    }
    set net [[lindex [get_pins -of_objects $inst -filter "direction==input"] 0] net]
  }
}

proc row {label arrivals {gates ""}} {
  set sorted [lsort -real $arrivals]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set low [lindex $sorted 0]
  set high [lindex $sorted end]
  return [list $label $gates [llength $arrivals] $mean $low $high [expr {$high - $low}]]
}

proc print_rows {title rows} {
  puts ""
  puts [format "%-56s %5s %9s %7s %7s %7s %7s" $title gates registers mean min max spread]
  foreach entry $rows {
    lassign $entry label gates count mean low high spread
    puts [format "%-56s %5s %9d %7.3f %7.3f %7.3f %7.3f" $label $gates $count $mean $low $high $spread]
  }
}

# registers by tap, by the gate group above them, and as plain registers
set taps [dict create]
set gate_groups [dict create]
set group_gates [dict create]
set group_names [dict create]
set plain {}
set plain_gates [dict create]
set leaf_delays {}
set srams {}
foreach pin [all_registers -clock_pins] {
  set arrival [get_property $pin arrival_max_rise]
  lassign [origin [$pin net]] gate tap
  if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
    lappend srams [list [get_full_name $pin] $tap $arrival]
    continue
  }
  dict lappend taps $tap $arrival
  if {$gate eq ""} {
    lappend plain $arrival
    continue
  }
  lappend leaf_delays [expr {$arrival - [get_property $gate arrival_max_rise]}]
  set gate_inst [$gate instance]
  set gate_name [get_full_name $gate_inst]
  lassign [enable_root $gate_inst] enable source
  if {[string match sg13g2_tie* $source]} {
    lappend plain $arrival
    dict set plain_gates $gate_name 1
    continue
  }
  set key [get_full_name $enable]
  dict lappend gate_groups $key $arrival
  dict set group_gates $key $gate_name 1
  if {[string match *u_cell $gate_name] || ![dict exists $group_names $key]} {
    dict set group_names $key $gate_name
  }
}

set tap_rows [lmap tap [lsort [dict keys $taps]] {row $tap [dict get $taps $tap]}]
print_rows tap $tap_rows

set gate_rows {}
set gate_count 0
dict for {key arrivals} $gate_groups {
  set members [dict size [dict get $group_gates $key]]
  incr gate_count $members
  lappend gate_rows [row [dict get $group_names $key] $arrivals $members]
}
set gate_rows [lsort -real -index 3 $gate_rows]
set group_count [llength $gate_rows]
if {$group_count > 0} {
  puts ""
  puts [format "clock gates: %d groups by enable net, %d gates with the clones, group means %.3f to %.3f ns" \
    $group_count $gate_count [lindex $gate_rows 0 3] [lindex $gate_rows end 3]]
  if {$group_count <= 20} {
    print_rows "gate groups by mean" $gate_rows
  } else {
    print_rows "earliest gate groups" [lrange $gate_rows 0 9]
    print_rows "latest gate groups" [lrange $gate_rows end-9 end]
  }
}

if {[llength $plain] > 0} {
  print_rows "plain registers" [list [row all $plain [dict size $plain_gates]]]
}

puts ""
if {[llength $leaf_delays] > 0} {
  set sorted [lsort -real $leaf_delays]
  puts [format "leaf: %d registers, clock gate to register %.3f to %.3f ns, spread %.3f ns" \
    [llength $sorted] [lindex $sorted 0] [lindex $sorted end] [expr {[lindex $sorted end] - [lindex $sorted 0]}]]
} else {
  puts "leaf: no register behind a clock gate"
}

puts ""
puts [format "%-56s %-16s %7s" "SRAM clock pin" tap arrival]
foreach entry [lsort -index 0 $srams] {
  puts [format "%-56s %-16s %7.3f" {*}$entry]
}
