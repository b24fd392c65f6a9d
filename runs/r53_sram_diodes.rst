r53: antenna diodes at the SRAM inputs
======================================

The flow's check_antennas judges a net from its routed metal and the
cells' LEF, and on r52's databases it passed a net into an SRAM input that
the GDS, with the macro's own wire behind the pin, read at 247 against
200. Commit 2ccf84b puts an sg13g2_antennanp beside every
SRAM input that a signal drives before global routing
(flow/sram_diodes.tcl), and adds ``make gds_antennas``, which reads each
level's final GDS, the SRAMs' layouts included, with the kit's antenna
deck made strict: a diode or driver counts only from the metal that joins
it (doc/plan.rst, Antennas).

Run
---

The build folder was empty at the start. ``make cts`` ran on the checkout
of 656b98c, whose inputs up to the tree stage are those of 2ccf84b, and
``make signoff`` of 2ccf84b then ran from global routing on, in the same
build folder, at 8 threads. The diodes step at global routing printed:

.. code-block:: text

   sram diodes: 685 diodes at the inputs of 9 macros (42 in a region), 1865 tied inputs left without
   sram diodes: farthest diode 14.8 um from its pin (sram_antenna_638 at u_segment_table.u_sram.u_macro/A_DIN[45])

The routed rounds were clean in round 3 (rounds 0 to 2 repaired and
routed again), as in earlier runs.

Results (make signoff)
----------------------

.. code-block:: text

   SIGNOFF PASS amr: 30 passed; not applicable: frozen, rebuilt, levels, faults
   amr: gds antennas: no gate breaks the kit's antenna rules (29 rules read)
   SIGNOFF FAIL amr_eco (not signed off): 30 passed; failed: record; not applicable: rebuilt, levels, faults
           fail setup_slack_ns: 0.069566, recorded as 0.32185 (within 0.17)
   amr_eco: gds antennas: no gate breaks the kit's antenna rules (29 rules read)
   PASS eco clock cells: 2658 clock cells, none changed
   FAIL utilization: 52.8% at placement, target 52%      (make check_floorplan, both databases; listed)

Every other own check of make signoff passed on both databases: scan
shift, the four-state check, the reset paths, make cells (27,379 frozen,
27,598 ECO), make clock_report and make clock_report_eco_rc.

The ECO level's only failure was the record check: its setup slack,
+0.070 ns, lies more than 0.17 ns from r52's recorded +0.322 ns. Both
levels were then started again whole with ``signoff run --record``; the
machine was shut down before they ended, so they gave no result,
runs/signoff.csv was not written from r53, and r53's build folder was
lost with the machine. Run r54 (runs/r54_sram_diodes.rst) took the flow
again from an empty build folder, with diodes at the gates that the SRAM
outputs drive as well.

.. list-table::
   :header-rows: 1

   * - Figure
     - r53 frozen (amr)
     - r53 ECO (amr_eco)
     - r52 frozen / ECO
   * - setup, slow
     - +0.452 ns
     - +0.070 ns
     - +0.581 / +0.322 ns
   * - hold, slow / typical / fast
     - +0.148 / +0.111 / +0.065 ns
     - +0.149 / +0.112 / +0.074 ns
     - +0.147 / +0.109 / +0.054, +0.148 / +0.105 / +0.053 ns
   * - workload power, clock power
     - 58.54 mW, 15.35 mW
     - 59.67 mW, 15.59 mW
     - 58.45, 15.25 / 59.57, 15.49 mW
   * - static IR drop, VDD / VSS
     - 0.206% / 0.115%
     - 0.213% / 0.120%
     - 0.204% / 0.116%, 0.212% / 0.121%
   * - clk_acq register skew, slow / typical / fast (make clock_report)
     - 0.105 / 0.073 / 0.054 ns
     - 0.112 / 0.078 / 0.055 ns
     - 0.134 / 0.096 / 0.076 ns, 0.134 ns slow
   * - worst clock-network slew, slow
     - 0.124 ns (clock_leaf_202/A)
     - 0.130 ns
     - 0.124 ns, 0.127 ns
   * - +10% rules (make clock_report_eco_rc)
     - skew 0.114 ns, slew 0.129 ns, no pin over 0.135 ns
     -
     - skew 0.134 ns, slew 0.127 ns
   * - cells as placed (make cells)
     - 27,379
     - 27,598
     - 27,386 / 27,605
   * - changed instances
     -
     - 219 added, 0 removed, 657 resized, 3.20% of 27,381
     - 219, 0, 657, 3.20%
   * - gds antennas
     - none
     - none
     - not run

Both levels' worst setup path is the same: g_client[1].u_merger's
read_index[4] to out_last. The ECO's own extraction read it at +0.053 ns
on the frozen database with the late kit update's rules, +0.146 ns after
the replacement and +0.070 ns after its route (eco_0_frozen.log to
eco_3_routed_1.log). It met, with 0.25 ns less than r52's ECO
database.

The strict deck took about 8 minutes on each level's GDS (4 threads
asked, one used for most of the run), beside the sign-off.

The check without the diodes
----------------------------

``make gds_antennas_no_diodes`` copies the frozen GDS with the Activ
shapes of sg13g2_antennanp cleared (tests/cases/antenna_strip.py), so that
no antenna diode protects anything, the flow's SRAM diodes and
repair_antennas' alike, and runs the same check:

.. code-block:: text

   gds antennas: 357 gates break the kit's antenna rules
   gds_antennas: 170 gates inside the SRAMs and 187 others reported without the diodes' diffusion
   gds antenna: Ant.b_Metal3 ratio 724.0: gate at (2762.36, 193.33) in u_bank_7.u_sram.u_macro, nearest input u_bank_7.u_sram.u_macro/A_DIN[14] (net net22683, 5.9 um away)
   gds antenna: Ant.b_Metal4 ratio 432.2: gate at (1025.405, 231.60000000000002) in place19515, nearest input place19515/A (net net19518, 0.8 um away)

170 of the 357 gates lie inside the SRAMs (nearest inputs: 158 A_DIN, 4
A_CLK, 2 each of A_ADDR, A_MEN, A_WEN and A_BIST_ADDR, the last two by
proximity only); the others are standard-cell gates that repair_antennas
protects. The same layout with its diodes reads none, so the check reads
the SRAMs' layouts, and the diodes carry the nets that the kit's rule
would otherwise break, at ratios up to 724.
