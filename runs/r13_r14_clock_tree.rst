r13 and r14: the clock tree with a gate and a leaf buffer at every cluster
==========================================================================

Release 1.0 (run r12) met every sign-off limit, but its clk_acq registers
spread 0.422 ns at the slow corner against the plan's 150 ps. Each of the
151 clock gates drove a tree of its own whose depth followed its fanout,
the 382 plain registers hung on the tap trees directly, and 941 delay
buffers brought the groups' mean arrivals within half a stage of the
latest. Buffers and delay cells were 10,418 of 27,558 cells as placed.

The new tree gives every register the same stages: trunk, a tree built by
the tree builder below a tap, a clock gate, and one sg13g2_buf_8 leaf
buffer over at most 8 registers (the plan's Clocking section). Every
attempt below was judged at the tree stage, on r12's placement (the flow
through placement is unchanged and repeats exactly), with
flow/clock_groups.tcl at the slow corner and placement parasitics.

Before
------

Run r12's frozen database, from sign-off's slow parasitics
(runs/r12_clock_groups.txt) and make buffer_roles
(runs/r12_buffer_roles.txt):

.. code-block:: text

   tap           registers    mean     min     max  spread
   clock_tap_0         194   3.220   3.173   3.288   0.115
   clock_tap_1        2489   3.100   3.016   3.198   0.182
   clock_tap_2        2482   3.057   2.889   3.283   0.394
   clock_tap_3         434   3.208   3.137   3.311   0.173
   clock gates: 151 groups by enable net, group means 2.903 to 3.310 ns
   leaf: 5314 registers, clock gate to register 0.473 to 1.237 ns, spread 0.764 ns

The gate-to-register delay in r12 is each gate's own tree (0.47 to 1.24 ns),
and the balancing chains ahead of the gates hid most of that spread in the
group means. Of the 10,418 buffers and delay cells, 3,793 were clock cells
(2,413 in gate trees, 964 in balancing chains, 160 in plain register
trees, 177 dummy loads and 79 trunk, tap tree and SRAM drivers) and 802
were hold buffers, 654 of them on scan data inputs between registers that
the skew had pulled apart.

Tree-stage attempts
-------------------

.. list-table::
   :header-rows: 1
   :widths: 40 12 12 12 24

   * - Tree
     - clk_acq registers, slow
     - Gate to register
     - Cells at the tree stage
     - Outcome
   * - one tap per column, tree builder with sink clustering, clusters of
       up to 8 by count alone (753 leaves)
     - 0.505 ns
     - 0.30 to 0.59 ns
     -
     - clusters spanned 228 um on average, and the two middle taps'
       trees spread their leaves over 0.41 ns
   * - clusters within 80 um (2,812 leaves)
     - 0.314 ns
     - 0.086 ns spread
     -
     - 977 buffers on the clones' enable nets, not pursued
   * - clusters within 80 um, taps at half columns
     - 0.300 ns
     - 0.100 ns spread
     -
     - each tap's leaves still 0.17 to 0.27 ns apart
   * - own level-by-level tap trees in place of the tree builder
     - 0.459 and 0.568 ns
     -
     -
     - the taps got 0 to 3 levels by their number of leaves, and each
       tap's leaves still spread 0.1 to 0.4 ns, not pursued
   * - clusters within 200 um, half-column taps, no sink clustering, trim
       after the tap
     - 0.224 ns
     - 0.105 ns spread
     - 27,299
     - a trim buffer after the tap drove the tap's whole tree and moved it
       by 0.15 to 0.5 ns a step
   * - the same with trims ahead of the tap, best cell a step
     - 0.166 ns
     - 0.105 ns spread
     - 27,290
     - about 1,250 cells over the 300 um attempt
   * - clusters within 300 um, the rest as above (r13)
     - 0.195 ns
     - 0.151 ns spread
     - 26,036
     - used
   * - leaf buffers resized toward the median leaf delay
     - 0.212 ns
     - 0.173 ns spread
     -
     - a larger buffer loads its gate as much as it speeds its cluster, not
       used

Sink clustering in the tree builder put some leaf gates one buffer nearer
their tap than their neighbours, 0.13 ns apart, and cluster size had no
effect once it was off. The SRAM clock drivers were tried as sg13g2_buf_4
in place of sg13g2_buf_16 (the A_CLK pin is 3.8 fF), which changed the
spread by 5 ps, so they stay as they were.

r13
---

Run r13 is ``make signoff`` from a clean checkout of commit 6f7f9d9 with an
empty build folder, on 4 threads. The flow took 53 minutes (76 in r12), of
which the tree stage took 9, most of it in the trim search. The ECO ran
beside the frozen sign-off from the same database.

.. code-block:: text

   FAIL clocks func slow_1p08V_125C clk_acq: 5599 register pins, insertion 2.319 ns (2.227 to 2.465), skew 0.237 ns (at most 0.150), 9 SRAM clock pins 1.968 to 2.054 ns
   leaf func slow_1p08V_125C clk_acq: 5599 registers, clock gate to register 0.295 to 0.434 ns, spread 0.139 ns
   FAIL slew func slow_1p08V_125C clk_acq: 1 of 10470 pins over 0.150 ns, worst 0.199 ns at clock_trunk_middle/A
   FAIL clocks func typ_1p20V_25C clk_acq: 5599 register pins, insertion 1.466 ns (1.409 to 1.569), skew 0.159 ns (at most 0.150), 9 SRAM clock pins 1.253 to 1.323 ns
   PASS clocks func fast_1p32V_m40C clk_acq: 5599 register pins, insertion 0.989 ns (0.953 to 1.055), skew 0.102 ns (at most 0.150), 9 SRAM clock pins 0.856 to 0.912 ns
   PASS clocks func slow_1p08V_125C clk_cfg: 97 register pins, insertion 2.572 ns (2.533 to 2.612), skew 0.079 ns (at most 0.150)

Routing added 0.04 ns to the tree stage's 0.195 ns. The one slew miss was
the trunk's input: the port drove the 490 um down the central gap at
0.199 ns. In r12 the same pin read the same, and release 1.0 had 63 pins of
its clock network over 150 ps at the slow corner, which no check then
measured. Commit b38e42f puts a root buffer next to the pin.

Sign-off of r13 passed every check but record, whose figures still held
r12's (setup, power, cell area and timed endpoints moved by more than
2%). Its ECO changed 816 instances (3.12%) and no clock cell. The frozen
sign-off and the clock report were read, and the ECO database's sign-off
was stopped before it ran, since r14 followed.
