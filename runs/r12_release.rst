r12: one clean rebuild of both levels, and release 1.0
=====================================================

Run r12 is one ``make signoff`` from a clean checkout of commit ad6d2da
with an empty build folder. It built the frozen design from the RTL to
GDS on 4 threads, signed it off, ran the project's checks on it, then ran
the ECO of the late kit update on that database, signed the ECO database
off and ran the same checks on it. The release bars (``signoff run
--release``) then ran on both databases of the run, and runs/signoff.csv
was recorded from the same databases by runs of its own with ``--record``
(sign-off refuses to record in a release run).

First try
---------

The first try (r12a) started from a clean checkout of commit 776e275. A
run of the ECO and its sign-off on a copy of r11's frozen database, made
beside it to find faults early, stopped every timing check at once:

.. code-block:: text

   ERROR slack        0 of 1 items passed, 0 s
           error run: corner slow_1p08V_125C: there is no file build/eco/rcx_eco_slow.rules

The per-corner extraction rules were made only by ``make eco_derive``,
which CI runs, and r11's checkout had them from an earlier CI run. Commit
ad6d2da makes them a prerequisite of eco_signoff. r12a had reached the
frozen sign-off, and was stopped. Its final netlist is the same as r11's
and r12's.

Frozen database
---------------

The frozen database of r12 is the same as that of r11: the final netlist
is identical, the layout picture is identical byte for byte, and every
sign-off figure is the same (setup +0.419218 ns, hold +0.007573 ns, 27,558
cells as placed). The thread count is pinned, so the flow repeats.

.. code-block:: text

   SIGNOFF PASS amr: 30 passed; not applicable: frozen, rebuilt, levels, faults
   check: floorplan and scan targets met
   scan_shift: PASS .../build/amr/results/6_final.odb
   PASS xcheck: 13 control outputs known for 598 cycles after release
   PASS reset_paths: .../build/amr/results/1_synth.v
   cells_as_placed 27558 (flops 5696, buffers and delay cells 10418, ties 2196), 89% of the estimate of 31000
   FAIL clocks func slow_1p08V_125C clk_acq: 5599 register pins, insertion 3.093 ns (2.889 to 3.311), skew 0.422 ns (at most 0.150)

ECO database
------------

The ECO applied both repairs that r11 had added in a fourth round (macro
input buffers and far clock sinks) in round 1, and round 1 was clean.
doc/eco.rst gives the changes and the figures before and after.

.. code-block:: text

   eco routed_1 slow: setup 0.194 ns, tns 0.000 ns, hold 0.108 ns
   eco routed_1 fast: setup 3.038 ns, tns 0.000 ns, hold 0.023 ns
   eco routed_1: 0 slew, 0 capacitance and 0 fanout violations
   eco routed_1: clean
   SIGNOFF PASS amr_eco: 31 passed; not applicable: rebuilt, levels, faults
   PASS banned: 0 instances
   PASS macros: 9 macros at their frozen place and orientation
   PASS pins: 431 ports with their frozen shapes
   check: floorplan and scan targets met
   scan_shift: PASS build/amr_eco/results/6_final.odb
   cells_as_placed 27827 (flops 5696, buffers and delay cells 10489, ties 2243), 90% of the estimate of 31000
   FAIL clocks func slow_1p08V_125C clk_acq: 5599 register pins, insertion 3.157 ns (2.956 to 3.424), skew 0.468 ns (at most 0.150)

.. list-table:: ECO of r11 and of r12
   :header-rows: 1

   * - Figure
     - r11 (four rounds, two commits)
     - r12 (one round)
   * - setup, slow corner
     - +0.226 ns
     - +0.233 ns
   * - hold, fast corner
     - +0.024 ns
     - +0.023 ns
   * - clock slew, typical corner
     - 83.9 ps
     - 87.5 ps
   * - changed instances
     - 868 (3.15%)
     - 861 (3.12%)
   * - nets rerouted by the ECO
     - 2,240
     - 2,226
   * - static IR drop, VDD
     - 0.251%
     - 0.251%

Release bars
------------

.. code-block:: text

   SIGNOFF PASS amr: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS amr_eco: 31 passed; not applicable: rebuilt, levels, faults

Both release runs read the databases of r12 in place, from a second
checkout of commit ad6d2da.

The release bars leave out the kit's extra DRC rules over 10,000 cells,
and the whole sign-off of the same run ran them and passed.

Run time
--------

.. list-table::
   :header-rows: 1

   * - Step
     - Time
   * - frozen flow, synthesis to GDS, 4 threads
     - 76 min
   * - frozen sign-off, 8 jobs
     - 34 min, most of it the DRC
   * - project checks on the frozen database
     - 3 min
   * - ECO, one round, 4 threads
     - 23 min (route 18 min)
   * - ECO sign-off and checks
     - 41 min (sign-off 36 min)
   * - release bars, 4 jobs each
     - 15 and 14 min

What failed or was not checked
------------------------------

The clock report fails on both databases, the three-attempt miss that
signoff/pending keeps. The kit's density rules did not run, since the
block carries no metal fill. The hand-off views were built from r12 by
``make handoff``.
