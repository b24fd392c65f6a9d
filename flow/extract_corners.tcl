# Repair against extracted parasitics. The router's estimates miss the 20 ohm vias and the detours of
# long nets, so the flow closes timing that the extraction then misses. The extraction here takes the
# rules and via resistances of the kit's technology data, as sign-off does.
proc extract_corners {tag} {
  foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(RESULTS_DIR)/$tag.spef
  write_spef $spef
  # sign-off scales the extracted capacitance by corner, which the SPEF's capacitance unit carries
  foreach {corner scale} {slow 1.12 fast 0.88} {
    exec sed "s/^\\*C_UNIT .*/*C_UNIT $scale PF/" $spef > $::env(RESULTS_DIR)/${tag}_$corner.spef
    read_spef -corner $corner $::env(RESULTS_DIR)/${tag}_$corner.spef
  }
}

proc report_state {tag} {
  puts "repair $tag"
  report_worst_slack -max -digits 3
  report_tns -digits 3
  report_worst_slack -min -digits 3
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}

