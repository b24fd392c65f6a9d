# Names the gates that the strict antenna deck reported (make gds_antennas) on the database that the
# GDS came from: the instance that holds each gate, and for a macro the input pin nearest to it.
# AMR_ODB: the database; AMR_MARKERS: the marker list of scripts/gds_antennas.py
read_db $::env(AMR_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set top [$block getName]

set file [open $::env(AMR_MARKERS)]
set lines [split [string trim [read $file]] "\n"]
close $file

foreach line $lines {
  if {$line eq ""} continue
  lassign [split $line "\t"] cell x y rule ratio
  if {$cell ne $top} {
    puts "gds antenna: $rule ratio $ratio: gate in cell $cell, in each of its placements"
    continue
  }
  set px [expr {round($x * $dbu)}]
  set py [expr {round($y * $dbu)}]
  set holder ""
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {$px >= [$box xMin] && $px <= [$box xMax] && $py >= [$box yMin] && $py <= [$box yMax]} {
      set holder $inst
      break
    }
  }
  if {$holder eq ""} {
    puts "gds antenna: $rule ratio $ratio: gate at ($x, $y) outside every instance"
    continue
  }
  set best ""
  set best_distance 0
  foreach iterm [$holder getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    set pin [$iterm getBBox]
    set distance [expr {abs(([$pin xMin] + [$pin xMax]) / 2 - $px) + abs(([$pin yMin] + [$pin yMax]) / 2 - $py)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $iterm
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    puts "gds antenna: $rule ratio $ratio: gate at ($x, $y) in [$holder getName], which has no connected input"
    continue
  }
  puts [format "gds antenna: %s ratio %s: gate at (%s, %s) in %s, nearest input %s/%s (net %s, %.1f um away)" \
    $rule $ratio $x $y [$holder getName] [$holder getName] [[$best getMTerm] getName] [[$best getNet] getName] \
    [expr {double($best_distance) / $dbu}]]
}
