r54 and r55: antenna diodes at the SRAM inputs and at the gates their outputs drive
===================================================================================

Commit 853c385 adds to the diodes of r53 (runs/r53_sram_diodes.rst) an
sg13g2_antennanp beside every gate that an SRAM output drives, placed
before global routing with the input diodes (flow/sram_diodes.tcl,
doc/plan.rst, Antennas). Commit 0f69443 mends the routed rounds
(flow/eco_routed.tcl), which r54 showed could not buffer a macro's bus
pin over its slew limit. Both runs used 8 threads. r53's build folder
was lost with its machine, so r54 started from an empty one.

r54
---

``make cts`` and then ``make signoff`` on the checkout of 853c385, in
an empty build folder. The diodes step at global routing printed:

.. code-block:: text

   sram diodes: 685 diodes at the inputs of 9 macros (42 in a region), 1865 tied inputs left without
   sram diodes: 576 diodes beside the gates that the macros' outputs drive (0 in a region)
   sram diodes: farthest diode 14.8 um from its pin (sram_antenna_638 at u_segment_table.u_sram.u_macro/A_DIN[45])
   sram diodes: farthest load diode 7.7 um from its gate's cell (sram_load_antenna_310 at wire22383)

The routed rounds (5_5) were not clean after round 3. In every round
u_bank_7's A_DIN[12] read 0.71 ns of slew against its 0.60 ns limit on
the rounds' slow extraction, and the rounds' repair printed
``net19529 over its limit is no instance pin, left``: it looked the pin
up only with its brackets escaped, which finds an instance name such as
``data[3]$_DFF_P_`` but not a macro's bus pin. The net is
place19530's, shared by the A_DIN[12] pins of u_bank_3 (north row, at
y = 795 um) and u_bank_7 (south row, at y = 199 um), and its route ran
east through the channel to x = 3,407 um and back (6_final.def):

.. code-block:: text

   - net19529 ( sram_antenna_579 A ) ( sram_antenna_271 A ) ( u_bank_7.u_sram.u_macro A_DIN[12] ) ( u_bank_3.u_sram.u_macro A_DIN[12] ) ( place19530 X )
     + ROUTED Metal2 ( 2740320 198770 0 ) ( * 204960 )
     NEW Metal3 ( 2775360 263340 ) ( 3228480 * )
     NEW Metal3 ( 3227040 457800 ) ( 3377760 * )
     NEW Metal2 ( 3407040 496860 ) ( * 602700 )
     NEW Metal3 ( 3243360 602700 ) ( 3407040 * )
     NEW Metal3 ( 2740320 766500 ) ( 3243360 * )
     ...

0.381 pF of wire on that net. The make signoff was stopped as its
frozen sign-off began. The strict GDS antenna check, run on a copy of
r54's frozen GDS, reported the same four gates as r55's (below).

r55
---

Commit 0f69443 on r54's build folder: its inputs up to the routed
repair (5_4_repair.odb) are those of 853c385, so ``make signoff``
started at the routed rounds. Round 0 printed:

.. code-block:: text

   eco round 0: net19529 over its limit at u_bank_7.u_sram.u_macro/A_DIN[12] gets long_net_0_0 beside the macro (with sram_antenna_579/A)

and the rounds were clean in round 3 (setup +0.582 ns and hold
+0.053 ns on the rounds' own extraction). After ``make final`` the steps
of ``make signoff`` were run side by side instead of one after another
(script outside the repository; the targets are those of make signoff),
with each level's ``signoff run`` given ``--record``, since r53 had
shown the ECO level's record check failing against r52's figures:

- ``signoff run signoff/amr.toml --record`` (6 threads), then make
  clock_report, clock_report_eco_rc, sram_clock_report and buffer_roles
- make gds_antennas ANTENNA_LEVEL=amr, check_floorplan, scan_shift,
  xcheck, reset_paths, cells and picture on the frozen database
- make eco and the update's extraction rules, ``signoff run
  signoff/amr_eco.toml --record`` (8 threads), make eco_check_banned,
  eco_check_macros, eco_checks and gds_antennas ANTENNA_LEVEL=amr_eco
- make gds_antennas_no_diodes on the frozen GDS

Results
-------

.. code-block:: text

   SIGNOFF PASS amr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS amr_eco: 30 passed; not applicable: rebuilt, levels, faults, record
   PASS banned: 0 instances
   PASS macros: 9 macros at their frozen place and orientation
   PASS eco clock cells: 2658 clock cells, none changed
   FAIL utilization: 52.8% at placement, target 52%      (make check_floorplan; listed)
   amr: gds antennas: 4 gates break the kit's antenna rules
   amr_eco: gds antennas: 4 gates break the kit's antenna rules

check_floorplan fails the utilization alone on both databases. Every
other own check passed: scan shift through all 8 chains and the
four-state check on both databases, the reset paths, make cells,
clock_report on both databases, clock_report_eco_rc, sram_clock_report
and buffer_roles.

.. list-table::
   :header-rows: 1

   * - Figure
     - r55 frozen (amr)
     - r55 ECO (amr_eco)
     - r52 frozen / ECO
   * - setup, slow
     - +0.622 ns (u_bank_0 A_DOUT[3] to read_data[3])
     - +0.285 ns (g_client[1].u_merger read_index[0] to out_data[21])
     - +0.581 / +0.322 ns
   * - hold, slow / typical / fast
     - +0.135 / +0.101 / +0.053 ns
     - +0.135 / +0.105 / +0.064 ns
     - +0.147 / +0.109 / +0.054, +0.148 / +0.105 / +0.053 ns
   * - shift setup, slow
     - +25.258 ns
     - +24.956 ns
     - +25.310 / +24.999 ns
   * - workload power, clock power
     - 58.48 mW, 15.26 mW
     - 59.62 mW, 15.50 mW
     - 58.45, 15.25 / 59.57, 15.49 mW
   * - static IR drop, VDD / VSS
     - 0.201% (2.41 mV) / 0.115%
     - 0.208% (2.50 mV) / 0.119%
     - 0.204% / 0.116%, 0.212% / 0.121%
   * - worst signal slew, slow
     - u_bank_1 A_DIN[48], 0.433 ns (limit 0.595)
     - u_bank_7 A_ADDR[8], 0.468 ns
     - u_bank_7 A_DIN[12], 0.424 / 0.464 ns
   * - clock slew at clock pins, typical; port skew
     - 79.6 ps; 0.035 ns
     - 83.9 ps; 0.044 ns
     - 79.8 / 82.0 ps; 0.036 / 0.035 ns
   * - clk_acq register skew, slow / typical / fast (make clock_report)
     - 0.128 / 0.082 / 0.071 ns; clk_cfg 0.052 ns
     - 0.131 / 0.086 / 0.081 ns; clk_cfg 0.056 ns
     - 0.134 / 0.096 / 0.076 ns, 0.134 ns slow
   * - clock-network slew, slow / typical / fast
     - 0.125 ns (clock_leaf_561/A) / 0.092 / 0.082 ns
     - 0.130 ns (g_client[1].u_splitter.held_row_step[8]$_DFF_P_/CLK) / 0.098 / 0.087 ns
     - 0.124 ns, 0.127 ns slow
   * - clock insertion, slow; leaf spread slow / typical / fast
     - 2.428 ns (2.353 to 2.481), clk_cfg 2.710 ns; 0.151 / 0.092 / 0.059 ns
     - 2.472 ns (2.401 to 2.532), clk_cfg 2.744 ns; 0.156 / 0.095 / 0.060 ns
     - 2.391 / 2.434 ns; 0.103 / 0.107 ns slow
   * - +10% rules (make clock_report_eco_rc)
     - skew 0.131 ns, slew 0.129 ns at g_client[1].u_merger.g_entry[9].data[30]$_DFF_P_/CLK, no pin over 0.135 ns
     -
     - skew 0.134 ns, slew 0.127 ns
   * - SRAM clocks, slow (make sram_clock_report)
     - pins 2.077 to 2.329 ns at 0.056 to 0.111 ns of slew; from a macro setup +0.622 ns (u_bank_0), into one hold +0.166 ns (u_bank_5)
     -
     - 2.042 to 2.291 ns; +0.694, +0.189 ns
   * - cells as placed (make cells); buffers and delay cells (make buffer_roles)
     - 27,405; 8,606 (382 hold, 29 trim, 1,054 leaf, 5,620 from global placement)
     - 27,627; 8,616
     - 27,386 / 27,605; 8,583
   * - changed instances
     -
     - 222 added, 0 removed, 661 resized, 3.22% of 27,381
     - 219, 0, 657, 3.20%
   * - gds antennas (make gds_antennas)
     - 4 gates on 2 nets, ratio 200.0 and 200.1 against 200 (miss)
     - the same 4 gates (miss)
     - not run

The late kit update replaced 368 sg13g2_a22oi_1 and 233 sg13g2_xnor2_1
and was clean after one repair round. Its own extraction read setup at
+0.398 ns on the frozen database under the update's rules, +0.402 ns
after the replacement and +0.285 ns after the route (eco_0_frozen.log
to eco_3_routed_1.log); sign-off reads +0.285 ns, within 0.17 ns of
r52's recorded +0.322 ns, where r53's ECO database read +0.070 ns.

The frozen level's worst setup path is now an SRAM read,
u_bank_0's A_DOUT[3] to read_data[3], whose register has the new
diode on its D net; r53's worst, g_client[1].u_merger's read_index[4]
to out_last, no longer binds.

Antennas in the GDS
-------------------

No gate inside an SRAM is reported on either level, and no gate on a net
that an SRAM drives. In the frozen database 684 of the 685 driven SRAM
inputs and 557 of the 576 SRAM outputs have a diode on their own net
(scripts/sram_diode_count.tcl on 6_final.odb; the same on the ECO
database):
u_bank_2's A_DIN[21] is driven by hold_delay_0_0, which round 0 put on
the pin alone, and 19 outputs drive an sg13g2_buf_4 (named wire*, a
long-wire buffer of repair_design) inserted ahead of the register after
the diodes were placed, whose diode stayed with the register. None of those 20 nets is reported. On the frozen GDS the strict check reports four
gates of two standard cells, at the limit:

.. code-block:: text

   amr: gds antenna: Ant.b_Metal3 ratio 200.0: gate at (1321.675, 239.36) in g_client\[0\].u_merger.out_data\[18\]$_DFF_P_, nearest input g_client\[0\].u_merger.out_data\[18\]$_DFF_P_/D (net _02285_, 1.1 um away)
   amr: gds antenna: Ant.b_Metal3 ratio 200.0: gate at (1321.935, 240.96) in g_client\[0\].u_merger.out_data\[18\]$_DFF_P_, nearest input g_client\[0\].u_merger.out_data\[18\]$_DFF_P_/SCD (net bank_data\[355\], 0.6 um away)
   amr: gds antenna: Ant.b_Metal4 ratio 200.1: gate at (513.2850000000001, 503.76) in g_client\[0\].u_merger.g_entry\[5\].u_data_gate.u_cell, nearest input g_client\[0\].u_merger.g_entry\[5\].u_data_gate.u_cell/GATE (net net21998, 0.7 um away)
   amr: gds antenna: Ant.b_Metal4 ratio 200.1: gate at (513.2850000000001, 505.46500000000003) in g_client\[0\].u_merger.g_entry\[5\].u_data_gate.u_cell, nearest input g_client\[0\].u_merger.g_entry\[5\].u_data_gate.u_cell/GATE (net net21998, 1.1 um away)

(the naming script gives each gate the nearest input pin; the two
markers in out_data[18] carry the same metal figures, which makes them
gates of one net, read here as its D net _02285_). ``check_antennas -net -verbose``
on the frozen database reads the same two nets just inside the limit:
_02285_ at a cumulative ratio of 199.05 on Metal3 and net21998 at the
clock gate's GATE pin at 198.92 on Metal4, against 200, so no stage of
the flow repairs them. ``repair_antennas -ratio_margin 10``, run on
r55's routed database (5_route.odb) after read_db, reported no antenna
violation and added no diode (scripts/antenna_margin_probe.tcl, a probe
that writes nothing back). The GDS reads these two about one unit higher: it
counts the cells' own Metal1 at the pins (1.0 and 1.2), where OpenROAD's
figures hold 0.0 and 0.01, and the other layers agree within 0.1. This is a
miss of make gds_antennas at the kit's ratio of 200; it is listed in
signoff/pending and the README.

The ECO database's GDS reports the same four gates at the same ratios:
the update left both nets as they were.

The check without the diodes
----------------------------

``make gds_antennas_no_diodes`` copies the frozen GDS with the Activ
shapes of sg13g2_antennanp cleared (tests/cases/antenna_strip.py), so that
no antenna diode protects anything, the flow's SRAM diodes and
repair_antennas' alike, and runs the same check:

.. code-block:: text

   gds_antennas: 170 gates inside the SRAMs and 214 others reported without the diodes' diffusion
   gds antenna: Ant.b_Metal3 ratio 679.0: gate at (2841.04, 193.33) in u_bank_7.u_sram.u_macro, nearest input u_bank_7.u_sram.u_macro/A_DIN[21] (net net22693, 5.9 um away)

With the diodes the same layout reads four gates, none inside an SRAM,
so the input diodes carry nets that would otherwise break the rule at
ratios up to 679. No gate of a register that an SRAM output drives is
among the 214 others: on this route the output nets hold without their
diodes, which are there since a changed route moves faults from net to
net.
