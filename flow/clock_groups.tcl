# skew and insertion at the slow corner for each tap and each clock gate's tree
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(AMR_CHECK_ODB)
set ::clock_tree_built 1
read_sdc $::env(AMR_ROOT)/constraints/func.sdc
set_propagated_clock [all_clocks]
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement

# first clock gate and the trunk tap or port above a register
proc clock_origin {inst} {
  set gate ""
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [list $gate [$bterm getName]]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set source [$driver getInst]
    set name [$source getName]
    if {[string match clock_tap_* $name]} {
      return [list $gate $name]
    }
    if {[[$source getMaster] getName] eq "sg13g2_slgcp_1"} {
      if {$gate eq ""} {
        set gate $name
      }
      set net [[$source findITerm CLK] getNet]
    } else {
      set net [[$source findITerm A] getNet]
    }
  }
  return [list $gate unknown]
}

set groups [dict create]
foreach pin [all_registers -clock_pins] {
  set inst [sta::sta_to_db_inst [$pin instance]]
  if {[[$inst getMaster] isBlock]} continue
  set arrival [get_property $pin arrival_max_rise]
  lassign [clock_origin $inst] gate tap
  dict lappend groups "tap $tap" $arrival
  if {$gate eq ""} {
    dict lappend groups "plain $tap" $arrival
  } else {
    dict lappend groups "gate $gate" $arrival
  }
}

set rows {}
dict for {key arrivals} $groups {
  set sorted [lsort -real $arrivals]
  set sum 0.0
  foreach arrival $arrivals {
    set sum [expr {$sum + $arrival}]
  }
  lappend rows [list $key [llength $arrivals] [expr {$sum / [llength $arrivals]}] [lindex $sorted 0] [lindex $sorted end]]
}
puts [format "%-64s %5s %7s %7s %7s %7s" group sinks mean min max spread]
foreach row [lsort -real -index 2 $rows] {
  lassign $row key count mean low high
  puts [format "%-64s %5d %7.3f %7.3f %7.3f %7.3f" $key $count $mean $low $high [expr {$high - $low}]]
}
