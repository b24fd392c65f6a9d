source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc

# Repair against extracted parasitics. The router's estimates miss the 20 ohm vias and the detours of
# long nets, so the flow closes timing that the extraction then misses. The extraction here takes the
# rules and via resistances of the kit's technology data, as sign-off does.
proc extract_corners {tag} {
  foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(RESULTS_DIR)/5_4_$tag.spef
  write_spef $spef
  # sign-off scales the extracted capacitance by corner, which the SPEF's capacitance unit carries
  foreach {corner scale} {slow 1.12 fast 0.88} {
    exec sed "s/^\\*C_UNIT .*/*C_UNIT $scale PF/" $spef > $::env(RESULTS_DIR)/5_4_${tag}_$corner.spef
    read_spef -corner $corner $::env(RESULTS_DIR)/5_4_${tag}_$corner.spef
  }
}

proc report_state {tag} {
  puts "repair $tag"
  report_worst_slack -max -digits 3
  report_tns -digits 3
  report_worst_slack -min -digits 3
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}

# Placement estimates serve the nets that the repair changes, and the extraction all others. Without
# them the resizer falls back to wire load models (EST-0027) and sees no wire on a new net.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
extract_corners before
report_state before

set masters_before [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}

remove_fillers

# slew and capacitance first, then setup and hold, each with the flow's margins
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)

# only new and resized cells move, so the repaired placement stays as it was timed
set locked {}
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters_before $name]
      && [dict get $masters_before $name] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# The router takes every net with a guide as new and cannot read back wires that end on macro pins
# (DRT-1010), so every signal wire goes and the design is routed again.
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
source $::env(FASTROUTE_TCL)
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_repair.rpt -congestion_iterations 30 -congestion_report_iter_step 5 -verbose

set route_args [list -output_drc $::env(REPORTS_DIR)/5_4_route_drc.rpt -verbose 1 -droute_end_iter 64]
detailed_route {*}$route_args
if {[repair_antennas]} {
  detailed_route {*}$route_args
}
check_antennas -report_file $::env(REPORTS_DIR)/5_4_antennas.log

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

extract_corners after
report_state after

orfs_write_db $::env(RESULTS_DIR)/5_4_repair.odb
