Design review
=============

The plan was reviewed before design work by reviewers who had no part in
writing it. Each finding below comes with a case that fails under the plan
as it then stood. The fixes are part of :doc:`plan` and :doc:`interface`.
Rows R14 to R17 are cases from a second review of the plan, each run as a
test on the design as it then stood. The review's case for R15, two
unbroken contiguous streams, passed, and the row gives the wider case that
failed in the workload run.
Rows S1 to S3 are cases that the first whole sign-off (run r09) showed,
and the changes to the floorplan, the clock tree and the flow that answer
them. Rows R18 to R22 are cases from a review of the release 1.1 clock
tree, worked from the Liberty tables at about 0.1 to 0.15 ns of input slew
and 2 fF of wire a register, before the tree was built. Rows R23 to R27
are cases from a review of the release 1.3 plan for the clk_acq register
skew, worked from the kit's slow Liberty at about 0.1 ns of clock slew at
the gate and 0.145 fF/um of clock wire. Rows R28 and R29 are cases from a
review of the read path that makes up lost issue cycles (R15), worked
cycle by cycle through the arbitration rules of :doc:`plan`.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 29 22

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - 32 segments of 128 granules, pre 12 and post 16, trigger on every
       granule. Each 28-granule record restarted at bank 0, so banks 0 to 3
       took four writes in 28 cycles and a single-bank read of bank 0 fell
       to 857 per mille.
     - high
     - A new segment starts at its base plus the bank after the last one
       written. The 3-bit start offset is kept in the table entry.
     - bench run workload (single-bank rate in segmented capture with a
       record length that is not a multiple of 8, and an assertion that
       each write goes to the next bank)
   * - R2
     - 64 segments, pre 0 and post 0, cap_trigger high on five granules in
       a row. The ring control wrote the table in each cycle with
       priority, and an idle client's first sample came at 13 cycles or
       later.
     - high
     - The depth bounds keep each record at least eight granules long, so
       table writes are eight cycles apart and a lookup waits at most one
       cycle.
     - bench run latency (consecutive triggers at the smallest depths,
       checked against 12 cycles)
   * - R3
     - rst_cfg_n falls 30 ps before the clk_acq edge that samples the
       configuration. Asynchronously cleared configuration flip-flops change
       in the setup window, and the ring control and a splitter take
       different segment counts.
     - high
     - Registers that launch into the other domain are reset synchronously
       by the synchronized reset of their domain. The clk_acq side takes
       configuration only on a take strobe that resets to 0.
     - bench runs reset_acq, reset_cfg, reset_transfer and reset_random (each reset alone in each cycle of a transfer
       between the clocks), four-state Icarus run
   * - R4
     - rst_acq_n alone for 100 cycles. config_regs accepts a table read and
       axi_rvalid never comes, or a read in flight at the assertion hangs.
     - medium
     - The clk_acq reset state is synchronized into clk_cfg, ready stays
       low for clk_acq addresses during it, and a read in flight ends with
       SLVERR. A table read has a stated bound of 12 clk_cfg cycles. The
       clk_acq side enters reset three edges later than its own two stages
       would take it there (LATE_ENTRY), so that ready is low by its entry
       edge, also when the clk_cfg synchronizer takes a fall one clk_cfg
       edge after the clk_acq synchronizer does.
     - bench runs axi and reset_acq (AXI read during rst_acq_n alone and in each cycle
       around its assertion, CTRL, TABLE and VALID accesses accepted at the
       last clk_cfg edge before ready falls, at both parities of the first
       low edge), make axi_acq_reset_fault
   * - R5
     - A request for segment 0 in the first cycle after reset, or for a
       segment above the configured count, reads an unwritten table entry.
       The SRAM model returns X, which reaches rd0_valid and rd0_last.
     - medium
     - Ring control keeps 64 valid flags, cleared by reset and by a start.
       The splitter masks the segment number and answers an invalid
       segment with zeros.
     - bench runs reset_acq, reset_random and stream (request in the first cycle after each reset and
       above the count), four-state Icarus run
   * - R6
     - In shift, a 0 in the second stage of a reset synchronizer drives the
       internal reset and clears the rest of the chains.
     - medium
     - In test_mode the synchronizer is bypassed and the reset pin drives
       the domain.
     - scan shift simulation (scripts/scan_shift) through every chain with
       the pattern 0011
   * - R7
     - Increment 8 with an offset of 3 samples. Each output word spans two
       granules and the rate is at most 500 per mille.
     - medium
     - The selected granules form one sample stream, which the merger
       shifts by the phase, so each word takes one new granule.
     - bench runs workload and stream (single-bank rate with a non-zero phase, model
       comparison for increments 2, 8 and 4,095 at every phase)
   * - R8
     - The kit has only sg13g2_xnor2_1 and sg13g2_a22oi_1 of the banned
       kinds. With 2,000 AOI22 and 300 XNOR instances the replacement alone
       is about 5,150 changes, 16.6% of 31,000, before any repair.
     - high
     - Replacement recipe (a221oi_1 with a common tie low, xor2_1 with the
       inversion absorbed or an inverter), a change estimate at the first
       synthesis and a 10% gate before RTL freeze. The frozen flow uses the
       kit as installed.
     - first-synthesis record runs/synthesis.rst, changed-instance goal of
       the ECO sign-off
   * - R9
     - With 0.38 mm2 of logic the core at 52% and 3.5:1 is 3,314 um wide,
       14 um short of four banks with 20 um gaps and a 150 um central gap.
     - medium
     - Utilization is counted on the netlist that enters placement. The
       gaps shrink to 10 um and 115 um first, which fits a core of about
       3,273 um. "Cells as placed" is defined.
     - floorplan check script (macros inside the core, gaps, utilization)
   * - R10
     - A 4,096-word request is running and a skid entry accepts the next
       request one cycle later. Its first sample leaves about 4,100 cycles
       after acceptance, while the figure read about 1 cycle.
     - medium
     - No skid entry on the request port. rdN_req_ready rises when the
       last granule of the current request is issued, and the figure counts
       to the word after the previous rdN_last.
     - bench run latency (back-to-back requests on one client)
   * - R11
     - The cells key of 62,000 lets synthesis reach twice the estimate in
       the size check.
     - not rated
     - No change. The key is the size check's ceiling, set at twice the
       estimate because synthesis settings alone move the count by half.
       The 31,000 target is held by the REORDER_DEPTH rule and the count as
       placed.
     - first-synthesis record runs/synthesis.rst, cell count as placed in
       the README
   * - R12
     - 64 segments, one completing every 65 cycles, client 0 from granule 0
       and client 1 from granule 2. When both offered the same bank the
       loser issued nothing, after every break in the writer's rotation.
       The rate was 984 per mille, or 995 with one cap_valid gap in 200
       cycles, at depth 16 and 24 alike.
     - high
     - Each splitter offers its two oldest eligible reads on different
       banks. The arbiter grants them after the writer, in the order given
       in R15.
     - bench run workload (rate in segmented capture and with
       cap_valid gaps), Murphi pipeline model
   * - R13
     - A contiguous read at the write front. A granule that enters the
       input register at the grant edge is in neither pipeline register, its
       bank is free at the access edge, and the read returns the row content
       of one lap earlier.
     - high (wrong data)
     - The bypass is decided at the bank-access edge against the write and
       input registers, and its data is aligned with the bank output
       register.
     - bench run front (reads 0 to 4 granules behind the writer against
       the reference model), Murphi pipeline model
   * - R14
     - The other client idle, a short request, rdN_ready held low for 25
       to 31 cycles and two more short requests accepted during the stall.
       A request accepted a few edges after the stall ends found 7 or 8
       words ahead of it and presented its first word at A + 15 against
       the limit of 12. The rule that held rdN_req_ready low while 10 or
       more reorder entries were in use never saw short requests.
     - high
     - rdN_req_ready rises only once the client's backlog, the words not
       yet transferred with each of a request's first four words counted
       twice, is 10 or less. A plain word count would need a limit of six
       and cost idle cycles between back-to-back requests.
     - bench run stall_accept (requests accepted in each cycle around the
       end of a stall, and short requests queued behind it)
   * - R15
     - One client reads contiguously while capture runs and the other
       client restarts short requests back to back, or stalls and resumes
       a long one. Each issue cycle that a bank conflict cost the readout
       delayed the rest of its request, because a splitter issued at most
       one read per cycle. Once the merger's three cycles of slack were
       spent, the readout lost one word in 800 cycles.
     - high
     - A splitter counts the cycles in which its oldest read waited and
       nothing of the client was granted, and while any is owed both its
       reads may be granted in one cycle, down the two lanes given by
       bit 0 of their tags. A request across banks whose merger holds
       fewer than 12 entries leads, with its oldest read first and its
       next read second, so only the writer can hold it and it loses no
       cycle. Of two such requests the older leads, and without one the
       oldest reads go first under the rotating priority. With nothing
       owed a client issues one read per cycle, so the bank-access
       window, the latency and the release of rdN_req_ready stay those
       of one read per cycle. Synthesis at depth 24 gives 16,657 cells
       and an ECO estimate of 9.0% (379 sg13g2_a22oi_1, 222
       sg13g2_xnor2_1).
     - bench run workload (readout-rate runs, a contiguous readout while
       the other client reads back-to-back requests of 1 to 20 words,
       back-to-back requests of 100 to 300 words, or one long request with
       a toggling rdN_ready, at several alignments against the writer),
       bench run dual_stream (two unbroken streams), make bench_depth
       (the workload run at REORDER_DEPTH 16, 17 and 20)
   * - R16
     - rst_cfg_n falls just before a clk_cfg edge during an AXI write.
       The asynchronously cleared state and address registers feed the
       take strobe, which can take a false or metastable value one cycle
       before its own reset, and clk_acq samples it. Zero-delay
       simulation and static timing without clear-to-output arcs both
       pass. Status and handshake registers behave the same when
       rst_acq_n falls.
     - high
     - Both edges of each reset pass the synchronizer on the domain's own
       clock, and every register of the domain is reset from its last
       register. The minimum reset length is 12 clk_acq cycles.
     - make reset_paths (in functional mode a reset pin reaches only the
       data pins of first synchronizer stages; it named 4,979 and 165
       endpoints on the earlier netlist) and bench runs reset_acq,
       reset_cfg, reset_transfer and reset_random
   * - R17
     - clk_cfg comes from a divider outside the block and enters 1.7 mm
       from clk_acq. The SDC put both edges at time zero with 50 ps of hold
       uncertainty, so a clk_cfg to clk_acq path with little hold slack
       fails on the chip when clk_acq arrives 150 ps late.
     - medium
     - The integration notes bound the arrival difference between the two
       pins to 200 ps in either direction, and the SDC adds it to the setup
       and hold uncertainty between the clocks (0.45 ns and 0.25 ns). On
       the r04 database this showed five clk_cfg to clk_acq hold misses,
       the worst -0.086 ns, which the flow now repairs.
     - sign-off timing in both modes at every corner with the inter-clock
       uncertainty
   * - S1
     - The AXI read data register u_config_regs.axi_rdata[31] was clocked
       0.647 ns after the mean of the clk_cfg port registers (the port skew
       bar is 0.511 ns). The placer had pulled 80 of the 97 clk_cfg
       registers 1.25 to 2.5 mm east toward the table readback and status,
       so the clk_cfg tree spanned the strip (register skew 1.033 ns).
     - medium
     - Every clk_cfg register and clock gate is placed in a region 30 to
       280 um from the west edge. The data crosses the strip within its one
       clk_acq cycle.
     - sign-off clocks (port skew), make clock_report
   * - S2
     - Clock gates sat next to their enable logic, up to 1 mm from their
       registers, and the balance ahead of the gates aimed at the 80th
       percentile of the gated registers. The clk_acq registers spread
       0.557 ns at the slow corner against the plan's 150 ps, and the
       repair stage buffered 13 clock wires longer than 600 um.
     - medium
     - Each gate moves to the middle of its registers before the tree is
       built, every gate's tree and plain register tree is delayed to the
       latest group's mean, and the repair stage leaves the clock alone.
     - make clock_report at every corner and mode, flow/clock_groups.tcl
       after the tree
   * - S3
     - The repair stage judged g_client[1].u_splitter.held_length[9] within
       its capacitance limit, and the final route lengthened the net to
       329.3 fF against 300 fF.
     - low
     - The repair stage keeps twice the capacitance margin, and rounds on
       the extracted, routed design repair and route again until slack,
       slew, capacitance and fanout are clean.
     - sign-off electrical and slack, the flow's round log (eco: clean)
   * - other
     - SRAM figures were too low (A_DOUT up to 6.73 ns and 5.46 ns, A_DIN
       hold up to 1.22 ns, A_ADDR hold up to 1.38 ns), and the clock
       insertion under the fanout limit of 8 is about 2 ns, not under
       1.5 ns.
     - low
     - Figures corrected in the plan.
     - sign-off timing at the slow and fast corners

Release 1.1 clock tree
----------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 29 22

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R18
     - A clone of sg13g2_slgcp_1 drives 6 registers (24.5 to 32.5 fF). Its
       GCLK slew is 170 to 219 ps at the slow corner against 150 ps, and the
       cell reaches 150 ps at about 22 fF.
     - high
     - Every gate drives one sg13g2_buf_8, which drives a cluster of at most
       8 registers. The leaf is sized at the slow corner (the plan's leaf
       table).
     - make clock_report (slew at every pin of the clock network, every
       corner and mode, on the final layout), sign-off clocks, make
       leaf_sizing
   * - R19
     - Two clones of one gate driving 2 and 6 registers differ by 90 ps at
       the slow corner, and a plain register on sg13g2_buf_1 at 20 fF is
       38 ps earlier than a clone at the same load, which leaves about
       20 ps of the 150 ps for the trunk and tap trees.
     - high
     - A leaf buffer under every gate (1 to 8 registers then differ by
       about 20 ps), and the plain registers behind an always-enabled
       sg13g2_slgcp_1 and the same leaf buffer. Clusters are also held to
       300 um of half perimeter, since the placed wire dominates the load.
     - make clock_report (leaf delay spread and register skew at every
       corner and mode), flow/clock_groups.tcl after the tree
   * - R20
     - A leaf at 146 ps at the typical corner reads 152 ps after the late
       kit update. The gate is not resized, so the ECO would have to
       re-cluster and add clones against the 15% goal.
     - high
     - The leaf is sized with the 10% margin (54 ps at the slow corner for
       8 registers), and the frozen tree is checked at the slow corner with
       the derived extraction rules before its sign-off. The ECO changes no
       clock cell.
     - make clock_report_eco_rc, the ECO database's sign-off and make
       clock_report on it, the ECO's change list
   * - R21
     - Release 1.0 reaches its taps at 2.0 to 2.2 ns at the slow corner, and
       the leaf stages add 0.2 to 0.35 ns, so the insertion is about 2.3 to
       2.6 ns, not about 2 ns.
     - medium
     - The plan states about 2.5 ns, and the port and crossing budgets are
       checked at that insertion.
     - sign-off port budgets, port skew and setup in both modes at every
       corner
   * - R22
     - The SRAM clock pins lead their output registers by one leaf stage by
       design, which reads as more than 150 ps of skew on every SRAM path in
       a measure over timing paths.
     - low
     - No change. make clock_report judges the register clock pins and
       reports the SRAM clock pins apart.
     - make clock_report
   * - R23
     - The smallest trim stage is larger than the tap spread: clock_tap_4
       needs at most 0.05 ns, but one stage at a tap's 16 fF input adds
       0.076 ns (an inverter pair) to 0.29 ns (a delay cell), so a chain
       on clock_tap_4 alone either leaves it early or passes the latest
       tap.
     - high
     - Every tap has a trim chain of four cells, and the chains move the
       taps by master choice among inverter pairs, buffers and delay
       cells, toward one common target, at the tree stage and again on
       the routed tree (doc/plan.rst, Clocking).
     - make skew_parts (the taps' means and chains), make clock_report
       (insertion), sign-off's crossings and port budgets. Run r40: the
       taps' means within 0.029 ns at the slow corner (r27: 0.057 ns),
       insertion 2.366 ns; sign-off's crossings and port budgets did not
       run on it (no whole sign-off yet)
   * - R24
     - Choosing the leaf from its load moves the early clusters earlier:
       the leaf's input loads the drive-1 gate, so a light cluster on a
       smaller leaf comes about 32 ps earlier.
     - high
     - Each leaf master is chosen from the computed gate-to-register
       delay with every master in place, so that each tap's clusters fall
       into the narrowest window; an early cluster takes the master that
       makes it latest below the window's top.
     - flow/clock_leaf_choice.tcl's lines in the tree stage and repair
       logs, make skew_parts (the leaf part), the leaf spread of make
       clock_report at every corner. Run r40: leaf spread 0.099 / 0.058 /
       0.036 ns (r27: 0.116 / 0.069 / 0.041 ns)
   * - R25
     - A smaller leaf is later only where it breaks the slew limit, and
       the ECO cannot resize a leaf later.
     - high
     - The slew at the gate's output and at every register of the
       cluster is a hard limit of the choice (0.115 ns estimated at the
       tree stage, 0.125 ns extracted on the routed tree), and make
       clock_report_eco_rc holds every clock pin to 0.135 ns with the
       +10% rules.
     - make clock_report_eco_rc, the slew lines of make clock_report on
       both databases. Run r37 failed it (0.143 ns, a leaf whose net the
       route lengthened after the choice), which the leaf slew repair on
       the final route answers; run r40: 0.130 ns with the +10% rules,
       0.129 ns frozen and 0.131 ns on the ECO database
   * - R26
     - The skew target was not derived from its parts: 0.05 and 0.116 ns
       add to 0.166 ns, but r27 reads 0.150 ns, and the +9 ps of the +10%
       rules was measured on sg13g2_buf_8 leaves only.
     - medium
     - The skew is read in three parts, the clock gate arrivals inside
       each tap the third (make skew_parts, runs/r27_skew_parts.txt), and
       the target of 0.145 ns at the slow corner holds on the frozen
       database, the ECO database and with the +10% rules, each measured
       on the new tree.
     - make skew_parts, make clock_report on both databases, make
       clock_report_eco_rc. Run r40: 0.125 ns frozen, 0.135 ns on the ECO
       database, 0.135 ns with the +10% rules (parts 0.029, 0.095 and
       0.099 ns at the slow corner)
   * - R27
     - A split cluster needs a sink on a full tap tree: a bottom buffer
       of a tap tree takes at most 8 loads, and a split adds a gate.
     - medium
     - Where a split's gate hangs on a full net, a bottom buffer of the
       tree's own master is added beside that net's driver and takes the
       gate and its clone; splits and bottom buffers are printed per tap
       and the trims are set after them.
     - the leaf choice lines of the tree stage log, sign-off's fanout
       check, make buffer_roles and the clock cell count of make
       eco_clock_cells. Run r40: 27 splits and 2 bottom buffers under
       clock_tap_4, make eco_clock_cells passed (2,650 clock cells, none
       changed); sign-off's fanout check (electrical) did not run on it
   * - R28
     - The other client is idle. A request of length 1 loses its only
       read to the writer, and so does the next one. If the owed count
       carried over, a contiguous request accepted next at edge A would
       be granted two pairs at once and read granule k at A + 3 + k from
       k = 3 on, below the bank-access window, and rdN_req_ready would
       rise two cycles early.
     - high
     - The count belongs to the request: it is cleared at the start edge
       of each request, which the plan now states. A cycle lost at a
       request's last read is not made up, and it needs no make-up,
       since the last word is due three cycles after the nominal read.
     - the bank-access window check of every bench run (every granule's
       read edge against A + 4 + k), the rdN_req_ready release check,
       bench runs latency and stall_accept (back-to-back short requests)
   * - R29
     - REORDER_DEPTH 17. Client 1 leads and follows the writer, so the
       younger contiguous client 0 loses every other cycle and pays back
       with pairs, holding two or three cycles owed. Its pair of tags 16
       and 0 lies on lane 0 twice and is refused, a fourth cycle is owed,
       and word 68 comes a cycle late: 799 words in an 800-cycle window.
     - high
     - With an odd depth the lane is the slot's (slot 0 on lane 0, slot
       1 on lane 1), and every reorder entry takes either lane. An even
       depth keeps lanes by tag and no select per entry.
     - bench run dual_stream (150 pairs of 1,100-word readouts, the
       younger nine edges behind, gaps in cap_valid), and make
       bench_depth (workload and dual_stream at depths 16, 17 and 20).
       At depth 17 the trials fail on the RTL without the fix (799
       words) and pass with it

On run r14, the release 1.1 database, the leaf stage spread 0.133 ns at
the slow corner (0.080 ns typical, 0.047 ns fast) against the review's
20 ps, because the placed wire of a cluster of up to 300 um dominates its
load (R19). The slew at the register clock pins reached 112 ps at the slow
corner, and the one pin over 150 ps there is the input of the segment
table's SRAM clock driver, 0.154 ns, 0.165 ns with the late kit update's
capacitance (R18, R20). The ECO changed no clock cell (R20). The insertion
came to 2.263 ns at the slow corner, and every port budget and crossing
passed at it (R21). The register skew of 0.227 ns stays open, with its
causes in runs/r13_r15_clock_tree.rst. "The ECO changed no clock cell"
above holds for masters, places and clock pins only: make eco_clock_cells
reports three clones of r14 whose test enable the ECO's second round
rewired.

On run r19 (commit 6d1d4c1, not a release), with the gates moved beside
their leaf buffers, the leaf stage spread 0.112 ns at the slow corner
(R19). Every pin of the clock network stayed within 150 ps at every corner,
the worst 0.144 ns at u_bank_2's SRAM clock pin at the slow corner, but
that pin read 0.156 ns with the late kit update's capacitance, above the
0.140 ns that keeps 10 ps of margin (R18, R20). The ECO changed no clock
cell, the test enables included (R20, make eco_clock_cells). The insertion
came to 2.290 ns at the slow corner (R21), and the SRAM clock pins led
their output registers by 0.08 to 0.38 ns (R22, make sram_clock_report).
The record is runs/r16_r19_clock_slew.rst.
