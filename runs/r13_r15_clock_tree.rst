r13 to r15: the clock tree with a gate and a leaf buffer at every cluster
=========================================================================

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

r14
---

Run r14 is ``make signoff`` from a clean checkout of commit 59a8a48 (the
root buffer and the checks of the ECO's clock cells), with an empty build
folder, on 4 threads. Its frozen database is the release 1.1 database. The
root buffer took the slew at clock_trunk_middle/A from 0.199 to 0.072 ns
at the slow corner (0.056 ns at the root's own input), and the leaves and
taps came out as in r13.

.. code-block:: text

   SIGNOFF FAIL amr (not signed off): 28 passed; failed: record; not applicable: lock, frozen, rebuilt, levels, faults
   FAIL clocks func slow_1p08V_125C clk_acq: 5599 register pins, insertion 2.263 ns (2.183 to 2.410), skew 0.227 ns (at most 0.150), 9 SRAM clock pins 1.932 to 2.017 ns
   leaf func slow_1p08V_125C clk_acq: 5599 registers, clock gate to register 0.296 to 0.429 ns, spread 0.133 ns
   FAIL slew func slow_1p08V_125C clk_acq: 1 of 10472 pins over 0.150 ns, worst 0.154 ns at clock_sram_u_segment_table/A
   FAIL clocks func typ_1p20V_25C clk_acq: 5599 register pins, insertion 1.438 ns (1.389 to 1.542), skew 0.153 ns (at most 0.150), 9 SRAM clock pins 1.230 to 1.308 ns
   PASS clocks func fast_1p32V_m40C clk_acq: 5599 register pins, insertion 0.983 ns (0.949 to 1.049), skew 0.100 ns (at most 0.150), 9 SRAM clock pins 0.842 to 0.917 ns
   PASS clocks func slow_1p08V_125C clk_cfg: 97 register pins, insertion 2.527 ns (2.489 to 2.557), skew 0.069 ns (at most 0.150)
   cells_as_placed 26202 (flops 5696, buffers and delay cells 8224, ties 2257), 85% of the estimate of 31000

The tree-stage report of r14 is runs/r14_clock_groups.txt, and its roles
of buffers and delay cells runs/r14_buffer_roles.txt.

The record check failed because runs/signoff.csv still held r12's figures
(cell area, power and timed endpoints moved by more than 2%). The figures
were then recorded from r14's databases by runs of their own with
``--record``, and the release bars ran on the same databases.

The slew miss at clock_sram_u_segment_table/A comes from sram_clocks.tcl,
which places an SRAM's clock driver beside the macro's pin, 300 um or so
from the tree buffer that drives its input net, so that net carries the
long wire. At the slow corner with the late kit update's capacitance
(make clock_report_eco_rc) it reads 0.165 ns, and two leaf pins reach
0.150 ns. The driver belongs next to the driver of its input net. The fix
was found after r14 had been routed and is not in release 1.1.

r15
---

Run r15 (commit 1e03587) built the tap trees of sg13g2_buf_8 to cut the
clock power, after the tree stage had shown 0.220 ns against 0.195 ns.
Routed and extracted, it was much worse, and it was stopped after its
frozen sign-off had extracted parasitics:

.. code-block:: text

   FAIL clocks func slow_1p08V_125C clk_acq: 5599 register pins, insertion 2.381 ns (2.241 to 2.629), skew 0.388 ns (at most 0.150), 9 SRAM clock pins 1.973 to 2.127 ns
   FAIL slew func slow_1p08V_125C clk_acq: 20 of 10474 pins over 0.150 ns, worst 0.208 ns at clock_sram_u_segment_table/A
   FAIL slew func typ_1p20V_25C clk_acq: 1 of 10474 pins over 0.150 ns, worst 0.152 ns at clock_sram_u_segment_table/A

The smaller buffer drives the same long branches of the half-column
trees, and the routed wire slows the far branches more than the placement
estimate showed. The commit was reverted, and the tree builder keeps
sg13g2_buf_16.

Before and after
----------------

Frozen databases, sign-off and the project's checks of r12 and r14. Skew
and insertion are over the clk_acq register clock pins (make
clock_report), slack is sign-off's.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - r12 (release 1.0)
     - r14 (release 1.1)
   * - clk_acq skew, slow, typical, fast
     - 0.422, 0.264, 0.191 ns
     - 0.227, 0.153, 0.100 ns
   * - clk_acq insertion, slow (range)
     - 3.093 ns (2.889 to 3.311)
     - 2.263 ns (2.183 to 2.410)
   * - clk_acq insertion, typical and fast
     - 1.967 and 1.341 ns
     - 1.438 and 0.983 ns
   * - clk_cfg skew, slow
     - 0.111 ns
     - 0.069 ns
   * - gate to register, slow
     - 0.473 to 1.237 ns
     - 0.296 to 0.429 ns
   * - worst clock-network slew, slow
     - 0.283 ns, 63 pins over 150 ps
     - 0.154 ns, 1 pin over
   * - cells as placed
     - 27,558
     - 26,202
   * - buffers and delay cells
     - 10,418
     - 8,224
   * - clock cells (trunk, trees, chains, leaves, trims, dummy loads,
       SRAM drivers, gates and clones, clock ties)
     - 3,944
     - 2,570
   * - hold buffers
     - 802
     - 354
   * - balancing chains, trims
     - 964, 0
     - 0, 20
   * - gate trees, plain register trees
     - 2,413, 160
     - 0, 0
   * - trunk, tap trees, SRAM drivers, dummy loads
     - 9, 59, 9, 177 (15 buffers, 162 inverters)
     - 18, 349, 9, 67 inverters
   * - clock gates (RTL, clones, always enabled), leaf buffers
     - 151, 0, 0; 0
     - 151, 811, 61; 1,023
   * - placement's buffers (fanout, setup, slew or capacitance, long wire)
     - 3,687, 1,281, 233, 70
     - 3,690, 1,279, 231, 70
   * - resizer's design repair, port buffers
     - 318, 396
     - 782, 396
   * - power_mw, clock_power_mw
     - 54.00, 16.97 mW
     - 52.27, 15.20 mW
   * - setup, slow, func
     - +0.419 ns
     - +0.288 ns
   * - hold, slow, typical, fast
     - +0.008, +0.030, +0.013 ns
     - +0.128, +0.103, +0.022 ns
   * - port skew
     - 0.186 ns
     - 0.058 ns
   * - ECO: changed instances of the frozen count, clock cells changed
     - 861 of 27,558, 3.12%; 10 leaf copies added
     - 805 of 26,202, 3.07%; none added, resized or moved, 3 clones'
       test enable rewired
   * - ECO database: setup, hold fast, clk_acq skew slow
     - +0.233, +0.023, 0.468 ns
     - +0.181, +0.042, 0.244 ns
   * - flow run time, 4 threads
     - 76 min
     - 65 min
   * - ECO run time, 4 threads
     - 23 min
     - 20 min

The design repair of the resizer after the tree doubled (318 to 782
buffers): the enable and test enable nets of the RTL gates now reach up
to about 10 clones each and pass the fanout limit of 8. The hold buffers
fell from 802 to 354, since the 654 that release 1.0 needed on scan data
inputs came from the skew between neighbouring registers.

ECO of r14
----------

The ECO of the late kit update ran with the same scripts on r14's frozen
database, in two rounds (doc/eco.rst). Its sign-off passed every check but
record before r14's figures were recorded. Its own checks passed except
the clock report (0.244 ns of skew at the slow corner, 0.165 ns at the
typical corner, 0.166 ns of slew at clock_sram_u_segment_table/A) and
eco_clock_cells:

.. code-block:: text

   PASS banned: 0 instances
   PASS macros: 9 macros at their frozen place and orientation
   scan_shift: PASS build/amr_eco/results/6_final.odb
   cells_as_placed 26414 (flops 5696, buffers and delay cells 8239, ties 2303), 85% of the estimate of 31000
     rewired clock_clone_793 (sg13g2_slgcp_1) SCE moved from net21645 to net21646
   FAIL eco clock cells: 3 of 2570 changed (0 added, 0 removed, 0 resized, 0 moved, 3 rewired)

Release
-------

The ECO sign-off inside ``make signoff`` still counted the changes against
release 1.0's 27,558 cells (2.92%). Commit eade43e set the count to r14's
26,202, and the recorded goal is 3.07%. runs/signoff.csv was recorded from
r14's two databases by runs with ``--record`` (commits eade43e and
fa5e442), and the release bars
(``signoff run --release``) ran on the same databases from a second
checkout, at eade43e for amr and at fa5e442 for amr_eco. ``make handoff``
then built every hand-off view of both databases.

.. code-block:: text

   SIGNOFF PASS amr: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS amr_eco: 30 passed; not applicable: lock, rebuilt, levels, faults

Not run: the kit's density rules (the block carries no fill), and a second
``make signoff`` of the release commit itself, whose build inputs are
those of 59a8a48. The ECO sign-off of r13 was stopped before it ran.
