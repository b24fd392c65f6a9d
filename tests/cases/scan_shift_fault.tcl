# chain 5 with the scan inputs of its 10th and 11th flops swapped, so the 10th shifts its own output
# and the chain comes out one flop short
set chain_list [open $::env(AMR_SCAN_CHAINS)]
set chain ""
set flops {}
while {[gets $chain_list line] >= 0} {
  if {[regexp {^chain (\d+)} $line -> chain]} continue
  if {$chain == 5} {
    lappend flops [string trim $line]
  }
}
close $chain_list

set block [ord::get_db_block]
set first [[$block findInst [lindex $flops 9]] findITerm SCD]
set second [[$block findInst [lindex $flops 10]] findITerm SCD]
set first_net [$first getNet]
set second_net [$second getNet]
$first disconnect
$second disconnect
$first connect $second_net
$second connect $first_net
puts "scan_shift: swapped the scan inputs of [lindex $flops 9] and [lindex $flops 10]"
