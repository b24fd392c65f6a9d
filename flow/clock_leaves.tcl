# Every register gets the same two leaf stages: a clock gate and one sg13g2_buf_8 for each cluster of
# up to 8 registers. An RTL gate is cloned once for each cluster of its registers, and the registers
# that have no gate are put behind an sg13g2_slgcp_1 whose enable is tied high, so that both kinds of
# leaf track at every corner. The gate has drive 1 and is never resized, so it drives only the leaf
# buffer, which is sized at the slow corner with room for 10% more wire capacitance.
set block [ord::get_db_block]
set ::amr_gate_master [[ord::get_db] findMaster sg13g2_slgcp_1]
set ::amr_leaf_master [[ord::get_db] findMaster sg13g2_buf_8]
set ::amr_tie_master [[ord::get_db] findMaster sg13g2_tiehi]
set ::amr_cluster_size 8
set ::amr_leaf_span [expr {$::env(AMR_LEAF_SPAN) * [$block getDbUnitsPerMicron]}]
set ::amr_leaf_count 0
set ::amr_clone_count 0
set ::amr_plain_count 0

# Clusters of at most 8 clock pins and at most AMR_LEAF_SPAN um across (half perimeter), found by
# halving the set across its longer side. The registers of one gate can lie 1 mm apart, and a leaf
# net that spans them came 0.1 ns later than a compact one.
proc cluster_pins {pins span} {
  set count [llength $pins]
  set clusters [expr {($count + $::amr_cluster_size - 1) / $::amr_cluster_size}]
  set keyed [lmap pin $pins {list $pin {*}[[$pin getInst] getLocation]}]
  set xs [lmap entry $keyed {lindex $entry 1}]
  set ys [lmap entry $keyed {lindex $entry 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$clusters <= 1 && $width + $height <= $span} {
    return [list $pins]
  }
  set clusters [expr {max($clusters, 2)}]
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lmap entry [lsort -integer -index $axis $keyed] {lindex $entry 0}]
  set low_clusters [expr {$clusters / 2}]
  set low_count [expr {($count * $low_clusters + $clusters / 2) / $clusters}]
  set low_count [expr {min($low_count, $low_clusters * $::amr_cluster_size)}]
  set low_count [expr {max($low_count, $count - ($clusters - $low_clusters) * $::amr_cluster_size)}]
  return [concat [cluster_pins [lrange $sorted 0 [expr {$low_count - 1}]] $span] \
    [cluster_pins [lrange $sorted $low_count end] $span]]
}

proc new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

proc place_at {inst x y group} {
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  if {$group ne "NULL"} {
    $group addInst $inst
  }
}

# a leaf buffer at the middle of the cluster, driven by the gate's output net
proc leaf_buffer {gate_net pins group} {
  set xs [lmap pin $pins {lindex [[$pin getInst] getLocation] 0}]
  set ys [lmap pin $pins {lindex [[$pin getInst] getLocation] 1}]
  set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  set name clock_leaf_$::amr_leaf_count
  incr ::amr_leaf_count
  set leaf [odb::dbInst_create [ord::get_db_block] $::amr_leaf_master $name]
  place_at $leaf $x $y $group
  [$leaf findITerm A] connect $gate_net
  set output [new_net ${name}_net]
  [$leaf findITerm X] connect $output
  foreach pin $pins {
    $pin disconnect
    $pin connect $output
  }
  return [list $x $y]
}

# clk_cfg cells stay in the west region with the registers that they clock
proc region_group {pins} {
  foreach pin $pins {
    set group [[$pin getInst] getGroup]
    if {$group ne "NULL"} {
      return $group
    }
  }
  return NULL
}

# RTL clock gates: the original keeps the first cluster, and a clone takes each other one
set gates [lmap inst [$block getInsts] {expr {[[$inst getMaster] getName] eq "sg13g2_slgcp_1" ? $inst : [continue]}}]
set gate_count [llength $gates]
foreach gate $gates {
  set gate_net [[$gate findITerm GCLK] getNet]
  set pins [lmap iterm [$gate_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $pins] == 0} {
    continue
  }
  set clock_net [[$gate findITerm CLK] getNet]
  set enable_net [[$gate findITerm GATE] getNet]
  set test_net [[$gate findITerm SCE] getNet]
  set group [region_group $pins]
  set first 1
  foreach cluster [cluster_pins $pins $::amr_leaf_span] {
    if {$first} {
      lassign [leaf_buffer $gate_net $cluster $group] x y
      place_at $gate $x $y NULL
      set first 0
      continue
    }
    set name clock_clone_$::amr_clone_count
    incr ::amr_clone_count
    set clone [odb::dbInst_create $block $::amr_gate_master $name]
    [$clone findITerm CLK] connect $clock_net
    [$clone findITerm GATE] connect $enable_net
    [$clone findITerm SCE] connect $test_net
    set output [new_net ${name}_net]
    [$clone findITerm GCLK] connect $output
    lassign [leaf_buffer $output $cluster $group] x y
    place_at $clone $x $y $group
  }
}

# registers straight on a clock port, behind gates that are always enabled
foreach port {clk_acq clk_cfg} {
  set clock_net [[$block findBTerm $port] getNet]
  set pins {}
  foreach iterm [$clock_net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isInputSignal] && ![$master isBlock] && [$master isSequential] && [$master getName] ne "sg13g2_slgcp_1"} {
      lappend pins $iterm
    }
  }
  foreach cluster [cluster_pins $pins $::amr_leaf_span] {
    set group [region_group $cluster]
    set name clock_plain_gate_$::amr_plain_count
    set tie [odb::dbInst_create $block $::amr_tie_master clock_tie_$::amr_plain_count]
    incr ::amr_plain_count
    set gate [odb::dbInst_create $block $::amr_gate_master $name]
    set enable [odb::dbNet_create $block ${name}_enable]
    [$tie findITerm L_HI] connect $enable
    [$gate findITerm GATE] connect $enable
    [$gate findITerm SCE] connect $enable
    [$gate findITerm CLK] connect $clock_net
    set output [new_net ${name}_net]
    [$gate findITerm GCLK] connect $output
    lassign [leaf_buffer $output $cluster $group] x y
    place_at $gate $x $y $group
    place_at $tie $x $y $group
  }
}
puts "clock leaves: $gate_count clock gates, $::amr_clone_count clones, $::amr_plain_count always enabled gates,\
 $::amr_leaf_count leaf buffers"
