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

![routed layout](runs/r55_routed.png)

The picture is the routed frozen database of run r55: banks in two rows
with the central gap for the north and south pins, logic in the channel,
the clk_cfg region at the west end and the segment table at the east end.

## Status

The head of main is laid out in run r55 and signed off on both levels
with `signoff run --record`: SIGNOFF PASS for the frozen design (amr,
29 checks passed) and SIGNOFF PASS for the late kit update (amr_eco,
30 checks passed). runs/signoff.csv is written from r55. The
same run's own checks pass except two:

- `make check_floorplan` fails the starting utilization at 52.8%
  against the 52% target in the outline fixed at RTL freeze
  (signoff/pending).
- `make gds_antennas`, which reads each level's final GDS with the
  SRAMs' layouts and the kit's antenna deck made strict (a diode or
  driver counts only from the metal that joins it), reports four gates of two standard cells on
  each level, at ratios of 200.0 and 200.1 against the kit's 200 (the
  same two nets on both).
  No gate inside an SRAM and none on a net that an SRAM drives is
  reported. check_antennas reads the two nets just inside the limit,
  so no stage of the flow repairs them (runs/r54_r55_sram_diodes.rst).

`make signoff` therefore exits with those failures. The figures of
Targets below are r55's. Release 1.2 (commit e5fd84a, run r27) is
still the release: the head has not had a release run. Release 1.2's
figures are in runs/r27_release.rst.

Run r55 is commit 0f69443 on the build folder of run r54, which ran
`make cts` and `make signoff` of 853c385 from an empty build folder at
8 threads and was stopped when its routed rounds left an SRAM input
over its slew limit; the two commits share every build input up to the
routed repair (5_4_repair.odb), so r55 ran from the routed rounds on,
at 8 threads. After `make final` the steps of `make signoff` ran side by
side rather than one after another, each level's sign-off with
`--record` (runs/r54_r55_sram_diodes.rst lists them). The head shares
0f69443's build inputs. `make handoff` was not run on r55. The late kit
update ran on r55's frozen database with its replacement, one repair
round and the finishing steps, so no ECO script or patch went unused.
Record: runs/r54_r55_sram_diodes.rst.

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
- An antenna diode beside every SRAM input that a signal drives (685)
  and beside every gate that an SRAM output drives (576), placed before
  global routing (doc/plan.rst, Antennas); later repairs leave 20 of
  them on the far side of a buffer, and the strict check reports none of
  those nets. On r52's databases
  check_antennas passed an SRAM address net that the GDS, with the
  macro's own wire, read at 247 against 200. With every diode's diffusion cleared, the
  strict deck reports 170 gates inside the SRAMs at ratios up to 679
  (make gds_antennas_no_diodes on r55's frozen GDS).
- The routed rounds buffer a macro input over its slew limit beside the
  macro, taking the pin's antenna diode onto the new net; before
  0f69443 they could not find a macro's bus pin by name (run r54).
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
- `make gds_antennas` misses on two standard-cell nets, at ratios of
  200.0 and 200.1 against 200 on both levels. check_antennas reads them
  at 199.05 and 198.92; the GDS adds the cells' own Metal1 at the pins.
  repair_antennas with the flow's 10% margin, run on r55's routed
  database, finds no violation and adds no diode. The flow has no stage
  yet that reads the strict check's reports back and puts a diode beside
  each reported gate.
- Weakness: 1 of the 685 driven SRAM inputs and 19 of the 576 SRAM
  outputs have no diode on their own net in r55, since a hold delay cell
  and long-wire buffers inserted after the diodes took the pin or the
  register onto a new net (scripts/sram_diode_count.tcl). The strict
  check passes them on r55; another route may not.
- The ECO database's setup slack is +0.285 ns (r52: +0.322 ns, r53:
  +0.070 ns), on g_client[1].u_merger's read_index[0] to out_data[21].
- The SRAM read path now binds the frozen design: u_bank_0's A_DOUT[3]
  to read_data[3] at +0.622 ns, with the new antenna diode on its net.
- Power in the workload run is 58.48 mW, over release 1.0's 54.0 mW. The
  workload run has held 60 more readouts since the readout-rate mend, so
  the figures are not read on the same activity, and the power of release
  1.2's design on the new workload was not measured.
- `signoff run --release` and `make handoff` were not run on r55, and
  no release 1.3 was made.

Release 1.2 is built from run r27, one `make signoff` over both levels
from a clean checkout of commit 6f3b3de with an empty build folder; its
release commit differs from 6f3b3de only in README.md, doc/, runs/ and
signoff/pending. Release 1.0 (run r12, commit 3728318), release 1.1 (run
r14, build inputs of commit 59a8a48, release commit 00baee5) and release
1.2 are each rebuilt from their own commits. Release 1.2 passed the
release bars (`signoff run --release`) on both levels, with the clk_acq
register skew of 0.150 ns at the slow corner open for the plan's 150 ps.

## Targets

Every figure below is from run r55 (the build inputs of 0f69443) unless
named, except the Murphi row (doc/model.rst). "Sign-off" is the whole
`signoff run --record` of the level in r55, and the named make
targets are the project's own checks on the same databases, in the same
run. Timing is at
the slow corner (1.08 V, 125 C) with 5% OCV, and hold at every corner.
Release 1.2's figures are in runs/r27_release.rst.

| Target | Required | Frozen (amr) | ECO (amr_eco) | Source |
|---|---|---|---|---|
| clk_acq setup, mode func | slack 0 at 8.5106 ns (117.5 MHz), 0.25 ns uncertainty | +0.622 ns | +0.285 ns | sign-off |
| clk_cfg, divided and synchronous | 17.0212 ns (58.75 MHz), no asynchronous crossing | met within the setup figure, 0 crossings | same | sign-off |
| Hold, every corner and mode, 50 ps uncertainty | slack 0 | +0.135 ns slow, +0.101 ns typical, +0.053 ns fast | +0.135 ns slow, +0.105 ns typical, +0.064 ns fast | sign-off |
| Scan shift mode at 25 MHz | slack 0 | setup +25.258 ns, hold +0.053 ns | setup +24.956 ns, hold +0.064 ns | sign-off |
| Port delays (samples and trigger 3.4 ns, requests 3.0 ns, read data 3.0 ns, AXI4-Lite 7.7 ns) | constrained and met | every port constrained, 0 unconstrained endpoints | same | sign-off (sdc, constrained) |
| Slew, capacitance, fanout | Liberty's limits | 0 pins over (worst slew u_bank_1's A_DIN[48], 0.433 ns against 0.595 ns) | 0 pins over (worst slew u_bank_7's A_ADDR[8], 0.468 ns) | sign-off |
| Clock slew at every clock pin, typical | at most 150 ps | 79.6 ps | 83.9 ps | sign-off |
| Clock slew at every pin of the clock network, every corner and mode | at most 150 ps | 0.125 ns slow (clock_leaf_561/A), 0.092 ns typical, 0.082 ns fast | 0.130 ns slow (g_client[1].u_splitter.held_row_step[8]$_DFF_P_/CLK), 0.098 ns typical, 0.087 ns fast | `make clock_report` |
| Port skew at port registers | 0.5 ns (clk_acq), 0.51 ns (clk_cfg) | worst 0.035 ns | worst 0.044 ns | sign-off |
| Register skew, every corner (plan figure; the release 1.3 work holds clk_acq to 0.145 ns at the slow corner) | within 150 ps | clk_acq 0.128 ns slow, 0.082 ns typical, 0.071 ns fast; clk_cfg 0.052 ns | clk_acq 0.131 ns slow, 0.086 ns typical, 0.081 ns fast; clk_cfg 0.056 ns | `make clock_report` |
| Leaf delay spread (clock gate to register) | reported | 0.151 ns slow, 0.092 ns typical, 0.059 ns fast | 0.156 ns slow, 0.095 ns typical, 0.060 ns fast | `make clock_report` |
| Clock insertion, slow corner | about 2.5 ns | 2.428 ns (2.353 to 2.481), clk_cfg 2.710 ns | 2.472 ns (2.401 to 2.532), clk_cfg 2.744 ns | `make clock_report` |
| Frozen tree with 10% more wire capacitance, slow | skew 0.145 ns, slew within 135 ps (release 1.3 work) | skew 0.131 ns, slew 0.129 ns at g_client[1].u_merger.g_entry[9].data[30]$_DFF_P_/CLK, no pin over 0.135 ns | | `make clock_report_eco_rc` |
| SRAM clocks, slow | every macro path positive | pins 2.077 to 2.329 ns at 0.056 to 0.111 ns of slew; worst macro path setup +0.622 ns (u_bank_0's read), hold +0.166 ns (into u_bank_5) | | `make sram_clock_report` |
| Readout rate, both clients, with capture running | one granule per cycle (1000 per mille) in every 800-cycle window | 1000, the lowest window of every run, the workload's 60 readouts beside a restarting or stalling client among them | same RTL | sign-off (bench), `make bench_depth` |
| Single-bank request | 7 in 8 (875 per mille) | 875 | same RTL | sign-off (bench) |
| First sample latency | at most 12 cycles | 10, and 11 at most | same RTL | sign-off (bench) |
| Power, workload run | below release 1.0's 54.0 mW | **58.48 mW (over)**; the workload run has held 60 more readouts since the readout-rate mend, and release 1.2's 52.16 mW was read on the shorter workload | 59.62 mW | sign-off |
| Clock power | below release 1.0's 16.97 mW, aiming at a quarter less | 15.26 mW (10% less) | 15.50 mW | sign-off |
| Static IR drop | 3% per rail | 0.201% VDD (2.41 mV), 0.115% VSS, at 58.5 mW | 0.208% VDD (2.50 mV), 0.119% VSS, at 59.6 mW | sign-off |
| DRC (main and extra rules), LVS, antennas, routing | clean, no waiver | clean | clean | sign-off |
| Antennas in the GDS, the SRAMs' own metal and gates included, a diode counted only from the metal that joins it | the kit's antenna ratios (metal 200, Ant.b), no waiver | **4 gates of 2 standard cells at 200.0 and 200.1 (miss)**; none in or at an SRAM | **the same 4 gates (miss)** | `make gds_antennas` |
| Gate simulation, equivalence, rtl check, crossings | pass | pass | pass | sign-off |
| Coverage, lines and branches | 90% | 99.7% and 99.3% | same RTL | sign-off |
| Mutants | 26 of 30, 14 of 20 | 30 of 30, 20 of 20 | same RTL | sign-off |
| Full scan with clock gating | every flip-flop on a chain | 5,800 flip-flops on 8 chains, shifted through | the same, shifted through | `make scan_shift`, `make check_floorplan` |
| Four-state check | no control output unknown after reset | 13 outputs known for 644 cycles after a reset of 12 cycles | same RTL | `make xcheck` |
| Cells as placed | about 31,000, corrected to about 26,000; below release 1.0's 27,558 | 27,405 on the final database | 27,627 | `make cells` |
| Buffers and delay cells | below release 1.0's 10,418 | 8,606 (382 hold, 29 trim cells, 1,054 leaf buffers) | 8,616 | `make buffer_roles`, `make cells` |
| Clock cells, hold buffers | below release 1.0's 3,944 and 802 | 2,658 and 382 | no clock cell added, removed, resized, moved or rewired | `make eco_clock_cells`, `make buffer_roles` |
| Outline, fixed at RTL freeze | 3.5:1, die at most 3,425,250 um2, 52% starting utilization | 3,445.44 x 994.14 um die, 3,425,250 um2; **52.8% starting utilization (miss)** | unchanged | sign-off, `make check_floorplan` |
| Edges and layers | samples and trigger north, readout south, AXI4-Lite west; signals on Metal1 to Metal5 | met | pins and pin order frozen | `make check_floorplan`, sign-off |
| Banned instances (late kit update) | none | 601 (368 sg13g2_a22oi_1, 233 sg13g2_xnor2_1, before the update) | 0 | `eco_check_banned` |
| Changed instances | under 15% of the frozen count | | 883 of 27,381, 3.22% (222 added, 0 removed, 661 resized; the goal divides by run r50's count, and r55 has 27,405) | sign-off goal |
| Macros and pins | do not move | | none moved (9 macros, 431 ports) | `eco_check_macros`, sign-off (frozen) |
| Murphi models | pass in 5 minutes | 114 s and 149 s, 6 s | same RTL | `make model` on the model files of 805871c, the pipeline model at a reduced size (doc/model.rst) |

Of the 8,606 buffers and delay cells of r55, 5,620 were added by the
timing-driven global placement, mostly to keep nets within the Liberty's
fanout limit of 8 (`make buffer_roles` gives each role). The clock tree
has no balancing chain, only 29 trim buffers and delay cells and 18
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
`$PDK_ROOT`, never copied into the repository; `make gds_antennas` makes its
strict copy of the kit's KLayout antenna deck in build/ at run time.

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
bench_depth), the AXI reset test on the RTL without the late clk_acq
reset entry, which must fail (make axi_acq_reset_fault), and the strict
GDS antenna check on three small layouts, of which it must report two
(make gds_antennas_fault). The floorplan
check fails on the starting utilization, a miss listed in
signoff/pending, and CI takes that failure only when it is the check's
only one and carries the listed figure (make check_floorplan_listed). It
took 21 minutes on a clean clone of 11768a2 with an empty HOME ("ci: 18
passed, 0 failed, 1 listed miss (check_floorplan, utilization)"); the
later commits change only documents and two report scripts that CI does
not run.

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
gds_antennas` (a level's final GDS with the kit's antenna deck made
strict, ANTENNA_LEVEL=amr or amr_eco; `make signoff` runs it on both),
`make gds_antennas_no_diodes` (the same on a copy whose antenna diodes
have no diffusion, which must report gates), `make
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
