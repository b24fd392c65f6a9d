Runs
====

One row for each flow run of the full design. Slack is in ns at the slow
corner for setup (5% OCV, 0.25 ns uncertainty) and at the fast corner for
hold. Placement rows use ideal clocks, later rows the built tree. Area is the
standard-cell area of the stage's database.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
     - Record
   * - r01
     - 7209c81 (REORDER_DEPTH 16)
     - placed
     - +0.176
     - 0
     - before tree
     -
     -
     - 434,404 um2 entering placement
     - r01_first_placement.rst
   * - r01
     - 7209c81
     - clock tree
     - +0.093
     - 0
     - +0.041
     -
     -
     -
     - r01_first_placement.rst
   * - r01
     - 7209c81
     - global route
     - -0.044
     - 
     - -0.042
     - 0
     -
     -
     - r01_first_placement.rst
   * - r01
     - 7209c81
     - detailed route
     -
     -
     -
     - 0
     - 0 router markers, 0 antenna
     -
     - r01_first_placement.rst
   * - r02
     - 48703b7 (REORDER_DEPTH 24)
     - placed
     - +0.069
     - 0
     - before tree
     -
     -
     - 489,727 um2 entering placement
     - r02_depth24_placement.rst

synthesis.rst records the first synthesis: the banned-cell counts, the ECO
estimate and the choice of REORDER_DEPTH.
