set design $::env(AMR_ODB)
set banned_list $::env(AMR_BANNED)
foreach path [list $design $banned_list] {
  if {![file readable $path]} {
    puts "FAIL banned: no file $path"
    exit 1
  }
}
set channel [open $banned_list]
set banned [lsearch -all -inline -not -exact [split [read $channel] \n] ""]
close $channel
if {[llength $banned] == 0} {
  puts "FAIL banned: $banned_list lists no cell"
  exit 1
}

# count by master, from the database or from a netlist's instance statements
set counts {}
set total 0
if {[file extension $design] eq ".odb"} {
  read_db $design
  foreach inst [[ord::get_db_block] getInsts] {
    dict incr counts [[$inst getMaster] getName]
    incr total
  }
} else {
  set channel [open $design]
  foreach line [split [read $channel] \n] {
    if {[regexp {^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\(} $line -> master]
        && $master ni {module input output inout wire assign}} {
      dict incr counts $master
      incr total
    }
  }
  close $channel
}
if {$total == 0} {
  puts "FAIL banned: no instance in $design"
  exit 1
}
puts "banned: $total instances in $design, banned cells [join $banned {, }]"

set found 0
set details {}
foreach cell $banned {
  if {[dict exists $counts $cell]} {
    incr found [dict get $counts $cell]
    lappend details "$cell [dict get $counts $cell]"
  }
}
if {$found} {
  puts "FAIL banned: $found instances ([join $details {, }])"
  exit 1
}
puts "PASS banned: 0 instances"
