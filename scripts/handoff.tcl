# one hand-off step on a final database: the abstract, the netlist, or the timing model of one corner
read_db $::env(AMR_ODB)
set level $::env(AMR_LEVEL)
set out $::env(AMR_HANDOFF)
file mkdir $out

switch $::env(AMR_VIEW) {
  lef {
    write_abstract_lef -bloat_occupied_layers $out/$level.lef
  }
  netlist {
    # Fill cells hold no devices and no signal pins, so the netlist leaves them out. Antenna diodes stay.
    set fill_masters {}
    foreach lib [[ord::get_db] getLibs] {
      foreach master [$lib getMasters] {
        if {[$master getType] eq "CORE_SPACER"} {
          lappend fill_masters [$master getName]
        }
      }
    }
    write_verilog -remove_cells $fill_masters $out/$level.v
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
    read_spef $::env(AMR_SPEF)

    # write_timing_model counts the driving cell of the clock ports into every arc, and the chip adds
    # its own driver on top. The model is therefore written from a copy of the SDC without set_driving_cell.
    set channel [open constraints/func.sdc]
    set lines [split [read $channel] "\n"]
    close $channel
    set model_sdc $::env(AMR_WORK)/func_model.sdc
    file mkdir $::env(AMR_WORK)
    set channel [open $model_sdc w]
    puts $channel [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}] "\n"]
    close $channel

    set ::clock_tree_built 1
    read_sdc $model_sdc
    set_propagated_clock [all_clocks]
    write_timing_model -library_name ${level}_$corner $out/${level}_$corner.lib
  }
}
