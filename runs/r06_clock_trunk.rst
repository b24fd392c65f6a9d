r06: clock trunk, repair on extracted parasitics
=================================================

Run r06 took the RTL of commit 47ce4e0 through the flow with five changes:
the clk_acq trunk with a tap per bank column (flow/clock_trunk.tcl), the SRAM
clock pins hung beside their output registers' clock gates after the tree
is built (flow/sram_clocks.tcl), buffer chains that bring the plain
registers, the shallow gated trees and clk_cfg to the arrival of the gated
registers (flow/clock_balance.tcl), tie groups limited to a 30 um span with
a macro's tied pins placed by the pin, and wire capacitance scaled per
corner (1.25 slow, 0.98 fast) to match the sign-off extraction, which
scales capacitance by 1.12 and 0.88. A new stage, flow/repair_routed.tcl,
extracts the routed design with the kit's rules and via resistances,
repairs slew, setup and hold against that, and routes the design again.

Clock tree
----------

The tree builder is given the four tap nets, clk_cfg and all 155 gated
nets. The east tap had no registers and was removed. Before balancing, the
gated registers arrived from 1.91 to 3.16 ns at the slow corner, because a
gate with 64 registers gets a five-level tree and one with 5 registers a
single level. 539 buffers ahead of the clock gates, 25 ahead of the
plain register trees and 10 ahead of clk_cfg brought the middle 80% of registers
within 0.17 ns (2.87 to 3.04 ns with placement parasitics, measured when
the same scripts were tried on the placement of r04), where run r04 had
1.5 ns. The SRAM clock pins arrive at about 1.6 ns, ahead of their output
registers by one clock gate and its tree, as the plan intends.

.. code-block:: text

   clock balance: 144 clock gates of clk_acq, gated registers from 1.906 to 3.158 ns, target 2.903 ns
   clock balance: 539 buffers ahead of clock gates
   clock balance: tap 1, 198 registers at 2.958 ns against 2.903 ns, 7 buffers
   clock balance: clk_cfg, 97 registers at 2.957 ns against 2.958 ns, 10 buffers

After the tree and its repair the setup slack was +0.090 ns and hold
+0.049 ns, against +0.256 and -0.086 ns in r04.

Routed timing
-------------

The flow's global-route repair ended at +0.148 ns, but the extracted
routed design read -2.407 ns (TNS -288 ns) and hold -0.237 ns. Across all
nets the global-route estimate was 14% above the extraction (408 pF against
358 pF at the slow corner), so the scaling is right on average. The misses
came from a few long nets that the detailed router took much further round
than the estimate did:

.. code-block:: text

   net              estimate   extracted   routed length   distance
   bank_valid[10]   0.159 pF   0.279 pF    1,310 um        300 um
   net7475          0.097 pF   0.315 pF    1,480 um        700 um
   net19596         0.123 pF   0.310 pF    1,515 um        870 um

All of them cross the channel from north to south beside the center,
where the segment table lay under bank 1. The macro blocks Metal1 to Metal4,
Metal5 runs east and west, so no layer crosses the table north to south
and every such net went round its end. The table was moved to the east end
of the channel for the next run.

Repair stage
------------

.. list-table::
   :header-rows: 1

   * - Database
     - Setup WNS / TNS before
     - after
     - Hold before / after
   * - r04, routed
     - -0.985 / -59.9 ns
     - -0.705 / -2.2 ns
     - -0.116 / -0.054 ns
   * - r06, routed
     - -2.407 / -288.0 ns
     - -0.767 / -2.4 ns
     - -0.237 / -0.101 ns

The repair itself reached +0.136 ns on r04 with 3 resized cells, 6
buffers and 34 hold buffers. The router then has to route the whole design
again: it cannot read back wires that end on a macro pin or a port
(DRT-1010), and kept wires on other nets gave 370,000 markers, so an
incremental route was not possible. The new routing moves the long nets
again, which leaves a few endpoints short. A first version of the stage
let the resizer estimate changed nets by wire load models (EST-0027); it
now seeds placement estimates before reading the extraction.

Not checked in r06: the full sign-off (only its timing was repeated here
with the same extraction and scaling, which gave the same figures as
sign-off on r04), and the clock slew at the typical corner.
