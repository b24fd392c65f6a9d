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

The picture is the routed database of run r09 (commit d8a053a): banks in two
rows with the central gap for the north and south pins, logic at the
center of the channel, and the segment table at the east end.

## Status

The design is not signed off. The RTL is frozen (commit 7f1d53b, outline
3,430.08 x 979.02 um core, runs/rtl_freeze.rst). Run r09 (commit d8a053a)
is routed to GDS and its whole sign-off has run (runs/r08_r09_frozen_signoff.rst).
Setup and hold pass in both modes at every corner, as do DRC (without the
density rules), LVS, antennas,
routing, IR drop, gate simulation and equivalence. Still open, each with
its figure in signoff/pending: one net over its capacitance limit, one
clk_cfg port register over the port skew limit, an error in the rtl
check's random cycles, the register skew against the plan's 150 ps
(make clock_report), and the late kit update (ECO level amr_eco), which has
not been started. Figures below come from r09 unless the row names another
source.

| Target | Required | Measured | Source |
|---|---|---|---|
| Setup, slow corner, routed | slack 0 at 8.5106 ns | +0.421 ns | sign-off r09 |
| Hold, fast corner, routed | slack 0 | +0.017 ns | sign-off r09 |
| Slew, capacitance, fanout | Liberty's limits | 1 capacitance pin over (329.3 fF, limit 300 fF) | sign-off r09 |
| Clock slew at every clock pin, typical | at most 150 ps | passes | sign-off r09 |
| Port skew at port registers | 0.51 ns (clk_cfg), 0.5 ns (clk_acq) | clk_cfg 0.647 ns at the slow corner, one register | sign-off r09 |
| Register skew, slow corner (plan figure) | within 150 ps | clk_acq 0.557 ns, clk_cfg 1.033 ns, insertion 2.81 ns | `make clock_report` on r09 |
| Readout rate, both clients | at least 1000 per mille | 1000 (workload and dual_stream) | bench |
| First sample latency | at most 12 cycles | 10, and 11 in the latency run | bench |
| Single-bank rate | at least 875 per mille | 875 | bench |
| Static IR drop | 3% per rail | 0.26% on VDD (3.18 mV), 0.12% on VSS, at 49.9 mW on the workload | sign-off r09 |
| DRC, LVS, antennas, routing | clean | clean (DRC without the density rules, which the command did not check) | sign-off r09 |
| Gate simulation, equivalence | pass | pass | sign-off r09 |
| Netlist against RTL (rtl check) | pass | error in the random cycles, cause open | sign-off r09 |
| Coverage, lines and branches | 90% | 99.6% and 98.8% | bench, commit 793fb31 |
| Mutants | 26 of 30, 14 of 20 | 30 of 30, 20 of 20 | bench, commit 793fb31 |
| Cells as placed | about 31,000 (estimate) | 25,832 routed (14,681 synthesized logic cells) | `make cells` on r09 |
| Starting utilization | 52% | 52.1% | floorplan of r08 |
| Outline | 3.5:1, fixed at RTL freeze | 3,430.08 x 979.02 um core, 3,445.44 x 994.14 um die (3,425,250 um2) | runs/rtl_freeze.rst |
| ECO change estimate | under 15% of the frozen count | 1,261 (8.6% of synthesized logic cells) | synthesis of the frozen RTL |
| Murphi models | pass in 5 minutes | pass: 240 s, 101 s, 5 s | doc/model.rst |

The bench figures come from the RTL and do not depend on the layout.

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
--early` on the placed database, the four-state check and the scan shift
simulation.

Other targets: `make synth`, `floorplan`, `global_place`, `place`, `cts`,
`route`, `repair` (repair on extracted parasitics and a new route), `final` (each restarts from the saved database of the stage before),
`make model` (the Murphi models, outside CI), `make picture`, `make cells`, `make signoff` (the whole sign-off run and the project's own checks on the final database, which takes about 40 minutes), `make reset_paths` (reset pins reach only first synchronizer stages), `make clock_report` (skew and insertion at each corner and mode) and `make handoff` (GDS, LEF, Liberty for each corner, netlist, SPEF, SDC and pin orders in build/handoff).
Build results go to build/, which may be a link to a cache folder.

## Documents

doc/ holds the specification (interface.rst), the plan with its floorplan and
clocking (plan.rst), the RTL and control notes, the verification plan, the
review table, the protocol models and the integration notes. runs/ holds the
run table and the records of the runs that decided something.
