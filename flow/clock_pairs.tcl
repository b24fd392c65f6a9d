# Each clock gate drives only its leaf buffer, and has drive 1. Legalization of the stacked clusters
# had left some gates up to 44 um from their leaf, and the gate's output then reached 0.150 ns of slew
# at the slow corner with 10% more wire (clock_clone_380 in release 1.1). Each gate farther than
# AMR_PAIR_DISTANCE um from its leaf goes to the nearest free site beside it, with every other cell
# held in place. This runs after the tree is built, and again after the repair that follows it: run
# r16 moved the gates before the tree builder, which then built a deeper branch in one tap's tree
# (0.256 ns of register skew against r14's 0.227 ns at the slow corner).
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set limit [expr {$::env(AMR_PAIR_DISTANCE) * $dbu}]

proc pair_distance {gate leaf} {
  lassign [$gate getLocation] x1 y1
  lassign [$leaf getLocation] x2 y2
  return [expr {abs($x1 - $x2) + abs($y1 - $y2)}]
}

set pairs {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
  set loads [lmap iterm [[[$inst findITerm GCLK] getNet] getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $loads] != 1} {
    error "clock pairs: [$inst getName] drives [llength $loads] pins, not its leaf buffer alone"
  }
  lappend pairs [list $inst [[lindex $loads 0] getInst]]
}

set far {}
set before_worst 0
foreach pair $pairs {
  lassign $pair gate leaf
  set distance [pair_distance $gate $leaf]
  set before_worst [expr {max($before_worst, $distance)}]
  if {$distance > $limit} {
    lappend far $pair
  }
}

set locked {}
set moving [dict create]
foreach pair $far {
  lassign $pair gate leaf
  dict set moving [$gate getName] 1
  $gate setLocation {*}[$leaf getLocation]
}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $moving [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

set after_worst 0
set after_far 0
foreach pair $pairs {
  lassign $pair gate leaf
  set distance [pair_distance $gate $leaf]
  set after_worst [expr {max($after_worst, $distance)}]
  if {$distance > $limit} {
    incr after_far
  }
}
puts [format "clock pairs: %d gates, %d farther than %.1f um from their leaf (worst %.1f um) moved beside it; now %d farther, worst %.1f um" \
  [llength $pairs] [llength $far] [expr {$limit / double($dbu)}] [expr {$before_worst / double($dbu)}] \
  $after_far [expr {$after_worst / double($dbu)}]]
