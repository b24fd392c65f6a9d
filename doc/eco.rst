Late kit update
===============

The late kit update bans two cells and raises the wire capacitance of
Metal1 to Metal5 by 10%. It is taken by ECO on the frozen routed database,
which gives the second database ``amr_eco``. The frozen RTL, scripts and
database stay as they are. ``make eco`` builds ``amr_eco`` in
build/amr_eco/results from the frozen 6_final.odb, and ``make eco_signoff``
signs it off against the same limits.

The update is derived from the installed kit by eco/derive.mk.

.. list-table::
   :header-rows: 1

   * - Change
     - Derived file
     - Content
   * - banned cells
     - build/eco/banned_cells.txt
     - sg13g2_xnor2_1 and sg13g2_a22oi_1
   * - extraction rules
     - build/eco/rcx_eco.rules
     - the kit's rules with Metal1 to Metal5 capacitance raised by 10%
   * - extraction rules, slow and fast corners
     - build/eco/rcx_eco_slow.rules, rcx_eco_fast.rules
     - rcx_eco.rules with all capacitance scaled by 1.12 and 0.88
   * - router RC
     - build/eco/set_rc_eco.tcl
     - flow/set_rc.tcl with Metal1 to Metal5 capacitance raised by 10%

Replacement
-----------

No legal cell replaces a banned cell one for one. eco/eco.tcl takes each
replacement from the Liberty functions: a legal cell of the same function
if there is one, else a cell with one more input that a tie cell holds at
a constant, else a cell that gives the complement. For the two banned cells
this gives the recipes of :doc:`plan`.

.. list-table::
   :header-rows: 1

   * - Banned cell
     - Function
     - Replacement
     - Pins
   * - sg13g2_a22oi_1
     - !((A1*A2)+(B1*B2))
     - sg13g2_a221oi_1, C1 tied low
     - A1, A2, B1, B2 and Y keep their nets
   * - sg13g2_xnor2_1
     - !(A^B)
     - sg13g2_xor2_1, output complemented
     - A and B keep their nets, Y becomes X

A replacement keeps the instance's name and place, so sign-off counts it as
resized. The C1 pins share sg13g2_tielo cells. Each tie takes at most 8 pins
within 100 um and is placed at their center.

An XOR in place of an XNOR inverts its output net. Where an XNOR takes an
odd number of its inputs from other replaced XNORs, the inversions cancel
and its net keeps its polarity. An inverted net is taken up in one of two
ways:

- If every sink has a twin, each sink is replaced by it. A twin is a legal
  cell whose function equals the sink's with that input complemented
  (sg13g2_nor2_1 becomes sg13g2_nor2b_1, for example), at the sink's drive
  strength where the library has one.
- Otherwise one sg13g2_inv_1 is placed between the XOR and the sinks, so
  the original net keeps its polarity and most of its wire. A register,
  a port, a buffer or delay cell, or a sink without a twin needs the
  inverter. A delay cell is never swapped for an inverter, to avoid losing
  the delay of a hold fix.

A replaced XNOR among the sinks stays on the XOR output and absorbs the
inversion itself.

Flow
----

Each step is an OpenROAD session of its own that starts from the database
of the step before.

.. list-table::
   :header-rows: 1

   * - Step
     - Reads
     - Writes
   * - extract_frozen
     - frozen 6_final.odb
     - parasitics and timing of the frozen database under the new
       capacitance
   * - replace
     - frozen 6_final.odb
     - eco_1_replace.odb
   * - extract_replace
     - eco_1_replace.odb
     - parasitics for the first repair
   * - repair, round N
     - eco_1_replace.odb or eco_3_route_N-1.odb
     - eco_2_repair_N.odb
   * - route, round N
     - eco_2_repair_N.odb
     - eco_3_route_N.odb
   * - extract_route, round N
     - eco_3_route_N.odb
     - parasitics, timing and the verdict of the round
   * - finishing
     - eco_3_route.odb as 5_route.odb
     - 6_final.odb, .def, .v, .sdc and .gds, by the flow's own finishing
       steps

The ECO's router RC and extraction rules take the place of the frozen ones
in every step (LAYER_PARASITICS_FILE and RCX_RULES). As in sign-off, the
extracted capacitance is scaled by 1.12 at the slow corner and by 0.88 at
the fast one. The banned cells are on the don't-use list throughout. Every
placed cell that kept its master is locked while the design is legalized,
so only new and changed cells move.

Repair uses the frozen flow's settings: SLEW_MARGIN 20, CAP_MARGIN 20, a
fanout limit of 8, SETUP_SLACK_MARGIN 0.1 ns and HOLD_SLACK_MARGIN 0.05 ns.
After the resizer, a macro input whose slew is still above 0.55 ns gets a
sg13g2_buf_4 beside the pin. It was added after the first ECO of r11,
where the resizer left two segment table inputs over their slew limit for
three rounds. Release 1.0's ECO also copied a leaf clock buffer beside any
register farther than 400 um from it; the leaf-gate tree of release 1.1
keeps every register within its cluster's 300 um, r14 copied none, and a
copy would be a new clock cell, so that step was taken out for release
1.2.

During repair every clock cell is dont-touch, and so is every net on one
of its signal pins: the buffers, inverters, delay cells and clock gates
reached from clk_acq and clk_cfg, and the tie cells that hold a gate's
enables. The resizer then neither resizes nor removes such a cell, nor
buffers or unbuffers its clock input, enable, test enable or output. The
marks are taken off before the database is written. Routing is incremental. Every net whose pins or cells changed in the round
loses its wire, the global router routes those nets alone, and the detailed
router routes them among the wires that are kept. Antenna violations get
diodes and are routed again, for up to four passes. Fill is placed last.

A round is clean when setup and hold slack are not negative at the slow
and fast corners and no slew, capacitance or fanout limit is exceeded.
Fanout is counted with antenna diodes aside, as sign-off counts it
(eco/fanout.tcl); the timer's own count, which takes each diode for a load,
is printed beside it. ``make eco_fanout_fault`` plants two diodes on a net
of 8 loads, which must not count, and a ninth gate input, which must. Up to
three rounds run, and ``make eco ECO_FIRST_ROUND=N`` starts again at round N
from the saved databases. The first round repairs with the changed nets
estimated from placement, which can miss the routed load on some of them,
so a second round may follow. In run r12 the first round was clean.

Three traps of the tools shape the steps:

- Extraction rewrites the wires in the database and drops the router's
  patches. A database written after an extraction stopped the detailed
  router with DRT-1010 (non-orthogonal wire) on nets that end on macro pins
  and ports, which the ECO had not touched. Extraction therefore runs in
  sessions that write no database. With that, the incremental detailed
  route read the frozen wires back without an error.
- Before the route, the old wires of changed nets miss the new pins, and
  extraction wrote nets without connections that the timer rejected
  (STA-1670). Those nets are estimated from placement instead.
- The incremental global router takes up only nets whose pins change
  between -start_incremental and -end_incremental. One pin of each touched
  net is disconnected before the start and connected again after it.

Sign-off
--------

signoff/amr_eco.toml includes the frozen limits and uses the frozen modes,
macros and listed exceptions. The synthesized netlist is the frozen one,
because the ECO changes no function. Sign-off takes a project's own rules
as given at each corner and does not scale them by 1.12 and 0.88 as it
does the kit's, so the slow and fast corners take the scaled copies and
the typical corner takes build/eco/rcx_eco.rules. The frozen table holds pins, pin order and outline
to the frozen database. A goal holds the changed instances,
100 x (cells_added + cells_removed + cells_resized) / N, to at most 15,
where N is the frozen count of cells as placed (standard cells without
fill, decap, tap or antenna cells, ``make cells``). The goal's comment
states the count in use. ``make eco_signoff`` also runs the update's own
checks of eco/derive.mk: no banned instance in the ECO database
(eco_check_banned), and every macro and port at its frozen place
(eco_check_macros). ``make eco_fault`` gives the replacement a banned cell
that no legal cell replaces, and the replacement must stop and name it.

Run r12
-------

Run r12 is one ``make signoff`` from a clean checkout of commit ad6d2da.
The ECO ran on the frozen routed database that the same run had just built
and signed off, whose count of cells as placed is 27,558. Its frozen
database is the same as that of run r11. One round was clean.

.. list-table:: Banned instances and their replacements
   :header-rows: 1

   * - Banned cell
     - Found
     - Replaced by
     - Added with it
   * - sg13g2_a22oi_1
     - 268
     - 268 sg13g2_a221oi_1
     - 47 sg13g2_tielo
   * - sg13g2_xnor2_1
     - 248
     - 248 sg13g2_xor2_1
     - 164 sg13g2_inv_1, 73 twins on 59 nets

Of the 248 XOR outputs, 25 kept their polarity through another replaced
XNOR and 223 were inverted, taken up by twins or an inverter.

.. list-table:: Twins
   :header-rows: 1

   * - Sink
     - Twin
     - Instances
   * - sg13g2_nor2_1
     - sg13g2_nor2b_1
     - 20
   * - sg13g2_nand2_1
     - sg13g2_nand2b_1
     - 19
   * - sg13g2_inv_1
     - sg13g2_buf_1
     - 13
   * - sg13g2_nand3_1
     - sg13g2_nand3b_1
     - 10
   * - sg13g2_nand3_1, all inputs inverted
     - sg13g2_or3_1
     - 4
   * - sg13g2_nor2b_1, A inverted
     - sg13g2_and2_1
     - 2
   * - sg13g2_nand2_1, both inputs inverted
     - sg13g2_or2_1
     - 1
   * - sg13g2_nand2_2
     - sg13g2_nand2b_2
     - 1
   * - sg13g2_nand2b_1, A_N inverted
     - sg13g2_nand2_1
     - 1
   * - sg13g2_or2_1
     - sg13g2_nand2b_1
     - 1
   * - sg13g2_nor2_1, both inputs inverted
     - sg13g2_and2_1
     - 1

.. list-table:: Steps, flow timing at the slow and fast corners
   :header-rows: 1

   * - Step
     - Setup, slow
     - Hold, slow
     - Hold, fast
     - Slew, capacitance, fanout
   * - frozen database, new capacitance
     - +0.014 ns
     - +0.020 ns
     - +0.007 ns
     - 2 slew pins
   * - replaced, before repair
     - +0.525 ns
     - +0.017 ns
     - +0.012 ns
     - 2 slew pins
   * - round 1, repaired
     - +0.168 ns
     - +0.042 ns
     - +0.024 ns
     - none
   * - round 1, routed
     - +0.194 ns
     - +0.108 ns
     - +0.023 ns
     - none

The two slew pins of the frozen database under the new capacitance are
segment table inputs. The repair of round 1 buffered them (2 sg13g2_buf_4),
gave 10 far registers a copy of their leaf clock buffer, and
added 43 delay cells for hold. The route took 18 minutes for
2,226 nets, with 5 antenna diodes for 4 violations in one pass.

.. list-table:: Changes against the frozen database
   :header-rows: 1

   * - Figure
     - Count
   * - cells added
     - 274 (164 inverters, 47 ties, 43 delay cells, 15 buffers, 5 antenna
       diodes)
   * - cells removed
     - 0
   * - cells resized
     - 592 (268 sg13g2_a221oi_1, 248 sg13g2_xor2_1, 73 twins, 3 by repair)
   * - cells moved
     - 149 by sign-off's count, all of them resized cells that
       legalization moved; no unchanged cell moved
   * - nets rerouted
     - 2,226 by the ECO, 2,991 by sign-off's count, which adds
       the wires that the detailed router moved around them
   * - changed instances (sign-off goal, added, removed and resized)
     - 861 of 27,558, 3.12% (limit 15%); sign-off counts 269 added, without
       the antenna diodes
   * - banned instances left
     - 0 (eco_check_banned on the database and the netlist)
   * - macros and ports moved
     - none (eco_check_macros: 9 macros, 431 ports; frozen check: pins,
       pin order, outline)

.. list-table:: Sign-off before and after the update, mode func
   :header-rows: 1

   * - Corner
     - Setup, frozen
     - Setup, ECO
     - Hold, frozen
     - Hold, ECO
     - Wire capacitance, frozen
     - Wire capacitance, ECO
   * - slow_1p08V_125C
     - +0.419 ns
     - +0.233 ns
     - +0.008 ns
     - +0.095 ns
     - 523.7 pF
     - 578.1 pF
   * - typ_1p20V_25C
     - +2.382 ns
     - +2.204 ns
     - +0.030 ns
     - +0.058 ns
     - 467.6 pF
     - 516.2 pF
   * - fast_1p32V_m40C
     - +3.432 ns
     - +3.323 ns
     - +0.013 ns
     - +0.023 ns
     - 411.5 pF
     - 454.2 pF

The frozen figures are the sign-off of r12's frozen database with the
kit's rules, the ECO figures the sign-off of amr_eco with the derived
rules. The wire capacitance rose by 10.4% at every corner. Slew,
capacitance and fanout pass on both, and the worst clock slew at the
typical corner was 137.8 ps before and 87.5 ps after, once the far
registers had their own leaf buffers. Static IR drop on the workload was
0.251% on VDD (3.01 mV) and 0.123% on VSS at 54.9 mW, against 0.247% and
0.120% at 54.0 mW before.

The whole sign-off of amr_eco passed, and so did the release bars on the
same database:

.. code-block:: text

   SIGNOFF PASS amr_eco: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS amr_eco: 31 passed; not applicable: rebuilt, levels, faults    (--release)

The own checks passed on the ECO database: no banned instance, 9 macros
and 431 ports at their frozen places, the floorplan and scan targets, and
the scan shift through all eight chains. The clock report gives a clk_acq
register skew of 0.468 ns at the slow corner (0.422 ns frozen), the miss
that signoff/pending keeps for both databases.

Run r11
-------

The first ECO of the frozen database ran on run r11 in four rounds. Rounds
1 to 3 ran with commit 9f40737 and left two segment table inputs over their
slew limit, and its first sign-off found one register over the clock slew
limit as well. Round 4 ran with commit 338ad1a, which added the two repairs
of Flow, on the database of round 3. It changed 868 instances (3.15%) and
passed sign-off with setup +0.226 ns and hold +0.024 ns. Run r12 applies
both repairs in round 1 and supersedes it.


Trial on run r09
----------------

The figures below come from a trial of the ECO on the routed database of
run r09, whose frozen count is 25,832 cells as placed, before the rules
for each corner and the two added repairs existed. Runs r11 and r12 above
supersede them.

.. list-table:: Banned instances and their replacements
   :header-rows: 1

   * - Banned cell
     - Found
     - Replaced by
     - Added with it
   * - sg13g2_a22oi_1
     - 269
     - 269 sg13g2_a221oi_1
     - 43 sg13g2_tielo
   * - sg13g2_xnor2_1
     - 241
     - 241 sg13g2_xor2_1
     - 155 sg13g2_inv_1, 87 twins

Of the 241 XOR outputs, 22 kept their polarity through another replaced
XNOR, 64 inverted nets were taken up by 87 twins, and 155 got an inverter.

.. list-table:: Twins
   :header-rows: 1

   * - Sink
     - Twin
     - Instances
   * - sg13g2_nor2_1
     - sg13g2_nor2b_1
     - 29
   * - sg13g2_nand2_1
     - sg13g2_nand2b_1
     - 21
   * - sg13g2_nand3_1
     - sg13g2_nand3b_1
     - 9
   * - sg13g2_inv_1
     - sg13g2_buf_1
     - 9
   * - sg13g2_nand3_1, all inputs inverted
     - sg13g2_or3_1
     - 4
   * - sg13g2_nor2_2
     - sg13g2_nor2b_2
     - 4
   * - sg13g2_nand2b_1, A_N inverted
     - sg13g2_nand2_1
     - 3
   * - sg13g2_nor2b_1, A inverted
     - sg13g2_and2_1
     - 3
   * - sg13g2_or2_1
     - sg13g2_nand2b_1
     - 2
   * - sg13g2_nand2_2
     - sg13g2_nand2b_2
     - 1
   * - sg13g2_and2_1
     - sg13g2_nor2b_1
     - 1
   * - sg13g2_nand2b_1, B inverted
     - sg13g2_or2_1
     - 1

Two rounds ran. The first round's repair added 84 cells (15 buffers and 69
delay cells for hold) and resized 3, and its route needed one pass of 18
antenna diodes. The routed first round missed setup by 0.147 ns at the
slow corner, on reorder buffer inputs behind a sg13g2_a221oi_1 whose
routed load (87 fF) the placement estimate had missed. The second round
added 12 cells, resized 2, rerouted 35 nets and was clean.

.. list-table:: Changes against the frozen database (sign-off's frozen figures)
   :header-rows: 1

   * - Figure
     - Count
     - Contents
   * - cells_added
     - 294
     - 155 inverters, 43 ties, 20 buffers, 76 delay cells (and 18 antenna
       diodes, which sign-off does not count)
   * - cells_removed
     - 0
     -
   * - cells_resized
     - 602
     - 269 sg13g2_a221oi_1, 241 sg13g2_xor2_1, 87 twins, 5 by repair
   * - cells_moved
     - 203
     - all among the resized cells, moved by legalization; no unchanged cell
       moved
   * - nets_rerouted
     - 3,214
     - 2,285 nets rerouted in round 1 and 35 in round 2, and the wires
       that the detailed router moved around them
   * - changed instances
     - 896, 3.47% of 25,832
     - limit 15%

.. list-table:: Timing and electrical limits, worst over both modes
   :header-rows: 1

   * - Database and parasitics
     - Setup, slow
     - Hold, fast
     - Slew, capacitance, fanout
   * - frozen, kit rules, sign-off of r09
     - +0.421 ns
     - +0.017 ns
     - 1 pin over (329.3 fF against 300 fF)
   * - frozen, new capacitance, flow
     - +0.176 ns
     - +0.013 ns
     - the same pin over
   * - replaced, before repair, flow
     - +0.217 ns
     - -0.011 ns
     - the same pin over
   * - round 1, routed, flow
     - -0.147 ns (TNS -1.058 ns)
     - +0.047 ns
     - none
   * - round 2, routed, flow
     - +0.173 ns
     - +0.050 ns
     - none
   * - amr_eco, sign-off
     - +0.418 ns
     - +0.046 ns
     - none

Sign-off of the trial ECO at each corner (mode func; shift gives the same
hold figures):

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup, r09
     - Setup, ECO
     - Hold, r09
     - Hold, ECO
     - Wire capacitance, r09
     - Wire capacitance, ECO
   * - slow_1p08V_125C
     - +0.421 ns
     - +0.418 ns
     - +0.139 ns
     - +0.178 ns
     - 488.4 pF
     - 481.1 pF
   * - typ_1p20V_25C
     - +2.315 ns
     - +2.211 ns
     - +0.062 ns
     - +0.101 ns
     - 436.0 pF
     - 481.1 pF
   * - fast_1p32V_m40C
     - +3.416 ns
     - +3.257 ns
     - +0.017 ns
     - +0.046 ns
     - 383.7 pF
     - 481.1 pF

The equal wire capacitance at the three corners shows the unscaled rules
described under Sign-off. A second sign-off of the timing checks with rules
for each corner (the ECO rules with all capacitance scaled by 1.12 and 0.88)
gave 538.8, 481.1 and 423.3 pF, setup +0.186 ns at the slow corner and hold
+0.050 ns at the fast one, close to the flow's figures. Static IR drop on
the workload was 0.268% on VDD (3.22 mV) and 0.124% on VSS, at 50.7 mW,
against 0.26% and 0.12% at 49.9 mW for r09. The own checks passed on the
trial database: no banned
instance in the database or the netlist, 9 macros and 431 ports at their
frozen places.

.. list-table:: Run time on 4 threads
   :header-rows: 1

   * - Step
     - Time
   * - extract_frozen, extract_replace, extract_route (each)
     - 25 to 31 s
   * - replace
     - 9 s
   * - repair (each round)
     - 24 to 29 s
   * - route, round 1 (2,285 nets, one antenna pass)
     - 24 min
   * - route, round 2 (35 nets)
     - 9 min
   * - finishing and GDS
     - 3 min

What was checked and what was not
---------------------------------

The whole sign-off of r12's ECO database and its release bars ran once
each and passed (runs/index.rst and runs/signoff.csv), in the same run as
the frozen database's. The four-state check runs on the RTL, which the
update leaves as it is. The DRC ran the kit's main and extra rules and not
its density rules, as for the frozen database. The flow's own timing in
the ECO covers only the slow and fast corners.

The trial on r09 ran the whole sign-off once as well. Its rtl and clocks
misses were the frozen r09 database's, since fixed in r11.


Run r14 (release 1.1)
---------------------

Run r14 took the update again, with the same scripts, on the frozen
database of the release 1.1 clock tree, whose count of cells as placed is
26,202. Two rounds ran: the first left two fanout violations on
placement buffers (place19634 at 16 loads and place18312 at 10), and the
second cleared them with three buffers and was clean.

.. list-table:: Steps of run r14, flow timing at the slow and fast corners
   :header-rows: 1

   * - Step
     - Setup, slow
     - Hold, slow
     - Hold, fast
     - Slew, capacitance, fanout
   * - frozen database, new capacitance
     - -0.009 ns
     - +0.123 ns
     - +0.039 ns
     - none
   * - replaced, before repair
     - +0.015 ns
     - +0.123 ns
     - +0.032 ns
     - none
   * - round 1, routed
     - +0.051 ns
     - +0.123 ns
     - +0.042 ns
     - 2 fanout pins
   * - round 2, routed
     - +0.181 ns
     - +0.123 ns
     - +0.042 ns
     - none

.. list-table:: Changes of run r14 against the frozen database
   :header-rows: 1

   * - Figure
     - Count
   * - cells added
     - 229 (164 inverters, 46 ties, 16 antenna diodes, 3 buffers); sign-off
       counts 213, without the diodes
   * - cells removed
     - 1 (a buffer that the second round's repair took out)
   * - cells resized
     - 591 (268 sg13g2_a221oi_1, 248 sg13g2_xor2_1, 73 twins, 2 by repair)
   * - changed instances (sign-off goal)
     - 805 of 26,202, 3.07% (limit 15%)
   * - clock cells
     - none of the 2,570 added, removed, resized or moved (make
       eco_clock_cells); the three clones clock_clone_793 to 795 take their
       test enable from a buffer that the second round added on that net,
       which the check reports as rewired
   * - banned instances left
     - 0
   * - macros and ports moved
     - none (9 macros, 431 ports)

The repair added no macro input buffer and no copy of a leaf clock buffer,
because no register lies farther than 400 um from its leaf buffer in the
new tree.

.. list-table:: Sign-off of run r14 before and after the update, mode func
   :header-rows: 1

   * - Corner
     - Setup, frozen
     - Setup, ECO
     - Hold, frozen
     - Hold, ECO
   * - slow_1p08V_125C
     - +0.288 ns
     - +0.181 ns
     - +0.128 ns
     - +0.126 ns
   * - typ_1p20V_25C
     - +2.439 ns
     - +2.247 ns
     - +0.103 ns
     - +0.102 ns
   * - fast_1p32V_m40C
     - +3.485 ns
     - +3.367 ns
     - +0.022 ns
     - +0.042 ns

The wire capacitance that sign-off extracted at the slow corner rose from
520.5 pF to 575.5 pF (10.6%), and the power of the workload run from 52.27
to 53.20 mW.


Release 1.2: the ECO and the clock cells
----------------------------------------

r14's first round ended "not clean" for two fanout violations that were
not there by sign-off's count. The round's route had put antenna diodes on
two nets (9 on place19634's net of 7 loads, 4 on place18312's net of 6),
and the timer counts each diode as a load, while sign-off leaves diodes out
of the fanout count. The second round then ran on a clean design: its
repair_design rebuffered the two nets, and its repair_timing removed a
buffer ahead of the test enable of clock_clone_793 to 795, which make
eco_clock_cells reports as rewired. Three changes take out that cause and
keep any later round off the clock cells:

- The round's state counts fanout with antenna diodes aside
  (flow/fanout.tcl) and prints the timer's count beside it. On r14's round
  1 database it counts none where the timer counts 2. make
  eco_fanout_fault shows that two diodes on a net of 8 loads do not count
  and that a ninth gate input does.
- During repair every clock cell and every net on one of its signal pins is
  dont-touch (the section on repair above). Run again on r14's round 1
  database, the second round's repair added the same three buffers
  and resized one buffer in place of removing the one ahead of the test
  enable, and make eco_clock_cells passed on the repaired database against
  r14's frozen one (2,570 clock cells, none changed).
- The copy of a leaf buffer beside a far register is gone, since it would
  add a clock cell.

repair_timing estimates the nets from placement once it starts, so a hold
miss of a few ps on the extracted wires can read as met to it (the flow's
routed rounds in run r17). After it, the round reads the extraction again
and puts an sg13g2_dlygate4sd1_1 ahead of each endpoint below
HOLD_SLACK_MARGIN whose setup slack is at least 1 ns and whose net is not
a clock cell's.

Run r16 took the update on its frozen database (26,191 cells) with the
fanout count and the guard: one round, clean after its route, 211 cells
added without the diodes (164 inverters, 46 ties and 1 buffer) and 590
resized, 801 changed instances, and make eco_clock_cells passed (2,588
clock cells, none changed).

Run r19 took the update on its frozen database (26,152 cells, make cells)
in one round, clean after its route (setup +0.168 ns at the slow corner,
hold +0.050 ns at the fast corner, by the ECO's own extraction): 215 cells
added without the 12 antenna diodes (164 inverters, 46 ties, 3 delay cells
from the hold step, 1 hold buffer of repair_timing and 1 buffer) and 590 resized, 805 changed instances,
3.08% of the frozen count, and make eco_clock_cells passed (2,577 clock
cells, none changed). The hold step put delay cells ahead of
u_ring_control.taken_pre_depth[3] and [8] and u_bank_1's A_DIN[44], which
stood at 0.034 to 0.049 ns.

Run r20 (the flow of commit 859f0d0) took the update in one round as well,
clean after its route by the ECO's own extraction (setup +0.281 ns, hold
+0.059 ns): 214 cells added without the 3 diodes and 590 resized, 804
changed instances of 26,158 (3.07%), and make eco_clock_cells passed (2,577
clock cells, none changed). Its sign-off did not run.

Run r26 (commit 22ed18d) and run r27, the release run of release 1.2
(a clean checkout of the same build inputs, runs/r27_release.rst), took
the update on one and the same frozen database (26,170 cells, make cells)
with the same result: one round, clean after its route by the ECO's own
extraction (setup +0.260 ns, hold +0.069 ns), 216 cells added (164
inverters, 46 ties, 1 sg13g2_buf_8 of the repair and 5 antenna diodes),
none removed and 590 resized, 801 changed instances of 26,170 (3.06%), and
make eco_clock_cells passed (2,577 clock cells, none changed). The repair
guard held 2,577 clock cells and 3,027 nets dont-touch, and the round's
fanout count read no violation where the timer, counting the diodes, reads
one. On r27's ECO database ``signoff run signoff/amr_eco.toml --release``
gave SIGNOFF PASS (31 passed; setup +0.290 ns, hold +0.069 ns, 53.06 mW).
This closes the check of the ECO's clock cells for release 1.2.

Run r50 (the build inputs of commit 89821d5, runs/r47_r50_reset_entry.rst)
took the update on its frozen database of 27,381 cells (make cells) in one
round, clean after its route by the ECO's own extraction (setup +0.298 ns,
hold +0.063 ns). It replaced 368 sg13g2_a22oi_1 and 233 sg13g2_xnor2_1,
and its repair added a delay cell ahead of
u_ring_control.taken_pre_depth[8] and a buffer ahead of u_bank_7's
A_DIN[11], which the new capacitance had put at 0.609 ns of slew. The
sign-off counts 221 cells added, none removed and 657 resized, 878 changed
instances of 27,381 (3.21%), and make eco_clock_cells passed (2,658 clock
cells, none changed); the repair guard held those clock cells and 3,140
nets dont-touch. ``signoff run signoff/amr_eco.toml`` gave SIGNOFF PASS
(30 passed; setup +0.357 ns, hold +0.063 ns, 59.83 mW).

Run r52 (the build inputs of commit 666aa46, runs/r51_r52_tap_branches.rst)
took the update on its frozen database of 27,386 cells (make cells) in one
round, clean after its route by the ECO's own extraction (setup
+0.269 ns, hold +0.053 ns). It replaced 368 sg13g2_a22oi_1 and 233
sg13g2_xnor2_1, and its repair added three buffers (sg13g2_buf_1,
sg13g2_buf_4 and sg13g2_buf_8) and resized none. The sign-off counts 219
cells added, none removed and 657 resized, 876 changed instances against
the goal's count of 27,381 (3.20%), and make eco_clock_cells passed (2,658
clock cells, none changed); the repair guard held those clock cells and
3,140 nets dont-touch. ``signoff run signoff/amr_eco.toml`` in r52's
make signoff gave SIGNOFF PASS (31 passed; setup +0.322 ns, hold
+0.053 ns, 59.57 mW). No ECO script or patch went unused on r52: the
replacement, the repair round and the finishing steps all ran.

Run r53 (the build inputs of commit 2ccf84b, runs/r53_sram_diodes.rst)
took the update on its frozen database of 27,379 cells (make cells) in one
round, clean after its route by the ECO's own extraction (setup
+0.070 ns, hold +0.074 ns). It replaced 368 sg13g2_a22oi_1 and 233
sg13g2_xnor2_1. The sign-off counts 219 cells added, none removed and 657
resized, 876 changed instances against the goal's count of 27,381
(3.20%), and make eco_clock_cells passed (2,658 clock cells, none
changed). The worst setup path, g_client[1].u_merger's read_index[4] to
out_last, is the frozen database's worst too (+0.452 ns there); the
ECO's extraction read it at +0.053 ns on the frozen database under the
update's rules, +0.146 ns after the replacement and +0.070 ns after the
route. ``signoff run signoff/amr_eco.toml`` in r53's make signoff passed
every check but the record, which held r52's setup slack of +0.322 ns
within 0.17 ns; the ``signoff run --record`` that followed was cut off
when the machine was shut down, so r53's figures were not recorded.
make gds_antennas reports no gate on the ECO database's GDS. No ECO
script or patch went unused on r53.

Run r55 (the build inputs of commit 0f69443, runs/r54_r55_sram_diodes.rst)
took the update on its frozen database of 27,405 cells (make cells) in
one round, clean after its route by the ECO's own extraction (setup
+0.285 ns, hold +0.064 ns). It replaced 368 sg13g2_a22oi_1 and 233
sg13g2_xnor2_1. The sign-off counts 222 cells added, none removed and 661
resized, 883 changed instances against the goal's count of 27,381
(3.22%), and make eco_clock_cells passed (2,658 clock cells, none
changed); make eco_check_banned finds none of the banned cells and make
eco_check_macros finds the 9 macros unmoved. The worst setup path is
g_client[1].u_merger's read_index[0] to out_data[21]; the ECO's
extraction read setup at +0.398 ns on the frozen database under the
update's rules, +0.402 ns after the replacement and +0.285 ns after the
route. ``signoff run signoff/amr_eco.toml --record`` gave SIGNOFF PASS
(30 passed) and wrote the level's figures to runs/signoff.csv.
make gds_antennas reports on the ECO database's GDS the same four
gates, on two nets that the update left as they were, as on the frozen
one (a listed miss, doc/plan.rst, Antennas). No ECO script or patch went unused on r55.
