r21 to r26: trims set again on the routed tree, twice the spacing on the long clock wires, setup repaired to 0.4 ns
===================================================================================================================

Run r20 (runs/r16_r19_clock_slew.rst) met the clock slew targets but came
out later than release 1.1 (run r14) on insertion, and worse on the fast
corner's register skew and on hold at the typical corner. Two causes were
read off r20's database with sign-off's extraction at the slow corner:

- The trims are set at the tree stage from placement estimates. Once
  routed, every trimmed tap was 0.010 to 0.057 ns later than clock_tap_4,
  the tap without trims that they were set against, so the mean insertion
  rose.
- The trunk's nets had no spacing rule, and their coupling capacitance
  followed what the router laid beside them: clock_trunk_west_repeater_net
  went from 0.029 pF of coupling in r14 to 0.071 pF in r20, and
  clock_trunk_west_net from 0.051 to 0.084 pF, which made the west taps
  about 0.04 ns later.

Every run below is ``make final`` on 8 threads, followed by sign-off's
parasitics, slack and power checks (``signoff run signoff/amr.toml --only
parasitics,slack,power``, SIGNOFF PARTIAL: the other checks did not run),
make clock_report, make clock_report_eco_rc, make sram_clock_report, make
cells and make buffer_roles. The runs were started on a new machine, so
none of them reused a stage of r20: r21 and r22 ran the whole flow from a
clean checkout; r23 and r24 are r21's checkout and build folder with
the routing stages and everything after them run again (their inputs up to
the tree stage are r21's, byte for byte, so those stages stand); and r25
and r26 are r23's and r24's build folders with the repair on the routed
design and everything after it run again (their route is r23's and r24's,
which is one route: the two differ only from the repair stage on). The flow
stage that failed in r21 and r22 (below) was run again on their own
databases after each fix.

Changes
-------

- Trims set again (flow/clock_retrim.tcl, run in flow/repair_routed.tcl
  on the routed, extracted database ahead of the repair): each trim cell
  may take another of the trim masters (sg13g2_buf_1, sg13g2_buf_2,
  sg13g2_buf_4, sg13g2_dlygate4sd1_1; the cell that drives the tap one of
  sg13g2_buf_2 and sg13g2_buf_4), whichever brings its tap's mean register
  arrival at the slow corner nearest clock_tap_4's. The chains keep their
  cells and places; only masters change, and the design is routed again
  after the repair as before.
- Hold within the margin (flow/eco_routed.tcl): the check of the routed
  rounds also starts a round for an endpoint under the flow's hold margin
  (0.05 ns) whose setup slack is at least 1 ns, so that the repair step's
  delay cell is placed there. r20 had passed the check at +0.043 ns.
- Trunk spacing (flow/clock_ndr.tcl, ahead of global routing): the 10
  nets of the trunk and column buffers get twice the default spacing
  (r21 and later), and from r23 on also the 10 SRAM clock driver and
  repeater nets and the 18 clock nets whose pins span a macro.
- Second pass of the trims against the mean of all registers (r24, r26).
- Setup repaired to 0.4 ns in place of the flow's 0.1 ns on the routed
  design, in the repair stage and in the routed rounds (r25, r26).

Two faults in the new code stopped r21 and r22 on their first pass, and
both were fixed before the results below:

- repair_design stopped with EST-0104 (inconsistent parasitics state)
  after the trims had been swapped in the database. The wires are now
  estimated and extracted again after the trims; a probe on r22's
  5_3_fillcell.odb ran repair_design through with that, and failed as
  before when the swap went through replace_cell instead.
- The routed rounds' check crashed (signal 11) in its hold loop, which
  asked for each endpoint's setup path while it still held the list of
  hold paths that find_timing_paths frees on its next call. The
  endpoints are now read first.

Attempts
--------

.. list-table::
   :header-rows: 1
   :widths: 10 14 36 40

   * - Run
     - Commit
     - What changed
     - Outcome
   * - r22
     - 6374267 with the fixes of ec17d97 and 163bf4d picked onto it
     - trims set again and the hold round, without the trunk spacing
     - the trims could not bring taps 1, 2, 3, 5 and 6 back: after them
       the flow's extraction read 2.267 to 2.301 ns against 2.246 ns for
       clock_tap_4, and sign-off's a mean insertion of 2.281 ns at the
       slow corner (1.452 typical, 0.993 fast; a probe over each tap's
       registers), worse than r14's 2.263. make clock_report failed at
       every corner: the route's antenna repair had put a diode,
       ANTENNA_291, on clock_column_3_net, and the report takes any cell
       on the clock network that is no buffer, inverter, clock gate or
       clock pin for a fault. Setup +0.475 ns, hold +0.143 / +0.104 /
       +0.051 ns, power 52.261 mW, clock power 15.188 mW, 26,159 cells,
       8,181 buffers and delay cells, 324 hold buffers. Not a release.
   * - r21
     - 163bf4d
     - r22 with the trunk spacing
     - the trunk spacing took about 0.13 ns off every tap (flow
       extraction, clock_tap_4 2.112 ns against 2.245 ns in r22), and the
       trims then brought the taps to 2.106 to 2.168 ns. Against r14 it
       is better on insertion, on register skew at the slow and typical
       corners, on setup, hold, power, clock power, cells and buffers,
       but worse on register skew at the fast corner (0.103 ns against
       0.100 ns), and its +10% clock slew misses the 0.140 ns bar at
       three pins (table below). Not a release.
   * - r23
     - fd3d8da
     - r21 with twice the spacing also on the 10 SRAM clock driver and
       repeater nets and on the 18 clock nets whose pins span a macro
       (flow/clock_ndr.tcl)
     - every clock slew target met, the register skew down to 0.167 /
       0.110 / 0.079 ns, and better than r14 on every figure of the rule
       but setup: +0.273 ns against +0.288 ns (table below). Not a
       release.
   * - r24
     - e7ba7be
     - r23 with a second pass of the trims against the mean of all
       registers (clock_tap_0, 34 registers, had been the earliest at the
       fast corner in r21)
     - register skew 0.150 / 0.094 / 0.066 ns, but setup +0.222 ns and
       two pins at 0.141 ns with 10% more capacitance against 0.140 ns
       (clock_leaf_712/A and the gate output that drives it). Not a
       release.
   * - r25
     - f650e6f (side branch: fd3d8da with 22ed18d picked onto it)
     - r23 with setup repaired to 0.4 ns on the routed design
     - setup +0.480 ns, register skew 0.167 / 0.110 / 0.079 ns, hold
       +0.144 / +0.105 / +0.055 ns, power 52.159 mW, clock power
       15.075 mW, 26,168 cells, 8,190 buffers and delay cells, 334 hold
       buffers; but 0.141 ns at clock_leaf_712/A and at its gate's output
       with 10% more capacitance, against 0.140 ns. Not a release.
   * - r26
     - 22ed18d
     - r24 with setup repaired to 0.4 ns on the routed design
     - better than r14 on every figure of the rule and meets every clock
       slew target (table below); its ECO and the record of its sign-off
       were started, see "r26" below. The candidate for release 1.2.

The causes read off r21 (sign-off's extraction at the slow corner with
the late kit update's capacitance, make clock_report_eco_rc's SPEF):

- u_segment_table's SRAM clock pin, 0.148 ns: the repeater's net runs
  412 um on Metal5 at y = 473.34 um, and a signal net (net19039) runs on
  the next track, y = 473.76 um, for the whole length; 57 of the net's
  99 fF is coupling to it. The repeater's output slew is 0.101 ns and the
  pin's 0.148 ns.
- u_bank_2's SRAM clock pin, 0.142 ns: 51 of the net's 98 fF is coupling.
- clock_clone_370/CLK, 0.141 ns: clknet_5_13_0_clock_tap_6_net drives
  three gates beside its buffer and clock_clone_370 196 um north across
  the segment table. The router went round the macro, 888 um of wire in
  all, and 97 of its 186 fF is coupling. clock_clone_370's registers were
  the latest of clock_tap_6 (up to 2.256 ns at the slow corner, 0.987 ns
  at the fast corner, which set r21's fast-corner skew).

In r23 the SRAM clock pins read 0.064 to 0.098 ns at the slow corner
(the segment table's 0.086 ns, u_bank_2's 0.089 ns), and the worst pin of
the clock network is clock_leaf_712/A (0.132 ns; 0.138 ns with 10% more
capacitance). clock_leaf_712 is driven by clock_clone_608, which the
gate pairing of the tree stage left 23.5 um from it, the farthest of the
119 gates that it could not bring within 10 um (legalization found no
free site nearer); the gate drives 41 um of wire.

r23's setup path, g_client[1].u_merger.read_index[1] to out_data[24], is
the one of r14 and r19. It is launched from clock_tap_5 (register clock
2.149 ns) and captured from clock_tap_4 (1.908 ns with the 5% early
derate), and its data path runs through six sg13g2_buf_1 of the
placement's repair, five of them driving 57 to 87 fF at up to 0.55 ns of
slew. The routed repair steps fix setup only below the flow's 0.1 ns
margin, so nothing looked at it; r24's second pass of the trims made
clock_tap_5 later and took setup down to +0.222 ns.

Figures
-------

Frozen database, sign-off's extraction. Skew, insertion and slew from
make clock_report and make clock_report_eco_rc; setup, hold and power
from ``signoff run --only parasitics,slack,power``; cells from make
cells; buffers and hold buffers from make buffer_roles.

.. list-table::
   :header-rows: 1
   :widths: 24 16 15 15 15 15

   * - Figure
     - r14 (release 1.1)
     - r21
     - r23
     - r24
     - r26
   * - register skew, slow / typical / fast
     - 0.227 / 0.153 / 0.100 ns
     - 0.186 / 0.137 / **0.103** ns
     - 0.167 / 0.110 / 0.079 ns
     - 0.150 / 0.094 / 0.066 ns
     - 0.150 / 0.094 / 0.066 ns
   * - insertion, slow / typical / fast
     - 2.263 / 1.438 / 0.983 ns
     - 2.149 / 1.365 / 0.933 ns
     - 2.143 / 1.361 / 0.931 ns
     - 2.144 / 1.362 / 0.932 ns
     - 2.142 / 1.360 / 0.930 ns
   * - leaf spread, slow
     - 0.133 ns
     - 0.111 ns
     - 0.115 ns
     - 0.118 ns
     - 0.116 ns
   * - worst clock-network pin, slow / typical / fast
     - 0.154 / 0.121 / 0.101 ns
     - 0.136 (u_segment_table A_CLK) / 0.097 / 0.076 ns
     - 0.132 (clock_leaf_712/A) / 0.083 / 0.060 ns
     - 0.134 (clock_leaf_712/A) / 0.084 / 0.060 ns
     - 0.133 (clock_leaf_712/A) / 0.083 / 0.060 ns
   * - the same, slow, 10% more capacitance (bar 0.140 ns)
     - 0.165 ns
     - **0.148 ns** (u_segment_table A_CLK; 3 pins over)
     - 0.138 ns (clock_leaf_712/A)
     - **0.141 ns** (clock_leaf_712/A; 2 pins over)
     - 0.139 ns (clock_leaf_712/A)
   * - setup, slow
     - +0.288 ns
     - +0.419 ns
     - **+0.273 ns**
     - **+0.222 ns**
     - +0.487 ns
   * - hold, slow / typical / fast
     - +0.128 / +0.103 / +0.022 ns
     - +0.143 / +0.109 / +0.048 ns
     - +0.144 / +0.112 / +0.052 ns
     - +0.144 / +0.112 / +0.051 ns
     - +0.144 / +0.112 / +0.051 ns
   * - power, clock power
     - 52.270, 15.202 mW
     - 52.223, 15.139 mW
     - 52.157, 15.073 mW
     - 52.160, 15.075 mW
     - 52.158, 15.075 mW
   * - cells as placed, buffers and delay cells, hold buffers
     - 26,202, 8,224, 354
     - 26,168, 8,190, 324
     - 26,167, 8,189, 334
     - 26,170, 8,192, 334
     - 26,170, 8,192, 334

Bold marks a figure worse than r14's or over its bar.

r26
---

r26 (commit 22ed18d, the head of main when it ran) is the first run of
this work that is not worse than release 1.1 on any figure of the rule
(the table above). Its register skew at the slow corner, 0.150 ns, still
fails make clock_report's bar by a hair (the report prints 0.150 ns and
FAIL), against 0.227 ns in r14; typical and fast pass at 0.094 and
0.066 ns. Every clock-network pin is within 150 ps at every corner, and
within 140 ps at the slow corner with 10% more capacitance, the worst
clock_leaf_712/A at 0.139 ns (11 ps of margin to 150 ps), whose gate the
tree stage's pairing could not bring within 10 um. Setup is +0.487 ns,
on u_bank_0's read path; the merger path of r23 is no longer the worst.
make cells gives 26,170 cells, which is the ECO goal's frozen count from
this run on (signoff/amr_eco.toml).

clock_leaf_712/A read 0.138, 0.141, 0.141 and 0.139 ns with 10% more
capacitance in r23, r24, r25 and r26, which share the tree stage and
differ only in the repair and route that follow it. Its margin to the
0.140 ns bar is therefore within what the route moves, and it stays a
weakness of the tree stage: the gate pairing left clock_clone_608 23.5 um
from its leaf buffer, and 119 gates farther than 10 um.

On r26's frozen database ``signoff run signoff/amr.toml --record --only
design,size,placement,bench,slack,routing,power,exceptions,constrained,goals``
passed all ten checks (SIGNOFF PARTIAL, the others not run) and wrote 15
figures for the level; runs/signoff.csv was not updated from it, because
the ECO level's figures of the same run were not yet recorded, and it
stays release 1.1's. r26's ECO (make eco) then ran: clean after one
routed round by the ECO's own extraction (setup +0.260 ns slow, hold
+0.069 ns fast), 216 cells added (5 of them antenna diodes), none
removed, 590 resized, so 801 changed instances of 26,170 (3.06%) without
the diodes, and make eco_clock_cells printed "PASS eco clock cells: 2577
clock cells, none changed". The ECO level's sign-off did not run on it.
