r03: first routed design and first whole sign-off
=================================================

The depth-24 design of r02, at commit 094ce36 (with the tie nets named
apart from their cells), was routed with no global-route overflow and no
detailed-route marker, finished to GDS, and run through `make signoff`. The
flow's own figures said the design nearly met timing. Sign-off, which
extracts the layout afresh, did not agree.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1449 s
   PASS  lvs          11 of 11 items passed, 380 s
   PASS  ir           2 of 2 items passed, 331 s
   FAIL  slack        31 of 36 items passed, 90 s
           fail setup/func/slow_1p08V_125C: -2.9897 ns (at least 0), u_bank_5.read_valid[0]$_DFF_PN0_/Q
           to g_client[0].u_merger.g_entry[16].data[18]$_DFF_P_/D; 2004 of 12158 endpoints miss
   FAIL  electrical   1 of 19 items passed, 86 s
           fail slew/func/slow_1p08V_125C: 207 pins over; worst g_client[0].u_merger.g_entry[19].u_data_gate.u_cell/GATE 4.261 ns (at most 2.507)
   FAIL  clocks       14 of 16 items passed, 210 s
           fail slew/func/typ_1p20V_25C: 368.39 ps (at most 150), g_client[0].u_merger.g_entry[6].data[4]$_DFF_P_/CLK; 100 of 5672 pins over
   SIGNOFF FAIL amr (not signed off): 24 passed; failed: rtl, structure, slack, clocks, electrical, record

Two causes lie behind the slack and slew misses. The platform sets
MATCH_CELL_FOOTPRINT, so repair could only swap cells of one footprint and
left drive-1 cells on long nets (an inv_1 driving 213 fF with a 1.38 ns
slew on the reset fan-out, a buf_2 driving 338 fF). And the platform's wire
capacitance reads low against the extraction: 3.07 m of routed wire gave
572 pF at the slow corner, 0.186 fF per um, where the flow's layer figures
give 0.149. The flow now scales the wire RC (flow/set_rc.tcl), allows any
drive strength and repairs with 20% slew and capacitance margins. Run r04
is the check of that fix.

The clock slew miss is at the reorder entries, whose clock gates drive 64
registers each: the stock tree leaves those branches and the gated output
clocks with a fan-out of 16, and the skew over all registers is 1.13 ns.
The planned trunk with taps per bank column is still to be built.

The structure misses were answered with [[allow]] entries that give the
reason for each constant output and unread input, and the rtl miss (the
splitter's granule mask, whose low bits synthesis turned into constants)
with a [[retimed]] entry. record failed because runs/signoff.csv did not
exist yet.

.. list-table::
   :header-rows: 1

   * - Figure
     - Flow (final report)
     - Sign-off
   * - setup WNS, slow
     - -2.18 ns
     - -2.99 ns
   * - hold, fast
     -
     - -0.096 ns (42 endpoints)
   * - slew violations, slow
     - 207 listed
     - 207 pins
   * - placed cells
     -
     - 23,475
   * - power, workload
     -
     - 50.5 mW
   * - IR drop
     -
     - 0.26% (3.1 mV)
   * - DRC, LVS
     -
     - clean (density not checked)
