source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(AMR_CHECK_ODB)
if {[info exists ::env(AMR_PROPAGATED)]} {
  set ::clock_tree_built 1
}
read_sdc $::env(AMR_ROOT)/constraints/func.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# path classes
set flops [get_cells -filter "ref_name =~ sg13g2_sdf*"]
set gates [get_cells -filter "ref_name =~ sg13g2_slgcp*"]
set macros [get_cells -filter "ref_name =~ RM_IHPSG13_*"]
set inputs [all_inputs -no_clocks]
set outputs [all_outputs]
set classes [list \
  input [list -from $inputs] \
  output [list -to $outputs] \
  reg_to_reg [list -from $flops -to $flops] \
  clock_gate_enable [list -from $flops -to $gates] \
  macro_read [list -from $macros] \
  macro_write_command [list -to $macros]]

set summary {}
foreach {name selection} $classes {
  foreach corner {slow fast} delay {max min} {
    set paths [find_timing_paths {*}$selection -path_delay $delay -corner $corner -group_path_count 1 -sort_by_slack]
    if {![llength $paths]} {
      lappend summary [format "%-20s %-5s %s" $name $corner "no path"]
      continue
    }
    set path [lindex $paths 0]
    set slack [get_property $path slack]
    lappend summary [format "%-20s %-5s %-5s %8.3f  %s -> %s" $name $corner [expr {$delay eq "max" ? "setup" : "hold"}] \
      $slack [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    if {$delay eq "max" && $corner eq "slow"} {
      puts "\n==== $name, worst setup path at the slow corner"
      report_checks {*}$selection -path_delay max -corner slow -fields {slew cap fanout} -digits 3
    }
  }
}

puts "\n==== worst slack by class (ns)"
foreach line $summary {
  puts $line
}
puts "\n==== all paths"
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3
