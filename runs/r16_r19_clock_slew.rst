r16 to r19: clock slew, the ECO's clock cells, and the runs towards release 1.2
==============================================================================

Release 1.1 (run r14) left three rows open. Two of them had causes that
runs/r13_r15_clock_tree.rst names: one pin of the clock network over 150 ps
of slew at the slow corner, and an ECO round that rewired three clock
gates. The third, the register skew, is kept (the plan's section "Release
1.2: clock slew and the ECO's clock cells"). The RTL, limits, pins, outline,
macros, grid, trunk, taps, tap trees of sg13g2_buf_16, leaf stage and
trims stay as in release 1.1.

Every run below is one ``make signoff`` (or its flow part) from a clean
checkout with an empty build folder. r16 ran on 4 threads and the later
runs on 8 (see "Run to run" below).

Before: run r14
---------------

make clock_report on r14's databases, with the report that lists every pin
within 10 ps of the limit (runs/r14_clock_slew.txt, written with the report
of commit 645777f on r14's database), and make sram_clock_report
(runs/r14_sram_clocks.txt).

Pins of the clock network above 140 ps, frozen database, slow corner, with
the late kit update's 10% more capacitance (make clock_report_eco_rc):

.. list-table::
   :header-rows: 1
   :widths: 12 30 58

   * - Slew
     - Pin
     - Cause
   * - 0.165 ns
     - clock_sram_u_segment_table/A
     - flow/sram_clocks.tcl placed the SRAM clock driver beside the macro
       pin, so the tap-tree buffer clkbuf_4_13_0_clock_tap_4_net drove
       862 um of wire to the driver's input.
   * - 0.150 ns
     - clock_clone_380/GCLK and clock_leaf_450/A
     - the gate (drive 1) stood 41 um from its leaf buffer after
       legalization (48 um of net); gates and leaf buffers are put at the
       middle of their cluster, and clusters whose middles lie close
       together are spread by the legalizer. 411 of 1,023 gates stood
       more than 10 um from their leaf, the farthest 46 um.
   * - 0.148 ns
     - clock_clone_12/GCLK and clock_leaf_16/A
     - the same, 39 um
   * - 0.142 ns
     - clock_trim_87/X and clock_tap_7/A
     - a trim cell sg13g2_dlygate4sd1_1 (drive 1) drove the tap's
       sg13g2_buf_16 input (17 fF)

The ECO's rounds (r14's amr_eco logs): round 1 ended with "2 fanout
violations" after its route. The timer counts an antenna diode as a load,
and the route's antenna repair had put 9 diodes on place19634's net (7
loads) and 4 on place18312's (6 loads). Sign-off leaves antenna diodes out
of the fanout count, so neither net was over 8. Round 2 rebuffered the two
nets, and its repair_timing removed a buffer ahead of the test enable net of
clock_clone_793 to 795 (net21645 merged into net21646), which make
eco_clock_cells reports as rewired. The frozen flow's own routed rounds
counted the same way: r14's round 0 ran for one capacitance violation and
11 fanout violations by the timer's count, and rounds 1 and 2 for one
fanout violation each and nothing else. The count of flow/fanout.tcl, with
diodes aside, finds no net over 8 on r14's 5_4_repair.odb, where the
timer found 11.

Changes
-------

- SRAM clock drivers (flow/sram_clocks.tcl): each driver stands beside the
  tree buffer that drives its input net, and drives the wire to the macro
  pin; a run longer than 600 um is split by a repeater (only the segment
  table's, about 960 um).
- Gates beside their leaves (flow/clock_pairs.tcl): a gate more than 10 um
  from its leaf buffer is put on it and legalized with every other cell
  held.
- Trims (flow/clock_trim.tcl): new cells go in at the head of the chain, so
  the first stays the tap's driver, and that one is sg13g2_buf_2 or
  sg13g2_buf_4. Each cell of the chain then tries every master in turn.
- ECO (eco/eco.tcl): fanout counted with antenna diodes aside, as sign-off
  counts it (flow/fanout.tcl, make eco_fanout_fault); every clock cell and
  the nets on its pins dont-touch during repair; the copy of a leaf buffer
  beside a far register, which would add a clock cell, taken out.
- Frozen flow's routed rounds (flow/eco_routed.tcl): the same fanout count,
  and repair_design only where slew, capacitance or fanout fails.
- Hold: after repair_timing, in the routed rounds and in the ECO, the
  extraction is read again and each endpoint below HOLD_SLACK_MARGIN gets
  an sg13g2_dlygate4sd1_1 where its setup slack is at least 1 ns.

Attempts
--------

.. list-table::
   :header-rows: 1
   :widths: 10 12 38 40

   * - Run
     - Commit
     - What changed
     - Outcome
   * - r16
     - 645777f
     - SRAM drivers beside their input's driver (sg13g2_buf_16), gates
       paired before the tree builder and after the repair, trims with a
       buffer driving the tap, the ECO's fanout count and dont-touch guard
     - every clock pin within 150 ps (worst 0.139 ns at clock_tap_1/A, slow,
       driven by an sg13g2_buf_1 trim cell); register skew 0.256 ns slow,
       0.161 ns typical, 0.119 ns fast, worse than r14: with the gates
       moved ahead of it, the tree builder built one branch of clock_tap_6's
       tree a level deeper (registers up to 2.486 ns against a tap mean of
       2.342 ns). With 10% more capacitance, 0.145 ns at
       clock_trunk_east_repeater/A (the trunk's 869 um middle net, below
       0.130 ns in r14 and r19) and 0.141 ns at clock_tap_1/A. ECO clean in
       one round, make eco_clock_cells passed (2,588 clock cells, none
       changed). SIGNOFF PASS on both levels, the record check within 2% of
       release 1.1's figures.
   * - (stopped)
     - be351cc
     - r16 and the routed rounds' fanout count
     - stopped at the tree stage once r16's skew was read
   * - r17
     - cf488c1
     - gates paired only after the tree is built, so the tree builder sees
       r14's placement; tap drivers sg13g2_buf_2 or sg13g2_buf_4; 8 threads
     - register skew 0.217 ns slow, 0.146 ns typical, 0.104 ns fast; worst
       clock slew 0.126 ns (slow). Sign-off failed hold at the fast corner,
       -0.003 ns from u_capture_writer.write_data[41] to u_bank_1's
       A_DIN[41]: repair_timing saw the miss on the extracted wires, then
       re-estimated the nets from placement, read +0.051 ns and changed
       nothing, in each of the four routed rounds. Clock power 15.30 mW and
       power 52.39 mW against 15.20 and 52.27. Stopped before its ECO.
   * - r18
     - c831667
     - r17 with a delay cell at each endpoint left within the hold margin
     - stopped in routing once the power of r17's SRAM clock drivers was
       read: with only the clocks toggling, at the typical corner, the ten
       sg13g2_buf_16 drivers took 0.28 mW against 0.16 mW for r14's nine,
       about all of the rise in clock power
   * - r19
     - 6d1d4c1
     - r18 with the SRAM clock drivers and repeater of sg13g2_buf_8
     - every figure below; worse than r14 on setup, hold, insertion and
       the +10% clock slew, so not a release

Run r19 against r14
-------------------

r19 is one ``make signoff`` from a clean checkout of 6d1d4c1 (8 threads,
flow 51 minutes from the start of make signoff to 6_final.gds, against
65 for r14 on 4 threads). Figures of the frozen database; the sources are
make clock_report and make clock_report_eco_rc (runs/r19_clock_slew.txt),
make sram_clock_report (runs/r19_sram_clocks.txt), make cells and make
buffer_roles (runs/r19_buffer_roles.txt), sign-off's report (its timing reports
for the paths), and the ECO's logs with make eco_clock_cells.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - r14 (release 1.1)
     - r19
   * - clk_acq register skew, slow / typical / fast
     - 0.227 / 0.153 / 0.100 ns
     - 0.193 / 0.128 / 0.092 ns
   * - insertion, slow / typical / fast
     - 2.263 / 1.438 / 0.983 ns
     - 2.290 / 1.458 / 0.997 ns
   * - leaf spread, slow / typical / fast
     - 0.133 / 0.080 / 0.047 ns
     - 0.112 / 0.073 / 0.047 ns
   * - clk_cfg skew, slow
     - 0.069 ns
     - 0.062 ns
   * - worst clock-network pin, slow
     - 0.154 ns, clock_sram_u_segment_table/A
     - 0.144 ns, u_bank_2.u_sram.u_macro/A_CLK
   * - worst clock-network pin, typical
     - 0.121 ns, clock_sram_u_segment_table/A
     - 0.092 ns, u_bank_2.u_sram.u_macro/A_CLK
   * - worst clock-network pin, fast
     - 0.101 ns, clock_sram_u_segment_table/A
     - 0.077 ns, clock_clone_384/CLK
   * - worst clock-network pin, slow, +10% capacitance (against 0.140 ns)
     - 0.165 ns, clock_sram_u_segment_table/A
     - 0.156 ns, u_bank_2.u_sram.u_macro/A_CLK
   * - cells as placed
     - 26,202
     - 26,152
   * - buffers and delay cells
     - 8,224
     - 8,174
   * - clock cells (make eco_clock_cells)
     - 2,570
     - 2,577 (26 trim cells against 20, 10 SRAM clock drivers)
   * - hold buffers
     - 354
     - 330
   * - power, clock power
     - 52.270, 15.202 mW
     - 52.279, 15.198 mW
   * - static IR drop, VDD
     - 0.166%
     - 0.185%
   * - whole sign-off of the frozen database
     - SIGNOFF PASS, 29 passed
     - SIGNOFF PASS, 29 passed (the record check within 2% of r14's
       figures)
   * - setup, slow, func
     - +0.288 ns
     - +0.209 ns
   * - hold, slow / typical / fast
     - +0.128 / +0.103 / +0.022 ns
     - +0.095 / +0.042 / +0.008 ns
   * - ECO: rounds, changed instances
     - 2 rounds, 805 of 26,202 (3.07%)
     - 1 round, 805 of 26,152 (3.08%): 215 added without the 12 diodes
       (164 inverters, 46 ties, 3 delay cells of the hold step, 1 hold
       buffer, 1 buffer), 590 resized
   * - ECO: clock cells
     - 3 clones rewired at their test enable
     - 2,577, none changed (make eco_clock_cells passed)
   * - ECO database: whole sign-off
     - SIGNOFF PASS, 30 passed; setup +0.181 ns, hold +0.042 ns
     - SIGNOFF PASS, 30 passed; setup +0.246 ns, hold +0.050 ns, power
       53.20 mW
   * - flow time
     - 65 minutes, 4 threads
     - 51 minutes, 8 threads

The setup path is the same in both runs, from
g_client[1].u_merger.read_index[1] to out_data[24]. Its data path is
0.013 ns longer, but its launch register (behind
clock_plain_gate_42) is clocked 0.042 ns later and its capture register
(behind clock_clone_635) 0.030 ns earlier. The hold figures are the write
data paths into the SRAMs, from u_capture_writer.write_data to A_DIN, whose
hold time is 0.358 ns at the fast corner: u_bank_1's clock arrives 0.071
ns later than in r14 at the slow corner. The routed rounds ran one check
only (clean at 0 ns), so the delay cells for endpoints within the 0.05 ns
margin were not placed; they are placed only in a round that repairs.

.. list-table:: SRAM clock pins at the slow corner, r14 against r19 (make sram_clock_report)
   :header-rows: 1
   :widths: 16 14 14 16 22 18

   * - SRAM
     - Pin slew
     - Driver input slew
     - Clock arrival
     - Output registers' clock (lead)
     - Hold into the macro
   * - u_bank_0
     - 0.036 / 0.110
     - 0.079 / 0.040
     - 1.981 / 1.985
     - 2.239-2.302 (0.259-0.321) / 2.260-2.310 (0.276-0.325)
     - 0.473 / 0.443
   * - u_bank_1
     - 0.036 / 0.105
     - 0.063 / 0.040
     - 1.932 / 2.003
     - 2.224-2.288 (0.293-0.356) / 2.288-2.305 (0.285-0.302)
     - 0.228 / 0.095
   * - u_bank_2
     - 0.037 / 0.144
     - 0.099 / 0.040
     - 1.965 / 1.981
     - 2.204-2.278 (0.239-0.312) / 2.248-2.299 (0.267-0.319)
     - 0.212 / 0.180
   * - u_bank_3
     - 0.037 / 0.116
     - 0.088 / 0.060
     - 1.960 / 1.993
     - 2.251-2.372 (0.290-0.412) / 2.280-2.346 (0.288-0.353)
     - 0.454 / 0.346
   * - u_bank_4
     - 0.036 / 0.071
     - 0.064 / 0.040
     - 1.949 / 1.959
     - 2.258-2.322 (0.309-0.373) / 2.268-2.323 (0.309-0.364)
     - 0.304 / 0.679
   * - u_bank_5
     - 0.036 / 0.103
     - 0.086 / 0.042
     - 1.959 / 1.996
     - 2.230-2.310 (0.271-0.351) / 2.291-2.320 (0.296-0.324)
     - 0.243 / 0.169
   * - u_bank_6
     - 0.037 / 0.110
     - 0.087 / 0.041
     - 1.940 / 1.953
     - 2.243-2.295 (0.303-0.356) / 2.252-2.331 (0.299-0.378)
     - 0.281 / 0.297
   * - u_bank_7
     - 0.037 / 0.099
     - 0.109 / 0.059
     - 1.942 / 1.935
     - 2.202-2.284 (0.260-0.342) / 2.226-2.269 (0.291-0.335)
     - 0.472 / 0.391
   * - u_segment_table
     - 0.040 / 0.100
     - 0.154 / 0.099
     - 2.017 / 2.149
     - 2.208-2.303 (0.191-0.286) / 2.232-2.315 (0.082-0.166)
     - 0.605 / 0.332

.. list-table:: Worst slack of the SRAM paths at each corner, r14 against r19, over the nine macros
   :header-rows: 1

   * - Corner
     - From the macros, setup
     - From the macros, hold
     - Into the macros, setup
     - Into the macros, hold
   * - slow_1p08V_125C
     - 0.463 / 0.435 ns
     - 4.620 / 4.775 ns
     - 4.575 / 4.716 ns
     - 0.212 / 0.095 ns
   * - typ_1p20V_25C
     - 3.609 / 3.603 ns
     - 2.760 / 2.833 ns
     - 6.029 / 6.107 ns
     - 0.107 / 0.042 ns
   * - fast_1p32V_m40C
     - 5.387 / 5.387 ns
     - 1.698 / 1.716 ns
     - 6.844 / 6.892 ns
     - 0.022 / 0.008 ns


Run r20
-------

r20 is ``make final`` from a clean checkout of 859f0d0 (8 threads), which
places each SRAM clock driver beside the cell of its input net nearest the
macro (runs 305 to 511 um, the segment table's 894 um in two). Only
sign-off's parasitics, slack and power checks (``signoff run --only
parasitics,slack,power``, SIGNOFF PARTIAL), make cells and the clock
reports ran on it, and then its ECO (make eco): one round, clean by the
ECO's own extraction (setup +0.281 ns slow, hold +0.059 ns fast), 214
cells added without the 3 antenna diodes and 590 resized, 804 changed
instances of 26,158 (3.07%), and make eco_clock_cells passed (2,577 clock
cells, none changed). The rest of its sign-off, on either level, did not
run.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - r14 (release 1.1)
     - r20
   * - clk_acq register skew, slow / typical / fast
     - 0.227 / 0.153 / 0.100 ns
     - 0.227 / 0.151 / 0.107 ns
   * - insertion, slow / typical / fast
     - 2.263 / 1.438 / 0.983 ns
     - 2.280 / 1.451 / 0.992 ns
   * - leaf spread, slow
     - 0.133 ns
     - 0.108 ns
   * - worst clock-network pin, slow / typical / fast
     - 0.154 / 0.121 / 0.101 ns
     - 0.130 / 0.098 / 0.079 ns, clock_plain_gate_54/CLK at each corner
   * - worst clock-network pin, slow, +10% capacitance
     - 0.165 ns
     - 0.140 ns, clock_plain_gate_54/CLK (passes the 0.140 ns bar)
   * - cells as placed, buffers and delay cells, hold buffers
     - 26,202, 8,224, 354
     - 26,158, 8,180, 323 (6 of them delay cells of the routed rounds'
       hold step)
   * - setup, slow; hold, slow / typical / fast
     - +0.288; +0.128 / +0.103 / +0.022 ns
     - +0.442; +0.143 / +0.090 / +0.043 ns
   * - power, clock power
     - 52.270, 15.202 mW
     - 52.259, 15.198 mW

clock_plain_gate_54/CLK sits on clknet_2_2_0_clock_tap_7_net, a tap-tree
net of 7 pins over 114 x 325 um that the tree builder built; it read
0.133 ns at the slow corner in r14 too, and its cause is not yet worked on.
r20 is worse than r14 on insertion (17 ps at the slow corner), on register
skew at the fast corner (7 ps) and on hold at the typical corner (13 ps),
so it is not a release under the rule of the plan's section either.

Run to run
----------

The flow repeats exactly. Commit 59a8a48 (r14's build inputs) run again
on 8 threads in place of 4 (run r14b, make final) gave the same DEF and
the same netlist as r14, byte for byte, and make cells gave 26,202 cells
again. The run-to-run change that can be shown is therefore zero, and the
flow now runs on 8 threads, which took r14's flow from 65 to 44 minutes
(make final, from the file times of r14b's results, with r16 running
beside it).
