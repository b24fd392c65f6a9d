source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

set liberty_args {}
foreach lib $::env(LIB_FILES) {
  lappend liberty_args -liberty $lib
}
set dont_use_args {}
foreach cell $::env(DONT_USE_CELLS) {
  lappend dont_use_args -dont_use $cell
}

# generic synthesis, flat, with abc held back
synth -flatten -top $::env(DESIGN_NAME) -noabc -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v

# The read path's selects are written as binary trees of 2:1 muxes. They are covered by sg13g2_mux4_1
# before abc runs, because abc would turn them into AND-OR logic built on sg13g2_a22oi_1.
muxcover -mux4
techmap -map $::env(AMR_ROOT)/flow/synth_mux4.v
chformal -remove
delete {t:$print}
renames -wire
opt -purge

# registers
techmap -map $::env(LATCH_MAP_FILE)
dfflibmap {*}$liberty_args {*}$dont_use_args
opt
setundef -zero

# logic
set constraints [open $::env(OBJECTS_DIR)/abc.constr w]
puts $constraints "set_driving_cell $::env(ABC_DRIVER_CELL)"
puts $constraints "set_load $::env(ABC_LOAD_IN_FF)"
close $constraints
abc -script $::env(SCRIPTS_DIR)/abc_area.script {*}$liberty_args {*}$dont_use_args \
  -constr $::env(OBJECTS_DIR)/abc.constr -D $::env(ABC_CLOCK_PERIOD_IN_PS)
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::env(TIEHI_CELL_AND_PORT) -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# reports and netlist
tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$liberty_args
check -assert -mapped
write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
