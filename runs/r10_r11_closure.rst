r10 and r11: closing the frozen design
======================================

Run r09 passed setup, hold, DRC and LVS but left four misses: one
capacitance pin, one clk_cfg port register over the port skew bar, an
error in the rtl check, and the register skew against the plan's 150 ps.
Runs r10 and r11 take them at their causes. Run r11 is `make signoff` from a
clean checkout of commit d9bcc1a. The tree stage stopped there on a full
parent net for an SRAM clock pin, so the same checkout went on at commit
1309ed5 from the tree stage, and at commit 5c4b34e from the routed stage
(the later commits change only flow/sram_clocks.tcl, flow/eco_routed.tcl,
the Makefile's repair rounds and files that no stage reads).

rtl check
---------

The check stopped with "nothing behind [[retimed]] changed in the random
cycles". The [[retimed]] entry named g_client*.u_splitter.generator_mask,
whose bits 4:0 synthesis had replaced by constants: the mask is 12'hfff
shifted right by at most 7, and the base is a segment number shifted left
by at least 5. Both registers now hold bits 11:5 only, and the entry is
gone (commit 086ad5b). Bench, coverage and mutants pass on the change, and
the rtl check passes on r11.

clk_cfg placement
-----------------

In r09, 80 of the 97 clk_cfg registers lay 1.25 to 2.5 mm east of the west
edge, pulled toward the table readback and the status, and the clk_cfg tree
spanned the strip. A region 30 to 280 um from the west edge now holds every
register and clock gate found below the clk_cfg port (104 instances). Its
first two tries failed legalization:

.. code-block:: text

   [INFO DPL-0034] Detailed placement failed on the following 26 instances:
   [INFO DPL-0035]  scan_in_buffer_7
   ...
   [WARNING DPL-0008] Region placement check failed (22).

The detailed placer keeps other cells out of a region, so the port buffers
at the pins had no room (the region now starts 30 um in), and a region edge
off the site grid left 22 members 0.32 um outside it (the box now keeps to
whole sites and rows).

.. list-table::
   :header-rows: 1

   * - clk_cfg registers
     - r09
     - r11
   * - x of the registers' origins
     - 13 to 2,634 um
     - 38 to 270 um
   * - register skew, slow corner
     - 1.033 ns
     - 0.111 ns
   * - port skew, func, slow
     - 0.647 ns (bar 0.511 ns)
     - passes

Clock tree
----------

The per-gate report of the tree stage (flow/clock_groups.tcl) showed that
the spread came from between the gates, not inside them: each gate's tree
spread at most 0.12 ns, while the gates' mean arrivals spread from 2.95 to
3.47 ns in r08. The balance ahead of the gates aimed at the 80th percentile
of the gated registers, so the latest fifth stayed late. Three changes
followed, each judged at the tree stage on r10's placement:

.. list-table::
   :header-rows: 1

   * - Attempt
     - Group means
     - Registers (clk_acq)
     - Outcome
   * - r08 balance (80th percentile, two passes)
     - 2.95 to 3.47 ns
     - 0.54 ns
     - as routed in r09, 0.557 ns
   * - target moved to the latest group each round
     - 4.06 to 4.19 ns
     - 0.33 ns
     - insertion climbed by 1 ns in 16 rounds, because each chain also
       loads the net that feeds it; not used
   * - gates moved to the middle of their registers, fixed target
     - 3.05 to 3.18 ns
     - 0.25 ns
     - used in r11

Before the move, the segment table's entry gate sat next to its enable
logic and came 0.9 ns after the rest (4.02 ns against a median near
3.1 ns). After the move the latest gate was 0.15 ns after the next one.

On the routed and extracted r11 (make clock_report, from the parasitics
that sign-off extracted):

.. code-block:: text

   FAIL clocks func slow_1p08V_125C clk_acq: 5599 register pins, insertion 3.093 ns (2.889 to 3.311), skew 0.422 ns (at most 0.150), 9 SRAM clock pins 1.252 to 1.701 ns
   PASS clocks func slow_1p08V_125C clk_cfg: 97 register pins, insertion 3.105 ns (3.050 to 3.161), skew 0.111 ns (at most 0.150)
   FAIL clocks func typ_1p20V_25C clk_acq: 5599 register pins, insertion 1.967 ns (1.855 to 2.119), skew 0.264 ns (at most 0.150), 9 SRAM clock pins 0.792 to 1.099 ns
   FAIL clocks func fast_1p32V_m40C clk_acq: 5599 register pins, insertion 1.341 ns (1.268 to 1.459), skew 0.191 ns (at most 0.150), 9 SRAM clock pins 0.532 to 0.764 ns

The clk_acq skew at the slow corner fell from 0.557 to 0.422 ns and stays
above 150 ps. What remains is the step of one delay stage (about 0.11 ns
at the slow corner, so a group can end half a stage either side), the
spread inside a gate's own tree (up to 0.11 ns), and the routed clock wires,
which added about 0.13 ns to the 0.29 ns seen at the tree stage. The
balancing added 941 buffers and raised the insertion at the slow corner
from 2.81 to 3.09 ns. The repair stage no longer touches the clock (the 13
buffered clock wires of r09 are gone).

Repair after routing
--------------------

The repair stage now keeps twice the flow's capacitance margin, and rounds
on the extracted, routed design follow it. A round reroutes only the nets
of cells that it changed. Two things stopped the first version of the
round:

.. code-block:: text

   [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(0.48, 400.68) end=(0.96, 401.1), layer Metal3 on net net238
   [INFO DRT-0199]   Number of violations = 293249.

The first came from extracting in the same session, which rewrites the
wires and drops the router's patches, and the second from the incremental
global route, which put guides on all 269,245 nets. Each round is now three
sessions (extraction and check, repair, route), and one pin of each touched
net is held off until the incremental global route has started, so that
only those nets get guides. On r09's routed database the first round found
the one capacitance pin, changed 79 cells, rerouted 162 nets with no DRC
left, and the second round was clean. On r11 the first check was clean, so
no round ran:

.. code-block:: text

   eco: clean in round 0
   worst slack max 0.419
   worst slack min 0.008
