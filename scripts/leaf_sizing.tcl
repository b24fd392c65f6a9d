# delay and slew of the leaf stages (clone of sg13g2_slgcp_1, leaf buffer, 1 to 8 registers) from the
# Liberty tables, for each corner and leaf buffer, with the wire capacitance raised as the late kit
# update raises it
set out $::env(AMR_OUT)
set corner $::env(AMR_CORNER)
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$corner.lib
set wire_per_register 0.002
set clone_wire 0.002
set input_slew 0.15
set scales {1.0 1.1}

file mkdir $out
set netlist [open $out/leaf.v w]
puts $netlist "module leaf (input clk, input enable, output \[7:0\] q);"
puts $netlist "  wire gated;"
puts $netlist "  wire leaf_clock;"
puts $netlist "  sg13g2_slgcp_1 clone (.CLK(clk), .GATE(enable), .SCE(enable), .GCLK(gated));"
puts $netlist "  LEAF leaf_buffer (.A(gated), .X(leaf_clock));"
for {set index 0} {$index < 8} {incr index} {
  puts $netlist "  sg13g2_sdfrbpq_1 register_$index (.CLK(leaf_clock), .D(enable), .SCD(enable), .SCE(enable), .RESET_B(enable), .Q(q\[$index\]));"
}
puts $netlist "endmodule"
close $netlist

puts [format "%-18s %-14s %5s %5s %9s %9s %9s %9s" corner leaf wire regs clone_ns leaf_ns total_ns slew_ps]
foreach leaf {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} {
  foreach scale $scales {
    set totals {}
    for {set registers 1} {$registers <= 8} {incr registers} {
      sta::clear_sta
      set text [read [set file [open $out/leaf.v]]]
      close $file
      set netlist [open $out/leaf_$leaf.v w]
      puts -nonewline $netlist [string map [list LEAF $leaf] $text]
      close $netlist
      read_verilog $out/leaf_$leaf.v
      link_design leaf
      # registers beyond the cluster's count are cut off the leaf net
      for {set index $registers} {$index < 8} {incr index} {
        disconnect_pin leaf_clock register_$index/CLK
      }
      create_clock -name clk -period 10 [get_ports clk]
      set_input_transition $input_slew [get_ports clk]
      set_load [expr {$clone_wire * $scale}] [get_nets gated]
      set_load [expr {$wire_per_register * $registers * $scale}] [get_nets leaf_clock]
      set_propagated_clock [all_clocks]
      # the latency report starts the search, without which a pin's arrival crashes the timer
      sta::redirect_string_begin
      report_clock_latency
      sta::redirect_string_end
      set clone [get_property [get_pins clone/GCLK] arrival_max_rise]
      set arrival [get_property [get_pins register_0/CLK] arrival_max_rise]
      set slew [get_property [get_pins register_0/CLK] slew_max_rise]
      lappend totals $arrival
      if {$registers == 1 || $registers == 8} {
        puts [format "%-18s %-14s %5.1f %5d %9.3f %9.3f %9.3f %9.1f" $corner $leaf $scale $registers \
          $clone [expr {$arrival - $clone}] $arrival [expr {$slew * 1000}]]
      }
    }
    puts [format "%-18s %-14s %5.1f spread 1 to 8 registers %.3f ns" $corner $leaf $scale \
      [expr {[tcl::mathfunc::max {*}$totals] - [tcl::mathfunc::min {*}$totals]}]]
  }
}
