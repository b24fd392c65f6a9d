# Counts, on a level's database (AMR_ODB), the SRAM inputs driven by a signal (not a tie cell) and
# the SRAM outputs whose net holds an antenna diode, and names each net without one. A report only:
# the strict GDS check (make gds_antennas) judges the antennas.
#   AMR_ODB=build/amr/results/6_final.odb openroad -no_splash -threads 1 -exit scripts/sram_diode_count.tcl
read_db $::env(AMR_ODB)
set counts [dict create input_with 0 input_without 0 tied 0 output_with 0 output_without 0]
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    if {[$iterm isInputSignal]} {
      set side input
    } elseif {[$iterm isOutputSignal]} {
      set side output
    } else {
      continue
    }
    set diodes 0
    set tie 0
    set loads {}
    foreach other [$net getITerms] {
      set master [[[$other getInst] getMaster] getName]
      if {[string match sg13g2_antenna* $master]} {
        incr diodes
      } elseif {[$other isOutputSignal] && [regexp {^sg13g2_tie} $master]} {
        set tie 1
      } elseif {[$other isInputSignal] && $other ne $iterm} {
        lappend loads $master
      }
    }
    if {$side eq "input" && $tie} {
      dict incr counts tied
    } elseif {$diodes > 0} {
      dict incr counts ${side}_with
    } else {
      dict incr counts ${side}_without
      puts "sram diodes: none on [$inst getName]/[[$iterm getMTerm] getName] ([$net getName], $side; other loads: [join $loads {, }])"
    }
  }
}
puts "sram diodes: inputs driven by a signal [expr {[dict get $counts input_with] + [dict get $counts input_without]}],\
  [dict get $counts input_with] with a diode on their net; tied inputs [dict get $counts tied];\
  outputs [expr {[dict get $counts output_with] + [dict get $counts output_without]}], [dict get $counts output_with] with a diode"
