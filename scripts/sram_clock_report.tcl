# For each SRAM: its clock pin's arrival and slew, the slew at its clock driver's input, the clock
# arrival at the registers that take its read data, and the worst setup and hold slack of the paths
# from the macro and into it, at one corner in the functional mode. A report, not a check: it fails
# only when it cannot read what it reports.
set corner $::env(AMR_CORNER)
set spef $::env(AMR_SPEF)
foreach file [list $::env(AMR_ODB) $spef] {
  if {![file exists $file]} {
    puts "FAIL sram clocks $corner: $file is missing"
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
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
read_spef $spef
report_clock_latency > /dev/null

proc fail {text} {
  puts "FAIL sram clocks $::corner: $text"
  exit 1
}

proc number {pin property} {
  set value [get_property $pin $property]
  if {![string is double -strict $value]} {
    fail "no $property at [get_full_name $pin]"
  }
  return $value
}

proc worst {paths} {
  if {[llength $paths] == 0} {
    return "none"
  }
  return [format %.3f [get_property [lindex $paths 0] slack]]
}

set macros [lsort [lmap cell [get_cells -filter "ref_name =~ RM_IHPSG13_*"] {get_full_name $cell}]]
if {[llength $macros] != 9} {
  fail "[llength $macros] SRAMs, not 9"
}
foreach name $macros {
  set macro [get_cells $name]
  set clock_pins [get_pins -quiet $name/A_CLK]
  if {[llength $clock_pins] != 1} {
    fail "$name has [llength $clock_pins] clock pins"
  }
  set clock_pin [lindex $clock_pins 0]
  set driver [get_pins -of_objects [$clock_pin net] -filter "direction==output"]
  set driver_input [get_pins -of_objects [$driver instance] -filter "direction==input"]
  set arrival [number $clock_pin arrival_max_rise]
  set slew [expr {max([number $clock_pin slew_max_rise], [number $clock_pin slew_max_fall])}]
  set input_slew [expr {max([number $driver_input slew_max_rise], [number $driver_input slew_max_fall])}]

  # registers that take the read data, through any logic
  set arrivals {}
  set seen [dict create]
  set nets {}
  foreach iterm [[sta::sta_to_db_inst $macro] getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock] || [string match sg13g2_antenna* [$master getName]]} continue
      if {[$master isSequential]} {
        lappend arrivals [number [get_pins [$inst getName]/CLK] arrival_max_rise]
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  if {[llength $arrivals] == 0} {
    fail "no register takes the data of $name"
  }
  set arrivals [lsort -real $arrivals]
  set from_setup [worst [find_timing_paths -from $macro -path_delay max -sort_by_slack -group_path_count 1]]
  set from_hold [worst [find_timing_paths -from $macro -path_delay min -sort_by_slack -group_path_count 1]]
  set to_setup [worst [find_timing_paths -to [get_pins -of_objects $macro -filter "direction==input"] -path_delay max -sort_by_slack -group_path_count 1]]
  set to_hold [worst [find_timing_paths -to [get_pins -of_objects $macro -filter "direction==input"] -path_delay min -sort_by_slack -group_path_count 1]]
  puts [format "sram %s %s: clock %.3f ns, slew %.3f ns, driver %s input slew %.3f ns; %d registers take its data, clock %.3f to %.3f ns (%.3f to %.3f ns after it); from it setup %s hold %s, into it setup %s hold %s" \
    $corner $name $arrival $slew [get_full_name [$driver instance]] $input_slew [llength $arrivals] \
    [lindex $arrivals 0] [lindex $arrivals end] [expr {[lindex $arrivals 0] - $arrival}] [expr {[lindex $arrivals end] - $arrival}] \
    $from_setup $from_hold $to_setup $to_hold]
}
