# The trunk's nets and the column nets below it run 300 to 900 um with nothing but the default
# spacing to their neighbours, and their coupling capacitance then follows whatever the router lays
# beside them: between runs r14 and r20, clock_trunk_west_repeater_net went from 0.029 to 0.071 pF of
# coupling and clock_trunk_west_net from 0.051 to 0.084 pF (sign-off's extraction at the slow
# corner), which made the taps of the west half about 0.04 ns later against clock_tap_4. The tree
# builder already gives the upper levels of each tap's tree twice the spacing; the trunk and column
# nets get the same rule here, ahead of global routing.
set block [ord::get_db_block]
set rule [$block findNonDefaultRule clock_trunk]
if {$rule eq "NULL"} {
  create_ndr -name clock_trunk -spacing *2 -width *1
}
set count 0
foreach inst [$block getInsts] {
  if {![regexp {^clock_(trunk|column)_} [$inst getName]]} {
    continue
  }
  set net [[$inst findITerm X] getNet]
  if {$net eq "NULL"} {
    error "clock trunk: [$inst getName] drives no net"
  }
  assign_ndr -ndr clock_trunk -net [$net getName]
  incr count
}
if {$count == 0} {
  error "clock trunk: no trunk or column buffer found"
}
puts "clock trunk: $count nets with twice the spacing"
