# Leaf masters from the computed delay from a gate's clock pin to its registers, not from the load
# (release 1.3). In run r27 every cluster had an sg13g2_buf_8, and its leaf stage spread 0.116 ns at
# the slow corner: 0.291 ns for light clusters, 0.407 ns for clusters with up to 90 fF of wire. The
# leaf's input loads the drive-1 gate, so a smaller leaf makes the gate faster and is slower itself,
# and which of the two wins depends on the cluster's load. Here each cluster's register arrivals at the
# slow corner are computed with each leaf master (placement estimates, which followed the extracted
# leaf delays of r27 at a correlation of 0.92 and 7 ps of scatter), and each tap's clusters are
# brought into the narrowest window that every cluster can reach with one master: an early cluster
# takes the master that makes it latest within the window's top, and a cluster that no master brings
# below the top is split in two. The slew at the gate's output and at every register is a hard limit
# of the choice (AMR_LEAF_SLEW, estimated at the slow corner, which read within 9% of the extracted
# figure with 10% more capacitance for 95% of r27's leaves), since the ECO may not resize a leaf. The
# trims are set after this, so only the spread inside each tap matters here.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
# A cluster of one or two registers reaches its registers about 0.3 ns after its gate's clock pin with
# any buffer, up to 0.09 ns before the latest clusters of its tap (run r28); sg13g2_dlygate4sd1_1, whose
# slew passes the limit beyond a few registers, brings it about 0.07 ns later. sg13g2_buf_16, whose
# input (15.9 fF in the slow Liberty against sg13g2_buf_8's 8.0 fF) slows the drive-1 gate, brings a
# cluster of several registers later at a slew that sg13g2_buf_8 would give: on run r31's routed tree,
# where routing had made one branch of clock_tap_6's and of clock_tap_7's tap tree up to 0.09 ns later
# than the others, the early clusters of those taps had no later master within the slew limit, and
# their windows stayed at 0.111 and 0.116 ns. AMR_LEAF_MASTERS serve the tree stage and
# AMR_RELEAF_MASTERS the routed tree.
set ::amr_leaf_masters $::env(AMR_LEAF_MASTERS)
set ::amr_releaf_masters $::env(AMR_RELEAF_MASTERS)
set ::amr_leaf_slew $::env(AMR_LEAF_SLEW)
# the same limit on the routed tree, from the extraction at the slow corner (r27's leaves read 4% more
# there with 10% more capacitance, against the 0.135 ns kept then)
set ::amr_releaf_slew $::env(AMR_RELEAF_SLEW)
# at most this share of a tap's clusters is split
set ::amr_split_share $::env(AMR_SPLIT_SHARE)

proc choice_value {pin key} {
  set value [get_property $pin $key]
  if {![string is double -strict $value]} {
    error "leaf choice: no $key at [get_full_name $pin]"
  }
  return $value
}

proc choice_pin {iterm} {
  return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

proc choice_loads {net} {
  return [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
}

# the clock tap above a gate, through its tap tree
proc choice_tap {gate} {
  set input [$gate findITerm CLK]
  for {set depth 0} {$depth < 64} {incr depth} {
    set source [[$input getNet] getFirstOutput]
    if {$source eq "NULL"} {
      return ""
    }
    set inst [$source getInst]
    if {[string match clock_tap_* [$inst getName]]} {
      return [$inst getName]
    }
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      return ""
    }
  }
  return ""
}

# {first last slew} of a leaf's registers as the timer stands: earliest and latest arrival, and the
# worst slew over the gate's output and the registers
proc choice_measure {leaf} {
  set arrivals {}
  set slew [choice_value [get_pins [$leaf getName]/A] slew_max_rise]
  set slew [expr {max($slew, [choice_value [get_pins [$leaf getName]/A] slew_max_fall])}]
  foreach iterm [choice_loads [[$leaf findITerm X] getNet]] {
    set pin [choice_pin $iterm]
    lappend arrivals [choice_value $pin arrival_max_rise]
    set slew [expr {max($slew, [choice_value $pin slew_max_rise], [choice_value $pin slew_max_fall])}]
  }
  set arrivals [lsort -real $arrivals]
  return [list [lindex $arrivals 0] [lindex $arrivals end] $slew]
}

# options of every leaf: dict leaf name -> dict master -> {first last slew}
proc choice_options {leaves {estimate 1}} {
  set options [dict create]
  foreach master $::amr_leaf_masters {
    set cell [[ord::get_db] findMaster $master]
    foreach entry $leaves {
      [lindex $entry 0] swapMaster $cell
    }
    if {$estimate} {
      estimate_parasitics -placement
    }
    foreach entry $leaves {
      set leaf [lindex $entry 0]
      dict set options [$leaf getName] $master [choice_measure $leaf]
    }
  }
  return $options
}

# the narrowest window for one tap: {top low splits choices}, choices a dict leaf name -> master
proc choice_window {names options share} {
  set tops {}
  foreach name $names {
    dict for {master value} [dict get $options $name] {
      lassign $value first last slew
      if {$slew <= $::amr_leaf_slew} {
        lappend tops $last
      }
    }
  }
  set cap [expr {int(floor($share * [llength $names]))}]
  set best {}
  foreach top [lsort -real -unique $tops] {
    set low 1e9
    set splits {}
    set choices [dict create]
    foreach name $names {
      set pick ""
      set pick_first -1e9
      dict for {master value} [dict get $options $name] {
        lassign $value first last slew
        if {$slew <= $::amr_leaf_slew && $last <= $top + 1e-9 && $first > $pick_first} {
          set pick $master
          set pick_first $first
        }
      }
      if {$pick eq ""} {
        lappend splits $name
        continue
      }
      dict set choices $name $pick
      set low [expr {min($low, $pick_first)}]
    }
    if {[llength $splits] > $cap} continue
    set width [expr {$top - $low}]
    if {$best eq {} || $width < [lindex $best 0] - 1e-6} {
      set best [list $width $top $low $splits $choices]
    }
  }
  if {$best eq {}} {
    return {}
  }
  # Within the narrowest window each cluster then takes the master that puts its registers' middle
  # nearest the window's middle: the clusters that set the window's edges keep their one master, and
  # the others leave the edges, where the +10% rules and a different route move a cluster in
  # proportion to its wire, and take a larger cell only where they need one.
  lassign $best width top low splits choices
  set middle [expr {($top + $low) / 2.0}]
  dict for {name master} $choices {
    set pick $master
    lassign [dict get $options $name $master] first last
    set distance [expr {abs(($first + $last) / 2.0 - $middle)}]
    dict for {other value} [dict get $options $name] {
      lassign $value first last slew
      if {$slew <= $::amr_leaf_slew && $first >= $low - 1e-9 && $last <= $top + 1e-9
          && abs(($first + $last) / 2.0 - $middle) < $distance - 1e-6} {
        set pick $other
        set distance [expr {abs(($first + $last) / 2.0 - $middle)}]
      }
    }
    dict set choices $name $pick
  }
  return [list $width $top $low $splits $choices]
}

set ::amr_split_count 0
set ::amr_bottom_count 0

proc choice_next_index {pattern} {
  set high -1
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp "^${pattern}(\\d+)\$" [$inst getName] -> index]} {
      set high [expr {max($high, $index)}]
    }
  }
  return [expr {$high + 1}]
}

# Splits a leaf's registers in two across the longer side of their box. The leaf keeps one half and
# moves to its middle with its gate; a clone of the gate (same clock, enable and test enable) and a
# new leaf take the other. The clone hangs on the gate's tap tree net; if that would pass the fanout
# limit of 8, a bottom buffer is added beside the net's driver, on the same parent net, and takes the
# gate and its clone.
proc choice_split {leaf gate} {
  set block [ord::get_db_block]
  set pins [choice_loads [[$leaf findITerm X] getNet]]
  if {[llength $pins] < 2} {
    return ""
  }
  set keyed [lmap pin $pins {list $pin {*}[[$pin getInst] getLocation]}]
  set xs [lmap entry $keyed {lindex $entry 1}]
  set ys [lmap entry $keyed {lindex $entry 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lmap entry [lsort -integer -index $axis $keyed] {lindex $entry 0}]
  set half [expr {[llength $sorted] / 2}]
  set keep [lrange $sorted 0 [expr {$half - 1}]]
  set move [lrange $sorted $half end]

  # the tap tree net of the gate, with a bottom buffer if its driver is full
  set clock_net [[$gate findITerm CLK] getNet]
  if {[llength [choice_loads $clock_net]] >= 8} {
    set driver [[$clock_net getFirstOutput] getInst]
    set parent [[$driver findITerm A] getNet]
    if {[llength [choice_loads $parent]] >= 8} {
      puts "leaf choice: [$gate getName] not split, its tree buffer [$driver getName] and that one's parent net are full"
      return ""
    }
    set name clkbuf_split_[choice_next_index clkbuf_split_]
    incr ::amr_bottom_count
    set bottom [odb::dbInst_create $block [$driver getMaster] $name]
    $bottom setLocation {*}[$driver getLocation]
    $bottom setPlacementStatus PLACED
    [$bottom findITerm A] connect $parent
    set clock_net [odb::dbNet_create $block ${name}_net]
    $clock_net setSigType CLOCK
    [$bottom findITerm X] connect $clock_net
    [$gate findITerm CLK] disconnect
    [$gate findITerm CLK] connect $clock_net
    puts "leaf choice: bottom buffer $name beside [$driver getName] takes [$gate getName] and its new clone"
  }

  set group [$leaf getGroup]
  set clone_name clock_clone_[choice_next_index clock_clone_]
  set clone [odb::dbInst_create $block [$gate getMaster] $clone_name]
  [$clone findITerm CLK] connect $clock_net
  [$clone findITerm GATE] connect [[$gate findITerm GATE] getNet]
  [$clone findITerm SCE] connect [[$gate findITerm SCE] getNet]
  set gate_output [odb::dbNet_create $block ${clone_name}_net]
  $gate_output setSigType CLOCK
  [$clone findITerm GCLK] connect $gate_output
  set leaf_name clock_leaf_[choice_next_index clock_leaf_]
  set new_leaf [odb::dbInst_create $block [$leaf getMaster] $leaf_name]
  [$new_leaf findITerm A] connect $gate_output
  set leaf_output [odb::dbNet_create $block ${leaf_name}_net]
  $leaf_output setSigType CLOCK
  [$new_leaf findITerm X] connect $leaf_output
  foreach pin $move {
    $pin disconnect
    $pin connect $leaf_output
  }
  foreach {cells half_pins} [list [list $leaf $gate] $keep [list $new_leaf $clone] $move] {
    set xs [lmap pin $half_pins {lindex [[$pin getInst] getLocation] 0}]
    set ys [lmap pin $half_pins {lindex [[$pin getInst] getLocation] 1}]
    set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    foreach cell $cells {
      $cell setLocation $x $y
      $cell setPlacementStatus PLACED
      if {$group ne "NULL" && [$cell getGroup] eq "NULL"} {
        $group addInst $cell
      }
    }
  }
  incr ::amr_split_count
  return [list $new_leaf $clone]
}

# leaves behind clk_acq gates: {leaf gate tap}
proc choice_entries {} {
  set entries {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match clock_leaf_* [$inst getName]]} continue
    set source [[[$inst findITerm A] getNet] getFirstOutput]
    if {$source eq "NULL"} continue
    set gate [$source getInst]
    if {[[$gate getMaster] getName] ne "sg13g2_slgcp_1"} continue
    set tap [choice_tap $gate]
    if {$tap eq ""} continue
    lappend entries [list $inst $gate $tap]
  }
  return $entries
}

proc choose_leaves {} {
  set block [ord::get_db_block]
  set entries [choice_entries]
  set options [choice_options $entries]
  set taps [dict create]
  set by_name [dict create]
  foreach entry $entries {
    dict lappend taps [lindex $entry 2] [[lindex $entry 0] getName]
    dict set by_name [[lindex $entry 0] getName] $entry
  }

  set split_leaves {}
  set windows [dict create]
  foreach tap [lsort [dict keys $taps]] {
    set names [dict get $taps $tap]
    set firsts {}
    set lasts {}
    foreach name $names {
      lassign [dict get $options $name sg13g2_buf_8] first last
      lappend firsts $first
      lappend lasts $last
    }
    set before [list [expr {[tcl::mathfunc::max {*}$lasts] - [tcl::mathfunc::min {*}$firsts]}] \
      [tcl::mathfunc::max {*}$lasts] [tcl::mathfunc::min {*}$firsts]]
    set window [choice_window $names $options $::amr_split_share]
    if {$window eq {}} {
      error "leaf choice: no window for $tap"
    }
    lassign $window width top low splits choices
    dict set windows $tap $top
    set counts [dict create]
    dict for {name master} $choices {
      [lindex [dict get $by_name $name] 0] swapMaster [[ord::get_db] findMaster $master]
      dict incr counts $master
    }
    foreach name $splits {
      # the split halves start as sg13g2_buf_8, the master that is earliest under a full load
      set leaf [lindex [dict get $by_name $name] 0]
      $leaf swapMaster [[ord::get_db] findMaster sg13g2_buf_8]
      set made [choice_split $leaf [lindex [dict get $by_name $name] 1]]
      if {$made ne ""} {
        lappend split_leaves [list $leaf [lindex [dict get $by_name $name] 1] $tap] \
          [list [lindex $made 0] [lindex $made 1] $tap]
      }
    }
    puts [format "leaf choice: %s, %d clusters, window with sg13g2_buf_8 only %.3f ns (%.3f to %.3f), chosen %.3f ns (%.3f to %.3f), %d split; %s" \
      $tap [llength $names] [lindex $before 0] [lindex $before 2] [lindex $before 1] $width $low $top [llength $splits] \
      [join [lmap master [lsort [dict keys $counts]] {format "%s %d" $master [dict get $counts $master]}] ", "]]
  }

  # the halves of each split take the master that brings them nearest below their tap's top
  if {[llength $split_leaves] > 0} {
    set chosen [dict create]
    foreach entry $entries {
      dict set chosen [[lindex $entry 0] getName] [[[lindex $entry 0] getMaster] getName]
    }
    set split_options [choice_options $split_leaves]
    foreach entry $split_leaves {
      lassign $entry leaf gate tap
      set top [dict get $windows $tap]
      set pick sg13g2_buf_8
      set pick_first -1e9
      dict for {master value} [dict get $split_options [$leaf getName]] {
        lassign $value first last slew
        if {$slew <= $::amr_leaf_slew && $last <= $top + 1e-9 && $first > $pick_first} {
          set pick $master
          set pick_first $first
        }
      }
      dict set chosen [$leaf getName] $pick
      lassign [dict get $split_options [$leaf getName] sg13g2_buf_8] first last
      puts [format "leaf choice: split half %s under %s (%s), %d registers, %s, sg13g2_buf_8 %.3f to %.3f ns against the top %.3f ns" \
        [$leaf getName] [$gate getName] $tap [llength [choice_loads [[$leaf findITerm X] getNet]]] $pick $first $last $top]
    }
    # choice_options left every leaf on the last master, so each takes its choice again
    foreach inst [$block getInsts] {
      if {[dict exists $chosen [$inst getName]]} {
        $inst swapMaster [[ord::get_db] findMaster [dict get $chosen [$inst getName]]]
      }
    }
  }
  estimate_parasitics -placement
  set counts [dict create]
  foreach inst [$block getInsts] {
    if {[string match clock_leaf_* [$inst getName]]} {
      dict incr counts [[$inst getMaster] getName]
    }
  }
  puts "leaf choice: $::amr_split_count clusters split, $::amr_bottom_count bottom buffers added; leaf masters\
 [join [lmap master [lsort [dict keys $counts]] {format "%s %d" $master [dict get $counts $master]}] ", "]"
}

# The leaf masters again on the routed tree, from the extraction that the caller has read: the
# placement estimates that choose_leaves used scatter by about 7 ps a cluster against it. No cluster
# is split here; a cluster that no master brings below its tap's top keeps its master. A swapped
# leaf keeps its nets' parasitics, and legalization then moves only it.
proc rechoose_leaves {} {
  set entries [choice_entries]
  set start [dict create]
  foreach entry $entries {
    dict set start [[lindex $entry 0] getName] [[[lindex $entry 0] getMaster] getName]
  }
  dict for {name master} $start {
    if {$master ni $::amr_releaf_masters} {
      error "leaf choice, routed: $name is $master, which AMR_RELEAF_MASTERS lacks"
    }
  }
  set saved $::amr_leaf_slew
  set ::amr_leaf_slew $::amr_releaf_slew
  set saved_masters $::amr_leaf_masters
  set ::amr_leaf_masters $::amr_releaf_masters
  set options [choice_options $entries 0]
  set ::amr_leaf_masters $saved_masters
  foreach entry $entries {
    [lindex $entry 0] swapMaster [[ord::get_db] findMaster [dict get $start [[lindex $entry 0] getName]]]
  }
  set taps [dict create]
  foreach entry $entries {
    dict lappend taps [lindex $entry 2] [lindex $entry 0]
  }
  set changed 0
  foreach tap [lsort [dict keys $taps]] {
    set leaves [dict get $taps $tap]
    set names [lmap leaf $leaves {$leaf getName}]
    # the window as the leaves stand, and the narrowest one with no split
    set firsts {}
    set lasts {}
    foreach name $names {
      lassign [dict get $options $name [dict get $start $name]] first last
      lappend firsts $first
      lappend lasts $last
    }
    set before [expr {[tcl::mathfunc::max {*}$lasts] - [tcl::mathfunc::min {*}$firsts]}]
    set kept [dict create]
    foreach name $names {
      set value [dict get $options $name]
      set usable 0
      dict for {master option} $value {
        if {[lindex $option 2] <= $::amr_leaf_slew} {
          set usable 1
        }
      }
      if {!$usable} {
        dict set kept $name 1
      }
    }
    # a cluster that no master keeps within the slew limit stays as it is, and counts in the window
    set tap_options [dict create]
    foreach name $names {
      if {[dict exists $kept $name]} {
        lassign [dict get $options $name [dict get $start $name]] first last
        dict set tap_options $name [dict get $start $name] [list $first $last 0.0]
      } else {
        dict set tap_options $name [dict get $options $name]
      }
    }
    # a leaf whose master breaks the limit where another master keeps it takes the narrowest window
    # within the limit even if that is no narrower than the tap's window now (run r39: leaves of
    # kept windows mended one by one afterwards moved up to 0.047 ns)
    set over 0
    foreach name $names {
      if {![dict exists $kept $name] && [lindex [dict get $options $name [dict get $start $name]] 2] > $::amr_leaf_slew} {
        incr over
      }
    }
    set window [choice_window $names $tap_options 0.0]
    if {$window eq {} || ($over == 0 && [lindex $window 0] >= $before - 0.002)} {
      puts [format "leaf choice, routed: %s, %d clusters, window %.3f ns kept" $tap [llength $names] $before]
      continue
    }
    lassign $window width top low splits choices
    set moved 0
    foreach leaf $leaves {
      set name [$leaf getName]
      if {![dict exists $choices $name]} continue
      set master [dict get $choices $name]
      if {$master ne [dict get $start $name]} {
        $leaf swapMaster [[ord::get_db] findMaster $master]
        incr moved
      }
    }
    incr changed $moved
    puts [format "leaf choice, routed: %s, %d clusters, window %.3f ns to %.3f ns (%.3f to %.3f), %d leaves take another master, %d of them over the slew limit before" \
      $tap [llength $names] $before $width $low $top $moved $over]
  }
  set ::amr_leaf_slew $saved
  puts "leaf choice, routed: $changed leaves take another master"
  repair_leaf_slew "leaf choice, routed"
}

# Leaves whose registers or gate output break the routed slew limit as the timer stands: a tap whose
# window no choice narrows keeps its masters, and a leaf that a choice swapped is moved by
# legalization and its net routed again. In run r37 clock_leaf_605 (sg13g2_buf_2, four registers)
# was chosen on 19.5 fF of wire, which the route that followed made 24.2 fF, and with the +10% rules
# its registers read 0.143 ns against 0.135; clock_leaf_15 in a tap whose window was kept read
# 0.136 ns, and the gate ahead of clock_leaf_107 (sg13g2_buf_16) 0.136 ns.
proc leaf_slew_misses {} {
  set misses {}
  foreach entry [choice_entries] {
    set leaf [lindex $entry 0]
    set slew [lindex [choice_measure $leaf] 2]
    if {$slew > $::amr_releaf_slew} {
      lappend misses [list $leaf $slew]
    }
  }
  return $misses
}

# Each such leaf takes, of the masters within the limit, the one that keeps its registers' middle
# nearest where it was; a leaf that no master brings within the limit keeps its master and is named.
proc repair_leaf_slew {tag} {
  set repaired 0
  set left 0
  foreach miss [leaf_slew_misses] {
    lassign $miss leaf slew
    set start [[$leaf getMaster] getName]
    lassign [choice_measure $leaf] first last
    set middle [expr {($first + $last) / 2.0}]
    set pick ""
    set pick_slew 0
    set distance 1e9
    foreach master $::amr_releaf_masters {
      $leaf swapMaster [[ord::get_db] findMaster $master]
      lassign [choice_measure $leaf] first last option_slew
      set gap [expr {abs(($first + $last) / 2.0 - $middle)}]
      if {$option_slew <= $::amr_releaf_slew && $gap < $distance} {
        set pick $master
        set pick_slew $option_slew
        set distance $gap
      }
    }
    if {$pick eq ""} {
      $leaf swapMaster [[ord::get_db] findMaster $start]
      puts [format "%s: %s (%s) at %.3f ns of slew, no master within %.3f ns" $tag [$leaf getName] $start $slew $::amr_releaf_slew]
      incr left
      continue
    }
    $leaf swapMaster [[ord::get_db] findMaster $pick]
    puts [format "%s: %s at %.3f ns of slew, %s to %s at %.3f ns, its registers' middle moved %.3f ns" \
      $tag [$leaf getName] $slew $start $pick $pick_slew $distance]
    incr repaired
  }
  puts "$tag: $repaired leaves over [format %.3f $::amr_releaf_slew] ns of slew take another master, $left cannot"
  return $repaired
}

# A leaf that no master brings within the routed slew limit is split in two, and both halves then take
# a master on the next route. In run r47 three leaves of the segment table's read data registers, eight
# registers over up to 174 um each, read 0.128 to 0.167 ns on the routed tree with sg13g2_buf_8, and
# the late registers behind them widened clock_tap_6's window from 0.064 ns to 0.247 ns. The halves'
# new nets have no wire yet, so they are timed on placement estimates until the next route, and
# every other net on the parasitics that the caller's command reads again, the kept halves on their
# old wire among them.
proc split_slow_leaves {tag reread} {
  set split 0
  foreach miss [leaf_slew_misses] {
    lassign $miss leaf slew
    set gate [[[[$leaf findITerm A] getNet] getFirstOutput] getInst]
    set made [choice_split $leaf $gate]
    if {$made eq ""} {
      puts [format "%s: %s at %.3f ns of slew not split" $tag [$leaf getName] $slew]
      continue
    }
    puts [format "%s: %s at %.3f ns of slew split, %d registers stay and %s under %s takes %d" $tag \
      [$leaf getName] $slew [llength [choice_loads [[$leaf findITerm X] getNet]]] [[lindex $made 0] getName] \
      [[lindex $made 1] getName] [llength [choice_loads [[[lindex $made 0] findITerm X] getNet]]]]
    incr split
  }
  if {$split > 0} {
    estimate_parasitics -placement
    uplevel #0 $reread
  }
  puts "$tag: $split leaves split"
  return $split
}
