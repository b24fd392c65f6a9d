r47 to r50: late clk_acq reset entry and the routed repair
=========================================================

These runs lay out the RTL that mends two defects: the readout rate
beside a restarting or stalling client (run record r43 to r46) and the
AXI port that accepted a CTRL write or a TABLE or VALID read one or two
clk_acq edges after the clk_acq side had entered reset. The second mend
holds the clk_acq side out of reset until the fifth or sixth edge at
which rst_acq_n is low (reset_sync with LATE_ENTRY), so that the clk_cfg
side's own two-stage view of the pin, which masks axi_awready and
axi_arready, is in force at the entry edge at the latest. The design
gains three flip-flops.

The layout of run r46 had stopped in the routed repair. These runs found
four causes in the flow, each fixed before the run of record:

- A leaf that no master brings within the routed slew limit. In r47
  three leaves of the segment table's read data registers, each with
  eight registers spread over up to 174 um, read 0.128 to 0.167 ns with
  every master, and the late registers behind them widened clock_tap_6's
  window from 0.064 ns at the tree stage to 0.247 ns. Such a leaf is now
  split in two on the routed tree, in the routed repair and in every
  round after it.
- Nets that the route lays far longer than the placement estimate that
  repair_design reads. In r48 (release 1.2's flow with this RTL) the
  sg13g2_a22oi_1 ahead of u_config_regs.register_data[27] drove 230 fF
  of routed wire round the segment table to a load 190 um away, and three
  rounds left it. Each round now gives such a net a buffer of its own
  beside the macro input it breaks or beside its driver.
- Split cells locked off the site grid (r49, DPL-0033), since only the
  master was compared when cells were locked for legalization. Location
  is compared too now.
- Gate pairing put clock_clone_320 on clock_clone_582, a far gate without
  a free site that had been left out of the occupancy (r50, round 0,
  DPL-0033). Such a gate is now legalized with the ordinary cells.

.. code-block:: text

   leaf choice, routed: clock_leaf_1025 (sg13g2_buf_8) at 0.167 ns of slew, no master within 0.125 ns
   leaf choice, routed: clock_leaf_1025 at 0.167 ns of slew split, 3 registers stay and clock_leaf_1143 under clock_clone_918 takes 4
   fail slew/func/slow_1p08V_125C: 4 pins over; worst _14829_/A 3.344 ns (at most 2.507), _14828_/Y 3.335 ns (at most 2.507)
   eco round 3: _03475_ over its limit gets long_net_3_0 beside its driver _14828_
   clock pairs after the routed leaf choice, round 0: clock_clone_582 lies under clock_clone_320 and is legalized
   eco: clean in round 2

Runs
----

Every run used 8 threads.

- r47 (clean checkout of 0f80b30, the first late-entry RTL with three
  stages): ran to the first round of the routed repair, which found the
  three leaves above and 42 leaves, 8 slews and 3 capacitances over
  their limits. Tree stage setup +0.007 ns, hold +0.051 ns, no global
  route overflow. Stopped when the RTL took its fourth stage.
- r48 (release 1.2's flow with 0f80b30's RTL and the removal of rebuffer
  chains): final database. Its routed rounds 1 to 3 left 4 slews and 2
  capacitances; ``signoff run --only parasitics,electrical,clocks,slack``
  gave clocks and slack PASS (setup +0.574 ns, hold +0.053 ns) and
  electrical FAIL. Run as a fallback, not carried on.
- r49 (r47's routed database with the split of df27bd9, then the scripts
  of 35b7d52 and 845de99): stopped in the routed repair on DPL-0033, and
  after the fix in round 1, where a split found the tree stage's
  clkbuf_split_0 and stopped. Its round 0 buffered ten long nets and
  round 1 still found 2 slews, so the rounds converge only slowly where
  the route makes detours.
- r50 (clean checkout of ff7887a, the RTL of record): synthesis to the
  route on ff7887a, the routed repair on the scripts of ec2b67d and the
  routed rounds on those of 89821d5, restarted from the routed repair's
  database after the pairing fix. The later scripts change only code
  paths that the earlier stages did not take (no split was needed there
  and no gate pairing collided), so r50's databases are those of the
  build inputs of 89821d5. The routed repair found no leaf over its limit,
  the rounds ended clean in round 2, and no long net needed a buffer.

.. list-table::
   :header-rows: 1

   * - Figure, frozen database
     - r46 (not signed off)
     - r50
   * - Setup, slow, func (sign-off)
     - +0.096 ns
     - +0.688 ns
   * - Hold, worst over corners and modes (sign-off)
     - +0.074 ns
     - +0.056 ns (fast)
   * - Slew, capacitance, fanout (sign-off electrical)
     - fail, two SRAM inputs
     - pass
   * - Clock slew at clock pins, typical (sign-off clocks)
     - fail, 155.95 ps
     - pass, 79.5 ps
   * - clk_acq register skew, slow / typical (make clock_report)
     - 0.254 / 0.182 ns
     - 0.174 / 0.122 ns (miss at the slow corner against 0.145 ns)
   * - Clock-network slew, slow (make clock_report)
     - 0.201 ns
     - 0.133 ns at clock_clone_820/CLK
   * - Power, workload run
     - 61.221 mW
     - 58.723 mW
   * - Cells as placed, buffers and delay cells (make cells, make buffer_roles)
     - 28,825, 9,546
     - 27,381, 8,584 (366 hold)

Sign-off of r50
---------------

Both levels ran as whole ``signoff run --record`` passes on r50's
databases, each with its own output folder beside the other, which wrote
runs/signoff.csv (the record check is therefore not applicable in them).
The ECO level's first start stopped at once because the derived corner
rules of the late kit update had not been made (``make eco_signoff``
makes them; the run had been started without it), and it was started
again once they were.

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 205 s
   PASS  slack        36 of 36 items passed, 208 s
   PASS  clocks       16 of 16 items passed, 398 s
   figures: ... power_mw=58.723 period_ns=8.5106 setup_slack_ns=0.68761 hold_slack_ns=0.056107 ...
   SIGNOFF PASS amr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   PASS  slack        36 of 36 items passed, 124 s
   PASS  frozen       3 of 3 items passed, 185 s
   figures: ... power_mw=59.833 period_ns=8.5106 setup_slack_ns=0.35705 hold_slack_ns=0.063197 ... changed_instances_pct=3.2066
   SIGNOFF PASS amr_eco: 30 passed; not applicable: rebuilt, levels, faults, record

The project's own checks ran on the same databases: make check_floorplan
(targets met, 52.8% starting utilization waived up to 53%), make
scan_shift (5,800 flip-flops on 8 chains), make reset_paths, make cells,
make buffer_roles, make sram_clock_report and make clock_report on both
databases, make clock_report_eco_rc, make eco_check_banned, make
eco_check_macros and make eco_clock_cells (2,658 clock cells, none
changed). make clock_report fails on the clk_acq register skew at the slow
corner (0.174 ns frozen, 0.189 ns ECO, against 0.145 ns) and make
clock_report_eco_rc on skew (0.188 ns) and on the clock slew of six pins
(0.142 ns at clock_clone_820/CLK against 0.135 ns); both rows stay in
signoff/pending. make skew_parts puts both ends of the frozen skew
under clock_tap_6, whose clock gates spread 0.088 ns (the other taps 0.010
to 0.062 ns, the taps' means 0.014 ns):

.. code-block:: text

   skew parts slow_1p08V_125C: 5703 clk_acq registers in 1039 clusters, mean 2.391 ns, 2.309 to 2.483 ns, skew 0.174 ns
   clock_tap_6     155   2.038   1.993   2.081   0.088  g_client\[1\].u_merger.g_entry\[1\].u_control_gate.u_cell clock_clone_820
   latest register g_client[1].u_merger.g_entry[5].data[2]$_DFF_P_/CLK: 2.483 ns (+0.092 against the mean) under clock_tap_6 and clock_clone_554; tap -0.004, gate +0.042, leaf +0.054 ns; mostly the leaf part

Not run on r50: ``make signoff`` as one target (its steps ran one by one
as above), make handoff, make model and the release bars (``signoff run
--release``).
