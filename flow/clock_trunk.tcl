set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::amr_trunk_master [[ord::get_db] findMaster sg13g2_buf_16]

# bank columns and channel from the placed macros
set columns {}
set south_top 0
set north_bottom [[$block getCoreArea] yMax]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || ![string match "u_bank_*" [$inst getName]]} {
    continue
  }
  set box [$inst getBBox]
  set bank_width [expr {[$box xMax] - [$box xMin]}]
  set center [expr {([$box xMin] + [$box xMax]) / 2}]
  if {$center ni $columns} {
    lappend columns $center
  }
  if {[$inst getOrient] eq "MX"} {
    set south_top [expr {max($south_top, [$box yMax])}]
  } else {
    set north_bottom [expr {min($north_bottom, [$box yMin])}]
  }
}
set columns [lsort -integer $columns]
if {[llength $columns] != 4} {
  error "clock trunk: expected 4 bank columns, found [llength $columns]"
}
set trunk_y [expr {($south_top + $north_bottom) / 2}]
set middle [expr {([lindex $columns 1] + [lindex $columns 2]) / 2}]
set west_node [expr {([lindex $columns 0] + [lindex $columns 1]) / 2}]
set east_node [expr {([lindex $columns 2] + [lindex $columns 3]) / 2}]

proc trunk_buffer {name x y input} {
  set inst [odb::dbInst_create [ord::get_db_block] $::amr_trunk_master $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create [ord::get_db_block] ${name}_net]
  $output setSigType CLOCK
  [$inst findITerm X] connect $output
  return $output
}

source $::env(AMR_ROOT)/flow/clock_leaves.tcl
set root_net [$block findNet clk_acq]
set clock_sinks [lmap iterm [$root_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]

# The trunk is a balanced tree along the channel: the middle, two repeaters, a node between each pair
# of columns, a buffer at each column and a tap at the middle of each half column. Every segment is
# at most a quarter column long. A root buffer next to the pin drives the 490 um down the central
# gap, which the port drove at 0.199 ns of slew at the slow corner.
set pin_box [[lindex [[$block findBTerm clk_acq] getBPins] 0] getBBox]
set root_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set root_y [expr {[[$block getCoreArea] yMax] - 20 * $dbu}]
set root_output [trunk_buffer clock_trunk_root $root_x $root_y $root_net]
set middle_net [trunk_buffer clock_trunk_middle $middle $trunk_y $root_output]
set west_repeater [trunk_buffer clock_trunk_west_repeater [expr {($middle + $west_node) / 2}] $trunk_y $middle_net]
set east_repeater [trunk_buffer clock_trunk_east_repeater [expr {($middle + $east_node) / 2}] $trunk_y $middle_net]
set west_net [trunk_buffer clock_trunk_west $west_node $trunk_y $west_repeater]
set east_net [trunk_buffer clock_trunk_east $east_node $trunk_y $east_repeater]
# One tap for each whole column left the two middle columns' leaves 0.4 ns apart under the tree
# builder.
set tap_nets {}
set taps {}
foreach column $columns index {0 1 2 3} {
  set parent [expr {$index < 2 ? $west_net : $east_net}]
  set column_net [trunk_buffer clock_column_$index $column $trunk_y $parent]
  foreach side {-1 1} half {0 1} {
    set x [expr {$column + $side * $bank_width / 4}]
    lappend taps $x
    lappend tap_nets [trunk_buffer clock_tap_[expr {2 * $index + $half}] $x $trunk_y $column_net]
  }
}
set boundaries {}
foreach west [lrange $taps 0 end-1] east [lrange $taps 1 end] {
  lappend boundaries [expr {($west + $east) / 2}]
}

detailed_placement

# Each leaf gate goes to the tap of its half column. SRAM clock pins leave the tree here and join the tap
# tree after it is built, beside the leaf gate of their output register.
set ::amr_sram_clocks {}
foreach iterm $clock_sinks {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    $iterm disconnect
    lappend ::amr_sram_clocks [$inst getName] [[$iterm getMTerm] getName]
    continue
  }
  set x [lindex [$inst getLocation] 0]
  set index 0
  foreach boundary $boundaries {
    if {$x > $boundary} {
      incr index
    }
  }
  $iterm disconnect
  $iterm connect [lindex $tap_nets $index]
}

# a column without registers keeps no tap
foreach net $tap_nets {
  if {[llength [$net getITerms]] == 1} {
    set tap [[$net getFirstOutput] getInst]
    puts "clock trunk: [$tap getName] has no sinks and is removed"
    odb::dbInst_destroy $tap
    odb::dbNet_destroy $net
    set tap_nets [lsearch -all -inline -not -exact $tap_nets $net]
  }
}

# The tree builder works only on listed nets. Below the taps and clk_cfg its sinks are the leaf gates,
# and the leaf nets are left as they were built.
set tree_nets [lmap net $tap_nets {$net getName}]
lappend tree_nets clk_cfg
puts "clock trunk: taps at [lmap tap $taps {expr {$tap / $dbu}}] um, y [expr {$trunk_y / $dbu}] um,\
 [llength $tree_nets] nets for the tree builder, [expr {[llength $::amr_sram_clocks] / 2}] SRAM clock pins held back"

# Sink clustering is left off. With it the tree builder drove some leaf gates one buffer nearer the
# tap than their neighbours, 0.13 ns apart.
set ::env(CTS_ARGS) [list -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -distance_between_buffers $::env(CTS_BUF_DISTANCE) -repair_clock_nets -clk_nets [join $tree_nets " "]]
