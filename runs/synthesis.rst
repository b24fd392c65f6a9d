First synthesis
===============

The first synthesis of the full RTL decided two things before RTL freeze:
the select structures that the late kit update would hit, and the reorder
depth.

Banned cells
------------

The late kit update bans sg13g2_a22oi_1 and sg13g2_xnor2_1, and the ECO that
takes it may change fewer than 15% of the frozen instances. The plan's
estimate of the replacement work is 2 x N(a22oi_1) + 3 x N(xnor2_1). The
stock ORFS synthesis of the first RTL mapped the one-hot reorder read, the
byte-lane phase shifter and the column crossbar to four-input AOI cells:

.. code-block:: text

   cells 15129
   logic_cells 13857
   sg13g2_xnor2_1 149
   sg13g2_a22oi_1 1570
   eco_changes_estimate 3587 (25.9% of the logic cells)

That is far above the plan's 10% gate. The reorder read, the phase shifter,
the crossbar and the bank arbiter's row selects were rewritten as
binary-indexed multiplexers, and flow/synth.tcl now runs synthesis without
ABC, covers the multiplexer trees with four-input multiplexers
(muxcover -mux4, mapped to sg13g2_mux4_1 by flow/synth_mux4.v) and only
then maps the rest with ABC. No cell is on a don't-use list for this.

.. list-table::
   :header-rows: 1

   * - Netlist
     - REORDER_DEPTH
     - Cells
     - a22oi_1
     - xnor2_1
     - Estimate
   * - stock synthesis, first RTL
     - 16
     - 15,129
     - 1,570
     - 149
     - 3,587 (25.9%)
   * - mux cover, commit 7209c81
     - 16
     - 12,746
     - 259
     - 209
     - 1,145 (9.5%)
   * - mux cover, depth 24
     - 24
     - 14,939
     - 269
     - 210
     - 1,168 (8.2%)

The percentages are of the synthesized logic cells. The frozen count as
placed is larger (buffers, ties, scan), so the share at the ECO will be
lower still, before the repairs that the added capacitance needs.

Reorder depth
-------------

The plan sets REORDER_DEPTH within 8 to 24 to come nearest 31,000 cells as
placed, and never below the depth that the readout rate needs. The first
placement at depth 16 held 21,570 cells, of which 6,091 were tie cells that
the floorplan step had given to every tied pin. Even at 24 entries the
design stays well below the estimate, so REORDER_DEPTH is 24, the nearest
legal value. The bench passed at 24 (1000 per mille on both clients, 875 on
one bank, 11 cycles worst first sample) with coverage and mutants. The
31,000-cell figure is the requirements' estimate, and the design holds no
logic added to reach it.
