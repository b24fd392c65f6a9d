# Each clock gate drives only its leaf buffer, and has drive 1. Legalization of the stacked clusters
# had left some gates up to 44 um from their leaf, and the gate's output then reached 0.150 ns of slew
# at the slow corner with 10% more wire (clock_clone_380 in release 1.1). Release 1.2 moved each gate
# farther than AMR_PAIR_DISTANCE um onto its leaf and legalized it with every other cell held, which
# took it to the nearest free site: in crowded rows that was still up to 23.5 um away (clock_clone_608
# in run r27, 119 gates beyond 10 um, and clock_leaf_712/A, the worst clock-network pin at 0.139 ns
# with 10% more capacitance). Since release 1.3 the site beside each leaf is held for its gate: the
# nearest site-aligned place in the leaf's row or the rows next to it that no clock cell, macro or
# fixed cell covers is given to the gate, which is then locked there with every clock cell, and
# legalization moves the ordinary cells that overlap it. This runs after the tree is built, after the
# leaf choice and its splits, and again after the repair that follows them: run r16 moved the gates
# before the tree builder, which then built a deeper branch in one tap's tree (0.256 ns of register
# skew against r14's 0.227 ns at the slow corner).
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::amr_pair_limit [expr {$::env(AMR_PAIR_DISTANCE) * $dbu}]

proc pair_distance {gate leaf} {
  lassign [$gate getLocation] x1 y1
  lassign [$leaf getLocation] x2 y2
  return [expr {abs($x1 - $x2) + abs($y1 - $y2)}]
}

# cells that legalization may not move: every cell on the clock network, its enable ties, macros and
# fixed cells
proc pair_is_clock_cell {inst} {
  set master [[$inst getMaster] getName]
  if {[regexp {^sg13g2_(s?lgcp)} $master]} {
    return 1
  }
  return [regexp {^(clock_|clkbuf|clkload|delaybuf)} [$inst getName]]
}

proc pair_box {box} {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# occupied boxes of the held cells, binned by 20 um
proc pair_occupancy {skip} {
  set bins [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $skip [$inst getName]]} continue
    set status [$inst getPlacementStatus]
    if {![pair_is_clock_cell $inst] && ![[$inst getMaster] isBlock] && $status ni {FIRM LOCKED COVER}} continue
    pair_add_box bins {*}[pair_box [$inst getBBox]]
  }
  foreach blockage [[ord::get_db_block] getBlockages] {
    if {[$blockage isSoft]} continue
    pair_add_box bins {*}[pair_box [$blockage getBBox]]
  }
  return $bins
}

proc pair_add_box {bins_name x1 y1 x2 y2} {
  upvar $bins_name bins
  for {set bx [expr {$x1 / 20000}]} {$bx <= $x2 / 20000} {incr bx} {
    for {set by [expr {$y1 / 20000}]} {$by <= $y2 / 20000} {incr by} {
      dict lappend bins $bx,$by [list $x1 $y1 $x2 $y2]
    }
  }
}

proc pair_free {bins x1 y1 x2 y2} {
  for {set bx [expr {$x1 / 20000}]} {$bx <= $x2 / 20000} {incr bx} {
    for {set by [expr {$y1 / 20000}]} {$by <= $y2 / 20000} {incr by} {
      if {![dict exists $bins $bx,$by]} continue
      foreach box [dict get $bins $bx,$by] {
        lassign $box a1 b1 a2 b2
        if {$x1 < $a2 && $a1 < $x2 && $y1 < $b2 && $b1 < $y2} {
          return 0
        }
      }
    }
  }
  return 1
}

# rows by their y, with their x range, site width and orientation
proc pair_rows {} {
  set rows {}
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    lappend rows [list [$box yMin] [$box xMin] [$box xMax] [[$row getSite] getWidth] [$row getOrient]]
  }
  return [lsort -integer -index 0 $rows]
}

# the nearest free site-aligned place for the gate beside its leaf, or {} if none lies within the limit
proc pair_site {gate leaf rows bins} {
  set width [[$gate getMaster] getWidth]
  set height [[$gate getMaster] getHeight]
  lassign [$leaf getLocation] lx ly
  set leaf_box [$leaf getBBox]
  set best {}
  set best_distance [expr {$::amr_pair_limit + 1}]
  foreach row $rows {
    lassign $row y xmin xmax site orient
    set dy [expr {abs($y - $ly)}]
    if {$dy > $::amr_pair_limit} continue
    # sites on either side of the leaf, nearest first
    set start [expr {$xmin + (($lx - $xmin) / $site) * $site}]
    for {set step 0} {$step * $site + $dy <= $::amr_pair_limit} {incr step} {
      foreach x [list [expr {$start + $step * $site}] [expr {$start - $step * $site}]] {
        if {$x < $xmin || $x + $width > $xmax} continue
        set distance [expr {abs($x - $lx) + $dy}]
        if {$distance >= $best_distance} continue
        if {[pair_free $bins $x $y [expr {$x + $width}] [expr {$y + $height}]]} {
          set best [list $x $y $orient]
          set best_distance $distance
        }
      }
    }
  }
  return $best
}

proc pair_gates {label} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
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
    if {$distance > $::amr_pair_limit} {
      lappend far $pair
    }
  }

  # every far gate is taken off the occupancy and given the nearest free site beside its leaf
  set skip [dict create]
  foreach pair $far {
    dict set skip [[lindex $pair 0] getName] 1
  }
  set bins [pair_occupancy $skip]
  set rows [pair_rows]
  set unplaced {}
  foreach pair $far {
    lassign $pair gate leaf
    set site [pair_site $gate $leaf $rows $bins]
    if {$site eq {}} {
      lappend unplaced [$gate getName]
      continue
    }
    lassign $site x y orient
    $gate setOrient $orient
    $gate setLocation $x $y
    pair_add_box bins {*}[pair_box [$gate getBBox]]
  }

  # The clock cells hold their places and the ordinary cells make room. A far gate without a free
  # site was left out of the occupancy, so another gate may have been given its place, and then it
  # is legalized with the ordinary cells (run r50: clock_clone_320 on clock_clone_582).
  set loose [dict create]
  foreach name $unplaced {
    set box [[$block findInst $name] getBBox]
    foreach pair $far {
      set other [[lindex $pair 0] getBBox]
      if {[[lindex $pair 0] getName] ne $name && [$box xMin] < [$other xMax] && [$other xMin] < [$box xMax]
          && [$box yMin] < [$other yMax] && [$other yMin] < [$box yMax]} {
        dict set loose $name 1
        puts "clock pairs $label: $name lies under [[lindex $pair 0] getName] and is legalized"
      }
    }
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [pair_is_clock_cell $inst] && ![dict exists $loose [$inst getName]]} {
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
  set worst_gate ""
  foreach pair $pairs {
    lassign $pair gate leaf
    set distance [pair_distance $gate $leaf]
    if {$distance > $after_worst} {
      set after_worst $distance
      set worst_gate [$gate getName]
    }
    if {$distance > $::amr_pair_limit} {
      incr after_far
    }
  }
  puts [format "clock pairs %s: %d gates, %d farther than %.1f um from their leaf (worst %.1f um) put on a held site beside it, %d without a free site; now %d farther, worst %.1f um (%s)" \
    $label [llength $pairs] [llength $far] [expr {$::amr_pair_limit / double($dbu)}] [expr {$before_worst / double($dbu)}] \
    [llength $unplaced] $after_far [expr {$after_worst / double($dbu)}] $worst_gate]
  if {[llength $unplaced] > 0} {
    puts "clock pairs $label: no free site within the limit for [join $unplaced {, }]"
  }
}
