proc stop {message} {
  puts "FAIL reset_paths: $message"
  exit 1
}

# inputs
set netlist $::env(AMR_NETLIST)
set sdc $::env(AMR_SDC)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set libraries [list $platform/sg13g2_stdcell_slow_1p08V_125C.lib]
foreach macro {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist} {
  lappend libraries $::env(AMR_LIB_DIR)/${macro}_slow_1p08V_125C.lib
}
foreach file [concat $libraries [list $netlist $sdc]] {
  if {![file readable $file]} {
    stop "cannot read $file"
  }
}

# This OpenSTA takes the setting as sta_preset_clear_arcs_enabled and ignores the older
# sta_preset_clr_arcs_enabled without a word, so the setting is read back before use.
set sta_preset_clear_arcs_enabled 1
if {![sta::preset_clr_arcs_enabled]} {
  stop "clear and preset arcs could not be enabled"
}

set top amr
if {[catch {
  foreach library $libraries {
    read_liberty $library
  }
  read_verilog $netlist
  link_design $top
  read_sdc $sdc
} message]} {
  stop "cannot read the design: $message"
}

# A black box would cut the walk short without any sign of it.
foreach instance [get_cells -hierarchical *] {
  if {[$instance is_leaf] && [$instance liberty_cell] eq "NULL"} {
    stop "[get_full_name $instance] has no Liberty cell"
  }
}

# pin classes
foreach {class pins} [list \
  endpoint [sta::endpoints] \
  clear [all_registers -async_pins] \
  data [all_registers -data_pins] \
  clock [all_registers -clock_pins]] {
  foreach pin $pins {
    dict set pin_class $class [get_full_name $pin] 1
  }
}

proc is_class {class name} {
  return [dict exists $::pin_class $class $name]
}

# Breadth first from the port over every arc that can carry a change, with case analysis and
# set_disable_timing honoured but no path exception. An endpoint that the walk without clears
# also reaches is reported as reached straight from the pin.
proc walk {port through_clears} {
  set passing {wire combinational "tristate enable" "tristate disable" "Reg Clk to Q" "Latch D to Q" "Latch En to Q"}
  if {$through_clears} {
    lappend passing "Reg Set/Clr"
  }
  set queue {}
  foreach vertex [[sta::get_port_pin $port] vertices] {
    lappend queue $vertex ""
    dict set seen $vertex 1
  }
  set reached {}
  for {set index 0} {$index < [llength $queue]} {incr index 2} {
    set vertex [lindex $queue $index]
    set origin [lindex $queue $index+1]
    set pin [$vertex pin]
    set name [get_full_name $pin]
    if {([is_class endpoint $name] || [is_class clock $name]) && ![dict exists $reached $name]} {
      dict set reached $name $origin
      dict set ::pin_of $name $pin
    }
    set edges [$vertex out_edge_iterator]
    while {[$edges has_next]} {
      set edge [$edges next]
      if {[$edge role] ni $passing || [$edge is_disabled_constant] || [$edge is_disabled_constraint]
          || [$edge sim_timing_sense] eq "none"} {
        continue
      }
      set next [$edge to]
      if {[dict exists $seen $next]} {
        continue
      }
      dict set seen $next 1
      set next_origin $origin
      if {$origin eq "" && [$edge role] eq "Reg Set/Clr"} {
        set next_origin [get_full_name [[$edge from_pin] instance]]
      }
      lappend queue $next $next_origin
    }
    $edges finish
  }
  return $reached
}

proc describe {name} {
  foreach class {clear clock data} label {"clear pin" "clock pin" "data pin"} {
    if {[is_class $class $name]} {
      return "$label $name"
    }
  }
  if {[llength [get_ports -quiet $name]] > 0} {
    return "output $name"
  }
  set cell [[[dict get $::pin_of $name] instance] liberty_cell]
  return "[get_name $cell] pin $name"
}

proc endpoints {count} {
  return [expr {$count == 1 ? "1 endpoint" : "$count endpoints"}]
}

# A first stage is the D pin of a register whose instance name holds stage_1.
proc is_first_stage {name} {
  set instance [file dirname $name]
  return [expr {[file tail $name] eq "D" && [string match *stage_1* $instance] && [is_class data $name]}]
}

# reset pins
set failures 0
set path_limit 1000000
foreach port_name {rst_acq_n rst_cfg_n} {
  set port [get_ports -quiet $port_name]
  if {[llength $port] != 1} {
    puts "FAIL $port_name: no such port on $top"
    incr failures
    continue
  }

  set direct [walk $port 0]
  set reached [walk $port 1]
  dict for {name origin} $direct {
    dict set reached $name ""
  }

  # The timing search leaves out a clear pin that only the asserting edge reaches, through another
  # clear, because that edge has no recovery check. It only backs up the walk here. It also ends
  # paths at inputs that case analysis cuts off, which are no endpoints and are dropped.
  set ends [find_timing_paths -from $port -unconstrained -group_path_count $path_limit \
    -endpoint_path_count 1 -unique_paths_to_endpoint]
  if {[llength $ends] >= $path_limit} {
    puts "FAIL $port_name: the timing search stopped at $path_limit endpoints"
    incr failures
  }
  set timed {}
  foreach end $ends {
    set name [get_full_name [$end pin]]
    if {[is_class endpoint $name] || [is_class clock $name]} {
      dict set timed $name 1
      dict set pin_of $name [$end pin]
    }
  }
  foreach name [lsort [dict keys $timed]] {
    if {![dict exists $reached $name]} {
      puts "FAIL $port_name: [describe $name] has a timed path that the walk missed"
      incr failures
    }
  }
  puts "$port_name: [endpoints [dict size $reached]] reached, [dict size $timed] with a timed path"

  if {[dict size $reached] == 0} {
    puts "FAIL $port_name: reaches no endpoint"
    incr failures
    continue
  }
  # verdict for each endpoint
  set offending 0
  foreach name [lsort [dict keys $reached]] {
    set origin [dict get $reached $name]
    if {$origin eq "" && [is_first_stage $name]} {
      puts "PASS $port_name [describe $name], first synchronizer stage"
    } elseif {$origin eq ""} {
      puts "FAIL $port_name [describe $name], straight from the pin"
      incr offending
    } else {
      puts "FAIL $port_name [describe $name], through the clear of $origin"
      incr offending
    }
  }
  if {$offending > 0} {
    puts "FAIL $port_name: $offending of [dict size $reached] endpoints are not first synchronizer stages"
    incr failures
  } else {
    puts "PASS $port_name: [endpoints [dict size $reached]], each the D pin of a first synchronizer stage"
  }
}

if {$failures > 0} {
  puts "FAIL reset_paths: $netlist"
  exit 1
}
puts "PASS reset_paths: $netlist"
exit 0
