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

The picture is the routed frozen database of run r12: banks in two rows
with the central gap for the north and south pins, logic in the channel,
the clk_cfg region at the west end (hatched) and the segment table at the
east end.

## Status

Release 1.0 is built from run r12, which is one `make signoff` over both
levels from a clean checkout of commit ad6d2da, with an empty build folder
and 4 threads for the flow and the ECO.

| Level | Sign-off of run r12 | Release bars (`signoff run --release`) on r12's databases |
|---|---|---|
| amr (frozen) | SIGNOFF PASS, 30 passed | SIGNOFF PASS, 30 passed |
| amr_eco (late kit update) | SIGNOFF PASS, 31 passed | SIGNOFF PASS, 31 passed |

The project's own checks pass on both databases: floorplan and scan
targets, scan shift through all eight chains, four-state check, reset
paths, banned instances, and macro and pin positions.

**The design is not signed off as a whole.** One of the project's own
checks fails, and it stands in signoff/pending:

- clock_report: the clk_acq register skew at the slow corner is 0.422 ns on
  the frozen database and 0.468 ns on the ECO database, against the
  plan's 150 ps. Three attempts are recorded in runs/r10_r11_closure.rst.
  The step of one delay stage, the spread inside each clock gate's tree and
  the routed clock wires limit it. Setup, hold, port skew and clock slew
  pass at every corner with this skew.

Because the clock report fails, `make signoff` in r12 ended with an error
after every step had run. The frozen database of r12 is the same as that
of run r11 (the same final netlist and layout picture, and the same
sign-off figures), so r11's records hold for it. The record of r12 is
runs/r12_release.rst, runs/signoff.csv was recorded from its databases, and
`make handoff` built every hand-off view of both databases from it.

## Targets

Every figure below is from run r12 at commit ad6d2da, except the Murphi
row, which `make model` gave on the same model files (doc/model.rst).
"Sign-off" is the whole `signoff run` of the level in that run, and the
named make targets are the project's own checks in the same run. Timing is at the slow corner
(1.08 V, 125 C) with 5% OCV, and hold at every corner.

| Target | Required | Frozen (amr) | ECO (amr_eco) | Source |
|---|---|---|---|---|
| clk_acq setup, mode func | slack 0 at 8.5106 ns (117.5 MHz), 0.25 ns uncertainty | +0.419 ns | +0.233 ns | sign-off |
| clk_cfg, divided and synchronous | 17.0212 ns (58.75 MHz), no asynchronous crossing | met within the setup figure, 0 crossings | same | sign-off |
| Hold, every corner and mode, 50 ps uncertainty | slack 0 | +0.008 ns slow, +0.030 ns typical, +0.013 ns fast | +0.095 ns slow, +0.058 ns typical, +0.023 ns fast | sign-off |
| Scan shift mode at 25 MHz | slack 0 | setup +24.735 ns, hold +0.008 ns | setup +24.399 ns, hold +0.023 ns | sign-off |
| Port delays (samples and trigger 3.4 ns, requests 3.0 ns, read data 3.0 ns, AXI4-Lite 7.7 ns) | constrained and met | every port constrained, 0 unconstrained endpoints | same | sign-off (sdc, constrained) |
| Slew, capacitance, fanout | Liberty's limits | 0 pins over | 0 pins over | sign-off |
| Clock slew at every clock pin, typical | at most 150 ps | 137.8 ps | 87.5 ps | sign-off |
| Port skew at port registers | 0.5 ns (clk_acq), 0.51 ns (clk_cfg) | worst 0.186 ns | worst 0.170 ns | sign-off |
| Register skew, slow corner (plan figure) | within 150 ps | **clk_acq 0.422 ns (miss)**, clk_cfg 0.111 ns | **clk_acq 0.468 ns (miss)**, clk_cfg 0.106 ns | `make clock_report` |
| Readout rate, both clients, with capture running | one granule per cycle (1000 per mille) | 1000 | same RTL | sign-off (bench) |
| Single-bank request | 7 in 8 (875 per mille) | 875 | same RTL | sign-off (bench) |
| First sample latency | at most 12 cycles | 10, and 11 at most | same RTL | sign-off (bench) |
| Static IR drop | 3% per rail | 0.247% VDD (2.96 mV), 0.120% VSS, at 54.0 mW | 0.251% VDD (3.01 mV), 0.123% VSS, at 54.9 mW | sign-off |
| DRC (main and extra rules), LVS, antennas, routing | clean, no waiver | clean | clean | sign-off |
| Gate simulation, equivalence, rtl check, crossings | pass | pass | pass | sign-off |
| Coverage, lines and branches | 90% | 99.6% and 98.8% | same RTL | sign-off |
| Mutants | 26 of 30, 14 of 20 | 30 of 30, 20 of 20 | same RTL | sign-off |
| Full scan with clock gating | every flip-flop on a chain | 5,696 flip-flops on 8 chains, shifted through | the same | `make scan_shift`, `make check_floorplan` |
| Four-state check | no control output unknown after reset | 13 outputs known for 598 cycles | same RTL | `make xcheck` |
| Cells as placed | about 31,000, corrected to about 26,000 | 27,558 on the final database | 27,827 | `make cells` |
| Outline, fixed at RTL freeze | 3.5:1, die at most 3,425,250 um2, 52% starting utilization | 3,445.44 x 994.14 um die, 3,425,250 um2 | unchanged | sign-off, `make check_floorplan` |
| Edges and layers | samples and trigger north, readout south, AXI4-Lite west; signals on Metal1 to Metal5 | met | pins and pin order frozen | `make check_floorplan`, sign-off |
| Banned instances (late kit update) | none | 516 (before the update) | 0 | `eco_check_banned` |
| Changed instances | under 15% of the frozen count | | 861 of 27,558, 3.12% (269 added, 0 removed, 592 resized) | sign-off goal |
| Macros and pins | do not move | | none moved (9 macros, 431 ports) | `eco_check_macros`, sign-off (frozen) |
| Murphi models | pass in 5 minutes | 153 s, 144 s and 5 s | same RTL | `make model` (doc/model.rst) |

The planned size was corrected to about 26,000 cells as placed with
REORDER_DEPTH at its maximum of 24, against the estimate of 31,000. Nothing
was added to reach the estimate. The routed count is higher because the
clock balancing adds about 940 delay buffers and the repairs add hold
buffers.

The DRC rows name the checks that the command ran: the kit's KLayout main
rules and its extra rules, on the GDS that the flow streamed. The kit's
density rules did not run. The command runs them only when asked, after
fill, and the block carries no metal or Activ fill (the flow places filler
cells only), so they would fail by construction. Fill is left to chip
integration, where the density windows also cover the neighbours' edges.
The release bars leave out the extra rules, as the command does for a
release of over 10,000 cells, so the extra rules passed in the whole
sign-off of r12 only.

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
`make reset_paths`, `make clock_report` and `make pin_tables`.
Build results go to build/, which may be a link to a cache folder.

## Documents

doc/ holds the specification (interface.rst), the plan with its floorplan and
clocking (plan.rst), the RTL and control notes, the verification plan, the
review table, the protocol models and the integration notes. runs/ holds the
run table and the records of the runs that decided something.
