set libraries $::env(AMR_LIBERTY)
set output $::env(AMR_BANNED)
file delete -force $output

# truth table of a Liberty function, one entry per input combination, first input as bit 0
proc truth_table {function inputs} {
  set expression [regsub -all {[A-Za-z_][A-Za-z0-9_]*} [string map {* & + |} $function] {$value(&)}]
  set table {}
  for {set row 0} {$row < (1 << [llength $inputs])} {incr row} {
    set bit 0
    foreach input $inputs {
      set value($input) [expr {($row >> $bit) & 1}]
      incr bit
    }
    lappend table [expr $expression]
  }
  return $table
}

proc is_xnor {table} {
  set row 0
  foreach out $table {
    set ones 0
    for {set rest $row} {$rest} {set rest [expr {$rest >> 1}]} {
      incr ones [expr {$rest & 1}]
    }
    if {$out != (1 - $ones % 2)} {
      return 0
    }
    incr row
  }
  return 1
}

# An AND-OR-invert cell has a complement that is an OR of AND terms, each input in exactly one term, with
# at least two terms and one of them wider than a single input. The terms are the minimal ones of the
# complement, which tells an AOI from a NAND, a NOR and an OAI of the same inputs.
proc is_aoi {table count} {
  set complement [lmap out $table {expr {1 - $out}}]
  if {[lindex $complement 0]} {
    return 0
  }
  set terms {}
  for {set row 0} {$row < (1 << $count)} {incr row} {
    if {![lindex $complement $row]} continue
    set minimal 1
    for {set bit 0} {$bit < $count} {incr bit} {
      set mask [expr {1 << $bit}]
      if {($row & $mask) == 0 && ![lindex $complement [expr {$row | $mask}]]} {
        return 0
      }
      if {($row & $mask) && [lindex $complement [expr {$row & ~$mask}]]} {
        set minimal 0
      }
    }
    if {$minimal} {
      lappend terms $row
    }
  }
  set used 0
  set wide 0
  foreach term $terms {
    if {$used & $term} {
      return 0
    }
    set used [expr {$used | $term}]
    if {$term & ($term - 1)} {
      set wide 1
    }
  }
  return [expr {[llength $terms] >= 2 && $wide && $used == (1 << $count) - 1}]
}

# The Liberty carries no drive attribute. The kit names every size by the number after the last
# underscore (sg13g2_xnor2_1, sg13g2_buf_16), so drive 1 is read from that suffix, and a cell without
# one (sg13g2_tiehi) has no drive.
proc drive {name} {
  if {[regexp {_(\d+)$} $name -> strength]} {
    return $strength
  }
  return ""
}

set banned {}
set failed 0
foreach path $libraries {
  if {![file readable $path]} {
    puts "FAIL banned cells: no Liberty $path"
    set failed 1
    continue
  }
  set known [lmap library [get_libs -quiet *] {get_name $library}]
  read_liberty $path
  foreach library [get_libs *] {
    if {[get_name $library] ni $known} break
  }
  set found {xnor {} aoi {}}
  puts "banned cells: [file tail $path]"
  foreach cell [get_lib_cells [get_name $library]/*] {
    set name [get_name $cell]
    set inputs {}
    set outputs {}
    foreach pin [get_lib_pins -of_objects $cell] {
      switch [get_property $pin direction] {
        input {lappend inputs [get_name $pin]}
        output {lappend outputs $pin}
      }
    }

    # combinational outputs only: a state variable (IQ) in the function is no input
    foreach pin $outputs {
      set function [$pin function]
      set support [lsort -unique [regexp -all -inline {[A-Za-z_][A-Za-z0-9_]*} $function]]
      set state [expr {$support eq ""}]
      foreach variable $support {
        if {$variable ni $inputs} {
          set state 1
        }
      }
      if {$state} continue
      set table [truth_table $function $support]
      set label "$name ([get_name $pin] = $function)"
      if {[llength $support] >= 2 && [is_xnor $table]} {
        if {[drive $name] eq "1"} {
          dict lappend found xnor $label
          lappend banned $name
        } else {
          puts "  XNOR cell kept at drive [expr {[drive $name] eq {} ? {unknown} : [drive $name]}]: $label"
        }
      }
      if {[llength $support] == 4 && [is_aoi $table 4]} {
        dict lappend found aoi $label
        lappend banned $name
      }
    }
  }

  foreach {kind title} {xnor "XNOR cell at drive 1" aoi "AOI cell with four inputs"} {
    if {[llength [dict get $found $kind]] == 0} {
      puts "FAIL banned cells: no $title in [file tail $path]"
      set failed 1
    }
    foreach label [dict get $found $kind] {
      puts "  $title: $label"
    }
  }
}

if {$failed} {
  exit 1
}
file mkdir [file dirname $output]
set channel [open $output w]
puts $channel [join [lsort -unique $banned] \n]
close $channel
puts "banned cells: [llength [lsort -unique $banned]] written to $output"
