# the first leaf buffer, or the root buffer of clk_acq where the tree has no leaf buffers, one size off
set block [ord::get_db_block]
set leaves [lsort -dictionary [lmap inst [$block getInsts] {expr {[string match clock_leaf_* [$inst getName]] ? [$inst getName] : [continue]}}]]
if {[llength $leaves] > 0} {
  set buffer [$block findInst [lindex $leaves 0]]
} else {
  set buffer NULL
  foreach iterm [[[$block findBTerm clk_acq] getNet] getITerms] {
    if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
      set buffer [$iterm getInst]
      break
    }
  }
}
if {$buffer eq "NULL"} {
  error "no clock buffer to resize"
}

set from [[$buffer getMaster] getName]
set to [expr {$from eq "sg13g2_buf_4" ? "sg13g2_buf_8" : "sg13g2_buf_4"}]
$buffer swapMaster [[ord::get_db] findMaster $to]
puts "fault: resized [$buffer getName] from $from to $to"
