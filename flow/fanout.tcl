# Nets over the fanout limit, antenna diodes aside as sign-off counts them. The timer counts each
# diode as a load: r14's ECO saw two nets over 8 (place19634 with 7 loads and 9 diodes, place18312
# with 6 and 4) after its first round's antenna repair, and ran a second round that rebuffered them,
# and r14's routed rounds in the flow ran three repairs for 11 such nets, where this count finds none.
proc fanout_violations {limit} {
  set over {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && ![string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]]} {
        incr loads
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        incr loads
      }
    }
    if {$loads > $limit} {
      lappend over [list [$net getName] $loads]
    }
  }
  return $over
}
