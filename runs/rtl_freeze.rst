RTL freeze
==========

The RTL is frozen at commit 7f1d53b. From there on an RTL change needs a
reason from a report, a review finding or a failing test, and the late kit
update is taken by ECO on the routed database of this RTL.

The last changes before the freeze came from the second review of the
plan (doc/design_review.rst, R14 to R17): both reset edges pass the
synchronizers, and rdN_req_ready waits for a weighted backlog of 10 or
less. The bench then passed all 12 runs with 99.6% of lines and 98.8% of
branches covered and 30 of 30 and 20 of 20 mutants caught (commit 793fb31,
which changed only the bench).

Outline
-------

The outline comes from the synthesized netlist of the frozen RTL at 52%
starting utilization and an aspect ratio of 3.5:1, as flow/outline.tcl
computes it (run r08, floorplan log). The bank gaps are the plan's first
choice, 20 um between banks in a half and 150 um at the center, because
the core is wider than both rows of banks with them. The figures are fixed
in flow/config.mk as CORE_AREA and DIE_AREA.

.. code-block:: text

   outline: cells 496605 um2, macros 1251308 um2, core 3430.08 x 979.02 um, utilization 52.1%

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - synthesized cells (macros, logic, buffers)
     - 15,480 (9, 14,681, 788)
   * - cell area entering placement, with scan and pooled ties
     - 496,605 um2
   * - macro area
     - 1,251,308 um2
   * - core
     - 3,430.08 x 979.02 um (aspect 3.504), 3,358,117 um2
   * - die, with 7.68 um and 7.56 um margins
     - 3,445.44 x 994.14 um
   * - die area
     - 3,425,250 um2
   * - starting utilization
     - 52.1%
   * - ECO change estimate (sg13g2_xnor2_1 and sg13g2_a22oi_1)
     - 1,261, 8.6% of the logic cells
