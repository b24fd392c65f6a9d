# an sg13g2_buf_2 with no role's name in front of the rd0_last port buffer
set block [ord::get_db_block]
set port_buffer [[lindex [[[$block findBTerm rd0_last] getNet] getITerms] 0] getInst]
set input [$port_buffer findITerm A]
set net [$input getNet]

set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] mystery_0]
$buffer setLocation {*}[$port_buffer getLocation]
$buffer setPlacementStatus PLACED
set output [odb::dbNet_create $block mystery_0_net]
[$buffer findITerm A] connect $net
[$buffer findITerm X] connect $output
$input disconnect
$input connect $output
