# Hadleigh-AMR

Hadleigh-AMR is the sample-interleaved acquisition memory router of an
oscilloscope acquisition ASIC, on IHP SG13G2. It writes one 64-bit granule of
eight samples per clk_acq cycle (117.5 MHz, 940 MS/s) into eight 512 x 64
SRAM banks, used as one ring or as up to 64 segments, records each segment's
trigger in a 64 x 64 segment table, and serves two readout clients that ask
for a segment, a signed sample offset, a length and a granule increment. An
AXI4-Lite port on clk_cfg (58.75 MHz) sets the depths and reads the status.
The block is a 3.5:1 strip between the capture and trigger block (north) and
the display and measurement engine (south).

![routed layout](runs/amr_routed.png)

The picture is the routed frozen database of run r11: banks in two rows
with the central gap for the north and south pins, logic in the channel,
the clk_cfg region at the west end (hatched) and the segment table at the
east end.

## Status

Both databases pass sign-off against the same limits. One whole `signoff
run` on run r11's routed frozen database gave SIGNOFF PASS for level amr,
and one on its ECO database gave SIGNOFF PASS for level amr_eco. The
project's own checks pass on both (floorplan and scan targets, scan shift
through all eight chains, four-state check, reset paths, banned
instances, macro and pin positions) except the clock report: the clk_acq
register skew at the slow corner, 0.422 ns (0.467 ns under the update's
capacitance), misses the plan's 150 ps after three attempts, and stands in
signoff/pending with its causes (runs/r10_r11_closure.rst).

How the figures were made: run r11 started from a clean checkout at commit d9bcc1a and went on
in the same checkout at commits 1309ed5 and 5c4b34e, which change only
stages that had not yet run. The ECO's rounds 1 to 3 ran at commit 9f40737
and its round 4 at commit 338ad1a, on the database of round 3
(doc/eco.rst). One `make signoff` over both levels from a clean checkout
of a single commit has not been run, and no release has been made.

Figures below are from run r11 unless the row names another source.

| Target | Required | Frozen (amr) | ECO (amr_eco) | Source |
|---|---|---|---|---|
| Setup, slow corner, routed | slack 0 at 8.5106 ns | +0.419 ns | +0.226 ns | sign-off r11 |
| Hold, every corner and mode | slack 0 | +0.008 ns (slow), +0.013 ns (fast) | +0.096 ns (slow), +0.024 ns (fast) | sign-off r11 |
| Slew, capacitance, fanout | Liberty's limits | pass | pass | sign-off r11 |
| Clock slew at every clock pin, typical | at most 150 ps | 137.8 ps | 83.9 ps | sign-off r11 |
| Port skew at port registers | 0.51 ns (clk_cfg), 0.5 ns (clk_acq) | pass, worst 0.186 ns | pass, worst 0.171 ns | sign-off r11 |
| Register skew, slow corner (plan figure) | within 150 ps | clk_acq 0.422 ns, clk_cfg 0.111 ns, insertion 3.09 ns | clk_acq 0.467 ns, clk_cfg 0.106 ns | `make clock_report` |
| Readout rate, both clients | at least 1000 per mille | 1000 | same RTL | bench |
| First sample latency | at most 12 cycles | 10, and 11 in the latency run | same RTL | bench |
| Single-bank rate | at least 875 per mille | 875 | same RTL | bench |
| Static IR drop | 3% per rail | 0.247% on VDD (2.96 mV), 0.120% on VSS, at 54.0 mW | 0.251% on VDD (3.01 mV), 0.123% on VSS, at 54.9 mW | sign-off r11 |
| DRC, LVS, antennas, routing | clean | clean | clean | sign-off r11 |
| Gate simulation, equivalence, rtl check | pass | pass | pass (against the frozen synthesized netlist and the RTL) | sign-off r11 |
| Coverage, lines and branches | 90% | 99.6% and 98.8% | same RTL | sign-off r11 |
| Mutants | 26 of 30, 14 of 20 | 30 of 30, 20 of 20 | same RTL | sign-off r11 |
| Cells as placed | about 31,000, corrected to about 26,000 | 22,907 after placement, 27,558 routed | 27,834 routed | `make cells` |
| Outline | 3.5:1, fixed at RTL freeze | 3,430.08 x 979.02 um core, die 3,425,250 um2 | unchanged (frozen check) | sign-off r11 |
| Banned instances | none | 516 (the update came later) | 0 | eco_check_banned |
| Changed instances | under 15% of the frozen count | | 868 of 27,558, 3.15% (276 added, 0 removed, 592 resized) | sign-off r11, goal |
| Macros and pins | do not move | | none moved (9 macros, 431 ports; pins, pin order and outline frozen) | eco_check_macros, frozen check |
| Murphi models | pass in 5 minutes | pass: 153 s, 144 s, 5 s | same RTL | doc/model.rst |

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
