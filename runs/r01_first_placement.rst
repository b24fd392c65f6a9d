r01: first placement of the full RTL
====================================

The first run of the full RTL (REORDER_DEPTH 16) went from synthesis to
detailed routing on the designed floorplan: a core of 3,368.64 x 963.90 um,
banks in two rows with 20 um gaps and a 150 um central gap, the segment table
under bank 1 with its east edge on the gap.

Two faults were found and fixed on the way. The kit's SRAM Liberty gives
A_DOUT ``max_capacitance : "6.4e-14"`` under a picofarad unit, which stopped
repair_design with RSZ-0169. The Makefile now writes run-time copies with
0.064 pF into the build folder, and the sign-off reads the kit's own view.
Global routing first failed with 54 overflows at the segment table's pin
edge, which lay across a routing cell boundary. flow/macros.tcl now places
the table so that its pin edge sits inside a routing cell, and global routing
then had no overflow.

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          183488         68403           37.28%             0 /  0 /  0
   Metal3          319032        130897           41.03%             0 /  0 /  0
   Total          1467028        345959           23.58%             0 /  0 /  0
   [INFO ANT-0002] Found 0 net violations.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (slow)
     - Hold (fast)
     - Note
   * - placed
     - +0.176
     -
     - ideal clocks
   * - clock tree
     - +0.093
     - +0.041
     - stock tree, cluster size 8
   * - global route
     - -0.044
     - -0.042
     - flow's own figure, both corners in one session
   * - detailed route
     -
     -
     - 0 markers, 2.48 m of wire, 18 minutes

The placed count was 21,570 cells, of which 6,091 were tie cells: the
floorplan step gives every tied pin its own cell, and most tied pins are the
RESET_B pins of scan flops that have no reset. That led to the tie pooling of
r02. The clock tree was the stock one; the planned trunk along the channel is
not built yet. The final stage (fill, GDS) and sign-off were not run.
