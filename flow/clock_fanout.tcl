# The tree builder can leave a clock buffer with more loads than the Liberty's fanout limit of 8, at the
# root of a gated tree whose clusters lie close together. The loads of such a buffer are split by
# position into equal groups, and copies of the buffer on the same input net drive all but the first.
proc split_clock_buffers {limit} {
  set block [ord::get_db_block]
  set count 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isCore] || [$master isSequential] || [$inst findITerm X] eq "NULL"} {
      continue
    }
    set output [[$inst findITerm X] getNet]
    if {$output eq "NULL" || [$output getSigType] ne "CLOCK"} {
      continue
    }
    set loads [lmap iterm [$output getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    set total [llength $loads]
    if {$total <= $limit} {
      continue
    }
    set groups [expr {($total + $limit - 1) / $limit}]
    set size [expr {($total + $groups - 1) / $groups}]
    set keyed [lmap iterm $loads {list $iterm [lindex [[$iterm getInst] getLocation] 0]}]
    set ordered [lmap pair [lsort -integer -index 1 $keyed] {lindex $pair 0}]
    for {set group 1} {$group < $groups} {incr group} {
      set members [lrange $ordered [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
      set name "[$inst getName]_split_$group"
      set copy [odb::dbInst_create $block $master $name]
      $copy setLocation {*}[[[lindex $members 0] getInst] getLocation]
      $copy setPlacementStatus PLACED
      set net [odb::dbNet_create $block ${name}_net]
      $net setSigType CLOCK
      [$copy findITerm A] connect [[$inst findITerm A] getNet]
      [$copy findITerm X] connect $net
      foreach iterm $members {
        $iterm disconnect
        $iterm connect $net
      }
      incr count
    }
  }
  puts "clock fanout: $count buffer copies added"
}
