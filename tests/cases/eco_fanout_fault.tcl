# The ECO's fanout count on a database with planted faults: two antenna diodes on a net of 8 loads
# must not count, and one more gate input on that net must be counted and named.
source flow/fanout.tcl
read_db $::env(AMR_ODB)
set block [ord::get_db_block]
set before [fanout_violations 8]
puts "eco fanout fault: [llength $before] nets over 8 loads before the faults"
set target {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] > 0} continue
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $loads] == 8} {
    set target $net
    break
  }
}
if {$target eq {}} {
  error "eco fanout fault: no net with 8 loads"
}
set location [[[lindex [$target getITerms] 0] getInst] getLocation]
foreach index {0 1} {
  set diode [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_antennanp] fault_diode_$index]
  $diode setLocation {*}$location
  [$diode findITerm A] connect $target
}
set with_diodes [fanout_violations 8]
puts "eco fanout fault: [$target getName] with 8 loads and 2 antenna diodes, [llength $with_diodes] nets over 8"
set load [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_inv_1] fault_load]
$load setLocation {*}$location
[$load findITerm A] connect $target
set after [fanout_violations 8]
puts "eco fanout fault: [llength $after] nets over 8 with a ninth gate input"
foreach entry $after {
  if {$entry ni $before} {
    puts "eco fanout fault: counted [lindex $entry 0] with [lindex $entry 1] loads"
  }
}
