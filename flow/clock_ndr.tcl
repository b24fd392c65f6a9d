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

# Long clock wires beside the macros. In run r21 (the trunk rule above, sign-off's extraction at the
# slow corner with the late kit update's capacitance) half or more of the capacitance of the long
# clock nets below the trunk was coupling to a neighbour on the next track: the segment table's SRAM
# clock ran 412 um on Metal5 one track from a signal net (57 of its 99 fF), and its pin read 0.148 ns
# of slew; u_bank_2's SRAM clock had 51 of 98 fF (0.142 ns); and clknet_5_13_0_clock_tap_6_net,
# whose route goes round the segment table to clock_clone_370 (888 um), 97 of 186 fF (0.141 ns at
# clock_clone_370/CLK, whose registers are tap 6's latest). These nets get the same rule: every net
# that an SRAM clock driver or repeater drives, and every other clock net without a rule whose pins
# (taken at their cells' centres) span a macro, so that its route runs along or round the macro.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [$inst getBBox]
  }
}
set sram_nets 0
set macro_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net getNonDefaultRule] ne "NULL"} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  if {[string match clock_sram_* [[$driver getInst] getName]]} {
    assign_ndr -ndr clock_trunk -net [$net getName]
    incr sram_nets
    continue
  }
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set x0 [tcl::mathfunc::min {*}$xs]
  set x1 [tcl::mathfunc::max {*}$xs]
  set y0 [tcl::mathfunc::min {*}$ys]
  set y1 [tcl::mathfunc::max {*}$ys]
  foreach box $macros {
    if {$x0 < [$box xMax] && $x1 > [$box xMin] && $y0 < [$box yMax] && $y1 > [$box yMin]} {
      assign_ndr -ndr clock_trunk -net [$net getName]
      incr macro_nets
      break
    }
  }
}
if {$sram_nets < 9} {
  error "clock trunk: $sram_nets SRAM clock nets found, expected at least 9"
}
puts "clock trunk: $sram_nets SRAM clock nets and $macro_nets clock nets across a macro with twice the spacing"
