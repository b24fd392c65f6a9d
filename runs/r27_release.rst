r27: the release run of release 1.2
===================================

Run r27 is one ``make signoff`` over both levels from a clean checkout of
commit 6f3b3de, whose build inputs equal those of commit 22ed18d (run r26)
and of the release commit, with an empty build folder and 8 threads for the
flow and the ECO. It started at 22:49 UTC on 2026-12-25. The figures of
runs/signoff.csv were recorded from run r26 and committed as 0af8bca
before r27's sign-off read them; the checkout was brought to 0af8bca, which changes
runs/ only, while the flow was still routing, and no build input changed.

Steps, in the order they ran:

- ``make signoff``: the flow (synthesis to 6_final.gds, 22:49 to 00:48,
  1 h 59 min on 8 threads), then ``signoff run signoff/amr.toml``
  (SIGNOFF PASS, 30 passed; its DRC with the extra rules took 4,299 s),
  make check_floorplan, scan_shift, xcheck, reset_paths, cells,
  clock_report and clock_report_eco_rc on the frozen database, then
  make eco_signoff (the ECO level's whole sign-off, eco_check_banned and
  eco_check_macros) and make eco_checks (the project's checks on the ECO
  database).
- ``make eco`` was started beside it once 6_final.gds existed (00:48 to
  01:13, 24 min on 8 threads), so that make signoff found the ECO
  database built when it reached make eco_signoff. It is the same target
  that make signoff runs.
- ``signoff run signoff/amr.toml --release`` and ``signoff run
  signoff/amr_eco.toml --release`` on the run's two databases (01:21 to
  01:47, 4 jobs each): SIGNOFF PASS, 30 and 31 passed, the record check
  passing on both (17 and 18 figures within the bars of runs/signoff.csv).
- ``signoff run signoff/amr_eco.toml`` (the whole ECO sign-off, as make
  eco_signoff runs it) with its own output folder, started beside make
  signoff at 01:53 so that its result would stand if make signoff's own
  ECO sign-off had not ended before the release was landed.
- make sram_clock_report, make buffer_roles and make picture on the
  frozen database, make cells and make clock_report (with the extraction
  of the ECO level's release run) on the ECO database, and make
  eco_clock_cells, beside make signoff.

The flow repeats: r27's trims, cells and every figure that r26 also
measured equal r26's (runs/r21_r26_routed_trims.rst), and the record check passed against
r26's figures. The tool's own lines are in runs/r27_reports.txt.

Before and after
----------------

r14 is release 1.1 (one ``make signoff`` of commit 59a8a48,
runs/r13_r15_clock_tree.rst and runs/r16_r19_clock_slew.rst); r27 is
release 1.2. Skew, insertion, leaf spread and clock-network slew are from
make clock_report with sign-off's extraction, the +10% rows from make
clock_report_eco_rc, slack, power and IR drop from sign-off, cells from
make cells, buffers and hold buffers from make buffer_roles, clock cells
from make eco_clock_cells, and the ECO's figures from its logs and
sign-off's frozen and goals checks.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - r14 (release 1.1)
     - r27 (release 1.2)
   * - clk_acq register skew, slow / typical / fast
     - 0.227 / 0.153 / 0.100 ns
     - 0.150 / 0.094 / 0.066 ns (slow prints FAIL at 0.150 ns)
   * - clk_acq insertion, slow / typical / fast
     - 2.263 / 1.438 / 0.983 ns
     - 2.142 / 1.360 / 0.930 ns
   * - clk_acq insertion range, slow
     - 2.183 to 2.410 ns
     - 2.067 to 2.217 ns
   * - leaf spread, slow / typical / fast
     - 0.133 / 0.080 / 0.047 ns
     - 0.116 / 0.069 / 0.041 ns
   * - clk_cfg skew and insertion, slow
     - 0.069 ns, 2.527 ns
     - 0.065 ns, 2.552 ns
   * - worst clock-network pin, slow
     - 0.154 ns, clock_sram_u_segment_table/A (miss)
     - 0.133 ns, clock_leaf_712/A
   * - worst clock-network pin, typical
     - 0.121 ns, clock_sram_u_segment_table/A
     - 0.083 ns, clock_leaf_712/A
   * - worst clock-network pin, fast
     - 0.101 ns, clock_sram_u_segment_table/A
     - 0.060 ns, clock_clone_410/CLK
   * - worst clock-network pin, slow, 10% more capacitance (bar 0.140 ns)
     - 0.165 ns, clock_sram_u_segment_table/A (miss)
     - 0.139 ns, clock_leaf_712/A (11 ps of margin to 150 ps)
   * - ECO database: skew slow / typical / fast
     - 0.244 / 0.165 / 0.112 ns
     - 0.155 / 0.099 / 0.070 ns
   * - ECO database: worst clock-network pin, slow / typical / fast
     - 0.166 (miss) / 0.131 / 0.109 ns
     - 0.139 ns clock_leaf_712/A / 0.087 ns clock_leaf_712/A / 0.065 ns
       clock_clone_410/CLK
   * - sign-off's clock slew at the clock pins, typical (frozen, ECO)
     - 70.2, 75.1 ps
     - 71.4, 76.2 ps
   * - port skew, slow (frozen)
     - 0.058 ns
     - 0.046 ns
   * - cells as placed (frozen, ECO)
     - 26,202, 26,414
     - 26,170, 26,381
   * - buffers and delay cells
     - 8,224
     - 8,192
   * - clock cells (make eco_clock_cells)
     - 2,570
     - 2,577 (26 trim cells against 20, 10 SRAM clock drivers and
       repeater against 9)
   * - hold buffers
     - 354
     - 334
   * - power, clock power (frozen)
     - 52.270, 15.202 mW
     - 52.158, 15.075 mW
   * - power, clock power (ECO)
     - 53.20, 15.44 mW
     - 53.058, 15.303 mW
   * - setup, slow, func (frozen, ECO)
     - +0.288, +0.181 ns
     - +0.487, +0.290 ns
   * - hold, slow / typical / fast (frozen)
     - +0.128 / +0.103 / +0.022 ns
     - +0.144 / +0.112 / +0.051 ns
   * - hold, slow / typical / fast (ECO)
     - +0.126 / +0.102 / +0.042 ns
     - +0.143 / +0.111 / +0.069 ns
   * - static IR drop, VDD (frozen, ECO)
     - 0.166%, 0.170%
     - 0.182%, 0.185%
   * - ECO: rounds, changed instances of the frozen count
     - 2 rounds, 805 of 26,202 (3.07%)
     - 1 round, 801 of 26,170 (3.06%): 211 added without the 5 antenna
       diodes (164 inverters, 46 ties, 1 buffer), 0 removed, 590 resized
   * - ECO: clock cells
     - 3 clones rewired at their test enable (miss)
     - "PASS eco clock cells: 2577 clock cells, none changed"
   * - whole sign-off (make signoff)
     - SIGNOFF FAIL on record only, before r14's figures were recorded
     - SIGNOFF PASS on both, 30 and 31 passed, the record check among
       them; make signoff exits 2 on the register skew of make
       clock_report (pending)
   * - ``signoff run --release``
     - SIGNOFF PASS, 29 and 30 passed
     - SIGNOFF PASS, 30 and 31 passed (the record check now runs)
   * - flow run time
     - 65 min, 4 threads
     - 119 min, 8 threads, on a machine about twice as slow as r14's
       (r19 took 51 min on 8 threads there)
   * - ECO run time
     - 20 min, 4 threads
     - 24 min, 8 threads

No figure of the release rule is worse than r14's: register skew,
insertion, cells as placed, buffers and delay cells, hold buffers, setup
and hold slack, power and clock power all improved. The static IR drop rose
from 0.166% to 0.182% of VDD (3% is allowed); its worst point is
clock_clone_753. The slow corner's register skew still prints FAIL at
0.150 ns and stays on the pending list.

SRAM clock pins
---------------

From make sram_clock_report, r14 (runs/r14_sram_clocks.txt) against r27
(runs/r27_reports.txt). Release 1.1 placed each SRAM clock driver beside
its macro's pin, so the pin was short (0.036 ns) and the driver's input
carried the long wire (up to 0.154 ns). Release 1.2 places the driver
beside the cell of its input net nearest the macro, so the input is short
(at most 0.072 ns) and the driver drives the wire (pins 0.065 to 0.098 ns
at the slow corner). The driver of u_segment_table is its repeater,
clock_sram_u_segment_table_repeater_1. "Lead" is how much later the 64
registers that take the macro's data are clocked than the macro. The
macros are clocked 0.07 to 0.17 ns earlier at the slow corner than in
r14, as the whole tree is; the lead of the banks is 0.284 to 0.378 ns
(r14: 0.259 to 0.412 ns), and the segment table's 0.150 to 0.208 ns
(r14: 0.191 to 0.286 ns).
Every macro path keeps positive slack at every corner; the worst is the
hold into u_bank_1 at the fast corner, +0.051 ns (r14: +0.022 ns).

.. list-table:: SRAM clocks and macro paths at slow_1p08V_125C, r14 / r27 (ns)
   :header-rows: 1

   * - SRAM
     - Pin slew
     - Driver input slew
     - Clock arrival
     - Output registers' clock (lead)
     - From it, setup
     - From it, hold
     - Into it, setup
     - Into it, hold
   * - u_bank_0
     - 0.036 / 0.079
     - 0.079 / 0.041
     - 1.981 / 1.812
     - 2.239-2.302 (0.259-0.321) / 2.106-2.169 (0.295-0.358)
     - 0.463 / 0.487
     - 5.784 / 5.754
     - 4.612 / 4.517
     - 0.473 / 0.539
   * - u_bank_1
     - 0.036 / 0.073
     - 0.063 / 0.040
     - 1.932 / 1.837
     - 2.224-2.288 (0.293-0.356) / 2.138-2.169 (0.301-0.333)
     - 1.334 / 1.313
     - 5.769 / 5.785
     - 4.883 / 4.828
     - 0.228 / 0.210
   * - u_bank_2
     - 0.037 / 0.090
     - 0.099 / 0.040
     - 1.965 / 1.802
     - 2.204-2.278 (0.239-0.312) / 2.094-2.138 (0.292-0.336)
     - 1.300 / 1.323
     - 5.785 / 5.782
     - 6.018 / 5.982
     - 0.212 / 0.275
   * - u_bank_3
     - 0.037 / 0.070
     - 0.088 / 0.064
     - 1.960 / 1.845
     - 2.251-2.372 (0.290-0.412) / 2.151-2.170 (0.306-0.324)
     - 1.182 / 1.157
     - 5.682 / 5.786
     - 5.303 / 5.203
     - 0.454 / 0.385
   * - u_bank_4
     - 0.036 / 0.065
     - 0.064 / 0.040
     - 1.949 / 1.805
     - 2.258-2.322 (0.309-0.373) / 2.113-2.149 (0.309-0.345)
     - 0.791 / 0.755
     - 5.768 / 5.771
     - 4.575 / 4.498
     - 0.304 / 0.295
   * - u_bank_5
     - 0.036 / 0.098
     - 0.086 / 0.041
     - 1.959 / 1.847
     - 2.230-2.310 (0.271-0.351) / 2.149-2.184 (0.302-0.337)
     - 1.268 / 1.291
     - 5.782 / 5.784
     - 4.800 / 4.777
     - 0.243 / 0.234
   * - u_bank_6
     - 0.037 / 0.081
     - 0.087 / 0.042
     - 1.940 / 1.785
     - 2.243-2.295 (0.303-0.356) / 2.103-2.163 (0.318-0.378)
     - 1.365 / 1.365
     - 5.748 / 5.735
     - 5.883 / 5.827
     - 0.281 / 0.294
   * - u_bank_7
     - 0.037 / 0.079
     - 0.109 / 0.065
     - 1.942 / 1.810
     - 2.202-2.284 (0.260-0.342) / 2.093-2.126 (0.284-0.317)
     - 1.129 / 1.083
     - 5.760 / 5.796
     - 5.022 / 5.080
     - 0.472 / 0.380
   * - u_segment_table
     - 0.040 / 0.085
     - 0.154 / 0.072
     - 2.017 / 1.950
     - 2.208-2.303 (0.191-0.286) / 2.100-2.158 (0.150-0.208)
     - 1.613 / 1.517
     - 4.620 / 4.719
     - 6.005 / 6.233
     - 0.605 / 0.381

.. list-table:: SRAM clocks and macro paths at typ_1p20V_25C, r14 / r27 (ns)
   :header-rows: 1

   * - SRAM
     - Pin slew
     - Driver input slew
     - Clock arrival
     - Output registers' clock (lead)
     - From it, setup
     - From it, hold
     - Into it, setup
     - Into it, hold
   * - u_bank_0
     - 0.024 / 0.049
     - 0.056 / 0.027
     - 1.259 / 1.149
     - 1.421-1.458 (0.161-0.199) / 1.337-1.380 (0.188-0.231)
     - 3.609 / 3.634
     - 3.430 / 3.403
     - 6.056 / 5.995
     - 0.242 / 0.297
   * - u_bank_1
     - 0.024 / 0.046
     - 0.045 / 0.027
     - 1.230 / 1.167
     - 1.408-1.452 (0.178-0.222) / 1.358-1.379 (0.192-0.212)
     - 4.137 / 4.131
     - 3.421 / 3.425
     - 6.232 / 6.199
     - 0.125 / 0.119
   * - u_bank_2
     - 0.025 / 0.055
     - 0.072 / 0.026
     - 1.261 / 1.147
     - 1.410-1.451 (0.149-0.190) / 1.331-1.358 (0.184-0.210)
     - 4.112 / 4.133
     - 3.441 / 3.429
     - 6.920 / 6.889
     - 0.107 / 0.152
   * - u_bank_3
     - 0.025 / 0.044
     - 0.063 / 0.044
     - 1.255 / 1.177
     - 1.437-1.505 (0.182-0.250) / 1.359-1.381 (0.182-0.204)
     - 4.042 / 4.018
     - 3.376 / 3.442
     - 6.494 / 6.437
     - 0.261 / 0.231
   * - u_bank_4
     - 0.024 / 0.040
     - 0.044 / 0.027
     - 1.238 / 1.149
     - 1.431-1.471 (0.193-0.233) / 1.342-1.368 (0.193-0.219)
     - 3.813 / 3.798
     - 3.432 / 3.432
     - 6.029 / 5.985
     - 0.139 / 0.151
   * - u_bank_5
     - 0.024 / 0.063
     - 0.063 / 0.027
     - 1.248 / 1.172
     - 1.416-1.462 (0.169-0.215) / 1.366-1.387 (0.195-0.215)
     - 4.095 / 4.118
     - 3.434 / 3.425
     - 6.184 / 6.167
     - 0.116 / 0.112
   * - u_bank_6
     - 0.025 / 0.050
     - 0.063 / 0.028
     - 1.244 / 1.136
     - 1.436-1.463 (0.192-0.219) / 1.341-1.375 (0.205-0.239)
     - 4.149 / 4.163
     - 3.413 / 3.395
     - 6.798 / 6.803
     - 0.142 / 0.163
   * - u_bank_7
     - 0.025 / 0.049
     - 0.080 / 0.046
     - 1.242 / 1.149
     - 1.401-1.451 (0.159-0.209) / 1.320-1.347 (0.172-0.199)
     - 4.004 / 3.983
     - 3.425 / 3.443
     - 6.317 / 6.341
     - 0.259 / 0.214
   * - u_segment_table
     - 0.028 / 0.053
     - 0.121 / 0.046
     - 1.308 / 1.238
     - 1.403-1.468 (0.095-0.159) / 1.329-1.370 (0.091-0.132)
     - 4.285 / 4.248
     - 2.760 / 2.802
     - 6.882 / 6.982
     - 0.305 / 0.232

.. list-table:: SRAM clocks and macro paths at fast_1p32V_m40C, r14 / r27 (ns)
   :header-rows: 1

   * - SRAM
     - Pin slew
     - Driver input slew
     - Clock arrival
     - Output registers' clock (lead)
     - From it, setup
     - From it, hold
     - Into it, setup
     - Into it, hold
   * - u_bank_0
     - 0.017 / 0.032
     - 0.042 / 0.019
     - 0.857 / 0.787
     - 0.957-0.988 (0.100-0.131) / 0.906-0.943 (0.119-0.156)
     - 5.387 / 5.405
     - 2.075 / 2.059
     - 6.865 / 6.828
     - 0.122 / 0.159
   * - u_bank_1
     - 0.016 / 0.030
     - 0.035 / 0.019
     - 0.845 / 0.799
     - 0.959-0.990 (0.114-0.145) / 0.928-0.943 (0.129-0.145)
     - 5.721 / 5.723
     - 2.074 / 2.070
     - 6.994 / 6.970
     - 0.054 / 0.051
   * - u_bank_2
     - 0.018 / 0.036
     - 0.056 / 0.019
     - 0.875 / 0.791
     - 0.973-0.997 (0.098-0.122) / 0.914-0.930 (0.122-0.138)
     - 5.695 / 5.720
     - 2.096 / 2.079
     - 7.427 / 7.409
     - 0.022 / 0.075
   * - u_bank_3
     - 0.017 / 0.029
     - 0.049 / 0.033
     - 0.867 / 0.810
     - 0.987-1.017 (0.120-0.150) / 0.927-0.947 (0.117-0.137)
     - 5.646 / 5.637
     - 2.061 / 2.094
     - 7.140 / 7.138
     - 0.142 / 0.149
   * - u_bank_4
     - 0.016 / 0.026
     - 0.033 / 0.019
     - 0.842 / 0.790
     - 0.963-0.995 (0.121-0.153) / 0.912-0.937 (0.123-0.147)
     - 5.516 / 5.510
     - 2.091 / 2.093
     - 6.844 / 6.822
     - 0.056 / 0.063
   * - u_bank_5
     - 0.017 / 0.043
     - 0.050 / 0.019
     - 0.857 / 0.801
     - 0.969-0.995 (0.112-0.138) / 0.934-0.949 (0.133-0.148)
     - 5.692 / 5.717
     - 2.085 / 2.069
     - 6.964 / 6.946
     - 0.058 / 0.059
   * - u_bank_6
     - 0.017 / 0.032
     - 0.049 / 0.020
     - 0.863 / 0.784
     - 0.990-1.005 (0.127-0.142) / 0.923-0.942 (0.140-0.158)
     - 5.718 / 5.738
     - 2.076 / 2.056
     - 7.310 / 7.334
     - 0.056 / 0.079
   * - u_bank_7
     - 0.018 / 0.032
     - 0.064 / 0.036
     - 0.856 / 0.786
     - 0.960-0.991 (0.103-0.135) / 0.898-0.922 (0.112-0.135)
     - 5.619 / 5.621
     - 2.094 / 2.091
     - 7.047 / 7.056
     - 0.137 / 0.110
   * - u_segment_table
     - 0.020 / 0.035
     - 0.101 / 0.031
     - 0.917 / 0.851
     - 0.960-1.009 (0.043-0.093) / 0.903-0.936 (0.052-0.085)
     - 5.788 / 5.780
     - 1.698 / 1.701
     - 7.341 / 7.399
     - 0.139 / 0.136

Sign-off and the project's checks
---------------------------------

make signoff ran every step and ended at 03:28 with exit status 2, 4 h 39
min after it started. Its sign-off of the frozen level gave SIGNOFF PASS
(30 passed; not applicable: frozen, rebuilt, levels, faults), and of the
ECO level SIGNOFF PASS (31 passed; not applicable: rebuilt, levels,
faults), each with the record check passing against runs/signoff.csv and
DRC with the kit's extra rules clean (4,299 s and 4,715 s). The whole ECO
sign-off run beside it with its own output folder also gave SIGNOFF PASS,
31 passed. The project's checks passed on both databases: check_floorplan
(5,696 scan flip-flops on 8 chains), scan_shift (all eight chains
shifted through), xcheck (13 control outputs known for 598 cycles),
reset_paths, eco_check_banned (0 instances), eco_check_macros (9 macros,
431 ports at their frozen place) and eco_clock_cells. make clock_report
failed on the frozen and the ECO database for the clk_acq register skew at
the slow corner alone (0.150 and 0.155 ns against 0.150 ns), and make
clock_report_eco_rc on the same skew (0.159 ns); every slew line of all
three passed. That skew is the one open row (signoff/pending).

The ECO
-------

The ECO took the late kit update on r27's frozen database (26,170 cells,
the count of the goal in signoff/amr_eco.toml, taken from r26 by make
cells) in one round. Its repair guard made the 2,577 clock cells and the
3,027 nets on their pins dont-touch, the round's state counted 0 fanout
violations with antenna diodes aside (the timer counts 1 with them), and
the routed round was clean by the ECO's own extraction (setup +0.260 ns
slow, hold +0.069 ns fast). It replaced 268 sg13g2_a22oi_1 and 248
sg13g2_xnor2_1 and left no banned instance; it added 216 cells (164
inverters, 46 ties, 1 sg13g2_buf_8 of the repair and 5 antenna diodes),
removed none and resized 590, so 801 changed instances of 26,170
(3.06%, sign-off's goal, at most 15%). Sign-off's frozen check counts
211 added, 590 resized and 132 moved (resized cells moved by
legalization), with pins, pin order and outline unchanged. make
eco_clock_cells printed "PASS eco clock cells: 2577 clock cells, none
changed", which closes the row that r14's second round had failed: no
round added, removed, resized, moved or rewired a clock cell.

Weakness
--------

clock_leaf_712/A reads 0.139 ns with 10% more capacitance against the
0.140 ns bar, and read 0.138 to 0.141 ns in runs r23 to r26, which differ
only after the tree stage. The margin is within what the route moves; a
different route of the same tree could fail the bar by a picosecond. Its
gate, clock_clone_608, was left 23.5 um from the leaf buffer by the gate
pairing (119 gates are farther than 10 um). r27 repeats r26 exactly, so
the release's figure stands, but any change that moves the route reopens
it.
