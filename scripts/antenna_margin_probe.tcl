# Probe: does repair_antennas with the flow's 10% margin add a diode on a routed database?
# Reads AMR_ODB, runs repair_antennas -ratio_margin 10 and prints how many cells it added and how
# many antenna diodes each net of AMR_NETS (space-separated) then has. Nothing is written back.
#   AMR_ODB=build/amr/results/5_route.odb AMR_NETS="_02285_ net21998" \
#     openroad -no_splash -threads 2 -exit scripts/antenna_margin_probe.tcl
read_db $::env(AMR_ODB)
source [file dirname [info script]]/../flow/layers.tcl
set block [ord::get_db_block]
set before [llength [$block getInsts]]
repair_antennas -ratio_margin 10
puts "margin probe: [expr {[llength [$block getInsts]] - $before}] cells added"
foreach name $::env(AMR_NETS) {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "margin probe: no net $name"
  }
  set diodes 0
  foreach iterm [$net getITerms] {
    if {[string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]]} {
      incr diodes
    }
  }
  puts "margin probe: $name has $diodes antenna diodes"
}
