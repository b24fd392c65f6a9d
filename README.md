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

The picture is the placed database of commit 48703b7 (banks in two rows,
the segment table in the channel, logic at the centre).

## Status

The design is not signed off. The RTL, the testbench and the flow through
placement are complete at full size. Clock tree, routing and the first
whole sign-off run are the next work. Figures below come from commit 48703b7
unless the row names another run.

| Target | Required | Measured | Run |
|---|---|---|---|
| clk_acq period, slow corner, placed, ideal clocks | 8.5106 ns, WNS within -0.43 ns for placement | WNS +0.069 ns, TNS 0 | placement, runs/r02_depth24_placement.rst |
| Hold, fast corner | 0 ns after the clock tree | -0.596 ns before the clock tree (repaired after it) | placement, same run |
| Readout rate, both clients | at least 1000 per mille | 1000 | bench run workload |
| First sample latency | at most 12 cycles | 11 | bench runs workload and latency |
| Single-bank rate | at least 875 per mille | 875 | bench run workload |
| Cells as placed | about 31,000 (estimate) | 19,139 | `make cells` on the placed database |
| Starting utilization | 52% | 51.9% | floorplan log |
| Outline | 3.5:1 | 3,423.36 x 979.02 um core (3.497:1) | floorplan log |
| ECO change estimate | under 10% at first synthesis | 1,168 (8.2% of synthesized logic cells) | runs/synthesis.rst |
| Coverage, lines and branches | 90% | 99.6% and 99.2% (depth 16); passed at 24 | signoff --only coverage |
| Mutants | 26 of 30, 14 of 20 | 30 of 30, 20 of 20 | signoff --only mutants |
| Setup and hold in every mode, routed | slack 0 | not run yet | |
| Static IR drop | 3% per rail | not run yet | |
| DRC and LVS | clean | not run yet | |

Open items stand in signoff/pending once the first whole sign-off run has
been made. The late kit update (ECO database amr_eco) has not been started.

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
`make model` (the Murphi models, outside CI), `make picture` and `make cells`.
Build results go to build/, which may be a link to a cache folder.

## Documents

doc/ holds the specification (interface.rst), the plan with its floorplan and
clocking (plan.rst), the RTL and control notes, the verification plan, the
review table, the protocol models and the integration notes. runs/ holds the
run table and the records of the runs that decided something.
