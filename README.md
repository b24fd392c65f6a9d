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

![routed layout](runs/r52_routed.png)

The picture is the routed frozen database of run r52: banks in two rows
with the central gap for the north and south pins, logic in the channel,
the clk_cfg region at the west end and the segment table at the east end.

## Status

The head of main is laid out in run r52 and signed off on both levels in
one `make signoff`: SIGNOFF PASS for the frozen design (amr, 30 checks
passed) and SIGNOFF PASS for the late kit update (amr_eco, 31
checks passed). The same run's own checks pass except the starting
utilization, which `make check_floorplan` fails at 52.8% against the 52%
target in the outline fixed at RTL freeze (signoff/pending), so `make
signoff` exits with that failure. The figures of Targets below are
r52's. Release 1.2 (commit e5fd84a, run r27) is still the release: the
head has not had a release run. Release 1.2's figures are in
runs/r27_release.rst.

Run r52 is `make signoff` on a clean checkout of 666aa46, whose build
inputs the head shares. Its build folder started with the databases of
run r51 up to the routed stage before the repair (5_3_fillcell.odb),
whose inputs are the same in 92d6b5f and 666aa46; r51 is one `make
signoff` from an empty build folder on a clean checkout of 92d6b5f, and
r52 ran the routed repair onward. 8 threads. `signoff run --record` on
r52's databases, a second whole run of each level beside the first,
gave SIGNOFF PASS on both and wrote runs/signoff.csv. `make handoff`
wrote the views of both databases from r52's sign-off parasitics, each
corner's Liberty in a session of its own. The late kit update ran on
r52's frozen database with its replacement, one repair round and the
finishing steps, so no ECO script or patch went unused. Record:
runs/r51_r52_tap_branches.rst.

The head differs from release 1.2 in its RTL and its clock flow:

- A contiguous readout keeps one word per cycle with capture running
  whatever contiguous requests the other client makes (doc/plan.rst,
  Arbitration). The RTL of release 1.2 lost one word in 800 cycles beside
  a client that restarted requests or stalled a long one, and reads 998
  per mille in the workload run's 60 such readouts; the head reads 1000.
  make bench_depth runs the workload and dual_stream runs at
  REORDER_DEPTH 16, 17 and 20, and they pass.
- The clk_acq side enters reset at the fifth or sixth edge at which
  rst_acq_n is low (the second or third before), so that the AXI port's
  own view of that reset holds axi_awready low for CTRL and axi_arready
  low for TABLE and VALID from the entry edge at the latest. Release 1.2
  accepted such a transfer one or two clk_acq edges after the clk_acq
  side had entered reset. The reset_acq run tests both parities of the
  first low edge, and make axi_acq_reset_fault shows that test failing on
  the RTL without the late entry.
- The clock tree of the release 1.3 work (doc/plan.rst, Clocking), with
  tree buffers moved over to loads that lie across the segment table,
  tap tree branches balanced on the routed tree, trunk and column nets
  routed again where the routed repair took them round a hot spot, and
  a routed repair that splits a leaf no master brings within its slew
  limit and buffers a net whose route runs far longer than its estimate.

Open, besides the rows of signoff/pending:

- Beside a leader that follows the writer, the younger of two contiguous
  readouts holds two or three cycles owed for long stretches against the
  merger's slack of three (review row R29, doc/plan.rst). The bench and
  make bench_depth measure 800 words in every window there, with no
  margin to spare.
- The reset mend rests on an edge count where the two first synchronizer
  stages resolve a fall at a shared edge differently; a zero-delay
  simulation cannot produce that case (doc/verification.rst).
- The pipeline model is cut down to one word for single-bank and invalid
  requests to run within five minutes (doc/model.rst says what it leaves
  out), and one finding of the message model, a wait of four cycles
  without a grant, is not produced by the model, which passes with the
  limit at three (doc/model.rst, Findings).
- Power in the workload run is 58.45 mW, over release 1.0's 54.0 mW. The
  workload run has held 60 more readouts since the readout-rate mend, so
  the figures are not read on the same activity, and the power of release
  1.2's design on the new workload was not measured.
- `signoff run --release` was not run on r52, and no release 1.3 was made.

Release 1.2 is built from run r27, one `make signoff` over both levels
from a clean checkout of commit 6f3b3de with an empty build folder; its
release commit differs from 6f3b3de only in README.md, doc/, runs/ and
signoff/pending. Release 1.0 (run r12, commit 3728318), release 1.1 (run
r14, build inputs of commit 59a8a48, release commit 00baee5) and release
1.2 are each rebuilt from their own commits. Release 1.2 passed the
release bars (`signoff run --release`) on both levels, with the clk_acq
register skew of 0.150 ns at the slow corner open for the plan's 150 ps.

## Targets

Every figure below is from run r52 (the build inputs of 666aa46) unless
named, except the Murphi row (doc/model.rst). "Sign-off" is the whole
`signoff run` of the level in r52's `make signoff`, and the named make
targets are the project's own checks on the same databases, in the same
run where `make signoff` runs them. Timing is at
the slow corner (1.08 V, 125 C) with 5% OCV, and hold at every corner.
Release 1.2's figures are in runs/r27_release.rst.

| Target | Required | Frozen (amr) | ECO (amr_eco) | Source |
|---|---|---|---|---|
| clk_acq setup, mode func | slack 0 at 8.5106 ns (117.5 MHz), 0.25 ns uncertainty | +0.581 ns | +0.322 ns | sign-off |
| clk_cfg, divided and synchronous | 17.0212 ns (58.75 MHz), no asynchronous crossing | met within the setup figure, 0 crossings | same | sign-off |
| Hold, every corner and mode, 50 ps uncertainty | slack 0 | +0.147 ns slow, +0.109 ns typical, +0.054 ns fast | +0.148 ns slow, +0.105 ns typical, +0.053 ns fast | sign-off |
| Scan shift mode at 25 MHz | slack 0 | setup +25.310 ns, hold +0.054 ns | setup +24.999 ns, hold +0.053 ns | sign-off |
| Port delays (samples and trigger 3.4 ns, requests 3.0 ns, read data 3.0 ns, AXI4-Lite 7.7 ns) | constrained and met | every port constrained, 0 unconstrained endpoints | same | sign-off (sdc, constrained) |
| Slew, capacitance, fanout | Liberty's limits | 0 pins over (worst slew u_bank_7's A_DIN[12], 0.424 ns against 0.595 ns) | 0 pins over (worst slew u_bank_7's A_DIN[12], 0.464 ns) | sign-off |
| Clock slew at every clock pin, typical | at most 150 ps | 79.8 ps | 82.0 ps | sign-off |
| Clock slew at every pin of the clock network, every corner and mode | at most 150 ps | 0.124 ns slow (clock_leaf_840/A), 0.084 ns typical, 0.064 ns fast | 0.127 ns slow (g_client[1].u_merger.g_entry[12].data[46]$_DFF_P_/CLK), 0.084 ns typical, 0.067 ns fast | `make clock_report` |
| Port skew at port registers | 0.5 ns (clk_acq), 0.51 ns (clk_cfg) | worst 0.036 ns | worst 0.035 ns | sign-off |
| Register skew, every corner (plan figure; the release 1.3 work holds clk_acq to 0.145 ns at the slow corner) | within 150 ps | clk_acq 0.134 ns slow, 0.096 ns typical, 0.076 ns fast; clk_cfg 0.043 ns | clk_acq 0.134 ns slow, 0.098 ns typical, 0.079 ns fast; clk_cfg 0.047 ns | `make clock_report` |
| Leaf delay spread (clock gate to register) | reported | 0.103 ns slow, 0.061 ns typical, 0.039 ns fast | 0.107 ns slow, 0.063 ns typical, 0.039 ns fast | `make clock_report` |
| Clock insertion, slow corner | about 2.5 ns | 2.391 ns (2.311 to 2.445), clk_cfg 2.720 ns | 2.434 ns (2.352 to 2.487), clk_cfg 2.755 ns | `make clock_report` |
| Frozen tree with 10% more wire capacitance, slow | skew 0.145 ns, slew within 135 ps (release 1.3 work) | skew 0.134 ns, slew 0.127 ns at g_client[1].u_merger.g_entry[12].data[46]$_DFF_P_/CLK, no pin over 0.135 ns | | `make clock_report_eco_rc` |
| SRAM clocks, slow | every macro path positive | pins 2.042 to 2.291 ns at 0.055 to 0.103 ns of slew; worst macro path setup +0.694 ns (u_bank_0's read), hold +0.189 ns (into u_bank_2) | | `make sram_clock_report` |
| Readout rate, both clients, with capture running | one granule per cycle (1000 per mille) in every 800-cycle window | 1000, the lowest window of every run, the workload's 60 readouts beside a restarting or stalling client among them | same RTL | sign-off (bench), `make bench_depth` |
| Single-bank request | 7 in 8 (875 per mille) | 875 | same RTL | sign-off (bench) |
| First sample latency | at most 12 cycles | 10, and 11 at most | same RTL | sign-off (bench) |
| Power, workload run | below release 1.0's 54.0 mW | **58.45 mW (over)**; the workload run has held 60 more readouts since the readout-rate mend, and release 1.2's 52.16 mW was read on the shorter workload | 59.57 mW | sign-off |
| Clock power | below release 1.0's 16.97 mW, aiming at a quarter less | 15.25 mW (10% less) | 15.49 mW | sign-off |
| Static IR drop | 3% per rail | 0.204% VDD (2.45 mV), 0.116% VSS, at 58.5 mW | 0.212% VDD (2.55 mV), 0.121% VSS, at 59.6 mW | sign-off |
| DRC (main and extra rules), LVS, antennas, routing | clean, no waiver | clean | clean | sign-off |
| Gate simulation, equivalence, rtl check, crossings | pass | pass | pass | sign-off |
| Coverage, lines and branches | 90% | 99.7% and 99.3% | same RTL | sign-off |
| Mutants | 26 of 30, 14 of 20 | 30 of 30, 20 of 20 | same RTL | sign-off |
| Full scan with clock gating | every flip-flop on a chain | 5,800 flip-flops on 8 chains, shifted through | the same, shifted through | `make scan_shift`, `make check_floorplan` |
| Four-state check | no control output unknown after reset | 13 outputs known for 644 cycles after a reset of 12 cycles | same RTL | `make xcheck` |
| Cells as placed | about 31,000, corrected to about 26,000; below release 1.0's 27,558 | 27,386 on the final database | 27,605 | `make cells` |
| Buffers and delay cells | below release 1.0's 10,418 | 8,583 (374 hold, 25 trim cells, 1,054 leaf buffers) | 8,590 | `make buffer_roles`, `make cells` |
| Clock cells, hold buffers | below release 1.0's 3,944 and 802 | 2,658 and 374 | no clock cell added, removed, resized, moved or rewired | `make eco_clock_cells`, `make buffer_roles` |
| Outline, fixed at RTL freeze | 3.5:1, die at most 3,425,250 um2, 52% starting utilization | 3,445.44 x 994.14 um die, 3,425,250 um2; **52.8% starting utilization (miss)** | unchanged | sign-off, `make check_floorplan` |
| Edges and layers | samples and trigger north, readout south, AXI4-Lite west; signals on Metal1 to Metal5 | met | pins and pin order frozen | `make check_floorplan`, sign-off |
| Banned instances (late kit update) | none | 601 (368 sg13g2_a22oi_1, 233 sg13g2_xnor2_1, before the update) | 0 | `eco_check_banned` |
| Changed instances | under 15% of the frozen count | | 876 of 27,381, 3.20% (219 added, 0 removed, 657 resized; the goal divides by run r50's count, and r52 has 27,386) | sign-off goal |
| Macros and pins | do not move | | none moved (9 macros, 431 ports) | `eco_check_macros`, sign-off (frozen) |
| Murphi models | pass in 5 minutes | 114 s and 149 s, 6 s | same RTL | `make model` on the model files of 805871c, the pipeline model at a reduced size (doc/model.rst) |

Of the 8,583 buffers and delay cells of r52, 5,620 were added by the
timing-driven global placement, mostly to keep nets within the Liberty's
fanout limit of 8 (`make buffer_roles` gives each role). The clock tree
has no balancing chain, only 25 trim buffers and delay cells and 18
inverters ahead of the taps and clk_cfg.

The DRC rows name the checks that the command ran: the kit's KLayout main
rules and its extra rules, on the GDS that the flow streamed. The kit's
density rules did not run. The command runs them only when asked, after
fill, and the block carries no metal or Activ fill (the flow places filler
cells only), so they would fail by construction. Fill is left to chip
integration, where the density windows also cover the neighbours' edges.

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
Murphi pipeline model on two planted faults, the workload and
dual_stream runs of the bench at REORDER_DEPTH 16, 17 and 20 (make
bench_depth), and the AXI reset test on the RTL without the late clk_acq
reset entry, which must fail (make axi_acq_reset_fault). The floorplan
check fails on the starting utilization, a miss listed in
signoff/pending, and CI takes that failure only when it is the check's
only one and carries the listed figure (make check_floorplan_listed). It
took 15 minutes on a clean clone of 52db083 with an empty HOME ("ci: 17
passed, 0 failed, 1 listed miss (check_floorplan, utilization)").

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
`make bench_depth`, `make axi_acq_reset_fault`, `make picture`, `make cells`,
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
