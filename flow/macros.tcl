source $::env(AMR_ROOT)/flow/geometry.tcl

set block [ord::get_db_block]
set geometry [floorplan_geometry [core_box $block]]

# banks by master, numbered from their instance names
set banks {}
set tables {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq $::table_master} {
    lappend tables $inst
  } elseif {$master eq $::bank_master} {
    if {![regexp {bank\D*(\d+)} [$inst getName] -> number]} {
      error "macros: no bank number in [$inst getName]"
    }
    dict set banks $number $inst
  }
}
if {[lsort -integer [dict keys $banks]] ne {0 1 2 3 4 5 6 7} || [llength $tables] != 1} {
  error "macros: expected banks 0 to 7 and one segment table, found banks [lsort [dict keys $banks]] and [llength $tables] tables"
}

dict for {number inst} $banks {
  lassign [dict get $geometry banks $number] x y orientation
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}
lassign [dict get $geometry table] x y orientation
place_macro -macro_name [[lindex $tables 0] getName] -location [list $x $y] -orientation $orientation -exact
[lindex $tables 0] setPlacementStatus FIRM
