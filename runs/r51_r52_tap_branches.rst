r51 and r52: tap tree branches across the segment table
========================================================

Run r50 laid out the RTL of the readout-rate and clk_acq reset mends and
missed the clk_acq register skew: 0.174 ns at the slow corner on the
frozen database, 0.189 ns on its ECO database and 0.188 ns with the late
kit update's +10% rules, where six clock pins read over 0.135 ns. make
skew_parts put both ends under clock_tap_6, whose clock gates spread
0.088 ns against 0.028 to 0.062 ns in the other taps.

Cause
-----

The segment table (2602 to 3386 um in x, 500 to 565 um in y) stands in
the channel across the middle of clock_tap_6's and clock_tap_7's halves,
and it blocks the vertical routing layers. Every tap tree net from a
buffer below it to loads above it is routed round its west end. The tree
builder balances on placement estimates, which do not see the detour.
On r50's routed tree (sign-off extraction, slow corner):

.. code-block:: text

   clknet_1_1_0_clock_tap_6_net   wire 88.6 fF   loads at y = 593 and 605 um, driver at y = 491 um
   clknet_1_0_0_clock_tap_6_net   wire 23.9 fF   its twin below the table
   level 2 of clock_tap_6: gates of the north half 2.047 to 2.069 ns, of the south half from 1.993 ns
   near slew func slow_1p08V_125C clk_acq: 0.142 ns at clock_clone_820/CLK, net clknet_5_6__leaf_clock_tap_6_net
     of 8 pins, 121 x 212 um, driven by clkbuf_5_6__f_clock_tap_6_net/X (sg13g2_buf_16)   (+10% rules)

clkbuf_5_6__f_clock_tap_6_net stood at y = 491 um, below the table, and
its seven gates at 616 to 703 um above it, 181 um from their centre.

Fix
---

Two steps in flow/clock_branches.tcl (commit 92d6b5f):

- At the tree stage every tree buffer whose loads all lie across a macro
  from it is moved to its loads' centre and legalized, from the leaves
  up. On r50's and r51's trees this moves clkbuf_5_6, clkbuf_5_4,
  clkbuf_3_1_0 and clkbuf_1_1_0 of clock_tap_6 and clkbuf_1_1_0 of
  clock_tap_7.
- On the routed tree, ahead of the leaf choice in the routed repair and
  again in the first routed round, a tap whose gates spread over
  0.030 ns is balanced by giving tree buffers of early branches
  sg13g2_buf_8 or sg13g2_buf_4, one swap at a time.

.. code-block:: text

   branch balance (routed): clock_tap_6, 155 gates spread 0.093 to 0.048 ns, 6 swaps
   branch balance (routed): clock_tap_7, 40 gates spread 0.035 to 0.021 ns, 2 swaps
   branch balance (eco round 0): clock_tap_6, 155 gates spread 0.054 to 0.054 ns, 0 swaps

Run r51 then met the register skew and brought out a third cause. The
routed repair routes every net again, and its congestion passes (19
extra iterations, overflow at the segment table's west end) took
clock_trunk_east_net 160 um south of the channel on Metal2: 1,178 um of
wire over 812 um of pins, where 5_3_fillcell.odb had 885 um. Its wire
capacitance rose from 118 fF (r50) to 149 fF, and clock_column_2/A read
0.149 ns of slew at the slow corner, 0.160 ns with the +10% rules. Routed
again alone and incrementally on r51's final route, the net took 833 um
with no DRC marker. Commit 666aa46 makes that a step of the routed repair
for every trunk or column net over 1.15 times the half perimeter of its
pins plus 20 um, and a violation of the routed rounds.

Runs
----

Every run used 8 threads.

- r51: `make signoff` on a clean checkout of 92d6b5f with an empty
  build folder, through both levels and the project's checks.
- r52: `make signoff` on a clean checkout of 666aa46, whose stages up to
  5_3_fillcell.odb take no input that differs from 92d6b5f's, so the
  build folder started with r51's databases of those stages (copied,
  then touched in stage order), and make ran the routed repair onward.

In r52 the routed repair found the same detour and routed the net again:

.. code-block:: text

   trunk detour: clock_trunk_east_net routed 1181 um over 812 um of pins
   trunk detours: 1 routed again, 0 left
   eco round 0: setup 0 hold 1 slew 0 capacitance 3 fanout 0 leaf_slew 21 trunk_detour 0
   eco round 2: setup 0 hold 1 slew 0 capacitance 0 fanout 0 leaf_slew 1 trunk_detour 0
   eco: clean in round 3

r51's routed rounds ended with one leaf at the rounds' own slew limit
(clock_leaf_408, 0.125 ns at 1.05 times the capacitance, "eco: not clean
after round 3"); r52's were clean in round 3. The routed retrims of r52
left clock_tap_6 0.023 ns early against the mean of all registers, so its
register skew is 0.031 ns above r51's, while its clock slew is within the
limits that r51 missed.

Results
-------

make signoff's sign-off and own checks, slow corner unless named. "+10%"
is make clock_report_eco_rc on the frozen tree.

.. list-table::
   :header-rows: 1

   * - Figure
     - r50
     - r51
     - r52
   * - register skew, frozen (typical, fast)
     - 0.174 (0.122, 0.088)
     - 0.103 (0.073, 0.070)
     - 0.134 (0.096, 0.076)
   * - register skew, ECO database
     - 0.189
     - 0.109
     - 0.134
   * - register skew, +10%
     - 0.188
     - 0.110
     - 0.134
   * - worst clock-network slew, frozen
     - 0.133 (clock_clone_820/CLK)
     - 0.149 (clock_column_2/A)
     - 0.124 (clock_leaf_840/A)
   * - worst clock-network slew, +10%
     - 0.142, 6 pins over 0.135
     - 0.160, 1 pin over
     - 0.127, none over
   * - largest gate spread in a tap
     - 0.088 (clock_tap_6)
     - 0.055 (clock_tap_6)
     - 0.054 (clock_tap_6)
   * - setup, frozen / ECO
     - +0.688 / +0.357
     - +0.613 / +0.374
     - +0.581 / +0.322
   * - hold fast, frozen / ECO
     - +0.056 / +0.063
     - +0.050 / +0.057
     - +0.054 / +0.053
   * - power, frozen (clock power)
     - 58.72 mW (15.56)
     - 58.46 mW (15.26)
     - 58.45 mW (15.25)
   * - cells as placed, frozen / ECO
     - 27,381 / 27,602
     - 27,388 / 27,607
     - 27,386 / 27,605
   * - sign-off
     - PASS, PASS
     - PASS (30), PASS (31)
     - PASS (30), PASS (31)

r51's ECO database was read by make clock_report at 0.161 ns of slew at
clock_column_2/A against 0.150 ns, the same trunk detour.

.. code-block:: text

   PASS clocks func slow_1p08V_125C clk_acq: 5703 register pins, insertion 2.391 ns (2.311 to 2.445), skew 0.134 ns (at most 0.145), 9 SRAM clock pins 2.042 to 2.291 ns
   PASS slew func slow_1p08V_125C clk_acq: 10727 pins, worst 0.127 ns at g_client[1].u_merger.g_entry[12].data[46]$_DFF_P_/CLK (at most 0.135)
   SIGNOFF PASS amr: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS amr_eco: 31 passed; not applicable: rebuilt, levels, faults
   FAIL utilization: 52.8% at placement, target 52%

Not run or not met
------------------

- make check_floorplan fails on both databases at 52.8% starting
  utilization (signoff/pending), so make signoff exits with that failure;
  every other step of it passed in r52.
- clock_tap_6 stands 0.023 ns early after the routed retrims in r52, which
  costs about 0.03 ns of the skew that r51 reached; the retrims were not
  looked at further.
- r51's make signoff failed on the clock slew at clock_column_2/A (make
  clock_report on the ECO database, make clock_report_eco_rc) besides
  the utilization.
- `signoff run --release` was not run.
