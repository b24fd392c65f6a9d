# The tie repair of the floorplan step gives every tied pin a cell of its own, most of them on the
# RESET_B pins of scan flops that have no reset, because the kit has no scan flop without one. After
# global placement the ties are pooled again, eight neighbouring pins to a cell, which is the fanout
# limit of the kit's Liberty.
set block [ord::get_db_block]
set tie_fanout 8
set band_height 20.0

proc share_ties {block master_name pin_name fanout band_height} {
  set master [[ord::get_db] findMaster $master_name]
  set units [$block getDbUnitsPerMicron]

  # tied pins and the cells that drive them
  set pins {}
  set old_cells {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master_name} continue
    set net [[$inst findITerm $pin_name] getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} continue
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      # a macro's tied pins spread along its edge, so they are placed by the pin itself
      if {[[[$iterm getInst] getMaster] isBlock]} {
        set box [$iterm getBBox]
      } else {
        set box [[$iterm getInst] getBBox]
      }
      lappend pins [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    lappend old_cells [list $inst $net]
  }

  # serpentine order through bands, so that each group of pins lies close together
  set band [expr {round($band_height * $units)}]
  set keyed {}
  foreach pin $pins {
    lassign $pin iterm x y
    set row [expr {$y / $band}]
    set key [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $iterm $x $y $row $key]
  }
  set ordered [lsort -integer -index 4 $keyed]
  set ordered [lsort -integer -index 3 $ordered]

  foreach cell $old_cells {
    lassign $cell inst net
    foreach iterm [$net getITerms] {
      $iterm disconnect
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }

  # one cell for each group, placed at the middle of its pins
  # a group also ends where the next pin lies more than 30 um from its first pin
  set span [expr {round(30.0 * $units)}]
  set groups {}
  set group {}
  foreach pin $ordered {
    if {[llength $group] > 0} {
      lassign [lindex $group 0] first_iterm first_x first_y
      lassign $pin iterm x y
      if {[llength $group] == $fanout || abs($x - $first_x) + abs($y - $first_y) > $span} {
        lappend groups $group
        set group {}
      }
    }
    lappend group $pin
  }
  if {[llength $group] > 0} {
    lappend groups $group
  }

  set count 0
  foreach group $groups {
    set name "tie_${pin_name}_$count"
    set inst [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block "${name}_net"]
    [$inst findITerm $pin_name] connect $net
    set sum_x 0
    set sum_y 0
    foreach pin $group {
      lassign $pin iterm x y
      $iterm connect $net
      incr sum_x $x
      incr sum_y $y
    }
    $inst setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
    $inst setPlacementStatus PLACED
    incr count
  }
  puts "ties: [llength $pins] pins on $master_name, [llength $old_cells] cells before, $count after"
}

share_ties $block sg13g2_tiehi L_HI $tie_fanout $band_height
share_ties $block sg13g2_tielo L_LO $tie_fanout $band_height

global_connect
