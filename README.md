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

The picture is the routed frozen database of run r14: banks in two rows
with the central gap for the north and south pins, logic in the channel,
the clk_cfg region at the west end (hatched) and the segment table at the
east end.

## Status

Release 1.1 is built from run r14, which is one `make signoff` over both
levels from a clean checkout of commit 59a8a48, with an empty build folder
and 4 threads for the flow and the ECO. It rebuilds the clock tree so that
every register sees the same stages: trunk, a tap tree, a clock gate (an
RTL gate or a clone of it) and one leaf buffer over at most 8 registers.
Release 1.0 (run r12, commit 3728318) and release 1.1 (build inputs of
commit 59a8a48, release commit 00baee5) are rebuilt from their own commits;
the head of main no longer builds release 1.1 (see "Towards release 1.2").

| Level | Sign-off of run r14 | Release bars (`signoff run --release`) on r14's databases |
|---|---|---|
| amr (frozen) | every check passed but record, which compared with release 1.0's figures until r14's were recorded | SIGNOFF PASS, 29 passed |
| amr_eco (late kit update) | every check passed but record, as for amr | SIGNOFF PASS, 30 passed |

The project's own checks pass on both databases: floorplan and scan
targets, scan shift through all eight chains, four-state check, reset
paths, banned instances, and macro and pin positions.

**The design is not signed off as a whole.** On release 1.1 the clock
report and the check of the ECO's clock cells fail (signoff/pending now
holds the rows of the head of main, below):

- clock_report: the clk_acq register skew is 0.227 ns at the slow corner
  and 0.153 ns at the typical corner on the frozen database (0.100 ns fast
  passes), and 0.244 ns and 0.165 ns on the ECO database, against the
  plan's 150 ps. Release 1.0 read 0.422 ns. Three attempts with the new tree are recorded
  in runs/r13_r15_clock_tree.rst, after the three of release 1.0. The leaf
  stage's spread (0.133 ns at the slow corner), which follows each
  cluster's placed wire, and the tree builder's last level limit it.
- clock_report: one pin of the clock network, the input of the segment
  table's SRAM clock driver, reads 0.154 ns of slew at the slow corner
  against 150 ps. Sign-off's clock slew (typical corner, clock pins)
  passes at 70 ps. The driver is placed beside the macro's pin instead of
  next to the driver of its input net.
- clock_report_eco_rc: with the late kit update's capacitance the frozen
  tree reads 0.244 ns of skew at the slow corner, and that pin 0.165 ns of
  slew.
- eco_clock_cells: the ECO added, removed, resized and moved no clock
  cell, but its second repair round, which cleared two fanout violations
  that the first round had left, put a new buffer on the test enable net
  of three clones (clock_clone_793 to 795). The check counts that as a
  change to a clock cell.

Because the clock report fails, `make signoff` in r14 ended with an error
after every step had run. The record of the release is
runs/r13_r15_clock_tree.rst, runs/signoff.csv was recorded from r14's
databases, and `make handoff` built every hand-off view of both databases
from them. The release commit differs from 59a8a48 only in documents,
runs/, signoff/pending and the frozen count in the ECO's changed-instance
goal (signoff/amr_eco.toml), which only the ECO's sign-off reads. `make
signoff` was not run again on the release commit itself.

### Towards release 1.2 (not released)

The head of main no longer builds release 1.1: it carries the clock-slew
and ECO changes of the plan's section "Release 1.2: clock slew and the
ECO's clock cells" (SRAM clock drivers beside the cell of their input net
nearest the macro, gates beside their leaf buffers, buffers driving the
taps, the ECO's fanout count with antenna diodes aside and its dont-touch
guard on clock cells, a delay cell at each endpoint that repair leaves
within the hold margin), and since runs r21 to r26 the trims set again on
the routed tree in two passes, twice the spacing on the trunk, the SRAM
clock nets and the clock nets that span a macro, and setup repaired to
0.4 ns on the routed design (runs/r16_r19_clock_slew.rst, runs/r21_r26_routed_trims.rst).
The flow and the ECO run on 8 threads, which give the same results as 4.

Release 1.2 is not made yet. Its rule is that the rebuild is not worse
than release 1.1 on any figure below by more than the run-to-run change,
which is zero here (the flow repeats exactly). Run r26 (commit 22ed18d,
the head of main's build inputs, with the ECO goal's frozen count taken
from it) is the first run that meets that rule on the frozen database and
meets every clock slew target. Its ECO changed no clock cell (make
eco_clock_cells). The whole sign-off of either level has not run on it,
and the release run (one `make signoff` from a clean checkout) is still
to come.

| Figure, frozen database | Release 1.1 (r14, 59a8a48) | r23 (fd3d8da) | r26 (22ed18d) | Source |
|---|---|---|---|---|
| clk_acq register skew, slow / typical / fast | 0.227 / 0.153 / 0.100 ns | 0.167 / 0.110 / 0.079 ns | 0.150 (fails by a hair) / 0.094 / 0.066 ns | `make clock_report` |
| Insertion, slow / typical / fast | 2.263 / 1.438 / 0.983 ns | 2.143 / 1.361 / 0.931 ns | 2.142 / 1.360 / 0.930 ns | `make clock_report` |
| Leaf spread, slow | 0.133 ns | 0.115 ns | 0.116 ns | `make clock_report` |
| Worst clock-network slew, slow / typical / fast | 0.154 ns at clock_sram_u_segment_table/A (miss) / 0.121 / 0.101 ns | 0.132 ns at clock_leaf_712/A / 0.083 / 0.060 ns | 0.133 ns at clock_leaf_712/A / 0.083 / 0.060 ns | `make clock_report` |
| The same with 10% more capacitance, slow, against 0.140 ns | 0.165 ns (miss) | 0.138 ns at clock_leaf_712/A | 0.139 ns at clock_leaf_712/A | `make clock_report_eco_rc` |
| SRAM clock pins, slow | up to 0.154 ns at the segment table's driver input | 0.064 to 0.098 ns at the pins, at most 0.072 ns at the drivers' inputs | (make sram_clock_report ran; runs/r21_r26_clock_reports.txt) | `make sram_clock_report` |
| Setup, slow, func | +0.288 ns | **+0.273 ns (worse)** | +0.487 ns | sign-off |
| Hold, slow / typical / fast | +0.128 / +0.103 / +0.022 ns | +0.144 / +0.112 / +0.052 ns | +0.144 / +0.112 / +0.051 ns | sign-off |
| Power / clock power | 52.270 / 15.202 mW | 52.157 / 15.073 mW | 52.158 / 15.075 mW | sign-off |
| Cells as placed / buffers and delay cells / hold buffers | 26,202 / 8,224 / 354 | 26,167 / 8,189 / 334 | 26,170 / 8,192 / 334 | `make cells`, `make buffer_roles` |
| Frozen sign-off | SIGNOFF PASS, 29 passed | only parasitics, slack and power run (SIGNOFF PARTIAL, 3 passed) | the same | `signoff run signoff/amr.toml` |
| ECO: changed instances, clock cells | 805 of 26,202; 3 clones rewired (miss) | not run | 801 of 26,170 (3.06%), one round; **2,577 clock cells, none changed**; its sign-off not run | ECO logs, `make eco_clock_cells` |

r23 and r26 are `make final` on r21's build from the route on (its stages
up to the tree are r21's clean-checkout run, with the same inputs),
followed by sign-off's parasitics, slack and power checks and the
project's clock, cell and buffer reports. r23's worst setup path, from
g_client[1].u_merger.read_index[1] to out_data[24], is the one of release
1.1; it ran through sg13g2_buf_1 repeaters of the placement's repair at
up to 0.55 ns of slew, above the 0.1 ns to which the routed steps repaired
setup, and r26 repairs to 0.4 ns there. The earlier runs of this work are
in runs/r16_r19_clock_slew.rst (r16 to r20, among them r19, one `make
signoff` that closed the ECO's clock-cell row) and
runs/r21_r26_routed_trims.rst. runs/signoff.csv and the target table below
stay release 1.1's (r14).

## Targets

Every figure below is from run r14 at commit 59a8a48, except the Murphi
row, which `make model` gave on the same model files (doc/model.rst).
"Sign-off" is the whole `signoff run` of the level in that run, and the
named make targets are the project's own checks in the same run. Timing is
at the slow corner (1.08 V, 125 C) with 5% OCV, and hold at every corner.
Release 1.0's figures are in runs/r12_release.rst.

| Target | Required | Frozen (amr) | ECO (amr_eco) | Source |
|---|---|---|---|---|
| clk_acq setup, mode func | slack 0 at 8.5106 ns (117.5 MHz), 0.25 ns uncertainty | +0.288 ns | +0.181 ns | sign-off |
| clk_cfg, divided and synchronous | 17.0212 ns (58.75 MHz), no asynchronous crossing | met within the setup figure, 0 crossings | same | sign-off |
| Hold, every corner and mode, 50 ps uncertainty | slack 0 | +0.128 ns slow, +0.103 ns typical, +0.022 ns fast | +0.126 ns slow, +0.102 ns typical, +0.042 ns fast | sign-off |
| Scan shift mode at 25 MHz | slack 0 | setup +24.678 ns, hold +0.022 ns | setup +24.455 ns, hold +0.042 ns | sign-off |
| Port delays (samples and trigger 3.4 ns, requests 3.0 ns, read data 3.0 ns, AXI4-Lite 7.7 ns) | constrained and met | every port constrained, 0 unconstrained endpoints | same | sign-off (sdc, constrained) |
| Slew, capacitance, fanout | Liberty's limits | 0 pins over | 0 pins over | sign-off |
| Clock slew at every clock pin, typical | at most 150 ps | 70.2 ps | 75.1 ps | sign-off |
| Clock slew at every pin of the clock network, every corner and mode | at most 150 ps | **0.154 ns at one pin, slow (miss)**, 0.121 ns typical, 0.101 ns fast | **0.166 ns at one pin, slow (miss)**, 0.131 ns typical, 0.109 ns fast | `make clock_report` |
| Port skew at port registers | 0.5 ns (clk_acq), 0.51 ns (clk_cfg) | worst 0.058 ns | worst 0.057 ns | sign-off |
| Register skew, every corner (plan figure) | within 150 ps | **clk_acq 0.227 ns slow, 0.153 ns typical (miss)**, 0.100 ns fast; clk_cfg 0.069 ns | **clk_acq 0.244 ns slow, 0.165 ns typical (miss)**, 0.112 ns fast; clk_cfg 0.074 ns | `make clock_report` |
| Leaf delay spread (clock gate to register) | reported | 0.133 ns slow, 0.080 ns typical, 0.047 ns fast | 0.144 ns slow, 0.087 ns typical, 0.051 ns fast | `make clock_report` |
| Clock insertion, slow corner | about 2.5 ns | 2.263 ns (2.183 to 2.410), clk_cfg 2.527 ns | 2.309 ns (2.222 to 2.466), clk_cfg 2.556 ns | `make clock_report` |
| Frozen tree with 10% more wire capacitance, slow | skew and slew as above | **skew 0.244 ns, slew 0.165 ns at one pin (miss)** | | `make clock_report_eco_rc` |
| Readout rate, both clients, with capture running | one granule per cycle (1000 per mille) | 1000 | same RTL | sign-off (bench) |
| Single-bank request | 7 in 8 (875 per mille) | 875 | same RTL | sign-off (bench) |
| First sample latency | at most 12 cycles | 10, and 11 at most | same RTL | sign-off (bench) |
| Power, workload run | below release 1.0's 54.0 mW | 52.27 mW | 53.20 mW | sign-off |
| Clock power | below release 1.0's 16.97 mW, aiming at a quarter less | 15.20 mW (10% less) | 15.44 mW | sign-off |
| Static IR drop | 3% per rail | 0.166% VDD (1.99 mV), 0.122% VSS, at 52.3 mW | 0.170% VDD (2.04 mV), 0.126% VSS, at 53.2 mW | sign-off |
| DRC (main and extra rules), LVS, antennas, routing | clean, no waiver | clean | clean | sign-off |
| Gate simulation, equivalence, rtl check, crossings | pass | pass | pass | sign-off |
| Coverage, lines and branches | 90% | 99.6% and 98.8% | same RTL | sign-off |
| Mutants | 26 of 30, 14 of 20 | 30 of 30, 20 of 20 | same RTL | sign-off |
| Full scan with clock gating | every flip-flop on a chain | 5,696 flip-flops on 8 chains, shifted through | the same, shifted through | `make scan_shift`, `make check_floorplan` |
| Four-state check | no control output unknown after reset | 13 outputs known for 598 cycles | same RTL | `make xcheck` |
| Cells as placed | about 31,000, corrected to about 26,000; below release 1.0's 27,558 | 26,202 on the final database | 26,414 | `make cells` |
| Buffers and delay cells | below release 1.0's 10,418 | 8,224 (354 hold, 20 trim cells, 1,023 leaf buffers) | | `make buffer_roles` |
| Clock cells, hold buffers | below release 1.0's 3,944 and 802 | 2,570 and 354 | none added, removed, resized or moved; **3 clones rewired at their test enable by the ECO's fanout repair (miss)** | `make eco_clock_cells`, `make buffer_roles` |
| Outline, fixed at RTL freeze | 3.5:1, die at most 3,425,250 um2, 52% starting utilization | 3,445.44 x 994.14 um die, 3,425,250 um2 | unchanged | sign-off, `make check_floorplan` |
| Edges and layers | samples and trigger north, readout south, AXI4-Lite west; signals on Metal1 to Metal5 | met | pins and pin order frozen | `make check_floorplan`, sign-off |
| Banned instances (late kit update) | none | 516 (before the update) | 0 | `eco_check_banned` |
| Changed instances | under 15% of the frozen count | | 805 of 26,202, 3.07% (213 added, 1 removed, 591 resized) | sign-off goal |
| Macros and pins | do not move | | none moved (9 macros, 431 ports) | `eco_check_macros`, sign-off (frozen) |
| Murphi models | pass in 5 minutes | 153 s, 144 s and 5 s | same RTL | `make model` (doc/model.rst) |

The planned size was corrected to about 26,000 cells as placed with
REORDER_DEPTH at its maximum of 24, against the estimate of 31,000. Nothing
was added to reach the estimate. Of the 8,224 buffers and delay cells of
r14, 5,270 were added by the timing-driven global placement, mostly to keep
nets within the Liberty's fanout limit of 8 (`make buffer_roles` gives each
role). The clock tree has no balancing chain, only 20 trim cells ahead of
the taps and clk_cfg.

The DRC rows name the checks that the command ran: the kit's KLayout main
rules and its extra rules, on the GDS that the flow streamed. The kit's
density rules did not run. The command runs them only when asked, after
fill, and the block carries no metal or Activ fill (the flow places filler
cells only), so they would fail by construction. Fill is left to chip
integration, where the density windows also cover the neighbours' edges.
The release bars leave out the extra rules, as the command does for a
release of over 10,000 cells, so the extra rules passed in the whole
sign-off of r14 only.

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
pins, the derivations of the late kit update with their bad inputs, and the
Murphi pipeline model on a planted fault. It takes about 12 minutes.

Other targets: `make synth`, `floorplan`, `global_place`, `place`, `cts`,
`route`, `repair` (repair on extracted parasitics, a new route, and rounds
that repair what the route broke and reroute only the nets they touched),
`final` (each restarts from the saved database of the stage before),
`make signoff` (both levels: the frozen sign-off and the project's own
checks, then the ECO, its sign-off and the same checks on its database,
several hours), `make eco` and `make eco_signoff` (the late kit update
alone), `make handoff` (GDS, LEF, Liberty for each corner, netlist, SPEF,
SDC and pin orders of both databases in build/handoff), `make model` and
`make model_fault` (the Murphi models), `make picture`, `make cells`,
`make reset_paths`, `make clock_report` (skew, leaf delay spread and
clock-network slew at every corner and mode), `make clock_report_eco_rc`
(the same at the slow corner with the late kit update's capacitance),
`make eco_clock_cells` (no clock cell changed by the ECO), `make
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
