r43 to r46: readout rate beside a restarting or stalling client
===============================================================

A contiguous readout with capture running lost one word in 800 cycles
when the other client restarted short contiguous requests back to back,
read back-to-back requests of 100 to 300 words, or stalled and resumed a
long request. Every issue cycle that a bank conflict cost the readout
delayed the rest of its request, because a splitter issued at most one
read per cycle, and the merger's three cycles of stream slack ran out.
The workload run now holds 60 such cases (a 2,400-word readout on either
client, ten alignments against the writer for each of the three kinds of
traffic on the other client). On the RTL of 2bb87bc nine of them fail:

.. code-block:: text

   ERROR rd0 cycle 15552: request at 13139 (segment 0 offset 48 length 2400 increment 1): 799 words in the 800 edges from 13215
   ERROR rd1 cycle 102786: request at 100373 (segment 0 offset 48 length 2400 increment 1): 799 words in the 800 edges from 100449
   FIGURE readout_rate_permille 998

The fix (doc/plan.rst, Arbitration) lets a splitter that owes cycles have
both its oldest reads granted in one cycle, down two lanes chosen by the
tag's bit 0, and lets a request across banks whose merger holds fewer
than 12 entries lead the arbitration, so that the writer alone can hold
its oldest read. With nothing owed a request still issues one read per
cycle, so the bank-access window, the first-sample latency and the
release of rdN_req_ready are unchanged. A review of the changed plan
(doc/design_review.rst, R28 and R29) found that an odd REORDER_DEPTH puts
the two tags at the wrap on one lane; at depth 17 the younger of two
contiguous readouts then lost a word (dual_stream trials, 799 words), and
an odd depth now takes lanes by slot.

Runs
----

Every run uses 8 threads and a clean checkout of the commit it names.

- r43 (f68ec21, the first RTL of the fix): stopped at global placement,
  where the worst setup path read -3.710 ns, from
  g_client[1].u_merger.entry_count[2] through chains of sg13g2_mux4_1 to
  u_bank_arbiter.g_row[3].row[6]. The arbiter's grant loop indexed the
  offers by a variable number, and the order depended on the merger's
  entry count. ac66e63 evaluates every order in parallel from pairwise
  bank compares and registers the merger's room flag.
- r44 (ac66e63): ``make global_place`` only, worst setup +0.421 ns
  (rd1_req_valid to u_segment_table.command_flag), reg_to_reg +0.886 ns.
- r45 (9378a48): stopped in detailed routing, after the tree (setup
  +0.486 ns, hold +0.049 ns), when the odd-depth fix changed the RTL.
- r46 (a41ec07's RTL, with the routed repair of 753fe94, which reaches
  only stages that r46 ran after that commit): the run of record.

r46's tree step left two chains of sg13g2_buf_1 rebuffer cells, each
driving only the next, 40 of them on the path from rd1_req_valid to
g_client[0].u_splitter.state[4]:

.. code-block:: text

   1    0.006    0.060    0.192    6.462 ^ rebuffer23203/X (sg13g2_buf_1)
   ...
   1    0.006    0.053    0.114   11.145 ^ rebuffer23164/X (sg13g2_buf_1)
                                   -1.202   slack (VIOLATED)

The routed repair now removes every such chain of four or more cells
before it repairs, and checks that remove_buffers took exactly those
cells (given get_cells' list as one argument, it removed 9,185 instances
in a trial on r46's tree database):

.. code-block:: text

   worst slack max -0.497
   rebuffer chain: 16 cells from rebuffer23233
   rebuffer chain: 35 cells from rebuffer23203
   rebuffer chains: 51 cells removed

The routed repair rounds then stopped. Round 2 found 12 clock leaves over
the flow's 0.125 ns of routed slew that no master brings within it, and
OpenROAD crashed in its repair_timing:

.. code-block:: text

   eco round 2: 0 leaves over 0.125 ns of slew take another master, 12 cannot
   u_segment_table.u_sram.u_macro/A_ADDR[2]    0.60    0.84   -0.24 (VIOLATED)
   clock_leaf_1113/X                         8     11     -3 (VIOLATED)
          0* | ... |    0.095 |     -287.3 |        0.0 |      1 | u_segment_table.command_flag$_DFF_P_/D
   Signal 11 received

The final database was made by hand from round 1's routed database
(copied to 5_route.odb, then ``make final``), which ``make`` does not
repeat. Only sign-off's parasitics, slack, power, electrical and clocks
checks ran on it (``signoff run --only``, SIGNOFF FAIL):

.. code-block:: text

   FAIL  electrical   13 of 19 items passed, 101 s
           fail slew/func/slow_1p08V_125C: 2 pins over; worst u_segment_table.u_sram.u_macro/A_ADDR[2] 0.835 ns (at most 0.5952), u_segment_table.u_sram.u_macro/A_DIN[9] 0.6996 ns (at most 0.5952)
   PASS  slack        36 of 36 items passed, 102 s
   FAIL  clocks       14 of 16 items passed, 220 s
           fail slew/func/typ_1p20V_25C: 155.95 ps (at most 150), u_ring_control.timestamp[14]$_DFF_PN0_/CLK; 2 of 5797 pins over
   PASS  power        4 of 4 items passed, 246 s
   figures: power_mw=61.221 period_ns=8.5106 setup_slack_ns=0.096249 hold_slack_ns=0.074148

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (r27)
     - r46
   * - Setup, slow, func
     - +0.487 ns
     - +0.096 ns
   * - Hold, worst
     - +0.051 ns
     - +0.074 ns
   * - Power, workload run
     - 52.158 mW
     - 61.221 mW (the workload run holds the 60 new readout cases)
   * - Cells as placed, buffers and delay cells (make cells)
     - 26,170, 8,192
     - 28,825, 9,546
   * - Starting utilization (make check_floorplan)
     - 52.0%
     - 52.8%, waived up to 53% (the outline is fixed at RTL freeze)

make clock_report on r46's final database, with the parasitics of that
partial run, fails at the slow and typical corners:

.. code-block:: text

   FAIL clocks func slow_1p08V_125C clk_acq: 5700 register pins, insertion 2.369 ns (2.237 to 2.490), skew 0.254 ns (at most 0.145), 9 SRAM clock pins 2.008 to 2.229 ns
   leaf func slow_1p08V_125C clk_acq: 5700 registers, clock gate to register 0.302 to 0.458 ns, spread 0.156 ns
   FAIL slew func slow_1p08V_125C clk_acq: 30 of 11363 pins over 0.150 ns, worst 0.201 ns at u_ring_control.timestamp[14]$_DFF_PN0_/CLK
   FAIL clocks func typ_1p20V_25C clk_acq: 5700 register pins, insertion 1.504 ns (1.426 to 1.608), skew 0.182 ns (at most 0.150), 9 SRAM clock pins 1.288 to 1.415 ns

A whole ``signoff run signoff/amr.toml`` on r46's final database was
still running DRC when this record was written. Of the checks that had
ended, electrical and clocks failed as above and lock, design, size,
structure, antenna, crossings, equiv, placement, grid, parasitics,
corners, slack, bench, exceptions, constrained, sdc, coverage, macros,
routing, power, lvs, ir, rtl, gatesim and mutants passed.

Not run on r46 by the time of this record: DRC and the checks after it,
make clock_report_eco_rc, make scan_shift, make buffer_roles, the ECO of the
late kit update and its sign-off. The clock leaves that miss their slew
on the routed tree and the crash in the round that should mend them are
open, and a new layout of the head's RTL must start from them.
