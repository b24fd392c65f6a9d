set frozen_odb $::env(AMR_FROZEN_ODB)
set eco_odb $::env(AMR_ECO_ODB)
foreach file [list $frozen_odb $eco_odb] {
  if {![file exists $file]} {
    puts "FAIL eco clock cells: $file is missing"
    exit 1
  }
}

proc fatal {message} {
  puts "FAIL eco clock cells: $message"
  exit 1
}

proc signal_pins {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    set net [$iterm getNet]
    dict set pins [[$iterm getMTerm] getName] [expr {$net eq "NULL" ? "-" : [$net getName]}]
  }
  return [lsort -stride 2 $pins]
}

# clock loads of a net, antenna diodes aside
proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[string match sg13g2_antenna* [[$inst getMaster] getName]]} continue
    lappend loads [$inst getName]/[[$iterm getMTerm] getName]
  }
  return [lsort $loads]
}

proc describe {inst dbu} {
  lassign [$inst getLocation] x y
  set loads [dict create]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      dict set loads [[$iterm getMTerm] getName] [net_loads [$iterm getNet]]
    }
  }
  return [dict create master [[$inst getMaster] getName] x [expr {double($x) / $dbu}] y [expr {double($y) / $dbu}] \
    orient [$inst getOrient] pins [signal_pins $inst] loads $loads]
}

# Trace from both clock ports through buffers, inverters, delay cells and clock gates. Registers and
# SRAM clock pins end the trace, and the tie cells that hold a gate's enables join the gates.
proc clock_cells {block} {
  set dbu [$block getDbUnitsPerMicron]
  set cells [dict create]
  set traced [dict create]
  set gates {}
  set nets {}
  foreach port {clk_acq clk_cfg} {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      fatal "clock port $port is missing or unconnected"
    }
    lappend nets [$bterm getNet]
  }
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    if {[dict exists $traced [$net getName]]} continue
    dict set traced [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set pin [[$iterm getMTerm] getName]
      set cell [$master getName]
      if {[string match sg13g2_antenna* $cell] || [$master isBlock]} continue
      if {[regexp {^sg13g2_s?lgcp} $cell]} {
        if {$pin ne "CLK"} {
          fatal "[$inst getName]/$pin ($cell) takes the clock on a pin other than CLK"
        }
        lappend gates $inst
        set output [[$inst findITerm GCLK] getNet]
      } elseif {[regexp {^sg13g2_(buf|inv|dlygate)} $cell]} {
        set output [[$inst findITerm [expr {[string match sg13g2_inv* $cell] ? "Y" : "X"}]] getNet]
      } elseif {[$master isSequential] && $pin eq "CLK"} {
        continue
      } else {
        fatal "[$inst getName]/$pin ($cell) takes the clock but is no register, buffer, inverter, delay cell, gate or SRAM"
      }
      dict set cells [$inst getName] [describe $inst $dbu]
      if {$output ne "NULL"} {
        lappend nets $output
      }
    }
  }

  foreach gate $gates {
    foreach pin {GATE SCE} {
      set net [[$gate findITerm $pin] getNet]
      if {$net eq "NULL"} {
        fatal "[$gate getName]/$pin is unconnected"
      }
      set driver [$net getFirstOutput]
      if {$driver ne "NULL" && [[[$driver getInst] getMaster] getName] eq "sg13g2_tiehi"} {
        dict set cells [[$driver getInst] getName] [describe [$driver getInst] $dbu]
      }
    }
  }
  if {[dict size $cells] == 0} {
    fatal "no clock cell found in [$block getName]"
  }
  return $cells
}

proc write_cells {cells file} {
  set channel [open $file w]
  foreach name [lsort -dictionary [dict keys $cells]] {
    set cell [dict get $cells $name]
    set pins [lmap {pin net} [dict get $cell pins] {set pin $pin=$net}]
    set loads [lmap {pin list} [dict get $cell loads] {format "%s:%d" $pin [llength $list]}]
    puts $channel [format "%s %s %.3f %.3f %s %s loads %s" $name [dict get $cell master] [dict get $cell x] \
      [dict get $cell y] [dict get $cell orient] [join $pins] [join $loads]]
  }
  close $channel
}

set out $::env(AMR_OUT)
file mkdir $out

# frozen database, in a database of its own
set frozen_db [odb::dbDatabase_create]
odb::read_db $frozen_db $frozen_odb
if {[$frozen_db getChip] eq "NULL"} {
  fatal "$frozen_odb holds no design"
}
set frozen [clock_cells [[$frozen_db getChip] getBlock]]
write_cells $frozen $out/frozen_clock_cells.txt

# ECO database
read_db $eco_odb
if {[info exists ::env(AMR_FAULT)]} {
  puts "eco clock cells: applying $::env(AMR_FAULT)"
  source $::env(AMR_FAULT)
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set eco [clock_cells $block]
write_cells $eco $out/eco_clock_cells.txt

# compare
set changes {}
set kinds {added removed resized moved rewired}
foreach kind $kinds {
  set changed($kind) [dict create]
}

proc change {kind name line} {
  dict set ::changed($kind) $name 1
  lappend ::changes [list [lsearch $::kinds $kind] "$kind $name $line"]
}

proc pin_names {pins} {
  return [lmap {pin net} $pins {set pin}]
}

proc loads_text {loads} {
  set text [expr {[llength $loads] == 1 ? "1 load" : "[llength $loads] loads"}]
  append text " ([join [lrange $loads 0 1] {, }]"
  if {[llength $loads] > 2} {
    append text " and [expr {[llength $loads] - 2}] more"
  }
  return "$text)"
}

foreach name [lsort -dictionary [dict keys $frozen]] {
  set before [dict get $frozen $name]
  set master [dict get $before master]
  if {[dict exists $eco $name]} {
    set after [dict get $eco $name]
  } else {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      change removed $name "($master)"
      continue
    }
    set after [describe $inst $dbu]
    change rewired $name "($master) is no longer on the clock network"
  }

  if {[dict get $after master] ne $master} {
    change resized $name "from $master to [dict get $after master]"
  }

  set place_before [format "%.3f %.3f %s" [dict get $before x] [dict get $before y] [dict get $before orient]]
  set place_after [format "%.3f %.3f %s" [dict get $after x] [dict get $after y] [dict get $after orient]]
  if {$place_before ne $place_after} {
    change moved $name "($master) from $place_before to $place_after"
  }

  set pins_after [dict get $after pins]
  foreach {pin net} [dict get $before pins] {
    if {![dict exists $pins_after $pin]} {
      change rewired $name "($master) has no pin $pin, which was on $net"
    } elseif {[dict get $pins_after $pin] ne $net} {
      change rewired $name "($master) $pin moved from $net to [dict get $pins_after $pin]"
    }
  }
  foreach pin [pin_names $pins_after] {
    if {$pin ni [pin_names [dict get $before pins]]} {
      change rewired $name "($master) has a new pin $pin on [dict get $pins_after $pin]"
    }
  }

  set loads_after [dict get $after loads]
  dict for {pin loads} [dict get $before loads] {
    if {![dict exists $loads_after $pin]} continue
    set lost [lmap load $loads {expr {$load in [dict get $loads_after $pin] ? [continue] : $load}}]
    set gained [lmap load [dict get $loads_after $pin] {expr {$load in $loads ? [continue] : $load}}]
    set parts {}
    if {[llength $lost] > 0} {
      lappend parts "lost [loads_text $lost]"
    }
    if {[llength $gained] > 0} {
      lappend parts "gained [loads_text $gained]"
    }
    if {[llength $parts] > 0} {
      change rewired $name "($master) $pin [join $parts { and }]"
    }
  }
}

foreach name [lsort -dictionary [dict keys $eco]] {
  if {![dict exists $frozen $name]} {
    set after [dict get $eco $name]
    change added $name [format "(%s) at %.3f %.3f" [dict get $after master] [dict get $after x] [dict get $after y]]
  }
}

# report
set changes [lmap change [lsort -integer -index 0 $changes] {lindex $change 1}]
foreach line [lrange $changes 0 19] {
  puts "  $line"
}
if {[llength $changes] > 20} {
  puts "  ... and [expr {[llength $changes] - 20}] more changes, [llength $changes] in all"
}

set total [dict size $frozen]
set names [dict create]
foreach kind $kinds {
  set names [dict merge $names $changed($kind)]
  set count($kind) [dict size $changed($kind)]
}
if {[dict size $names] == 0} {
  puts "PASS eco clock cells: $total clock cells, none changed"
  exit 0
}
puts "FAIL eco clock cells: [dict size $names] of $total changed ($count(added) added, $count(removed) removed,\
 $count(resized) resized, $count(moved) moved, $count(rewired) rewired)"
exit 1
