# clock skew and insertion over every register and macro clock pin, one corner and mode a session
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
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
read_liberty $platform/sg13g2_stdcell_$corner.lib
foreach macro {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist} {
  read_liberty $platform/${macro}_[string map {m40C m55C} $corner].lib
}
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]
read_spef $spef

# The plan's skew figure for the registers of the clk_acq tree, used as the bar for every clock.
set skew_limit 0.150
set status 0
foreach clock [get_clocks *] {
  set name [get_name $clock]
  # SRAM clock pins lead their output registers by design, so they are reported apart
  set arrivals {}
  set macro_arrivals {}
  foreach pin [all_registers -clock $name -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} {
      puts "FAIL clocks $mode $corner: no arrival at [get_full_name $pin]"
      exit 1
    }
    if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
      lappend macro_arrivals $arrival
    } else {
      lappend arrivals $arrival
    }
  }
  if {[llength $arrivals] == 0} {
    puts "FAIL clocks $mode $corner: no clock pin on $name"
    exit 1
  }
  set sorted [lsort -real $arrivals]
  set low [lindex $sorted 0]
  set high [lindex $sorted end]
  set sum 0.0
  foreach arrival $arrivals {
    set sum [expr {$sum + $arrival}]
  }
  set mean [expr {$sum / [llength $arrivals]}]
  set skew [expr {$high - $low}]
  set verdict PASS
  if {$skew > $skew_limit} {
    set verdict FAIL
    set status 1
  }
  set macros ""
  if {[llength $macro_arrivals] > 0} {
    set macro_sorted [lsort -real $macro_arrivals]
    set macros [format ", %d SRAM clock pins %.3f to %.3f ns" [llength $macro_arrivals] [lindex $macro_sorted 0] [lindex $macro_sorted end]]
  }
  puts [format "%s clocks %s %s %s: %d register pins, insertion %.3f ns (%.3f to %.3f), skew %.3f ns (at most %.3f)%s" \
    $verdict $mode $corner $name [llength $arrivals] $mean $low $high $skew $skew_limit $macros]
}
exit $status
