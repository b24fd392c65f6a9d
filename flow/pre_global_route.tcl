source $::env(AMR_ROOT)/flow/layers.tcl
source $::env(AMR_ROOT)/flow/clock_ndr.tcl

# The repairs of the global-route stage legalize their new buffers, and that moved clock gates away
# from their leaf buffers in release 1.2: 119 gates lay more than 10 um from their leaf after the tree
# stage and 139 in the final database of run r27, clock_clone_608 at 35.8 um. Every cell of the clock
# network and its enable ties holds its place through this stage (flow/post_global_route.tcl lets go).
set ::amr_held_clock_cells {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  if {[regexp {^sg13g2_s?lgcp} [[$inst getMaster] getName]] || [regexp {^(clock_|clkbuf|clkload|delaybuf)} [$inst getName]]} {
    $inst setPlacementStatus FIRM
    lappend ::amr_held_clock_cells $inst
  }
}
puts "clock cells: [llength $::amr_held_clock_cells] held in place through global routing and its repairs"

# antenna diodes at the SRAM inputs, which check_antennas does not see; placed after the clock cells
# are held, so that the legalizer leaves those where they are
source $::env(AMR_ROOT)/flow/sram_diodes.tcl
