# macros inside the core, on the grid, apart and fixed
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "macros: $name lies outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    error "macros: $name is off the manufacturing grid"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    error "macros: $name is not fixed ([$inst getPlacementStatus])"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      error "macros: $name overlaps [$other getName]"
    }
  }
  lappend macros $inst
}
puts "macros: [llength $macros] inside the core, on the grid and apart"

# every supply pin on a net of its kind
set loose 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [[$iterm getMTerm] getSigType]
    if {$kind ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $kind} {
      puts "supply: [$inst getName]/[[$iterm getMTerm] getName] is not on a $kind net"
      incr loose
    }
  }
}
if {$loose} {
  error "supply: $loose supply pins are not on a supply net of their kind"
}

# every net in one piece, reaching every macro; unplaced cells are left out
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}
