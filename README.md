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

![placed layout](runs/amr_placed.png)

The picture is the placed database of run r04 (commit f40d4b2): banks in two
rows, the segment table in the channel, logic at the centre.
runs/amr_routed.png shows the same run routed and filled.

## Status

The design is not signed off. RTL, testbench, models and the flow to GDS are
complete at full size, and the whole sign-off runs. Run r04 (commit f40d4b2,
sign-off recorded in runs/signoff.csv) misses setup by 0.985 ns at the slow
corner and hold by 0.116 ns at the fast one, and still has slew, capacitance
and clock-slew misses; signoff/pending lists each with its figure. The late
kit update (ECO database amr_eco) has not been started. Figures below come
from r04 unless the row names another source.

| Target | Required | Measured | Source |
|---|---|---|---|
| Setup, slow corner, routed | slack 0 at 8.5106 ns | -0.985 ns, 184 endpoints | sign-off r04 |
| Hold, fast corner, routed | slack 0 | -0.116 ns, 41 endpoints | sign-off r04 |
| Placed setup, slow corner, ideal clocks | within 5% of the period (-0.43 ns) | +0.529 ns, TNS 0 | runs/r04_repair.rst |
| Slew, capacitance, fanout | Liberty's limits | 49, 16 and 3 pins over at the slow corner | sign-off r04 |
| Clock slew at registers, typical | at most 150 ps | 354 ps (193 of 5,672 pins) | sign-off r04 |
| clk_acq skew, slow corner (plan figure) | within 150 ps | 1.507 ns, insertion 2.818 ns | make clock_report on r04 |
| Readout rate, both clients | at least 1000 per mille | 1000 | bench run workload |
| First sample latency | at most 12 cycles | 10 | bench, commit 9c5ca5d |
| Single-bank rate | at least 875 per mille | 875 | bench run workload |
| Static IR drop | 3% per rail | 0.29% (3.5 mV), 50.4 mW on the workload | sign-off r04 |
| DRC, LVS, antennas, routing | clean | clean (DRC without the density rules) | sign-off r04 |
| Gate simulation, equivalence, RTL match | pass | pass | sign-off r04 |
| Coverage, lines and branches | 90% | 99.6% and 98.8% | bench, commit 9c5ca5d |
| Mutants | 26 of 30, 14 of 20 | 30 of 30, 20 of 20 | bench, commit 9c5ca5d |
| Cells as placed | about 31,000 (estimate) | 19,705 after placement, 24,306 routed | `make cells` |
| Starting utilization | 52% | 51.9% | floorplan log |
| Outline | 3.5:1 | 3,423.36 x 979.02 um core (3.497:1) | floorplan log |
| ECO change estimate | under 10% at first synthesis | 1,168 (8.2% of synthesized logic cells) | runs/synthesis.rst |
| Murphi models | pass in 5 minutes | pass: 240 s, 101 s, 5 s | doc/model.rst |

The bench figures come from the RTL and do not depend on the layout.

## Tools

The project needs these tools on the PATH: `signoff` (the sign-off command,
version 1.6d; only its SIGNOFF PASS counts as signed off), OpenROAD-flow-scripts
in `$FLOW_HOME` with its platform ihp-sg13g2, Yosys with read_slang,
OpenROAD, Verilator, Icarus Verilog, KLayout with its Python module
(`$PYTHON_EXE`), and rumur for `make model`. The IHP SG13G2 PDK is read from
`$PDK_ROOT`, never copied into the repository.

## Use

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs `signoff run signoff/amr.toml --only lock,design,bench,mutants`, the
flow through global placement with its own checks (unconstrained endpoints,
constraints that match nothing, illegal macros, unconnected supplies), the
floorplan and scan check and its planted faults, `signoff run --early` on the
placed database, the four-state check and the scan shift simulation.

Other targets: `make synth`, `floorplan`, `global_place`, `place`, `cts`,
`route`, `final` (each restarts from the saved database of the stage before),
`make model` (the Murphi models, outside CI), `make picture`, `make cells`, `make signoff` (the whole sign-off run and the project's own checks on the final database, which takes about 40 minutes) `make clock_report` (skew and insertion at each corner and mode) and `make handoff` (GDS, LEF, Liberty for each corner, netlist, SPEF, SDC and pin orders in build/handoff).
Build results go to build/, which may be a link to a cache folder.

## Documents

doc/ holds the specification (interface.rst), the plan with its floorplan and
clocking (plan.rst), the RTL and control notes, the verification plan, the
review table, the protocol models and the integration notes. runs/ holds the
run table and the records of the runs that decided something.
