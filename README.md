# Hadleigh-AMR

Hadleigh-AMR is the sample-interleaved acquisition memory router of an
oscilloscope acquisition ASIC, on IHP SG13G2. It writes one 64-bit granule of
eight samples per clk_acq cycle (117.5 MHz, 940 MS/s) into eight 512 x 64
SRAM banks, used as one ring or as up to 64 segments, records each segment's
trigger in a 64 x 64 segment table, and serves two readout clients that ask
for a segment, a signed sample offset, a length and a granule increment. An
AXI4-Lite port on clk_cfg (58.75 MHz) sets the depths and reads the status.
The block is a 3.5:1 strip between the capture and trigger block (north) and
the display and measurement engine (south). After the frozen design was
signed off, a late kit update was taken by ECO, which gives a second
database, amr_eco.

![routed layout](runs/amr_routed.png)

The picture is the routed frozen database of run r27 (release 1.2): banks
in two rows with the central gap for the north and south pins, logic in the
channel, the clk_cfg region at the west end (hatched) and the segment table
at the east end.

## Status

Release 1.2 (commit e5fd84a, run r27) is the release, and the figures of
Targets below are release 1.2's. The head of main differs from it in two
ways, neither of them released:

- The RTL makes up issue cycles that a bank conflict cost a readout
  (doc/plan.rst, Arbitration). Before, a contiguous readout with capture
  running lost one word in 800 cycles beside another client that
  restarted requests or stalled a long one. The workload run now measures
  that case (60 readouts against three kinds of traffic at every bank
  distance from the writer) and reads 1000 per mille, the lowest window of
  all its runs; the RTL of release 1.2 reads 998 there. make bench_depth
  runs the workload and dual_stream runs at REORDER_DEPTH 16, 17 and 20,
  and they pass.
- The clock flow of the release 1.3 work (below).

The head's RTL is laid out in run r46 (a clean checkout of a41ec07's
build inputs with the routed repair of 753fe94, 8 threads), which is
**not signed off**. Its routed repair rounds stopped in round 2, where
OpenROAD's repair_timing crashed (Signal 11) with 12 clock leaves over
the flow's 0.125 ns of routed slew that no master mends and two SRAM
input pins over their slew limit. The final database was then made by
hand from round 1's routed database (`make final` after copying it to
5_route.odb), which `make` does not repeat, and only sign-off's
parasitics, slack, power, electrical and clocks checks ran on it
(`signoff run --only`, SIGNOFF FAIL):

| Figure, frozen database of r46 | r46 | Release 1.2 (r27) |
|---|---|---|
| Setup, slow corner, func | +0.096 ns (slack: pass) | +0.487 ns |
| Hold, worst over corners and modes | +0.074 ns (slack: pass) | +0.051 ns |
| Power, workload run | 61.221 mW (power: pass); the workload run now holds the 60 readout cases | 52.158 mW |
| Slew | **fail**: u_segment_table.u_sram.u_macro/A_ADDR[2] 0.835 ns and A_DIN[9] 0.700 ns against 0.595 ns at the slow corner (electrical) | pass |
| Clock slew, typical | **fail**: 155.95 ps at u_ring_control.timestamp[14] against 150 ps, 2 of 5,797 pins (clocks) | 71.4 ps |
| clk_acq register skew, slow / typical (`make clock_report`, on the partial run's parasitics) | **0.254 / 0.182 ns** (miss against 0.145 / 0.150 ns) | 0.150 / 0.094 ns |
| Clock-network slew, slow (`make clock_report`) | **0.201 ns** at u_ring_control.timestamp[14], 30 of 11,363 pins over 0.150 ns | 0.133 ns |
| Cells as placed / buffers and delay cells (`make cells`) | 28,825 / 9,546 | 26,170 / 8,192 |
| Starting utilization (`make check_floorplan` in CI) | 52.8%, waived up to 53% | 52% |

A whole `signoff run signoff/amr.toml` on r46's final database had not
ended when this was written (DRC and the checks that wait for it were
still running). Of the checks that had ended, electrical and clocks
failed as above, and lock, design, size, structure, antenna, crossings,
equiv, placement, grid, parasitics, corners, slack, bench, exceptions,
constrained, sdc, coverage, macros, routing, power, lvs, ir, rtl, gatesim
and mutants passed. The ECO of the late kit update, its sign-off and the
project's own checks other than make cells and make clock_report were
not run on r46. The run record is runs/r43_r46_readout_rate.rst,
and runs/r46_routed.png is its final database.

Open, besides the rows of signoff/pending:

- The AXI port still accepts a CTRL write or a TABLE or VALID read one or
  two clk_acq edges after the clk_acq side has entered reset, which breaks
  the requirement that no port accepts a transfer while the logic behind
  it is in reset. No mend was found that keeps the interface's rules: the
  clk_acq side enters reset at the second or third edge at which
  rst_acq_n is low, the AXI outputs change only at clk_cfg edges, and a
  synchronizer's first stage feeds only its second stage. With the pin
  first low at an odd edge E the side enters reset at E + 1, and a ready
  output that is low for the transfer accepted at E + 3 would have to be
  set at E + 1 from the first stage alone. With those rules the mask can
  be in force only from the fourth low edge. A write first seen at the
  last clk_cfg edge before the entry edge is accepted one clk_cfg edge
  later whatever the design does, so it can at best be one in flight.
  The test of both parities (tests/cases/axi_acq_reset_test.patch on the
  reset_acq run) fails on the design and is kept out of the bench; make
  axi_acq_reset_miss shows it failing. The interface states what such a
  write does now (Resets).
- Beside a leader that follows the writer, the younger of two contiguous
  readouts holds two or three cycles owed for long stretches against the
  merger's slack of three (review row R29, doc/plan.rst). The bench and
  make bench_depth measure 800 words in every window there, with no
  margin to spare.
- The Murphi models run 359 s and 339 s, over the five minutes that the
  plan gives them, at sizes stated in doc/model.rst (the owed count
  saturates at 1, and every request across banks leads).

Release 1.2 is built from run r27, which is one `make signoff` over both
levels from a clean checkout of commit 6f3b3de, with an empty build folder
and 8 threads for the flow and the ECO. The release commit differs from
6f3b3de only in README.md, doc/, runs/ and signoff/pending, so its build
inputs are the run's. The figures of runs/signoff.csv were recorded from
run r26 (commit 22ed18d, the same build inputs) and committed as 0af8bca,
to which the checkout was brought (runs/ only) while the flow was routing,
before r27's sign-off read them. The run record is runs/r27_release.rst, with the tool's lines in
runs/r27_reports.txt. Release 1.0 (run r12, commit 3728318), release 1.1
(run r14, build inputs of commit 59a8a48, release commit 00baee5) and
release 1.2 are each rebuilt from their own commits.

| Level | Whole sign-off in run r27 (`make signoff`) | Release bars (`signoff run --release`) on r27's databases |
|---|---|---|
| amr (frozen) | SIGNOFF PASS, 30 passed, the record check among them | SIGNOFF PASS, 30 passed |
| amr_eco (late kit update) | SIGNOFF PASS, 31 passed, the record check among them; eco_check_banned and eco_check_macros pass | SIGNOFF PASS, 31 passed |

The project's own checks pass on both databases in that run, except
the clock report's register skew below: floorplan and scan targets, scan
shift through all eight chains, four-state check, reset paths, banned
instances, macro and pin positions, and the check that the ECO changed no
clock cell. Because make clock_report fails on the register skew and make
clock_report_eco_rc on the same cause, `make signoff` in r27 ended with an
error (exit status 2) after every step had run. make eco was started beside
it once the frozen GDS existed and make signoff found the ECO database
built; the whole ECO sign-off also ran once more beside it with its own
output folder, with the same result (runs/r27_release.rst).

**The design is not signed off as a whole** for one figure of the plan,
the clk_acq register skew (signoff/pending):

- clock_report: the clk_acq registers spread 0.150 ns at the slow corner
  on the frozen database, which the report prints as 0.150 ns and fails
  against the plan's 150 ps (0.094 ns typical and 0.066 ns fast pass),
  and 0.155 ns on the ECO database (0.099 and 0.070 ns pass). Release 1.1
  read 0.227 ns, release 1.0 0.422 ns. The attempts are recorded in
  runs/r13_r15_clock_tree.rst, runs/r16_r19_clock_slew.rst and
  runs/r21_r26_routed_trims.rst. The leaf stage spreads 0.116 ns, as each
  cluster's placed wire varies, and taps whose trim chains cannot come as
  early as clock_tap_4 stay up to 0.05 ns later.
- clock_report_eco_rc: with the late kit update's capacitance the frozen
  tree spreads 0.159 ns at the slow corner, for the same causes.

Release 1.2 closed two rows of release 1.1:

- Clock slew at every pin of the clock network is within 150 ps at every
  corner and mode on both databases: worst 0.133 ns at the slow corner on
  the frozen database and 0.139 ns on the ECO database, both at
  clock_leaf_712/A, against release 1.1's 0.154 and 0.166 ns at the input
  of the segment table's SRAM clock driver. With 10% more capacitance the
  worst is 0.139 ns at clock_leaf_712/A, within the 0.140 ns that keeps
  10 ps of margin (release 1.1: 0.165 ns). Each SRAM clock driver now
  stands beside the cell of its input net nearest its macro and drives the
  long wire, the trims are set again on the routed tree, and the long
  clock wires have twice the spacing (doc/plan.rst, Clocking).
- The ECO changed no clock cell: one round, 801 changed instances of
  26,170 (3.06%), and make eco_clock_cells passed (2,577 clock cells, none
  changed), where release 1.1's second round rewired three clones. The
  ECO counts fanout with antenna diodes aside and holds every clock cell
  dont-touch (doc/eco.rst).

A weakness stays listed: clock_leaf_712/A read 0.138 to 0.141 ns with 10%
more capacitance in runs r23 to r26, which share the tree and differ in
the route, so its 1 ps of margin to 0.140 ns is within what a different
route moves. Its gate was left 23.5 um from its leaf buffer by the gate
pairing. The static IR drop rose from 0.166% to 0.182% of VDD (3% is
allowed).

Release 1.2 against release 1.1 (the rule of the release: no figure worse
by more than the run-to-run change, which is zero here, since the flow
repeats exactly; r27 repeats r26 figure for figure):

| Figure, frozen database unless named | Release 1.1 (r14, 59a8a48) | Release 1.2 (r27, 6f3b3de) | Source |
|---|---|---|---|
| clk_acq register skew, slow / typical / fast | 0.227 / 0.153 / 0.100 ns | 0.150 (miss, by a hair) / 0.094 / 0.066 ns | `make clock_report` |
| Insertion, slow / typical / fast | 2.263 / 1.438 / 0.983 ns | 2.142 / 1.360 / 0.930 ns | `make clock_report` |
| Leaf spread, slow | 0.133 ns | 0.116 ns | `make clock_report` |
| Worst clock-network slew, slow / typical / fast | 0.154 ns (miss) / 0.121 / 0.101 ns | 0.133 ns at clock_leaf_712/A / 0.083 / 0.060 ns | `make clock_report` |
| The same on the ECO database | 0.166 ns (miss) / 0.131 / 0.109 ns | 0.139 ns at clock_leaf_712/A / 0.087 / 0.065 ns | `make clock_report` on the ECO database |
| The same with 10% more capacitance, slow, against 0.140 ns | 0.165 ns (miss) | 0.139 ns at clock_leaf_712/A | `make clock_report_eco_rc` |
| SRAM clock pins and their drivers' inputs, slow | pins 0.036 to 0.040 ns, driver inputs up to 0.154 ns | pins 0.065 to 0.098 ns, driver inputs 0.040 to 0.072 ns | `make sram_clock_report` |
| Setup, slow, func (frozen / ECO) | +0.288 / +0.181 ns | +0.487 / +0.290 ns | sign-off |
| Hold, slow / typical / fast | +0.128 / +0.103 / +0.022 ns | +0.144 / +0.112 / +0.051 ns | sign-off |
| Power / clock power | 52.270 / 15.202 mW | 52.158 / 15.075 mW | sign-off |
| Cells as placed / buffers and delay cells / hold buffers | 26,202 / 8,224 / 354 | 26,170 / 8,192 / 334 | `make cells`, `make buffer_roles` |
| ECO: changed instances, clock cells | 805 of 26,202, 3.07%; 3 clones rewired (miss) | 801 of 26,170, 3.06%; 2,577 clock cells, none changed | sign-off goal, `make eco_clock_cells` |
| Flow time | 65 min, 4 threads | 119 min, 8 threads, on a machine about twice as slow | run logs |

Run r26 (commit 22ed18d) and the runs before it are in runs/index.rst,
runs/r16_r19_clock_slew.rst and runs/r21_r26_routed_trims.rst.

### Release 1.3 work, not released

The head's flow builds the clock tree of release 1.3 (doc/plan.rst,
Clocking): trim chains of four cells on every tap, set again on the
routed tree by swaps of master; each clock gate on the site beside its
leaf buffer; leaf masters chosen from the computed gate-to-register
delay, with at most 3% of a tap's clusters split; the leaves and trims
set once more on the final route, at 1.05 times the extracted
capacitance, with every leaf held to 0.125 ns of slew there. The head's
make clock_report holds clk_acq to 0.145 ns at the slow corner and make
clock_report_eco_rc the clock network to 0.135 ns. Run r40 (commit
49ab8fb with AMR_SPLIT_SHARE = 0.03 on make's command line, restarted
from the placed database of run r37, a clean-checkout run of the same
placement inputs; 8 threads; run r41, with the build inputs of commit
2136e20, gave a final database whose DEF is byte-identical) against
release 1.2 (r27), from make clock_report, make clock_report_eco_rc,
make skew_parts, make sram_clock_report, make cells, make buffer_roles,
make eco_clock_cells and sign-off's parasitics, slack, power and ir
checks, and on the ECO database its frozen, size, structure, bench,
parasitics, slack, power and goals checks (`signoff run --only`, so not
a whole sign-off; the goals check failed there only for want of the die
area figure, which a check that did not run measures); the run
record is runs/r28_r42_register_skew.rst, the tool's lines
runs/r37_r42_reports.txt, and runs/r40_routed.png is the layout picture
of r40's frozen database:

| Figure, slow corner unless named | Release 1.2 (r27) | r40 | Target or budget |
|---|---|---|---|
| clk_acq register skew, frozen: slow / typical / fast | 0.150 / 0.094 / 0.066 ns | 0.125 / 0.087 / 0.066 ns | 0.145 slow, 0.150 elsewhere: met |
| The same on the ECO database | 0.155 / 0.099 / 0.070 ns | 0.135 / 0.092 / 0.070 ns | met |
| The same with the +10% rules, slow | 0.159 ns | 0.135 ns | 0.145 ns: met |
| Worst clock-network pin, frozen / ECO / +10% rules | 0.133 / 0.139 / 0.139 ns | 0.129 / 0.131 / 0.130 ns | 0.150 / 0.150 / 0.135 ns: met |
| Insertion (mean), frozen / ECO | 2.142 / 2.187 ns | 2.366 / 2.407 ns | 2.5 ns: met |
| Setup, frozen / ECO | +0.487 / +0.290 ns | +0.441 / **+0.118 ns** | +0.30 / +0.20 ns: **ECO missed** |
| Hold, worst over corners and modes, frozen / ECO | +0.051 / +0.069 ns | +0.050 / +0.070 ns | +0.04 ns: met |
| SRAM macro paths, every corner | positive | positive (worst +0.053 ns frozen, +0.070 ns ECO, hold at the fast corner) | positive: met |
| Power / clock power, frozen | 52.158 / 15.075 mW | 52.106 / 15.007 mW | +2%: met |
| Power / clock power, ECO | 53.058 / 15.303 mW | 53.022 / 15.245 mW | +2%: met |
| Cells as placed / buffers and delay cells / hold buffers | 26,170 / 8,192 / 334 | 26,287 (+0.45%) / 8,266 (+0.90%) / 356 (+6.6%) | +1% / +1% / +10%: met |
| Static IR drop, VDD | 0.182% | 0.164% | stated |
| ECO: changed instances; clock cells | 801 (3.06%); none changed | 801 (3.06% of r27's count); 2,650 clock cells, none changed | under 15%; none |

The ECO's setup miss is on one path: the late kit update replaces the
banned sg13g2_a22oi_1 _14636_ by sg13g2_a221oi_1; the ECO read its worst
setup at +0.368 ns before its route, and its route then laid 69 fF on
that cell's output (1.40 ns of slew), which put the path from
u_bank_7.read_valid[0] through it at +0.118 ns. The ECO's repair and route are not
among the parts that release 1.3 may change. The ECO of r37, a run of
the same clock flow without the leaf slew repair, read +0.212 ns of
setup, and release 1.2's +0.290 ns.
A whole `signoff run` of each level on r40's databases (not a release
run, and not `make signoff`) gave SIGNOFF PASS on the frozen level (29
passed, the record check against release 1.2's runs/signoff.csv among
them, DRC with the extra rules clean) and SIGNOFF FAIL on the ECO level
(29 passed; the record check failed on the ECO setup slack alone,
0.118 ns against the recorded 0.290 ns within 0.17); make
check_floorplan, make scan_shift, make eco_check_banned and make
eco_check_macros pass on its databases. No release run was made of the
head; the frozen count of the ECO goal and runs/signoff.csv stay
release 1.2's.

## Targets

Every figure below is from run r27, the release run of release 1.2
(commit 6f3b3de's build inputs), except the Murphi row, which `make model`
gave on the same model files (doc/model.rst). "Sign-off" is the whole
`signoff run` of the level in that run, and the named make targets are the
project's own checks in the same run, or on its databases beside it where
runs/r27_release.rst says so. Timing is at the slow corner (1.08 V, 125 C)
with 5% OCV, and hold at every corner. Release 1.0's figures are in
runs/r12_release.rst, release 1.1's in runs/r13_r15_clock_tree.rst.

| Target | Required | Frozen (amr) | ECO (amr_eco) | Source |
|---|---|---|---|---|
| clk_acq setup, mode func | slack 0 at 8.5106 ns (117.5 MHz), 0.25 ns uncertainty | +0.487 ns | +0.290 ns | sign-off |
| clk_cfg, divided and synchronous | 17.0212 ns (58.75 MHz), no asynchronous crossing | met within the setup figure, 0 crossings | same | sign-off |
| Hold, every corner and mode, 50 ps uncertainty | slack 0 | +0.144 ns slow, +0.112 ns typical, +0.051 ns fast | +0.143 ns slow, +0.111 ns typical, +0.069 ns fast | sign-off |
| Scan shift mode at 25 MHz | slack 0 | setup +24.689 ns, hold +0.051 ns | setup +24.405 ns, hold +0.069 ns | sign-off |
| Port delays (samples and trigger 3.4 ns, requests 3.0 ns, read data 3.0 ns, AXI4-Lite 7.7 ns) | constrained and met | every port constrained, 0 unconstrained endpoints | same | sign-off (sdc, constrained) |
| Slew, capacitance, fanout | Liberty's limits | 0 pins over | 0 pins over | sign-off |
| Clock slew at every clock pin, typical | at most 150 ps | 71.4 ps | 76.2 ps | sign-off |
| Clock slew at every pin of the clock network, every corner and mode | at most 150 ps | 0.133 ns slow (clock_leaf_712/A), 0.083 ns typical, 0.060 ns fast | 0.139 ns slow (clock_leaf_712/A), 0.087 ns typical, 0.065 ns fast | `make clock_report` |
| Port skew at port registers | 0.5 ns (clk_acq), 0.51 ns (clk_cfg) | worst 0.046 ns | worst 0.050 ns | sign-off |
| Register skew, every corner (plan figure) | within 150 ps | **clk_acq 0.150 ns slow (miss, printed 0.150)**, 0.094 ns typical, 0.066 ns fast; clk_cfg 0.065 ns | **clk_acq 0.155 ns slow (miss)**, 0.099 ns typical, 0.070 ns fast; clk_cfg 0.070 ns | `make clock_report` |
| Leaf delay spread (clock gate to register) | reported | 0.116 ns slow, 0.069 ns typical, 0.041 ns fast | 0.127 ns slow, 0.075 ns typical, 0.044 ns fast | `make clock_report` |
| Clock insertion, slow corner | about 2.5 ns | 2.142 ns (2.067 to 2.217), clk_cfg 2.552 ns | 2.187 ns (2.111 to 2.266), clk_cfg 2.584 ns | `make clock_report` |
| Frozen tree with 10% more wire capacitance, slow | skew and slew as above, slew within 140 ps | **skew 0.159 ns (miss)**, slew 0.139 ns at clock_leaf_712/A | | `make clock_report_eco_rc` |
| Readout rate, both clients, with capture running | one granule per cycle (1000 per mille) in every 800-cycle window | 1000 in release 1.2's bench; **998** on release 1.2's RTL with the workload's readouts beside a restarting or stalling client (the head's RTL reads 1000) | same RTL | sign-off (bench), `make bench_depth` |
| Single-bank request | 7 in 8 (875 per mille) | 875 | same RTL | sign-off (bench) |
| First sample latency | at most 12 cycles | 10, and 11 at most | same RTL | sign-off (bench) |
| Power, workload run | below release 1.0's 54.0 mW | 52.16 mW | 53.06 mW | sign-off |
| Clock power | below release 1.0's 16.97 mW, aiming at a quarter less | 15.07 mW (11% less) | 15.30 mW | sign-off |
| Static IR drop | 3% per rail | 0.182% VDD (2.18 mV), 0.113% VSS, at 52.2 mW | 0.185% VDD (2.22 mV), 0.116% VSS, at 53.1 mW | sign-off |
| DRC (main and extra rules), LVS, antennas, routing | clean, no waiver | clean | clean | sign-off |
| Gate simulation, equivalence, rtl check, crossings | pass | pass | pass | sign-off |
| Coverage, lines and branches | 90% | 99.6% and 98.8% | same RTL | sign-off |
| Mutants | 26 of 30, 14 of 20 | 30 of 30, 20 of 20 | same RTL | sign-off |
| Full scan with clock gating | every flip-flop on a chain | 5,696 flip-flops on 8 chains, shifted through | the same, shifted through | `make scan_shift`, `make check_floorplan` |
| Four-state check | no control output unknown after reset | 13 outputs known for 598 cycles | same RTL | `make xcheck` |
| Cells as placed | about 31,000, corrected to about 26,000; below release 1.0's 27,558 | 26,170 on the final database | 26,381 | `make cells` |
| Buffers and delay cells | below release 1.0's 10,418 | 8,192 (334 hold, 26 trim cells, 1,023 leaf buffers) | | `make buffer_roles` |
| Clock cells, hold buffers | below release 1.0's 3,944 and 802 | 2,577 and 334 | no clock cell added, removed, resized, moved or rewired | `make eco_clock_cells`, `make buffer_roles` |
| Outline, fixed at RTL freeze | 3.5:1, die at most 3,425,250 um2, 52% starting utilization | 3,445.44 x 994.14 um die, 3,425,250 um2 | unchanged | sign-off, `make check_floorplan` |
| Edges and layers | samples and trigger north, readout south, AXI4-Lite west; signals on Metal1 to Metal5 | met | pins and pin order frozen | `make check_floorplan`, sign-off |
| Banned instances (late kit update) | none | 516 (before the update) | 0 | `eco_check_banned` |
| Changed instances | under 15% of the frozen count | | 801 of 26,170, 3.06% (211 added without 5 antenna diodes, 0 removed, 590 resized) | sign-off goal |
| Macros and pins | do not move | | none moved (9 macros, 431 ports) | `eco_check_macros`, sign-off (frozen) |
| Murphi models | pass in 5 minutes | 153 s, 144 s and 5 s | same RTL | `make model` (doc/model.rst) |

The planned size was corrected to about 26,000 cells as placed with
REORDER_DEPTH at its maximum of 24, against the estimate of 31,000. Nothing
was added to reach the estimate. Of the 8,192 buffers and delay cells of
r27, 5,270 were added by the timing-driven global placement, mostly
to keep nets within the Liberty's fanout limit of 8 (`make buffer_roles`
gives each role). The clock tree has no balancing chain, only 26 trim cells
ahead of the taps and clk_cfg.

The DRC rows name the checks that the command ran: the kit's KLayout main
rules and its extra rules, on the GDS that the flow streamed. The kit's
density rules did not run. The command runs them only when asked, after
fill, and the block carries no metal or Activ fill (the flow places filler
cells only), so they would fail by construction. Fill is left to chip
integration, where the density windows also cover the neighbours' edges.
The release bars leave out the extra rules, as the command does for a
release of over 10,000 cells, so the extra rules passed in the whole
sign-off of r27 only.

The corners are the kit's slow_1p08V_125C, typ_1p20V_25C and
fast_1p32V_m40C cell views. The kit ships its SRAM views at -55 C for the
fast corner, so the fast corner reads fast_1p32V_m55C for the nine macros
beside the cells' -40 C view.

## Tools

The project needs these tools on the PATH: `signoff` (the sign-off command,
version 1.6d; only its SIGNOFF PASS counts as signed off), OpenROAD-flow-scripts
in `$FLOW_HOME` with its platform ihp-sg13g2, Yosys with read_slang,
OpenROAD with OpenSTA (`sta`), Verilator, Icarus Verilog, KLayout with its Python module
(`$PYTHON_EXE`), and rumur for `make model`. The IHP SG13G2 PDK is read from
`$PDK_ROOT`, never copied into the repository.

## Use

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs `signoff run signoff/amr.toml --only lock,design,bench,coverage,mutants`,
the flow through global placement with its own checks (unconstrained
endpoints, constraints that match nothing, illegal macros, unconnected
supplies), the reset path check on the synthesized netlist and its planted
fault, the floorplan and scan check and its planted faults, `signoff run
--early` on the placed database, the four-state check, the scan shift
simulation, the pin tables of the integration notes against the placed
pins, the derivations of the late kit update with their bad inputs, the
Murphi pipeline model on two planted faults, and the workload and
dual_stream runs of the bench at REORDER_DEPTH 16, 17 and 20 (make
bench_depth). It took 33 minutes on a clean clone with an empty HOME, beside a sign-off run on the same machine.

Other targets: `make synth`, `floorplan`, `global_place`, `place`, `cts`,
`route`, `repair` (repair on extracted parasitics, a new route, and rounds
that repair what the route broke and reroute only the nets they touched),
`final` (each restarts from the saved database of the stage before),
`make signoff` (both levels: the frozen sign-off and the project's own
checks, then the ECO, its sign-off and the same checks on its database,
several hours), `make eco` and `make eco_signoff` (the late kit update
alone), `make handoff` (GDS, LEF, Liberty for each corner, netlist, SPEF,
SDC and pin orders of both databases in build/handoff), `make model` and
`make model_fault` and `make model_pair_fault` (the Murphi models),
`make bench_depth`, `make axi_acq_reset_miss` (the open AXI reset defect,
which must fail), `make picture`, `make cells`,
`make reset_paths`, `make clock_report` (skew, leaf delay spread and
clock-network slew at every corner and mode), `make clock_report_eco_rc`
(the same at the slow corner with the late kit update's capacitance),
`make eco_clock_cells` (no clock cell changed by the ECO), `make
skew_parts` (the clk_acq register skew in three parts: taps, clock gates
inside each tap, leaf stage), `make
sram_clock_report` (each SRAM's clock against the registers that take its
data, with its paths' slack, at every corner), `make eco_fanout_fault` (the
ECO's fanout count on planted faults), `make buffer_roles`, `make
leaf_sizing` and `make pin_tables`.
Build results go to build/, which may be a link to a cache folder.

## Documents

doc/ holds the specification (interface.rst), the plan with its floorplan and
clocking (plan.rst), the RTL and control notes, the verification plan, the
review table, the protocol models and the integration notes. runs/ holds the
run table and the records of the runs that decided something.
