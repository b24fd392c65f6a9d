r28 to r42: the clk_acq register skew at its causes (release 1.3 work)
======================================================================

Release 1.2 (run r27) reads 0.150 ns of clk_acq register skew at the slow
corner on the frozen database, 0.155 ns on the ECO database and 0.159 ns
with the late kit update's 10% more capacitance, against the plan's
145 ps for release 1.3. make skew_parts reads r27's skew in three parts
(runs/r27_skew_parts.txt): the taps' mean arrivals spread 0.057 ns, with
the untrimmed clock_tap_4 the earliest at -0.032 ns against the mean; the
clock gate (clone) arrivals inside one tap spread up to 0.085 ns
(clock_tap_7) and 0.075 ns (clock_tap_6); and the leaf stage, from a
gate's clock pin to its registers, spreads 0.116 ns (0.291 to 0.407 ns),
with 139 gates more than 10 um from their leaf buffer in the final
database (clock_clone_608 the farthest, 35.8 um). The earliest register
(g_client[0].u_splitter.slot_0_address[4], under clock_tap_4) is early
mostly by its light leaf cluster, the latest
(g_client[1].u_merger.g_entry[0].data[24], under clock_tap_3) late mostly
by its heavy one.

The three changes of release 1.3 (doc/plan.rst, Clocking) answer the
three parts:

- Taps: every tap, clock_tap_4 included, gets a trim chain of the same
  depth, built at the tree stage to one common target, and the chain's
  masters are chosen again on the routed tree (flow/clock_chain.tcl,
  flow/clock_trim.tcl, flow/clock_retrim.tcl).
- Gate pairing: every gate is put on the site beside its leaf buffer,
  held before legalization, after the tree, after the leaf choice and
  after the repair, and the clock cells stay held through global routing
  (flow/clock_pairs.tcl, flow/pre_global_route.tcl,
  flow/post_global_route.tcl).
- Leaf choice: each leaf master is chosen from the computed delay from
  the gate's clock pin to its registers with every master in place, so
  that each tap's clusters fall into the narrowest window; a cluster that
  no master brings below the window's top is split, with a bottom buffer
  added to its tap tree where the net is full; the slew at the gate's
  output and at every register is a hard limit; and the masters are
  chosen again on the routed tree (flow/clock_leaf_choice.tcl).

r28 and r30 restarted from the placed database of release 1.2 (run r27;
the build inputs up to the placement did not change) on the machine of
release 1.2; that machine was replaced before r30 finished, and its build
folders went with it. r31 ran the whole flow from a clean checkout on the
second machine, and r32 to r36 restarted from r31's or r32's stages. That
machine was replaced in turn before r32 to r36 had finished and before any
of their tool lines or r31's had been committed: the figures given here
for r28 to r36 are those read from their reports while they ran, and no
tool line of theirs is kept. r37 and r38 ran the whole flow from clean
checkouts on the third machine, side by side, and r39 to r42 restarted
from their stages as each names; the tool lines of r37 to r42 are in
runs/r37_r42_reports.txt (written by runs/r37_r42_excerpt.sh). Every run
uses 8 threads. The figures of a finished run are from sign-off's
parasitics, slack, power and ir checks (``signoff run signoff/amr.toml
--only parasitics,slack,power,ir``, SIGNOFF PARTIAL: the other checks did
not run), make clock_report, make clock_report_eco_rc, make skew_parts,
make sram_clock_report, make cells and make buffer_roles on its frozen
database, and for the ECO level (r37 and r40) make eco, sign-off's
frozen, size, structure, bench, parasitics, slack, power and goals checks
on the ECO database (``--only``; the goals check failed on r37 and r40
for want of the die area figure, which one of the checks that did not
run measures, while its changed-instance goal passed), make
clock_report, make sram_clock_report and make skew_parts there and make
eco_clock_cells. No run here had a whole sign-off.

r28: chains of buffers and delay cells (attempt 1, stopped)
-----------------------------------------------------------

Build: the first form of the three changes, with trim chains of three
cells of sg13g2_buf_1, sg13g2_buf_2, sg13g2_buf_4 and
sg13g2_dlygate4sd1_1 on every tap. The run was stopped during the
repair stage's second routing, once the routed figures below were read;
its build folder was lost with the machine, and the figures are those
read then.

At the tree stage the leaf choice split 48 clusters and added 5 bottom
buffers, and chose sg13g2_buf_2 for 9 leaves, sg13g2_buf_4 for 598 and
sg13g2_buf_8 for 464; no gate was left more than 10 um from its leaf.

On the routed tree (the flow's own extraction at the slow corner, ahead
of the trims set again):

- register skew 0.156 ns, mean insertion about 2.54 ns, above the
  2.5 ns budget: each tap's chain had to reach the latest tap's floor,
  and the smallest buffer stage costs about 0.13 ns at a tap's input;
- tap means 2.511 to 2.571 ns; set again on the routed tree, 2.526 to
  2.561 ns, since a chain of three buffers moves only in steps of a few
  tens of ps;
- clock gate arrivals inside clock_tap_7 spread 0.086 ns (2.165 to
  2.249 ns at the gate's clock pin), all of the late ones under one
  branch of the tap tree, clknet_2_2_0_clock_tap_7_net, which carries
  128 fF; clock_tap_6 0.067 ns;
- leaf stage 0.299 to 0.383 ns (0.084 ns, against r27's 0.116 ns).

Cause of the miss: insertion above budget, and the chains' coarse steps
left 0.035 ns between the taps' means. The tap tree's branch imbalance
(clock_tap_6, clock_tap_7) lies in the part of the tree that release 1.3
keeps, and only the leaf choice can answer it.

r29 (stopped at the tree stage) tried chains of three buffers with more
masters; its mean insertion estimate stayed about 2.52 ns, and it was
stopped before routing.

r30 and r31: chains of four cells with inverter pairs (attempt 2)
-----------------------------------------------------------------

Build: commit 367d6ad. Each chain has four cells: the head of
sg13g2_inv_1, sg13g2_inv_2, sg13g2_buf_1, sg13g2_buf_2, sg13g2_buf_4 and
sg13g2_dlygate4sd1_1 to sg13g2_dlygate4sd3_1, the middle adding
sg13g2_inv_4 and sg13g2_buf_8, and the cell that drives the tap one of
sg13g2_inv_4, sg13g2_inv_8, sg13g2_buf_4, sg13g2_buf_8 and
sg13g2_buf_16, with an even count of inverters. All chains are set to one
common target, the slowest tap's fastest chain plus 0.02 ns
(AMR_TRIM_ROOM), so that the routed retrim can move every tap in either
direction. Leaf slew limit 0.115 ns at the tree stage (placement
estimate), 0.125 ns on the routed tree.

r30 reached detailed routing; at the tree stage the chains put the taps
at 2.611 to 2.618 ns before the repair, the estimated register skew was
0.131 ns (r27's tree stage: 0.142 ns), the leaf stage 0.302 to 0.396 ns,
with 8 delay-cell leaves, and clk_cfg was trimmed to 2.673 ns. Its build
folder was lost with the machine before it finished. r31 is the same
build inputs run in full from a clean checkout on the new machine.

r31 (commit 367d6ad, the whole flow from a clean checkout): 118 min from
synthesis to the final database on 8 threads, the tree stage 24 min of
it (the flow's log times). Its tree stage repeats r30's figure for
figure.

.. list-table:: r31 against r27, frozen database, slow corner unless named
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - r27 (release 1.2)
     - r31
   * - clk_acq register skew, slow / typical / fast
     - 0.150 / 0.094 / 0.066 ns
     - 0.149 (miss) / 0.095 / 0.066 ns
   * - the same with the +10% rules, slow
     - 0.159 ns
     - 0.163 ns (miss)
   * - insertion, slow (mean)
     - 2.142 ns
     - 2.353 ns
   * - taps' means (part 1)
     - 2.109 to 2.166 ns (0.057)
     - 2.345 to 2.363 ns (0.018)
   * - clock gate arrivals inside one tap (part 2), largest
     - 0.085 ns (clock_tap_7)
     - 0.077 ns (clock_tap_7), 0.071 ns (clock_tap_6)
   * - leaf stage (part 3)
     - 0.291 to 0.407 ns (0.116)
     - 0.299 to 0.398 ns (0.099)
   * - widest tap window (earliest to latest register of one tap)
     - 0.134 ns (clock_tap_6)
     - 0.119 ns (clock_tap_6), 0.104 ns (clock_tap_7), 0.101 ns
       (clock_tap_4)
   * - gates more than 10 um from their leaf, final database
     - 139, farthest 35.8 um
     - 2, farthest 14.3 um
   * - leaf masters
     - sg13g2_buf_8 1,008
     - sg13g2_buf_2 25, sg13g2_buf_4 671, sg13g2_buf_8 350,
       sg13g2_dlygate4sd1_1 10 (clk_acq)
   * - worst clock-network slew, slow, frozen / +10% rules
     - 0.133 / 0.139 ns
     - 0.138 / 0.147 ns (miss: 44 pins over 0.135 ns), at
       g_client[1].u_merger.g_entry[17].data[33]
   * - cells as placed / buffers and delay cells / hold buffers
     - 26,170 / 8,192 / 334
     - 26,338 (+0.64%) / 8,298 (+1.29%, over the 1% budget) / 366
       (+9.6%)
   * - setup / hold, worst over corners and modes
     - +0.487 / +0.051 ns
     - +0.458 / +0.058 ns
   * - power / clock power
     - 52.158 / 15.075 mW
     - 51.999 / 14.978 mW
   * - static IR drop
     - 0.182% of VDD
     - 0.165% of VDD

What r31 shows:

- The taps' means now lie within 0.018 ns, and no tap is a floor.
- The register skew is set inside single taps: the widest windows are
  clock_tap_6 (0.119 ns) and clock_tap_7 (0.104 ns), whose tap trees
  route one branch each up to 0.09 ns later than the rest (at the tree
  stage the same gates spread 0.060 and 0.026 ns), and clock_tap_4
  (0.101 ns). On the routed tree ahead of the repair the leaf choice had
  brought the taps' windows to 0.077 to 0.116 ns, and clock_tap_6's and
  clock_tap_7's could not be narrowed by any master within the slew limit.
- The repair stage sets the leaves and the trims on the routed tree and
  then routes every net again, the clock nets among them, and that route
  widened the windows again (clock_tap_4 from 0.088 to 0.101 ns).
- The trims set on the routed tree aimed the taps within 0.011 ns, but
  read 0.034 ns apart once extracted again: a chain cell that changes
  between buffer and inverter is made again, and the timer loses its nets'
  parasitics until the next extraction, the column net that two taps
  share among them (clock_tap_7 read 2.325 ns with its chain unchanged,
  2.346 ns once extracted).
- With the +10% rules the skew rises by 0.014 ns (r27: 0.009 ns) and the
  slew at one cluster's registers (four registers on sg13g2_buf_2 over
  28 fF of wire) from 0.138 to 0.147 ns: smaller leaves move more with the
  wire's capacitance, as the review's case R26 warned.
- Buffers and delay cells rise by 106 against r27: 48 leaves and 5 bottom
  buffers of the splits, 3 trim cells, 32 hold buffers and 18 repair
  buffers, above the 1% budget (82).

r32 to r36: the choice set again on the final route (attempt 3, development)
----------------------------------------------------------------------------

Each of these answers one finding of r31 (doc/plan.rst, Clocking):

- r32 restarted from r31's placed database with the leaf choice taking
  sg13g2_buf_16 as well, each cluster's master picked nearest the middle
  of the window rather than latest in it, and the trims aligning each
  tap's middle of earliest and latest register (AMR_TRIM_ALIGN mid). At
  its tree stage the estimated register skew was 0.121 ns (r31: 0.131 ns),
  no leaf took sg13g2_buf_16, and the masters were sg13g2_buf_2 11,
  sg13g2_buf_4 334, sg13g2_buf_8 719 and sg13g2_dlygate4sd1_1 7.
- r33 took r31's route with the second routed trim pass that keeps each
  cell's kind. The taps' levels read 2.319 to 2.323 ns in the extraction
  that followed (2.314 to 2.329 ns after the first pass), but the routed
  leaf choice took sg13g2_buf_16 for 47 leaves, which legalization moved,
  and left 45 gates more than 10 um from their leaf (38.4 um the
  farthest). Frozen skew 0.158 ns, 0.165 ns with the +10% rules, setup
  +0.525 ns, hold +0.052 ns, power 52.290 mW, clock power 15.197 mW,
  8,317 buffers and delay cells, IR drop 0.156% of VDD: worse than r31.
  Hence the gate pairing after the last leaf choice.
- r34 took r33's repair stage with the leaves and the trims set once more
  on the final route, in the first round of the routed repair. It
  stopped there once (EST-0104: the estimator's state behind the timer's
  after the swaps), which the estimate and the re-read of the
  extractions after the choice mended. Once mended, the touch-up brought
  the taps' levels to 2.352 ns within 1 ps, with the widest tap windows
  0.114 (clock_tap_5), 0.116 (clock_tap_6) and 0.118 ns (clock_tap_7) in
  its own extraction; one maximum-capacitance violation at out_data[16]
  (0.31 against 0.30 pF) stayed through the rounds.
- r35 took r32's repair stage with the touch-up reading the wires at 1.05
  times their capacitance (AMR_CLOCK_CHOICE_CAP), and r36 the same with
  the gate pairing after it, the flow of commit 7bde08c.

r35 and r36 were lost with the machine before they finished. r37 is the
whole flow of 7bde08c from a clean checkout.

r37 to r42: the whole flow, leaf slew and splits (attempt 3)
------------------------------------------------------------

r37 (commit 7bde08c) and r38 (the same, AMR_SPLIT_SHARE = 0.02 on make's
command line) ran the whole flow from clean checkouts side by side, 8
threads each, 81 min of wall-clock time each from synthesis to the final
database (10:38 to 11:59 by the machine's clock; the flow's own table
sums its stages, without the routed repair steps, to 2,553 and 2,319 s).
r27's flow took 119 min on its machine. Their tree stage repeats r32's: 48
splits, 5 bottom buffers (4 under clock_tap_4, 1 under clock_tap_5) and
leaves of sg13g2_buf_2 11, sg13g2_buf_4 334, sg13g2_buf_8 719 and
sg13g2_dlygate4sd1_1 7 for r37; 16 splits and 1 bottom buffer for r38.
The registers spread 0.121 ns (r37) and 0.115 ns (r38) at the tree
stage's estimate.

- r37: register skew 0.124 ns at the slow corner (target met), 0.136 ns
  with the +10% rules (met); but 17 clock pins over 0.135 ns with the
  +10% rules (0.143 ns at the registers of clock_leaf_605, an
  sg13g2_buf_2 whose net the last choice had read at 19.5 fF and the
  route after the swap laid at 24.2 fF), and 8,280 buffers and delay
  cells, 6 over the 1% budget (8,273): 48 split leaves and 5 bottom
  buffers.
- r38: 8,241 buffers and delay cells, slew within 0.135 ns with the +10%
  rules (0.131 ns), but register skew 0.146 ns (miss) and 0.156 ns with
  the +10% rules: the taps' means spread 0.040 ns against r37's
  0.025 ns, clock_tap_7 early by 0.021 ns and clock_tap_6 late by
  0.019 ns after the last route.

r39 and r40 restart from r37's placed database with commit 49ab8fb,
which mends the leaves over the routed slew limit (0.125 ns at the
choice's capacitance) after each choice and in each later round of the
routed repair (doc/plan.rst, Clocking), with AMR_SPLIT_SHARE = 0.04 (r39)
and 0.03 (r40) on make's command line, which a tap of 144 clusters
allows 5 and 4 splits:

- r39: 36 splits, 4 bottom buffers; register skew 0.129 ns, 0.139 ns
  with the +10% rules, slew 0.128 ns with them, but 8,303 buffers and
  delay cells (over the budget): the routed repair mended 22 leaves over
  the limit one by one in taps whose window it had kept, sg13g2_buf_16
  to sg13g2_buf_4 for most, and moved their registers by up to
  0.047 ns.
- r40: 27 splits, 2 bottom buffers; every target and budget of the
  frozen database met (table below).

r41 and r42 restart from r40's and r39's routed databases (5_3) with
commit daefc69, in which a tap with a leaf over the limit takes the
narrowest window within the limit rather than its old window with the
leaf mended alone, with AMR_SPLIT_SHARE 0.03 and 0.04.

r41's final database is r40's: the DEF that the flow wrote of it is
byte-identical to r40's (cmp), so the build inputs of commit 2136e20
(daefc69's flow with AMR_SPLIT_SHARE = 0.03 in flow/config.mk) give r40.
On r40's route the taps with a leaf over the limit were taps whose window
the routed choice narrowed anyway, so daefc69's rule did not act.
r42 (r39's route with daefc69, 4% of splits) took the narrowest window
within the limit in clock_tap_4 and clock_tap_7, where 21 and 1 leaves
were over it, and its rounds then mended 35 and 2 leaves that the
routes that followed had moved past it: register skew 0.130 ns, 0.141 ns
with the +10% rules, slew 0.127 ns with them, but 8,304 buffers and
delay cells, over the budget as r39's.

Whole sign-off on r40's databases: ``signoff run signoff/amr.toml`` and
``signoff run signoff/amr_eco.toml`` ran in full on r40's frozen and ECO
databases, each with its own output folder (8 and 6 threads, side by
side, 36 min each, the DRC with the extra rules the longest step at
2,160 and 2,156 s). The frozen level: SIGNOFF PASS, 29 passed, the
record check among them against runs/signoff.csv of release 1.2. The ECO
level: SIGNOFF FAIL, 29 passed and the record check failed on one figure,
"setup_slack_ns: 0.11802, recorded as 0.28974 (within 0.17)", the ECO
setup miss below. The lock check did not apply in these runs, whose
folder lay outside the checkout where the command looks for the lock.
make check_floorplan and make scan_shift (all eight chains) pass on both
databases, and make eco_check_banned (0 instances) and make
eco_check_macros (9 macros, 431 ports) on the ECO database. These are
checks of one run from a restart, not a release run.

What attempt 3 shows:

- Setting the leaves and the trims once more on the final route, at
  halfway to the +10% rules, and holding every leaf to the routed slew
  limit there, brings all three skew readings under 0.145 ns: r40 reads
  0.125 ns frozen, 0.135 ns on the ECO database and 0.135 ns with the
  +10% rules, against r27's 0.150, 0.155 and 0.159 ns.
- The register skew is now set inside single taps by the tap trees that
  release 1.3 keeps: clock_tap_6's clock gates spread 0.095 ns and
  clock_tap_7's 0.087 ns, on branches of unequal routed load; the taps'
  means lie within 0.029 ns and the leaf stage spreads 0.099 ns.
- The routes that follow a choice move leaves past the slew limit (26,
  then 11 in r40, 40 and 35 in r42's rounds): the flow counts and mends
  them in every round; each mended leaf takes the master that keeps its
  registers' middle nearest where it was.
- Splits cost one buffer and one clock gate each: at 3% the buffers and
  delay cells stay within the 1% budget (8,266 against 8,273), at 4% and
  5% they do not.
- The ECO database of r40 misses the +0.20 ns setup budget: +0.118 ns
  on the path from u_bank_7.read_valid[0] to
  g_client[0].u_merger.g_entry[15].data[38], through _14636_, an
  sg13g2_a221oi_1 that the late kit update put in place of the banned
  sg13g2_a22oi_1. The ECO read its worst setup at +0.368 ns before its
  route; its route laid 69 fF on the cell's output (1.40 ns of slew,
  1.41 ns of delay). r37's ECO read +0.212 ns and r27's +0.290 ns. The
  ECO's repair and route are not among the parts that release 1.3 may
  change, so release 1.2 stays the release, and r40 is recorded as the
  best run of attempt 3.

.. list-table:: r40 against r27 (release 1.2), slow corner unless named
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - r27 (release 1.2)
     - r40
   * - clk_acq register skew, slow / typical / fast, frozen
     - 0.150 (miss) / 0.094 / 0.066 ns
     - 0.125 / 0.087 / 0.066 ns
   * - the same on the ECO database
     - 0.155 (miss) / 0.099 / 0.070 ns
     - 0.135 / 0.092 / 0.070 ns
   * - the same with the +10% rules, slow
     - 0.159 ns (miss)
     - 0.135 ns
   * - insertion (mean), slow / typical / fast, frozen
     - 2.142 / 1.360 / 0.930 ns
     - 2.366 / 1.499 / 1.024 ns
   * - insertion, ECO database / +10% rules, slow
     - 2.187 / 2.181 ns
     - 2.407 / 2.407 ns
   * - part 1, the taps' means, slow / typical / fast
     - 0.057 ns spread at the slow corner (2.109 to 2.166)
     - 0.029 (2.353 to 2.383) / 0.023 / 0.021 ns
   * - part 2, clock gate arrivals inside one tap, largest, slow /
       typical / fast
     - 0.085 ns (clock_tap_7)
     - 0.095 (clock_tap_6), 0.087 (clock_tap_7) / 0.071 / 0.056 ns
   * - part 3, leaf stage (leaf spread), slow / typical / fast, frozen
     - 0.116 / 0.069 / 0.041 ns
     - 0.099 / 0.058 / 0.036 ns
   * - leaf spread, ECO database / +10% rules, slow
     - 0.127 / 0.127 ns
     - 0.101 / 0.102 ns
   * - worst clock-network pin, slow / typical / fast, frozen
     - 0.133 / 0.083 / 0.060 ns
     - 0.129 ns (clock_trim_0/A) / 0.087 / 0.064 ns
   * - the same on the ECO database
     - 0.139 / 0.087 / 0.065 ns
     - 0.131 / 0.088 / 0.068 ns
   * - the same with the +10% rules, slow
     - 0.139 ns
     - 0.130 ns (clock_trim_0/A, within 0.135)
   * - gates more than 10 um from their leaf, final database
     - 139, farthest 35.8 um
     - 0, farthest 10.0 um
   * - leaf masters (clk_acq)
     - sg13g2_buf_8 1,008
     - sg13g2_buf_8 544, sg13g2_buf_4 454, sg13g2_buf_2 15,
       sg13g2_buf_16 13, sg13g2_dlygate4sd1_1 9
   * - splits, bottom buffers
     - none
     - 27 splits (clock_tap_1 to clock_tap_6), 2 bottom buffers
       (clock_tap_4)
   * - cells as placed / buffers and delay cells / hold buffers
     - 26,170 / 8,192 / 334
     - 26,287 (+0.45%) / 8,266 (+0.90%) / 356 (+6.6%)
   * - setup / hold, worst over corners and modes, frozen
     - +0.487 / +0.051 ns
     - +0.441 / +0.050 ns
   * - the same on the ECO database
     - +0.290 / +0.069 ns
     - +0.118 ns (under the +0.20 ns budget) / +0.070 ns
   * - power / clock power, frozen
     - 52.158 / 15.075 mW
     - 52.106 / 15.007 mW
   * - the same on the ECO database
     - 53.058 / 15.30 mW
     - 53.022 / 15.245 mW
   * - static IR drop, VDD
     - 0.182% (2.18 mV)
     - 0.164% (1.96 mV)
   * - SRAM macro paths, worst slack over every corner, frozen
     - every path positive
     - every path positive, worst hold +0.053 ns (u_bank_2, fast)
   * - ECO: changed instances, clock cells
     - 801 of 26,170 (3.06%); 2,577 clock cells, none changed
     - 801 of r27's 26,170 (3.06%: 212 added, 589 resized); 2,650
       clock cells, none changed
   * - flow time, 8 threads
     - 119 min (r27's machine)
     - 81 min of wall-clock time from the tree to the final database
       beside r39 (a restart from r37's placement, whose whole flow
       took 81 min beside r38); make eco 20 min beside two flow runs

