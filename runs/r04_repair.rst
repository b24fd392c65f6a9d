r04: correlated wire parasitics and free resizing
=================================================

Run r03 met timing in the flow and missed by 2.99 ns at sign-off. Run r04
(commit f40d4b2) repeats it with three changes to the flow: wire
capacitance scaled by 1.25 and resistance by 1.1 for placement and repair
(flow/set_rc.tcl), any drive strength allowed in repair (the platform's
MATCH_CELL_FOOTPRINT is overridden), and 20% slew and capacitance margins
with a 0.1 ns setup margin.

.. list-table::
   :header-rows: 1

   * - Figure
     - r03
     - r04
   * - placed WNS, slow, ideal clocks
     - +0.069 ns
     - +0.529 ns
   * - after clock tree, setup / hold
     - -0.022 / +0.044 ns
     - +0.256 / -0.086 ns
   * - flow's final report, setup WNS
     - -2.18 ns
     - -0.39 ns
   * - sign-off setup WNS, slow
     - -2.990 ns, 2,004 endpoints
     - -0.985 ns, 184 endpoints
   * - sign-off hold, fast
     - -0.096 ns, 42 endpoints
     - -0.116 ns, 41 endpoints
   * - slew pins over, slow
     - 207
     - 49
   * - cells after placement / routed
     - 19,139 / 23,475
     - 19,705 / 24,306

The worst setup path still runs from a bank output's valid flag through the
return multiplexers into the reorder entries at the centre, and it shows the
weak drivers that remain:

.. code-block:: text

     1  238.3023    1.2290    0.9719    7.5615 v place18121/X (sg13g2_buf_1)
     4  200.4926    2.6056    2.6808   10.2422 ^ _13720_/Y (sg13g2_a22oi_1)
                                       11.3179   data arrival time

The flow's final report reads -0.39 ns where sign-off reads -0.985 ns,
because sign-off takes the slow corner with maximum RC, about 12% above the
nominal extraction that the flow's report uses. The remaining slew misses
are on the reorder entries' clock-gate enables and on the segment table's
tied A_BM pins, where one tie cell serves eight pins spread along the
macro's edge. The hold misses are on A_DIN of bank 1, the nearest bank to
the centre, whose data hold is up to 1.22 ns.

A further run with the wire capacitance scaled to the maximum-RC extraction
(1.4), larger margins, a 0.15 ns hold margin and tie groups limited to a
30 um span was started and had not finished when these figures were
recorded. The clock tree is still the stock one.

The whole sign-off of r04 ended with 26 checks passed and slack, clocks and
electrical failed (runs/signoff.csv). DRC (1,475 s, without the density
rules), LVS, antennas, routing, gate simulation, equivalence and the match
with the RTL passed. Static IR drop was 0.29% (3.5 mV) at 50.4 mW on the
workload, and the clock skew over all registers 1.44 ns.
