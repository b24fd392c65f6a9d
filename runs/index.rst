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
   * - r03
     - 094ce36 (REORDER_DEPTH 24)
     - clock tree
     - -0.022
     - -0.022
     - +0.044
     -
     -
     -
     - r03_first_signoff.rst
   * - r03
     - 094ce36
     - sign-off of the routed design
     - -2.990
     - 
     - -0.096
     - 0
     - 0 (DRC and router)
     - 670,978 um2 cells, 57.4% with macros
     - r03_first_signoff.rst
   * - r04
     - f40d4b2 (wire RC scaled, any drive strength)
     - placed
     - +0.529
     - 0
     - before tree
     -
     -
     -
     - r04_repair.rst
   * - r04
     - f40d4b2
     - clock tree
     - +0.256
     - 0
     - -0.086
     -
     -
     -
     - r04_repair.rst
   * - r04
     - f40d4b2
     - sign-off of the routed design
     - -0.985
     - -59.9
     - -0.116
     - 0
     - 0 router markers
     - 24,306 cells routed
     - r04_repair.rst
   * - r05
     - 5a57d79 with larger scaling and margins (scratch, not adopted)
     - sign-off timing of the routed design
     - -2.374
     - -246.3
     - -0.086
     - 0
     - 0 router markers
     -
     - r05_margins.rst
   * - r06
     - 47ce4e0 with the clock trunk and repair stage (scratch)
     - routed, extracted, before and after the repair stage
     - -2.407 / -0.767
     - -288.0 / -2.4
     - -0.237 / -0.101
     - 0
     - not checked
     -
     - r06_clock_trunk.rst
   * - r07a
     - 1fe50f9 flow on the RTL before the backlog rule (scratch)
     - routed, extracted, before and after the repair stage
     - +0.067 / -0.631
     - 0 / -0.9
     - -0.058 / +0.040
     - 0
     - not checked
     -
     - r08_r09_frozen_signoff.rst
   * - r08
     - 1fe50f9 (frozen RTL 7f1d53b)
     - sign-off of the routed design
     - +0.559
     - 0
     - +0.034
     - 0
     - 27,000 minimum-area markers, 6 antenna nets
     - 692,340 um2 cells
     - r08_r09_frozen_signoff.rst
   * - r09
     - d8a053a (repair stage of r08 again)
     - sign-off of the routed design
     - +0.421
     - 0
     - +0.017
     - 0
     - 0
     - 693,260 um2 cells
     - r08_r09_frozen_signoff.rst
   * - r10
     - d9bcc1a flow, before the gate move (scratch)
     - detailed placement failed twice (clk_cfg region), then tree stage trials
     - 
     - 
     - 
     - 
     - 
     - 
     - r10_r11_closure.rst
   * - r11
     - d9bcc1a, then 1309ed5 and 5c4b34e (RTL 086ad5b)
     - sign-off of the routed design, SIGNOFF PASS
     - +0.419
     - 0
     - +0.008
     - 0
     - 0
     - 723,189 um2 cells
     - r10_r11_closure.rst
   * - r11 amr_eco
     - 9f40737 rounds 1 to 3, 338ad1a round 4
     - sign-off of the ECO database, SIGNOFF PASS
     - +0.226
     - 0
     - +0.024
     - 0
     - 0
     - 726,947 um2 cells
     - doc/eco.rst
   * - r12a
     - 776e275, clean checkout (stopped)
     - sign-off of the routed design started, then stopped, since eco_signoff
       lacked the per-corner rules in a clean checkout
     -
     -
     -
     -
     -
     -
     - r12_release.rst
   * - r12
     - ad6d2da, clean checkout
     - ``make signoff``, SIGNOFF PASS and release bars pass, clock report
       fails
     - +0.419
     - 0
     - +0.013 (+0.008 slow)
     - 0
     - 0
     - 723,189 um2 cells
     - r12_release.rst
   * - r12 amr_eco
     - ad6d2da, same run
     - ECO in one round, SIGNOFF PASS and release bars pass, clock report
       fails
     - +0.233
     - 0
     - +0.023
     - 0
     - 0
     - 726,816 um2 cells
     - r12_release.rst, doc/eco.rst
   * - r13
     - 6f7f9d9, clean checkout (leaf gates and buffers, half-column taps)
     - ``make signoff`` through the frozen sign-off and the ECO; SIGNOFF
       FAIL on record only, clock report fails (skew 0.237 ns, one pin
       0.199 ns of slew)
     - +0.220
     - 0
     - +0.027
     - 0
     - 0
     - 656,303 um2 cells
     - r13_r15_clock_tree.rst
   * - r14
     - 59a8a48, clean checkout (root buffer), release 1.1
     - ``make signoff``; SIGNOFF FAIL on record only before the figures
       were recorded; clock report fails (skew 0.227 ns, one pin 0.154 ns
       of slew)
     - +0.288
     - 0
     - +0.022
     - 0
     - 0
     - 656,802 um2 cells
     - r13_r15_clock_tree.rst
   * - r14 amr_eco
     - 59a8a48, same run
     - ECO in two rounds; SIGNOFF FAIL on record only before the figures
       were recorded; clock report and eco_clock_cells fail
     - +0.181
     - 0
     - +0.042
     - 0
     - 0
     - 659,280 um2 cells
     - r13_r15_clock_tree.rst, doc/eco.rst
   * - r15
     - 1e03587, clean checkout (tap trees of sg13g2_buf_8, reverted)
     - routed, stopped in the frozen sign-off; clock report fails (skew
       0.388 ns, 20 pins over 150 ps of slew)
     -
     -
     -
     -
     -
     -
     - r13_r15_clock_tree.rst
   * - r14b
     - 59a8a48 on 8 threads in place of 4, clean checkout
     - ``make final``; DEF and netlist identical to r14's, 26,202 cells
     -
     -
     -
     -
     -
     -
     - r16_r19_clock_slew.rst
   * - r16
     - 645777f, clean checkout (SRAM clock drivers beside their input's
       driver, gates paired before the tree, ECO guard)
     - ``make signoff``; SIGNOFF PASS on both levels (record within 2%);
       clock report fails (skew 0.256 ns), and with 10% more capacitance
       0.145 ns of slew at clock_trunk_east_repeater/A; ECO in one round
       (setup +0.329, hold +0.019), eco_clock_cells passed
     - +0.437
     - 0
     - +0.005
     - 0
     - 0
     - 656,446 um2 cells
     - r16_r19_clock_slew.rst
   * - r17
     - cf488c1, clean checkout (gates paired after the tree, tap drivers
       sg13g2_buf_2 or sg13g2_buf_4, 8 threads)
     - ``make signoff``, stopped after the frozen sign-off, which failed
       hold (-0.003 ns, fast) and record; skew 0.217 ns; clock power
       15.30 mW
     - +0.275
     - 0
     - -0.003
     - 0
     - 0
     - 655,909 um2 cells
     - r16_r19_clock_slew.rst
   * - r18
     - c831667, clean checkout (delay cells within the hold margin)
     - stopped in routing
     -
     -
     -
     -
     -
     -
     - r16_r19_clock_slew.rst
   * - r19
     - 6d1d4c1, clean checkout (SRAM clock drivers of sg13g2_buf_8)
     - ``make signoff``; SIGNOFF PASS amr (29 passed, record within 2%);
       skew 0.193 ns, worst clock slew 0.144 ns (0.156 ns with 10% more
       capacitance); worse than r14 on setup, hold and insertion
     - +0.209
     - 0
     - +0.008
     - 0
     - 0
     - 655,655 um2 cells
     - r16_r19_clock_slew.rst
   * - r19 amr_eco
     - 6d1d4c1, same run
     - ECO in one round, 805 of 26,152 changed; SIGNOFF PASS amr_eco (30
       passed); eco_clock_cells passed
     - +0.246
     - 0
     - +0.050
     - 0
     - 0
     -
     - r16_r19_clock_slew.rst, doc/eco.rst
   * - r20
     - 859f0d0, clean checkout (SRAM clock drivers beside the cell of their
       input net nearest the macro)
     - ``make final``, then sign-off's parasitics, slack and power only,
       and make eco (one round, 804 of 26,158 changed, eco_clock_cells
       passed); skew 0.227 ns, worst clock slew 0.130 ns (0.140 ns with 10%
       more capacitance); worse than r14 on insertion, fast skew and
       typical hold
     - +0.442
     - 0
     - +0.043
     -
     -
     -
     - r16_r19_clock_slew.rst
   * - r22
     - 6374267 with the fixes of ec17d97 and 163bf4d, clean checkout
       (trims set again on the routed tree, hold round within the margin)
     - ``make final``, then sign-off's parasitics, slack and power only;
       insertion 2.281 ns (worse than r14); make clock_report failed on an
       antenna diode on clock_column_3_net
     - +0.475
     - 0
     - +0.051
     - 0
     -
     -
     - r21_r26_routed_trims.rst
   * - r21
     - 163bf4d, clean checkout (r22 with twice the spacing on the trunk)
     - ``make final``, then sign-off's parasitics, slack and power only;
       skew 0.186 / 0.137 / 0.103 ns (fast worse than r14), 0.148 ns of
       clock slew with 10% more capacitance
     - +0.419
     - 0
     - +0.048
     - 0
     -
     -
     - r21_r26_routed_trims.rst
   * - r23
     - fd3d8da, r21's build from the route on (twice the spacing on the
       SRAM clock nets and the clock nets that span a macro)
     - ``make final``, then sign-off's parasitics, slack and power only;
       skew 0.167 / 0.110 / 0.079 ns, every clock slew target met; setup
       worse than r14
     - +0.273
     - 0
     - +0.052
     - 0
     -
     -
     - r21_r26_routed_trims.rst
   * - r24
     - e7ba7be, r21's build from the route on (r23 with a second pass of
       the trims)
     - ``make final``, then sign-off's parasitics, slack and power only;
       skew 0.150 / 0.094 / 0.066 ns; setup worse than r14, 0.141 ns of
       clock slew with 10% more capacitance
     - +0.222
     - 0
     - +0.051
     - 0
     -
     -
     - r21_r26_routed_trims.rst
   * - r25
     - f650e6f (fd3d8da with 22ed18d), r23's build from the repair on
     - ``make final``, then sign-off's parasitics, slack and power only;
       skew 0.167 / 0.110 / 0.079 ns; 0.141 ns of clock slew with 10%
       more capacitance
     - +0.480
     - 0
     - +0.055
     - 0
     -
     -
     - r21_r26_routed_trims.rst
   * - r26
     - 22ed18d, r24's build from the repair on (setup repaired to 0.4 ns
       on the routed design)
     - ``make final``, then sign-off's parasitics, slack and power only;
       skew 0.150 / 0.094 / 0.066 ns, every clock slew target met, not
       worse than r14 on any figure of the release rule
     - +0.487
     - 0
     - +0.051
     - 0
     -
     -
     - r21_r26_routed_trims.rst
   * - r27
     - 6f3b3de (build inputs of 22ed18d), clean checkout, release 1.2
     - ``make signoff``: SIGNOFF PASS, 30 passed, the record check among
       them; ``signoff run --release`` SIGNOFF PASS, 30 passed; clock
       slew 0.133 ns at most, register skew 0.150 ns slow (clock report
       fails on it); repeats r26 exactly
     - +0.487
     - 0
     - +0.051
     - 0
     - 0
     - 655,991 um2 cells
     - r27_release.rst
   * - r27 amr_eco
     - 6f3b3de, same run
     - ECO in one round, 801 of 26,170 changed, no clock cell changed;
       ``signoff run --release`` SIGNOFF PASS, 31 passed
     - +0.290
     - 0
     - +0.069
     - 0
     - 0
     - 658,393 um2 cells
     - r27_release.rst, doc/eco.rst
   * - r28
     - the release 1.3 clock flow's first form, from r27's placement
     - stopped in the repair stage; routed skew 0.156 ns, insertion about 2.54 ns (three-buffer trim chains); build folder lost with the machine
     -
     -
     -
     -
     -
     -
     - r28_r42_register_skew.rst
   * - r30, r31
     - 367d6ad; r31 whole flow from a clean checkout
     - ``make final``; skew 0.149 / 0.095 / 0.066 ns, 0.163 ns with the +10% rules; 8,298 buffers (over budget); figures read during the run, build folders lost with the machine
     - +0.458
     - 0
     - +0.058
     - 0
     -
     -
     - r28_r42_register_skew.rst
   * - r32 to r36
     - r31's stages with the leaf choice, retrim and final-route touch-up of 7bde08c
     - development restarts; r33 skew 0.158 ns; r35, r36 lost unfinished with the machine
     -
     -
     -
     -
     -
     -
     - r28_r42_register_skew.rst
   * - r37
     - 7bde08c, clean checkout
     - ``make final`` and ``make eco``; skew 0.124 ns, 0.136 ns with the +10% rules, 17 clock pins over 0.135 ns with them; 8,280 buffers (over budget); ECO setup +0.212 ns
     - +0.477
     - 0
     - +0.052
     - 0
     -
     -
     - r28_r42_register_skew.rst
   * - r38
     - 7bde08c, AMR_SPLIT_SHARE 0.02, clean checkout
     - ``make final``; skew 0.146 ns (miss), 0.156 ns with the +10% rules
     - +0.449
     - 0
     - +0.053
     - 0
     -
     -
     - r28_r42_register_skew.rst
   * - r39
     - 49ab8fb, AMR_SPLIT_SHARE 0.04, from r37's placement
     - ``make final``; skew 0.129 / 0.139 ns (+10%), slew within 0.135 ns; 8,303 buffers (over budget)
     - +0.447
     - 0
     - +0.051
     - 0
     -
     -
     - r28_r42_register_skew.rst
   * - r40
     - 49ab8fb, AMR_SPLIT_SHARE 0.03 (the build inputs of 2136e20), from r37's placement
     - ``make final``; every skew and clock slew target met on the frozen database, with the +10% rules and on the ECO database; every frozen budget met; whole ``signoff run``: SIGNOFF PASS, 29 passed
     - +0.441
     - 0
     - +0.050
     - 0
     -
     -
     - r28_r42_register_skew.rst
   * - r40 amr_eco
     - same run, ``make eco``
     - 801 changed (3.06%), no clock cell changed; skew 0.135 ns; setup +0.118 ns, under the +0.20 ns budget; whole ``signoff run``: SIGNOFF FAIL, 29 passed, the record check failed on the setup slack
     - +0.118
     - 0
     - +0.070
     - 0
     -
     -
     - r28_r42_register_skew.rst
   * - r41, r42
     - daefc69 from r40's (AMR_SPLIT_SHARE 0.03) and r39's (0.04) routed databases
     - ``make final``; r41's final DEF byte-identical to r40's; r42 skew
       0.130 / 0.141 ns (+10%), 8,304 buffers (over budget)
     - +0.441, +0.445
     - 0
     - +0.050, +0.055
     - 0
     -
     -
     - r28_r42_register_skew.rst
   * - r43
     - f68ec21 (readout-rate mend, first RTL)
     - stopped at global placement: the arbiter's grant loop built as
       sg13g2_mux4_1 chains
     - -3.710
     - -1439.8
     - before tree
     -
     -
     -
     - r43_r46_readout_rate.rst
   * - r44
     - ac66e63 (every offer order in parallel)
     - ``make global_place``
     - +0.421
     - 0
     - before tree
     -
     -
     -
     - r43_r46_readout_rate.rst
   * - r45
     - 9378a48
     - stopped in detailed routing when the odd-depth fix changed the RTL
     - +0.486
     - 0
     - +0.049
     -
     -
     -
     - r43_r46_readout_rate.rst
   * - r46
     - a41ec07's RTL, routed repair of 753fe94
     - routed repair round 2 crashed (repair_timing, Signal 11); final
       made by hand from round 1's database; ``--only`` parasitics,
       slack, power, electrical, clocks: SIGNOFF FAIL (two SRAM input
       slews, clock slew 155.95 ps typical); 28,825 cells as placed
     - +0.096
     - 0
     - +0.074
     - not read
     - not run
     - not measured
     - r43_r46_readout_rate.rst
   * - r47
     - 0f80b30
     - first round of the routed repair (stopped for the RTL's fourth
       reset stage); three leaves over the routed slew limit with every
       master
     - +0.007 (tree)
     - 0
     - +0.051 (tree)
     - 0
     - not run
     - not measured
     - r47_r50_reset_entry.rst
   * - r48
     - release 1.2's flow (e5fd84a) with 0f80b30's RTL
     - final; ``--only`` parasitics, electrical, clocks, slack: SIGNOFF
       FAIL (electrical: a 230 fF detour at 3.34 ns of slew, SRAM
       outputs at 80 fF)
     - +0.574
     - 0
     - +0.053
     - 0
     - not run
     - not measured
     - r47_r50_reset_entry.rst
   * - r49
     - r47's routed database, scripts of df27bd9 to 845de99
     - routed repair round 1 (stopped on a duplicate bottom buffer name)
     - -0.290 (round 1)
     - -1.339
     - +0.048
     - 0
     - not run
     - not measured
     - r47_r50_reset_entry.rst
   * - r50
     - ff7887a to the route, 89821d5's routed repair scripts (the build
       inputs of 89821d5)
     - final; whole sign-off of both levels with ``--record``: amr
       SIGNOFF PASS (29 passed), amr_eco SIGNOFF PASS (30 passed); 27,381 cells as
       placed; register skew 0.174 ns slow (miss)
     - +0.688
     - 0
     - +0.056
     - 0
     - clean
     - 677,555 um2
     - r47_r50_reset_entry.rst
   * - r51
     - 92d6b5f, clean checkout, empty build folder
     - final; make signoff: amr SIGNOFF PASS (30 passed), amr_eco
       SIGNOFF PASS (31 passed); 27,388 cells as placed; register skew
       0.103 ns slow; clock_column_2/A at 0.160 ns of slew with the
       +10% rules (a trunk detour, miss)
     - +0.613
     - 0
     - +0.050
     - 0
     - clean
     - 677,065 um2
     - r51_r52_tap_branches.rst
   * - r52
     - 666aa46, clean checkout, r51's databases up to 5_3_fillcell.odb
     - final; make signoff: amr SIGNOFF PASS (30 passed), amr_eco
       SIGNOFF PASS (31 passed), check_floorplan fails on utilization
       (listed); 27,386 cells as placed; register skew 0.134 ns slow
     - +0.581
     - 0
     - +0.054
     - 0
     - clean
     - 677,067 um2
     - r51_r52_tap_branches.rst
   * - r53
     - 2ccf84b (to the tree stage: 656b98c, the same inputs), empty
       build folder
     - final; make signoff: amr SIGNOFF PASS (30 passed), amr_eco 30
       passed and the record check failed (setup +0.070 ns against r52's
       recorded +0.322 ns); signoff run --record on both levels cut
       off by a machine shutdown, build folder lost; make gds_antennas
       reports no gate on either level;
       check_floorplan fails on utilization (listed); 27,379 cells as
       placed; register skew 0.105 ns slow
     - +0.452
     - 0
     - +0.065
     - 0
     - clean
     - 680,309 um2 (685 SRAM input diodes)
     - r53_sram_diodes.rst
   * - r54
     - 853c385, empty build folder
     - routed rounds not clean after round 3 (u_bank_7 A_DIN[12] at
       0.71 ns of slew, a bus pin the rounds could not find by name);
       stopped at the frozen sign-off; make gds_antennas on a copy of
       its frozen GDS: 4 gates at 200.0 and 200.1
     - +0.487 (round 3)
     - 0
     - +0.053 (round 3)
     - 0
     - not run
     - not measured
     - r54_r55_sram_diodes.rst
   * - r55
     - 0f69443, r54's databases up to 5_4_repair.odb
     - final; signoff run --record: amr SIGNOFF PASS (29 passed),
       amr_eco SIGNOFF PASS (30 passed); check_floorplan fails on
       utilization (listed); make gds_antennas: 4 gates at 200.0 and
       200.1 on the frozen level (miss) and the same 4 on the ECO level; 27,405 cells as
       placed; register skew 0.128 ns slow
     - +0.622
     - 0
     - +0.053
     - 0
     - clean
     - 683,504 um2 (685 SRAM input and 576 SRAM load diodes)
     - r54_r55_sram_diodes.rst

rtl_freeze.rst records the RTL freeze and the outline. synthesis.rst records the first synthesis: the banned-cell counts, the ECO
estimate and the choice of REORDER_DEPTH.
