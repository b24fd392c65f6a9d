# one hand-off step on the final database: the abstract, the netlist, or the timing model of one corner
read_db $::env(AMR_ODB)
set out $::env(AMR_HANDOFF)
file mkdir $out

switch $::env(AMR_VIEW) {
  lef {
    write_abstract_lef -bloat_occupied_layers $out/amr.lef
  }
  netlist {
    write_verilog $out/amr.v
  }
  liberty {
    # Each corner is written in a session of its own, since with several corners loaded the fast
    # view takes the slow corner's clock-to-output delays.
    set corner $::env(AMR_CORNER)
    set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
    set sram_corner [string map {m40C m55C} $corner]
    read_liberty $platform/lib/sg13g2_stdcell_$corner.lib
    foreach macro {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist} {
      read_liberty $platform/lib/${macro}_$sram_corner.lib
    }
    set ::clock_tree_built 1
    read_sdc constraints/func.sdc
    set_propagated_clock [all_clocks]
    read_spef $::env(AMR_SPEF)
    write_timing_model -library_name amr_$corner $out/amr_$corner.lib
  }
}
