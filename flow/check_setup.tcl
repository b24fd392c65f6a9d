source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(AMR_CHECK_ODB)
set mode $::env(AMR_MODE)

# The SDC must read without a warning, so that no constraint names an object that does not exist.
sta::redirect_string_begin
set failed [catch {read_sdc $::env(AMR_ROOT)/constraints/$mode.sdc} error]
set messages [sta::redirect_string_end]
puts $messages
if {$failed} {
  error $error
}
set failures {}
foreach line [split $messages "\n"] {
  if {[regexp {WARNING|ERROR|Warning|Error} $line]} {
    lappend failures "$mode.sdc: $line"
  }
}

# every endpoint and port constrained
sta::redirect_string_begin
check_setup -verbose
set report [sta::redirect_string_end]
puts $report
foreach line [split $report "\n"] {
  if {[regexp {^Warning: (.*)$} $line -> heading]} {
    lappend failures "$mode: $heading"
  }
}

# macros legal, supplies connected
source $::env(AMR_ROOT)/flow/check_grid.tcl

if {[llength $failures]} {
  foreach failure $failures {
    puts "FAIL $failure"
  }
  exit 1
}
puts "constraints: $mode clean"
