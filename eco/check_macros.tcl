foreach path [list $::env(AMR_ODB) $::env(AMR_FROZEN_ODB)] {
  if {![file readable $path]} {
    puts "FAIL macros: no database $path"
    exit 1
  }
}
read_db $::env(AMR_ODB)
if {[info exists ::env(AMR_FAULT)]} {
  puts "check: applying $::env(AMR_FAULT)"
  source $::env(AMR_FAULT)
}
set block [ord::get_db_block]
set frozen_db [odb::dbDatabase_create]
odb::read_db $frozen_db $::env(AMR_FROZEN_ODB)
set frozen [[$frozen_db getChip] getBlock]
set dbu [$frozen getDbUnitsPerMicron]
set failures 0
proc fail {message} {
  incr ::failures
  puts "FAIL $message"
}

proc place {inst} {
  lassign [$inst getLocation] x y
  return [format "(%.3f, %.3f) %s" [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}] [$inst getOrient]]
}

# every port pin shape, as layer and box in micrometres
proc shapes {bterm} {
  set result {}
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      lappend result [format "%s %.3f %.3f %.3f %.3f" [[$box getTechLayer] getName] \
        [expr {[$box xMin] / double($::dbu)}] [expr {[$box yMin] / double($::dbu)}] \
        [expr {[$box xMax] / double($::dbu)}] [expr {[$box yMax] / double($::dbu)}]]
    }
  }
  return [lsort $result]
}

# macros
set macros 0
foreach inst [$frozen getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  incr macros
  set name [$inst getName]
  set eco_inst [$block findInst $name]
  if {$eco_inst eq "NULL"} {
    fail "macros: $name is missing"
  } elseif {[[$eco_inst getMaster] getName] ne [[$inst getMaster] getName]} {
    fail "macros: $name is [[$eco_inst getMaster] getName], frozen [[$inst getMaster] getName]"
  } elseif {[place $eco_inst] ne [place $inst]} {
    fail "macros: $name moved from [place $inst] to [place $eco_inst]"
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [$frozen findInst [$inst getName]] eq "NULL"} {
    fail "macros: [$inst getName] is not in the frozen database"
  }
}
if {$macros == 0} {
  fail "macros: the frozen database holds no macro"
}

# port pins
set ports 0
foreach bterm [$frozen getBTerms] {
  incr ports
  set name [$bterm getName]
  set eco_bterm [$block findBTerm $name]
  if {$eco_bterm eq "NULL"} {
    fail "pins: $name is missing"
    continue
  }
  set before [shapes $bterm]
  set after [shapes $eco_bterm]
  if {$after ne $before} {
    if {[llength $before] == 1 && [llength $after] == 1} {
      fail "pins: $name moved from [lindex $before 0] to [lindex $after 0]"
    } else {
      set moved 0
      foreach shape $after {
        if {$shape ni $before} {
          incr moved
        }
      }
      fail "pins: $name has [llength $after] shapes against [llength $before] frozen, $moved of them off their frozen place"
    }
  }
}
foreach bterm [$block getBTerms] {
  if {[$frozen findBTerm [$bterm getName]] eq "NULL"} {
    fail "pins: [$bterm getName] is not in the frozen database"
  }
}
if {$ports == 0} {
  fail "pins: the frozen database holds no port"
}

if {$failures} {
  puts "check: $failures failures against $::env(AMR_FROZEN_ODB)"
  exit 1
}
puts "PASS macros: $macros macros at their frozen place and orientation"
puts "PASS pins: $ports ports with their frozen shapes"
