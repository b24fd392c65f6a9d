# cells' logic from the Liberty functions, as truth tables over their input pins

# Inputs, output, table and function of a combinational cell with one output, or an empty list
# for any other cell.
proc cell_logic {name} {
  global cell_logic_cache
  if {[info exists cell_logic_cache($name)]} {
    return $cell_logic_cache($name)
  }
  set master [[ord::get_db] findMaster $name]
  set result {}
  if {$master ne "NULL" && [$master getType] eq "CORE" && ![$master isSequential]
      && [llength [get_lib_cells -quiet */$name]] > 0} {
    set inputs {}
    set outputs {}
    foreach pin [get_lib_pins -quiet */$name/*] {
      switch [get_property $pin direction] {
        input {
          lappend inputs [get_property $pin name]
        }
        output {
          lappend outputs [list [get_property $pin name] [$pin function]]
        }
      }
    }
    set inputs [lsort -unique $inputs]
    set outputs [lsort -unique $outputs]
    if {[llength $outputs] == 1 && [lindex $outputs 0 1] ne ""} {
      lassign [lindex $outputs 0] output function
      set result [list $inputs $output [truth_table $function $inputs] $function]
    }
  }
  set cell_logic_cache($name) $result
  return $result
}

# Row r of a table sets input i to bit i of r. Liberty binds ^ tighter than * and *
# tighter than +, as Tcl does with ^, && and ||.
proc truth_table {function inputs {fixed {}}} {
  set expression [regsub -all {\m([A-Za-z_][A-Za-z0-9_]*)\M} [string map {* && + ||} $function] {$value(\1)}]
  set table {}
  set count [llength $inputs]
  for {set row 0} {$row < (1 << $count)} {incr row} {
    for {set bit 0} {$bit < $count} {incr bit} {
      set value([lindex $inputs $bit]) [expr {($row >> $bit) & 1}]
    }
    dict for {pin level} $fixed {
      set value($pin) $level
    }
    lappend table [expr "($expression) ? 1 : 0"]
  }
  return $table
}

proc permutations {items} {
  if {[llength $items] <= 1} {
    return [list $items]
  }
  set result {}
  foreach item $items {
    set rest [lsearch -all -inline -exact -not $items $item]
    foreach tail [permutations $rest] {
      lappend result [concat [list $item] $tail]
    }
  }
  return $result
}

# The table of a function of the given inputs, read through another order of its pins.
proc table_through {table inputs order} {
  set count [llength $inputs]
  set result {}
  for {set row 0} {$row < (1 << $count)} {incr row} {
    set source 0
    for {set bit 0} {$bit < $count} {incr bit} {
      set position [lsearch -exact $inputs [lindex $order $bit]]
      set source [expr {$source | ((($row >> $bit) & 1) << $position)}]
    }
    lappend result [lindex $table $source]
  }
  return $result
}

proc invert_table {table} {
  lmap level $table {expr {1 - $level}}
}

# the same table with the given inputs complemented
proc flip_inputs {table inputs flipped} {
  set mask 0
  foreach pin $flipped {
    set mask [expr {$mask | (1 << [lsearch -exact $inputs $pin])}]
  }
  set result {}
  for {set row 0} {$row < [llength $table]} {incr row} {
    lappend result [lindex $table [expr {$row ^ $mask}]]
  }
  return $result
}

proc drive_strength {name} {
  if {[regexp {_(\d+)$} $name -> drive]} {
    return $drive
  }
  return 1
}

# Combinational cells that the ECO may place: not banned and not on the platform's don't-use list.
proc legal_cells {banned} {
  set result {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set name [$master getName]
      if {$name in $banned || $name in $::env(DONT_USE_CELLS)} {
        continue
      }
      if {[cell_logic $name] ne ""} {
        lappend result $name
      }
    }
  }
  return [lsort -unique $result]
}

# A legal cell whose table, with its pins matched to the given inputs in some order, equals the
# target. The same drive strength as the reference cell comes first, then the smaller cell.
# Returns {cell pin_map output} with pin_map from the given inputs to the cell's pins.
proc find_cell {target inputs reference legal} {
  set found {}
  foreach name $legal {
    lassign [cell_logic $name] cell_inputs output table
    if {[llength $cell_inputs] != [llength $inputs]} {
      continue
    }
    foreach order [permutations $cell_inputs] {
      if {[table_through $table $cell_inputs $order] eq $target} {
        set pin_map {}
        foreach pin $inputs cell_pin $order {
          lappend pin_map $pin $cell_pin
        }
        set same [expr {$name eq $reference ? 0 : 1}]
        set distance [expr {abs([drive_strength $name] - [drive_strength $reference])}]
        set area [[[ord::get_db] findMaster $name] getWidth]
        lappend found [list $same $distance $area $name $pin_map $output]
        break
      }
    }
  }
  if {$found eq ""} {
    return {}
  }
  return [lrange [lindex [lsort -index 0 -integer [lsort -index 1 -integer [lsort -index 2 -integer $found]]] 0] 3 5]
}

# Replacement of a banned cell by one legal cell. Kinds: equal (one for one), tied (one input
# more, held at a constant by a tie cell) and complement (the output is inverted).
# Returns {kind cell pin_map output tie_pin tie_level}.
proc find_recipe {banned_cell legal} {
  lassign [cell_logic $banned_cell] inputs output table
  if {$inputs eq ""} {
    error "eco: $banned_cell has no combinational function in the Liberty"
  }
  set found [find_cell $table $inputs $banned_cell $legal]
  if {$found ne ""} {
    return [list equal {*}$found {} {}]
  }
  set options {}
  foreach name $legal {
    lassign [cell_logic $name] cell_inputs cell_output cell_table cell_function
    if {[llength $cell_inputs] != [llength $inputs] + 1} {
      continue
    }
    foreach tie_pin $cell_inputs {
      set rest [lsearch -all -inline -exact -not $cell_inputs $tie_pin]
      foreach level {0 1} {
        set tied [truth_table $cell_function $rest [list $tie_pin $level]]
        foreach order [permutations $rest] {
          if {[table_through $tied $rest $order] eq $table} {
            set pin_map {}
            foreach pin $inputs cell_pin $order {
              lappend pin_map $pin $cell_pin
            }
            lappend options [list [[[ord::get_db] findMaster $name] getWidth] tied $name $pin_map $cell_output $tie_pin $level]
            break
          }
        }
      }
    }
  }
  if {$options ne ""} {
    return [lrange [lindex [lsort -index 0 -integer $options] 0] 1 end]
  }
  set found [find_cell [invert_table $table] $inputs $banned_cell $legal]
  if {$found ne ""} {
    return [list complement {*}$found {} {}]
  }
  error "eco: no legal cell or pair replaces $banned_cell"
}

# The legal cell that gives a sink's function with some of its inputs complemented. Buffers and
# delay cells have none, since an inverter in their place would lose the delay of a hold fix.
proc find_twin {sink_cell flipped legal} {
  global twin_cache
  set key [list $sink_cell [lsort $flipped]]
  if {![info exists twin_cache($key)]} {
    set logic [cell_logic $sink_cell]
    if {$logic eq "" || [lindex $logic 2] eq {0 1}} {
      set twin_cache($key) {}
    } else {
      lassign $logic inputs output table
      set found [find_cell [flip_inputs $table $inputs $flipped] $inputs $sink_cell $legal]
      set twin_cache($key) [expr {$found eq "" ? {} : [list {*}$found $output]}]
    }
  }
  return $twin_cache($key)
}

# True if complementing the pin always complements the output, as for each input of an XOR.
proc pin_is_odd {cell pin} {
  lassign [cell_logic $cell] inputs output table
  expr {[flip_inputs $table $inputs [list $pin]] eq [invert_table $table]}
}

proc find_constant_cell {level} {
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set name [$master getName]
      if {$name in $::env(DONT_USE_CELLS) || [llength [get_lib_cells -quiet */$name]] == 0} {
        continue
      }
      foreach pin [get_lib_pins -quiet */$name/*] {
        if {[get_property $pin direction] eq "output" && [$pin function] eq $level} {
          return [list $name [get_property $pin name]]
        }
      }
    }
  }
  error "eco: no tie cell gives $level"
}
