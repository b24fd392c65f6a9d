# the clk_cfg buffer with the widest output net, cut down to sg13g2_buf_1
set block [ord::get_db_block]
set nets [list [[$block findBTerm clk_cfg] getNet]]
set weak ""
set widest 0
while {[llength $nets] > 0} {
  set nets [lassign $nets net]
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
    set master [[$iterm getInst] getMaster]
    if {![$iterm isInputSignal] || ([$master isSequential] && [$master getName] ne "sg13g2_slgcp_1")} continue
    foreach output [[$iterm getInst] getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend nets [$output getNet]
      }
    }
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set driver [$net getFirstOutput]
  if {$width > $widest && $driver ne "NULL" && [string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
    set weak [$driver getInst]
    set widest $width
  }
}

$weak swapMaster [[ord::get_db] findMaster sg13g2_buf_1]
puts "clock report: [$weak getName] cut down to sg13g2_buf_1, its output net [expr {$widest / [$block getDbUnitsPerMicron]}] um across"
