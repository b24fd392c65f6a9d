Integration
===========

The router is a long strip between the capture and trigger block on its
north side and the display and measurement engine on its south side. Its
long edges abut both neighbors. The core has an aspect ratio of 3.5:1, and
the die adds 7.68 um east and west and 7.56 um north and south to it. For
the estimated logic area the die is about 3,350 to 3,545 um wide and 970 to
1,025 um high (:doc:`plan` gives the derivation). The outline is fixed at
RTL freeze from the measured cell area. Macros block Metal1 to Metal4 over
eight 784.48 x 191.34 um banks along both long edges, and the block routes
signals on Metal2 to Metal5.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 10 42 24 24

   * - Edge
     - Ports
     - Place
     - Neighbor
   * - north
     - clk_acq, rst_acq_n, cap_valid, cap_data, cap_trigger,
       cap_trigger_phase
     - central gap between banks 1 and 2, clk_acq at the center
     - capture and trigger block
   * - south
     - rd0_*
     - west half of the central gap
     - display and measurement engine
   * - south
     - rd1_*
     - east half of the central gap
     - display and measurement engine
   * - west
     - clk_cfg, rst_cfg_n, axi_*, test_mode, scan_en, scan_in, scan_out
     - between banks 0 and 4
     - chip configuration bus, clock divider and test access

The functions of the ports are specified in :doc:`interface`. The pin
orders are kept in flow/pins/north.txt and flow/pins/south.txt, one for
each neighbor, and flow/pins/west.txt, and the flow places the pins from
them. ``make handoff`` copies them with the other views. Both neighbors must accept these
files, and the pins do not move after that, also not in the ECO. Pin
layers and positions are given in the LEF.

Inputs are timed with an sg13g2_buf_4 driver and outputs with a 10 fF
load. Port delays count from the mean clock arrival at the block's
registers.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay (max, min)
     - Output delay (max, min)
   * - cap_*
     - clk_acq
     - 3.4 ns, 0.1 ns
     -
   * - rd0_*, rd1_*
     - clk_acq
     - 3.0 ns, 0.1 ns
     - 3.0 ns, 0.0 ns
   * - axi_*
     - clk_cfg
     - 7.7 ns, 0.1 ns
     - 7.7 ns, 0.0 ns
   * - test_mode, scan_en, scan_in, scan_out
     - clk_acq (chain 7 on clk_cfg)
     - 3.4 ns, 0.1 ns
     - 3.0 ns, 0.0 ns

Clocks
------

clk_acq (117.5 MHz, 8.5106 ns) comes from the capture and trigger block.
clk_cfg (58.75 MHz, 17.0212 ns) is clk_acq divided by two outside the block.
Every rising edge of clk_cfg must coincide with a rising edge of clk_acq at
the block pins, and chip integration balances the arrivals at the two pins.
The arrival difference between clk_acq and clk_cfg at the block pins must
stay within 200 ps at every corner, in either direction. The block's SDC
adds this figure to the setup and hold uncertainty of every path between
the two clocks, so a difference within it is covered by the block's
sign-off. Both clocks must run whenever either reset is applied.

Resets
------

rst_acq_n resets the clk_acq domain and rst_cfg_n the clk_cfg domain. Both
are active low and may change at any time. Both edges pass through a
two-stage synchronizer inside the block, so the domain enters reset two or
three clock edges after the pin falls. Each must be held low for at least
12 clk_acq cycles (6 clk_cfg cycles) with both clocks running. The reset pins are
timed to the synchronizers with a maximum delay of 8.5 ns and no removal
check. A reset of one domain alone is allowed, and its effect is given in
:doc:`interface`. After release the domain accepts its first transfer at
the third or fourth edge of its clock.

Scan
----

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Function
   * - test_mode
     - 1
     - 1 in test, bypasses the reset synchronizers
   * - scan_en
     - 1
     - shift enable, also the test enable of the clock gates
   * - scan_in, scan_out
     - 8, 8
     - chains 0 to 6 on clk_acq, chain 7 on clk_cfg

In functional operation test_mode and scan_en are held at 0. In shift both
are 1, both clocks run at 40 ns (25 MHz), and rst_acq_n and rst_cfg_n must
be held high, because in test_mode the reset pins drive the flip-flops
directly. Only the shift mode is timed.

Power
-----

The supply nets are VDD and VSS. The block's supply pins are its TopMetal1
straps, which run north and south over the whole block. The chip feeds them
from its TopMetal2 straps, which run east and west, and the feed points are
where the two cross. TopMetal2 is left free over the whole block.

Static IR drop in the block is analyzed with chip TopMetal2 straps at a pitch
of 100 um for each of VDD and VSS. Its limit is 3% per rail, measured from
the feed points, and it is the share of the block alone. The drop of the
chip grid down to the feed points adds to it and must be budgeted by chip
integration.

Hand-off views
--------------

``make handoff`` builds these views in build/handoff from the final database, after ``make signoff`` has extracted its parasitics.

.. list-table::
   :header-rows: 1
   :widths: 15 50 35

   * - View
     - Content
     - Use
   * - GDS
     - full layout with the SRAM macros merged
     - chip assembly
   * - LEF
     - outline, pins and obstructions up to TopMetal1
     - chip floorplan and routing
   * - Liberty
     - timing model at the slow, typical and fast corners, each written in
       a session of its own
     - chip timing
   * - netlist
     - final Verilog netlist with scan chains, clock tree and macros
     - chip LVS and gate-level simulation
   * - SPEF
     - extracted parasitics for each corner
     - flat chip timing
   * - SDC
     - functional and shift constraints as signed off
     - chip timing budgets

The Liberty model does not show paths inside the block, among them the
transfers between clk_acq and clk_cfg. Flat chip timing reads the netlist
and the SPEF.

Late kit update
---------------

The late kit update bans sg13g2_xnor2_1 and sg13g2_a22oi_1 and raises wire
capacitance on Metal1 to Metal5 by 10%. It is taken by ECO on the frozen
routed database, which gives a second database, ``amr_eco``, signed off
against the same limits. Its outline, pins, pin order and macro positions
are those of the frozen database, so the LEF and the pin order files do not
change. Its GDS, netlist, SPEF and Liberty replace the frozen ones once the
chip moves to the updated kit.
