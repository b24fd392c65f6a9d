r05: larger parasitic scaling and margins (not adopted)
=======================================================

Run r05 started from commit 5a57d79 in a scratch copy with four changes:
wire capacitance scaled by 1.4 instead of 1.25 (to match the maximum-RC
extraction that sign-off uses at the slow corner), a 30% slew margin, setup
and hold margins of 0.3 and 0.15 ns, and tie groups limited to a 30 um
span. It was routed (0 markers) and finished, and only the timing groups of
the sign-off were run on it.

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -2.3742 ns (at least 0), u_bank_2.read_valid[0]$_DFF_PN0_/Q
        to g_client[0].u_merger.g_entry[1].data[3]$_DFF_P_/D; 877 of 12158 endpoints miss, by 246.3 ns in all
   fail hold/func/fast_1p32V_m40C: -0.086235 ns (at least 0); 5 of 12158 endpoints miss
   fail port_skew/func/slow_1p08V_125C/clk_acq: 0.87999 ns (at most 0.5)

.. list-table::
   :header-rows: 1

   * - Figure
     - r04
     - r05
   * - sign-off setup WNS, slow
     - -0.985 ns, 184 endpoints
     - -2.374 ns, 877 endpoints
   * - sign-off hold, fast
     - -0.116 ns, 41 endpoints
     - -0.086 ns, 5 endpoints
   * - slew pins over, slow
     - 49
     - 38
   * - tie cells
     - 919
     - 1,908

Setup got worse while hold and slew improved, so the change was not
adopted and the committed flow stays at r04's settings. The larger hold
margin and the tie span limit each helped on their own. The setup loss has
not been analysed: the worst path is the same return path as in r04, and
the larger capacitance scale moved the placer and the repairs more than it
fixed the path. The port register skew miss is new and comes from the same
weak gated clock branches as the clock-slew miss.
