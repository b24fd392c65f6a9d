source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc

# cells as loaded, so that only new and resized ones move in legalization
set masters_before [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}

# repair_design keeps to the Liberty's fanout limit of 8 only when it is set
source $::env(AMR_ROOT)/flow/clock_fanout.tcl
split_clock_buffers 8
set_max_fanout 8 [current_design]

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

remove_fillers

# The tree builder can cluster a far register with others, as it did with the clk_cfg reset
# synchronizer 1 mm from its leaf buffer (193 ps of clock slew). Such leaf wires get a buffer.
repair_clock_nets -max_wire_length 600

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
repair_antennas -ratio_margin 10

set route_args [list -output_drc $::env(REPORTS_DIR)/5_4_route_drc.rpt -verbose 1 -droute_end_iter 64]
detailed_route {*}$route_args

# Each round of diodes is routed again. One round left six nets on SRAM inputs up to a ratio of 344,
# so the rounds go on until none is left, with a margin against the sign-off deck's rules.
for {set round 0} {$round < 4 && [check_antennas] > 0} {incr round} {
  repair_antennas -ratio_margin 10
  detailed_route {*}$route_args
}
check_antennas -report_file $::env(REPORTS_DIR)/5_4_antennas.log

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# The database is written ahead of the extraction, which drops the router's patches (and with them
# the minimum-area fixes) from the wires.
orfs_write_db $::env(RESULTS_DIR)/5_4_repair.odb
extract_corners after
report_state after
