read_db $::env(AMR_SCAN_ODB)
if {[info exists ::env(AMR_FAULT)]} {
  puts "scan_shift: applying $::env(AMR_FAULT)"
  source $::env(AMR_FAULT)
}
write_verilog $::env(AMR_SCAN_NETLIST)
