Plan
====

Design
------

The acquisition memory router (``amr``) stores the samples of one
oscilloscope channel and serves them to two readout clients. It runs on
clk_acq at 117.5 MHz (8.5106 ns). The capture and trigger block delivers one
64-bit granule of eight 8-bit samples per cycle, which is 940 MS/s, and the
router writes it into one of eight single-port SRAM banks of 512 x 64 bits.
Granule ``g`` is stored in bank ``g mod 8`` at row ``g div 8``. Continuous
capture therefore writes each bank once every eight cycles and leaves the
other seven cycles of each bank to the readout. This is the layered
placement of a vector across memory modules in *Organization of Parallel
Computers and Superscalar Processors*, section 2.4 (Processor arrays),
Figure 2.34. A read whose granules all fall in one bank is the column case of
Figure 2.33 in the same section, and it runs at seven granules in eight
cycles because the writer takes that bank once in eight.

A readout request names a segment, a signed offset in samples from the
trigger sample, a length in output words and a granule increment. It follows
the vector request of *Endpoint Functional Units of a Multiprocessor System
with Distributed Memory*, Figure 2, which carries a start address, an
address increment and a vector length. The request splitter turns the
request into tagged granule reads, the bank arbiter sends them to the banks
after the capture writer, and the reorder merger returns the words in
order, shifted to the requested sample phase. A read of a granule that is
still in the write pipeline is served from that pipeline, in the way the
read path of *Functional Organization and Operation Algorithms of a Hardware
Memory Buffer of a Multiprocessor Computer System*, Figure 2, searches the
write buffer on an address match.

The ports and registers, and everything that can be observed at them, are
specified in :doc:`interface`.

The design is flat and is signed off as one level (``amr``). At about 31,000
cells and nine macros one flat run fits the machine. Hardening the two
identical client paths would add boundary timing and an IR budget split
between levels, and it would not shorten the run.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 20 18 10 52

   * - Unit
     - Module
     - Clock
     - Contents
   * - capture writer
     - capture_writer
     - clk_acq
     - input register, write register, write bus to the banks
   * - trigger and ring control
     - ring_control
     - clk_acq
     - write pointer, pre- and post-trigger counts, wrap, segment advance,
       64 segment valid flags, timestamp, table writes
   * - segment pointer table
     - segment_table
     - clk_acq
     - 64 x 64 SRAM with one port used by the ring control, the two
       splitters (rotating) and the AXI readback, in that order of priority
   * - request splitter (2)
     - request_splitter
     - clk_acq
     - request register, start computation, granule read generation, tags,
       bypass decision
   * - bank arbiter
     - bank_arbiter
     - clk_acq
     - grant per bank and cycle, writer first, then the clients' reads in
       the order of Arbitration
   * - sample bank (8)
     - sample_bank
     - clk_acq
     - 512 x 64 SRAM wrapper and its output register
   * - return crossbar
     - return_crossbar
     - clk_acq
     - bank outputs and bypass data to the two lanes of each reorder buffer
   * - reorder merger (2)
     - reorder_merger
     - clk_acq
     - REORDER_DEPTH x 64 buffer, phase shifter, output stream
   * - configuration registers
     - config_regs
     - clk_cfg
     - AXI4-Lite slave, depths, segment count, control, status, table
       readback
   * - wrappers
     - sram_512x64, sram_64x64, clock_gate, reset_sync, bit_sync
     -
     - kit macros and cells, reset and bit synchronizers

The read path (splitter, arbiter, crossbar, merger and the write-pipeline
bypass) is the hardest part and is written first.

Pipeline
--------

Write path
~~~~~~~~~~

Edges are counted from the edge that registers the granule at the north
input.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Edge
     - Stage
   * - 0
     - input register takes cap_valid, cap_data, cap_trigger and
       cap_trigger_phase
   * - 1
     - write register takes the granule with its bank and row from the write
       pointer
   * - 2
     - the selected bank samples the write

The next state of the write pointer (ring wrap, trigger-position compare and
segment advance) is computed in one cycle by architecture, and the bank and
row that it selects must reach all eight banks in the following cycle. A new
segment starts at its base plus the bank after the last one written, and
this start offset (0 to 7) is kept in the table. The bank rotation therefore
runs on across segment advances. The depth bounds of :doc:`interface` make
each record at least eight granules long, so the ring control writes the
segment table at most once in eight cycles.

Read path
~~~~~~~~~

Edges are counted from the edge A that accepts the request.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Edge
     - Stage
   * - A
     - request register
   * - A + 1
     - segment table samples the segment number
   * - A + 2
     - table entry registered at the table pins
   * - A + 3
     - first granule address, bank, row and sample phase registered
   * - A + 4
     - arbiter grant, bank command registered at the center
   * - A + 5
     - the bank samples the command (bank-access edge)
   * - A + 6
     - bank output register next to the bank
   * - A + 7
     - data and tag written into the reorder buffer
   * - A + 8
     - first output word in the output register, rdN_valid high after this
       edge

The splitter issues at most one granule read per cycle, or two in a cycle
that makes up a lost one (see Arbitration), and looks ahead only as far as
it has free reorder entries. rdN_req_ready comes from a register and has no
skid entry behind it. It falls at the accepting edge and rises at
the edge at which the splitter issues the last granule read of the request,
so an accepted request never waits behind another one and back-to-back
requests see the same latency. After rdN_ready has been held low, earlier
words can still wait in the reorder buffer when the last read is issued.
rdN_req_ready then stays low until the client's backlog, the remaining
words with each of a request's first four words counted twice, is 10 or
less. Each of the first four words of a request can cost the merger two
cycles, through a phase's extra granule and the slack of the words that
follow, and every later word one. The words ahead of a new request then
leave within 10 cycles, and its own first word within two more, so the
first word comes by A + 12 at the latest. A plain count of words would
need a limit of six for this, which leaves two or three idle cycles
between back-to-back requests, because 8 or 9 words are still in flight
when the last read of a long request is issued with rdN_ready high. The
earlier rule, which counted reorder entries in use, let short requests
queue behind a stall, and the first word of the next request then came at
A + 15.

Latency
~~~~~~~

The first-sample latency is counted with the other client idle and
rdN_ready high.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Contribution
     - Cycles
   * - nominal path, edges A to A + 8
     - 8
   * - non-zero sample phase, which needs a second granule for the first word
     - +1
   * - first granule in the bank that the writer takes at the access edge
     - +1
   * - table write by the ring control at the lookup edge
     - +1
   * - worst uncontended case
     - 11
   * - limit
     - 12

A second table write cannot follow the first within eight cycles, so a
lookup waits at most one cycle.

Bypass window
~~~~~~~~~~~~~

A granule takes two edges from the input register to its bank. For a read
whose bank-access edge is E, the granule accepted at E - 1 is in the input
register and reaches its bank at E + 1, and the granule accepted at E - 2 is
in the write register and reaches its bank at E. Neither is visible to a
bank read sampled at E. The read address from the splitter is therefore compared
at E with the addresses held by both registers, and on a match the data of
that register is taken into the return path, aligned with the bank output
register at E + 1. Granules accepted at E - 3 or earlier are already in
their bank.

A granule accepted at E itself is not returned. This gives the rule of
:doc:`interface` that a read returns the last write accepted before its
bank-access edge. Note that the comparison must be made at the access edge
and not at the grant edge E - 1. At the grant edge a granule that enters the
input register on that same edge is in neither register yet, its bank is
free at E, and the read would return the row content of one lap earlier.

Arbitration
~~~~~~~~~~~

The writer has its bank in every cycle in which it writes. Each splitter
offers its two oldest eligible granule reads, on different banks. The
arbiter puts the four offers in an order for the cycle and grants each one
in turn whose bank neither the writer nor an earlier grant holds.

A client leads while its request crosses banks (an increment that is not a
multiple of 8) and its merger holds fewer than 12 entries (REORDER_DEPTH - 2
at a depth of 14 or less). The leader's oldest read comes first and its
next read second, then the other client's oldest and next reads. When both
clients would lead, the one with the older request leads, so a long readout
keeps the lead beside a client that restarts short requests. Without a
leader the two oldest reads go first, an overdue one first when both are on
one bank and otherwise the client that holds the rotating priority, and the
two next reads follow by rotating priority. A request that lies in one
bank never leads, so two such requests share their bank under the rotating
priority.

A leader does not lose an issue cycle. Its oldest read comes first, so only
the writer can hold its bank. The next read is then on another bank, and
nothing ahead of it in the order can take it. The writer moves to another
bank at its next write, so the oldest read is granted in the following
cycle. The exceptions are the first cycle of a lead that follows a read
ahead, when only the oldest read may be offered, and the last read of a
request, which has no next read. Such a cycle is made up like any other.

A client that does not lead loses a cycle when the writer and the leader's
grants hold the banks of both its reads. Each such cycle would otherwise
delay the rest of its request, and the merger's slack covers only three of
them (each of words 1 to 3 of a request is held back a cycle, so the stream
runs three cycles behind its reads). The splitter therefore counts the
cycles of the request in which its oldest read waited and nothing of the
client was granted, from zero at the request's start edge. While any is
owed, the arbiter may grant both of its reads in one
cycle, on two banks that the writer and the leader leave free, and each
such pair pays one cycle back.

Every read goes to its bank and back to the merger on one of two lanes,
chosen by bit 0 of its tag, and the arbiter grants a pair only on two
different lanes. Consecutive tags always are with an even REORDER_DEPTH,
so each reorder entry is written from one lane and needs no select between
two returns. At the wrap of an odd depth two consecutive tags share bit 0,
and a refused pair there costs the rate, so with an odd depth the lane is
the slot's and every entry takes either lane.

The 12-entry limit hands the lead to the client that needs it. A merger that
has filled up behind a low rdN_ready holds 12 or more entries. Its client
has that many words in hand, so a lost cycle does not reach its output,
and it gives way to the other client.

A pair is granted only while at least one cycle of the request is owed, and
each owed cycle granted nothing. Up to any edge a request has therefore
been granted no more reads than one read per cycle would give, and with nothing owed it issues
at most one read per cycle. The bank-access window of :doc:`interface`
(Data returned), the first-sample latency and the release of rdN_req_ready
are those of one read per cycle.

The workload run measures 1000 per mille as the lowest 800-cycle window of a
contiguous readout beside another client that restarts short or medium
requests or stalls a long one. The margin is small in one case: beside a leader that
follows the writer, the younger of two contiguous readouts loses a cycle
and pays it back in turn, and holds two or three cycles owed for long
stretches against the merger's slack of three. The dual_stream run and
make bench_depth measure that case at depths 16, 17, 20 and 24.

A request whose granules all fall in one bank loses that bank to the writer
once in eight cycles and delivers seven granules in eight cycles.

The granules that a request selects (start, start + increment, and so on)
form one sample stream, and the merger shifts that stream by the sample
phase. Each output word therefore takes one new granule at any increment and
phase.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 18 42 22 18

   * - Instances
     - Macro
     - Size (um)
     - Area (mm2)
   * - bank 0 to 7
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - 784.48 x 191.34
     - 8 x 0.1501
   * - segment table
     - RM_IHPSG13_1P_64x64_c2_bm_bist
     - 784.48 x 64.36
     - 0.0505

The nine macros take 1.251 mm2. Each has all its signal pins on one long
edge on Metal2. The address and control pins sit near the middle of that
edge (376 to 408 um from its end) and the 64 data inputs and outputs are
spread over its whole length. The supply pins (VDD!, VDDARRAY! and VSS!)
are on Metal4.

The Liberty of the kit at the slow corner (1.08 V, 125 C) gives these
figures for the 512 x 64 macro, and 5.04 to 5.46 ns clock to A_DOUT for the
64 x 64.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Arc
     - Slow corner (fast corner)
   * - A_CLK to A_DOUT over the slews and loads of the table
     - 6.31 to 6.73 ns
   * - A_CLK to A_DOUT at 0.19 ns clock slew and 20 fF
     - about 6.52 ns
   * - A_MEN and A_WEN setup
     - up to 0.97 ns
   * - A_DIN hold
     - up to 1.22 ns (0.48 ns)
   * - A_ADDR hold
     - up to 1.38 ns (0.64 ns)

With the 5% late derate and 0.25 ns of setup uncertainty a bank read leaves
8.51 - 0.25 - 1.05 x 6.73 = 1.19 ns of the cycle, and about 1.1 ns after
the setup time of the capturing flip-flop. That must cover the wire from
A_DOUT to its register and the clock skew between them. Each A_DOUT
therefore goes straight into the bank output register, placed within about
100 um of the pins, and all macro inputs come from registers. The table
read leaves 8.51 - 0.25 - 1.05 x 5.46 = 2.53 ns, and its outputs are also
registered at the table pins (edge A + 2).

Hold binds at the banks nearest the center, where the command and write
registers are close to the macro pins. Banks 1, 2, 5 and 6 have 76 clocked
inputs each (64 A_DIN, 9 A_ADDR, A_MEN, A_WEN and A_REN), so about 300
inputs are expected to need hold padding. This count is an estimate until
the clock tree is built. The fast Liberty of the macros is characterized at
-55 C while the fast corner of the standard cells is at -40 C, so the
fast-corner figures at the macro pins are an approximation.

A_BM is tied high (whole-granule writes), A_DLY high, and A_BIST_EN and the
other BIST inputs low.

Floorplan
---------

Outline
~~~~~~~

The outline has an aspect ratio of 3.5:1 with its long edges north and
south against the two neighbors. Starting utilization is defined as
(standard-cell area + macro area) / core area and is 52%. It is measured on
the netlist that enters placement, after scan flip-flop replacement and tie
insertion. The core area is then (1.251 mm2 + logic) / 0.52, its width is
the square root of 3.5 times the area, and the channel between the bank
rows is the core height less two bank heights (2 x 191.34 um).

.. list-table::
   :header-rows: 1

   * - Logic (mm2)
     - Core area (mm2)
     - Core width (um)
     - Core height (um)
     - Channel (um)
     - Cell density outside macros
   * - 0.40
     - 3.176
     - 3,334
     - 953
     - 570
     - 21%
   * - 0.50
     - 3.368
     - 3,433
     - 981
     - 598
     - 24%
   * - 0.60
     - 3.560
     - 3,530
     - 1,009
     - 626
     - 26%

The logic area of 0.40 to 0.60 mm2 is an estimate. The outline is fixed at
RTL freeze from the measured cell area and joins the limits then. Because
the macros count at full density in the 52%, the standard cells fill only 21
to 26% of the area outside them. That leaves room for hold padding, repair
and the ECO.

Bank rows
~~~~~~~~~

Column c (0 to 3, west to east) holds bank c in the north row and bank c + 4
in the south row, each flush with its core edge. North-row banks are placed
R0 with their pins facing south, and south-row banks MX with their pins
facing north, so all banks face the channel. Within each half the two
banks are 20 um apart, and the halves are separated by the central gap.

.. list-table::
   :header-rows: 1

   * - Row
     - Gaps (um)
     - Row width (um)
     - Smallest core at 52%
   * - planned
     - 2 x 20 + 150
     - 3,327.9
     - logic 0.40 mm2 (3,334 um)
   * - reduced
     - 2 x 10 + 115
     - 3,272.9
     - logic 0.34 mm2 (3,273 um)

If the core comes out narrower than the planned row, the inter-bank gaps
shrink to 10 um and the central gap to 115 um first. With logic below
0.34 mm2 the core is widened to the reduced row, and the starting
utilization then falls below 52%. The rows are centered in the core.

The central gap is sized by the south edge. Each client has 116 pins, and
the 232 readout pins at one pin per Metal2 track (0.48 um) take 111.4 um.
The 71 north pins take 34 um of the same gap. The planned 150 um leaves
about 39 um of margin, and 115 um is the smallest width that holds the
pins.

Channel
~~~~~~~

The channel is 570 to 626 um high and holds all logic. The input and write
registers, the ring control, the arbiter, the splitters, the meeting point
of the crossbar and the mergers are placed at the center. Each bank column
holds its bank output registers and the column stage of the return
crossbar.

The segment table lies at the east end of the channel under bank 3, with
its pin edge on the middle line of the channel and facing south. The
macro is as wide as a bank column and no layer crosses it from north to
south. Under bank 1, where it first lay, it split the channel beside the
center, and the nets from banks 4 and 5 to the mergers north of it were
routed round its end, up to 1,300 um for 300 um of distance (run r06). At
the east end the column stage of banks 3 and 7 sits west of the table, on
the way to the center. The table's command and result registers sit
beside it, so the 1.3 mm to the splitters and the ring control is wire
delay within one cycle.

The macros block Metal1 to Metal4 and Metal5 runs east and west, so no
signal crosses a bank from north to south. North and south pins enter
through the central gap only. The write bus and the return buses run east
and west along the channel on Metal3 and Metal5. The return crossbar is
distributed: at each column a 2:1 multiplexer for each client picks the
north or south bank output register, and a 4:1 multiplexer for each client
at the center picks the column. The selects are binary so that synthesis
covers them with multiplexer cells rather than the four-input AOI cells that
the late kit update bans.

::

    north edge        clk_acq, rst_acq_n, cap_* in the central gap
    +--------+--------+ gap +--------+--------+
    | bank 0 | bank 1 |     | bank 2 | bank 3 |   R0, pins face south
    +--------+--------+     +--------+--------+
     axi_*,  | column logic | center: input and write      | segment
     clk_cfg,|              | registers, ring control,      | table
     scan_*  | column logic | arbiter, splitters, crossbar, | (east end)
             |              | mergers
    +--------+--------+     +--------+--------+
    | bank 4 | bank 5 |     | bank 6 | bank 7 |   MX, pins face north
    +--------+--------+ gap +--------+--------+
    south edge        rd0_* (west half), rd1_* (east half) in the central gap

Pin edges
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 48 40

   * - Edge
     - Ports
     - Place
   * - north
     - clk_acq, rst_acq_n, cap_* (71 pins)
     - central gap, clk_acq at the center
   * - south
     - rd0_* (116 pins)
     - west half of the central gap
   * - south
     - rd1_* (116 pins)
     - east half of the central gap
   * - west
     - clk_cfg, rst_cfg_n, axi_*, test_mode, scan_en, scan_in, scan_out
       (126 pins)
     - between bank 0 and bank 4, facing the channel

Clocking
--------

clk_acq enters at the center of the north edge and runs down the central
gap to the middle of the channel. A trunk of sg13g2_buf_16 buffers runs east
and west along the middle of the channel as a balanced tree. A repeater
halfway out on each side feeds a node between two bank columns, each node
feeds a buffer at the center of each of its two bank columns, and each
column buffer feeds a tap at the middle of each half of its column, so
every segment is at most a quarter column long and every tap sees the same
delay. A root buffer next to the pin drives the 490 um down the central
gap, which the port alone drove at 0.199 ns of slew at the slow corner. Every register then sees the same stages: trunk, the tree below its
tap, a clock gate and one leaf buffer.

Leaf stage. Every register sits in a cluster of at most 8 registers (the
Liberty's fanout limit) whose half perimeter is at most 300 um. Each
cluster is driven by one sg13g2_buf_8 at its center, and that buffer is the
only load of an sg13g2_slgcp_1. The registers of an RTL clock gate are
split into clusters by halving the set across its longer side, the gate
keeps the first cluster and a clone of the gate, with the same enable and
test enable, takes each of the others. The registers that have no gate in
the RTL are clustered the same way behind an sg13g2_slgcp_1 whose enable
and test enable are tied high, so that the two kinds of leaf track at every
corner. The clones are made in the flow after placement
(flow/clock_leaves.tcl). Equivalence takes a clock gate as an enable, so a
clone needs no entry, and each clone keeps its test enable on the scan
enable net of the original.

sg13g2_slgcp_1 exists in drive 1 only and is never resized, and its GCLK
slew passes 150 ps at about 22 fF at the slow corner, so it never drives a
cluster directly. The leaf buffer was chosen from the Liberty tables
(scripts/leaf_sizing.tcl, make leaf_sizing) for a gate that drives the
buffer over 2 fF of wire and a buffer that drives 1 to 8 registers with
2 fF of wire each, at 0.15 ns of input slew. The figures for 8 registers
are at the kit's wire capacitance and, in brackets, at 10% more, as the late
kit update has it.

.. list-table::
   :header-rows: 1
   :widths: 22 16 20 22 20

   * - Corner, leaf buffer
     - Gate to register, 8 registers
     - Slew at the register, 8 registers
     - Spread from 1 to 8 registers
     - Gate and buffer
   * - slow, sg13g2_buf_4
     - 0.371 ns (0.375)
     - 85 ps (88)
     - 43 ps (44)
     - too slow a slope at 8 registers with longer wire
   * - slow, sg13g2_buf_8
     - 0.358 ns (0.360)
     - 52 ps (54)
     - 20 ps (21)
     - chosen
   * - slow, sg13g2_buf_16
     - 0.407 ns (0.409)
     - 41 ps (41)
     - 10 ps
     - the gate's delay grows by 40 ps
   * - typical, sg13g2_buf_8
     - 0.241 ns (0.243)
     - 35 ps (36)
     - 14 ps (14)
     -
   * - fast, sg13g2_buf_8
     - 0.167 ns (0.168)
     - 24 ps (24)
     - 9 ps (10)
     -

A placed cluster carries more wire than the table's 2 fF a register, and
the tree stage measured a gate-to-register delay of 0.30 to 0.45 ns at the
slow corner over all registers. A span of 200 um in place of 300 um
narrowed that by about 50 ps but added about 1,250 cells, mostly clones and
the buffers that their enable nets then need. The slew at a register stays
far below 150 ps at every corner with the 10% margin, so the ECO of the late
kit update has no reason to touch a clock cell.

Tap trees. The tree builder builds one tree below each tap and one below the
clk_cfg port, and its sinks there are the clock pins of the leaf gates only.
It builds them of sg13g2_buf_16, which takes about 10 mW of the 15.2 mW of
clock power. Trees of sg13g2_buf_8 (run r15) spread the registers over
0.388 ns at the slow corner once routed, against 0.227 ns, and put 20
clock pins over 150 ps of slew, so the tree builder keeps its choice.
Sink clustering is off: with it, the builder drove some leaf gates one
buffer nearer the tap than their neighbours (0.13 ns at the slow corner).
With one tap for each whole column the two middle columns, which hold
about 250 leaf gates each, spread their leaves over 0.4 ns, and half-column
taps brought every tap's leaf gates within 0.12 ns. The SRAM clock pins
are taken off the tree before it is built. Each one is then driven from the
tap tree by a buffer (sg13g2_buf_16 in release 1.1, sg13g2_buf_8 since
release 1.2), hung on the net above the leaf gate of the register that
takes its A_DOUT[0], so a macro sees the clock about one leaf stage (a gate and its
buffer, about 0.3 ns at the slow corner) ahead of its output register.
That lead adds to the read path, where A_DOUT settles up to 6.7 ns after
the edge, and is much smaller than the 1.8 ns of release 1.0, which the
read path had to spare.

SRAM clock drivers (release 1.2). The output registers are placed where
their data goes, 300 to 930 um from their macro. Release 1.1 put each SRAM
clock driver beside its macro's pin, so the tree buffer drove the long
wire to the driver's input, and the segment table's driver input read
0.154 ns of slew at the slow corner (0.165 ns with 10% more capacitance).
Each driver now stands beside the cell on its input net (the leaf's parent
net) that lies nearest the macro pin (flow/sram_clocks.tcl), so its input
is a few um long and the driver drives the wire to the macro pin, whose
clock input is 3.8 fF. In run r19 the driver stood beside the net's tree
buffer instead, and u_bank_2's pin, 453 um away, read 0.156 ns of slew
with 10% more capacitance; from the nearest cell the runs are 305 to
511 um (run r20). A run longer than
600 um (AMR_SRAM_CLOCK_REACH) is split by repeaters of the same cell at
even steps: of the nine, only the segment table's, about 960 um, has one.
The drivers and the repeater are sg13g2_buf_8: as sg13g2_buf_16 (run r17)
they took 0.28 mW against release 1.1's 0.16 mW with only the clocks
toggling at the typical corner, and sign-off's clock power rose by
0.10 mW, while their pins read at most 0.085 ns of slew at the slow
corner.
make sram_clock_report gives, for each SRAM and corner, its clock arrival
and slew, the slew at its driver's input, the clock arrival at the 64
registers that take its data, and the worst setup and hold slack of the
paths from and into the macro.

Gate beside its leaf (release 1.2). A gate and its leaf buffer are put at
the middle of the cluster, and legalization of clusters whose middles lie
close together had left gates up to 44 um from their buffer in release 1.1.
The gate has drive 1, and its output reached 0.150 ns of slew at the slow
corner with 10% more capacitance at 41 um (clock_clone_380). Once the tree is
built (before the trims), and again after the repair that follows it, each
gate farther than 10 um (AMR_PAIR_DISTANCE) from its leaf buffer is put on
the buffer and legalized with every other cell held, which takes it to the
nearest free site (flow/clock_pairs.tcl). The flow prints how many gates
moved and the farthest gate left. Moved before the tree builder (run r16),
the gates gave it a different placement, and it built one branch of a tap
tree a level deeper: 0.256 ns of register skew at the slow corner against
0.227 ns.

Trims. The taps' trees differ in depth and load, so each tap's mean
register arrival at the slow corner is brought to the latest tap's by cells
ahead of the tap (flow/clock_trim.tcl). Each step inserts the cell of
sg13g2_buf_1, sg13g2_buf_2, sg13g2_buf_4 and sg13g2_dlygate4sd1_1 that
brings the mean nearest the target, and the trim stops when no cell brings
it nearer. A trim cell drives only the tap's input, so its delay does not
depend on the tap's tree. Since release 1.2 each new cell goes in at the
head of the chain, and the first, which drives the tap, is sg13g2_buf_2 or
sg13g2_buf_4: in release 1.1 an sg13g2_dlygate4sd1_1 drove clock_tap_7's
sg13g2_buf_16 input (17 fF) at 0.142 ns of slew (slow corner, 10% more
capacitance), and in run r16 an sg13g2_buf_1 drove clock_tap_1's at
0.139 ns. With the
driver a buffer, the greedy steps are coarser, so each cell of the chain
then tries every other master in turn until no change brings the mean
nearer. The clk_cfg tree is trimmed the same way at its
root to the mean arrival of clk_acq. These trims are the only delay cells
in the tree, and the trim step prints them. make cts reports each tap, each
clock gate with its clones, the plain registers, the leaf spread and the
SRAM clock pins at the slow corner (flow/clock_groups.tcl).

Trims on the routed tree (release 1.2). The placement estimates that the
trims are set from are not what the router lays: in run r20 every trimmed
tap came out 0.010 to 0.057 ns later than clock_tap_4 (sign-off's
extraction, slow corner), and the mean insertion rose by 0.017 ns. The
repair stage on the routed database therefore sets the trims again
(flow/clock_retrim.tcl) against the flow's own extraction: each chain keeps
its cells and places, and each cell may take another of the trim masters
(the cell that drives the tap sg13g2_buf_2 or sg13g2_buf_4), whichever
brings the tap's mean register arrival at the slow corner nearest
clock_tap_4's, chains of up to four cells by trying every combination. The
design is then extracted again, repaired and routed again as before, so
the wires that the new masters need are laid by the same route. A chain
can only be as fast as its cells allow, so a tap that routing made later
than the reference by more than its chain can take back stays later, and
a small tap set to the reference is then the earliest at the fast corner
(clock_tap_0 in run r21). A second pass therefore sets every chain
against the mean arrival of all registers. On run r26 the registers
spread 0.150 ns at the slow corner, 0.094 ns typical and 0.066 ns fast,
with a mean insertion of 2.142 ns.

Register skew in three parts (release 1.3). make skew_parts reads the
clk_acq register skew at the slow corner in three parts: the spread of
the taps' mean register arrivals, the spread of the clock gate (clone)
arrivals inside each tap, and the leaf stage from a gate's clock pin to
its registers (scripts/skew_parts.tcl). In release 1.2 (run r27) they
were 0.057 ns, up to 0.085 ns (clock_tap_7) and 0.116 ns, for 0.150 ns in
all: clock_tap_4 had no trim chain and was the earliest tap, the gates of
clock_tap_6 and clock_tap_7 hang on tree branches of unequal load, 139
gates stood more than 10 um from their leaf buffer (35.8 um at most), and
every leaf was sg13g2_buf_8 whatever its cluster's delay
(runs/r27_skew_parts.txt). Release 1.3 changes the three parts that
answer these and keeps the rest of the tree.

Trim chains of one depth (release 1.3). Every tap, clock_tap_4 included,
has a chain of four trim cells (AMR_TRIM_DEPTH), and the chains move the
taps by master choice, not by adding cells (flow/clock_chain.tcl). A
buffer stage costs about 0.13 ns at a tap's input at the slow corner, so
chains of three buffers ahead of the slowest tap put the mean insertion at
about 2.54 ns in run r28, above the 2.5 ns budget. An inverter pair costs
about 0.076 ns, so the chain's cells may be inverters in even numbers as
well as buffers and delay cells: the head one of sg13g2_inv_1,
sg13g2_inv_2, sg13g2_buf_1, sg13g2_buf_2, sg13g2_buf_4 and
sg13g2_dlygate4sd1_1 to sg13g2_dlygate4sd3_1 (no large input on the column
net that a neighbouring tap shares), the middle cells these and
sg13g2_inv_4 and sg13g2_buf_8, and the cell that drives the tap's
sg13g2_buf_16 one of sg13g2_inv_4, sg13g2_inv_8, sg13g2_buf_4,
sg13g2_buf_8 and sg13g2_buf_16 (no delay cell or small cell there, since
sg13g2_buf_1 read 0.139 ns of slew there in run r16). Of the 1,808
combinations within 0.120 ns of slew, each is timed at the tap's input,
the mean register arrival is predicted from that, and the 12 nearest the
target are timed in full. At the tree stage every chain is set to one
target, the earliest mean that the slowest tap's chain reaches plus
0.02 ns (AMR_TRIM_ROOM), so that the chains set again on the routed tree
can move every tap either way.

The chains align each tap's register level, the middle of its earliest
and latest register arrival (AMR_TRIM_ALIGN mid), not its mean. The skew
is the spread of the union of the taps' windows: with the middles aligned
it is the widest tap's window, with the means aligned the largest rise
above a tap's mean plus the largest fall below one, which on r27's taps
is 6 ps more (0.140 against 0.134 ns). A buffer and an inverter have
different output pins, so a chain cell that changes between them is made
again under its name, and the timer then loses the parasitics of its
nets, the column net that two taps share at their heads among them, until
the next extraction. In run r31 the routed trims read clock_tap_7 at
2.325 ns with its chain unchanged and 2.346 ns once extracted again, and
the taps' means spread 0.034 ns after a trim that had aimed them within
0.011 ns. The routed trims therefore run twice: once over all
combinations, and, after the extraction of those chains, once more over
the combinations that keep each cell's kind, which are swaps of master
that keep every net's parasitics (flow/clock_retrim.tcl). On run r33's
routed tree the taps' levels then read 2.319 to 2.323 ns in the
extraction that followed, against 2.314 to 2.329 ns after the first pass.
The tree stage's trims are set the first way only: in run r31 they read
the taps at 2.611 to 2.618 ns, and the tree stage's report after the
repair at 2.660 to 2.704 ns, the same loss of parasitics among the
causes. The routed trims take that back.

Gate pairing (release 1.3). Every gate more than 10 um from its leaf
buffer is put on the site beside the leaf, held before legalization, and
legalized with every other clock cell locked: after the tree (403 gates
in run r31, the farthest 45.9 um before), after the leaf choice (35) and
after the repair that follows it (flow/clock_pairs.tcl). The clock cells
are then held in place through global routing (flow/pre_global_route.tcl,
released in flow/post_global_route.tcl), so that the global router's
cell moves do not part them again.

Leaf choice (release 1.3). The leaf buffer's input loads the drive-1 gate,
so a smaller leaf makes the gate faster and is itself slower, and which
wins depends on the cluster. Each cluster's register arrivals at the slow
corner are therefore computed with each of sg13g2_buf_2, sg13g2_buf_4,
sg13g2_buf_8 and sg13g2_dlygate4sd1_1 in place (placement estimates), and
each tap's clusters are brought into the narrowest window that each can
reach with one master: an early cluster takes the master that makes it
latest below the window's top, and a cluster that no master brings below
the top is split in two across its longer side, with a clone of its gate
(same enable and test enable) and a new leaf for one half. At most 3% of a
tap's clusters are split (AMR_SPLIT_SHARE), which allows 27 splits: at 5%,
run r37's 48 split leaves and 5 bottom buffers put the buffers and delay
cells 6 cells over the 1% budget against release 1.2, and at 4% run r39's
36 and 4 did so by 29. A clone whose tap tree net is
full at 8 loads gets a bottom buffer of the tree's own master beside the
net's driver, which takes the gate and its clone. The slew at the gate's
output and at every register is a hard limit of the choice: 0.115 ns
estimated at the tree stage (AMR_LEAF_SLEW); on 95% of r27's leaves the
slew with the +10% rules was within 9% of that estimate, so that the ECO,
which may not resize a leaf, never has to. On the routed tree the masters are chosen
again from the extraction at 0.125 ns (AMR_RELEAF_SLEW), and a cluster
that no master brings within that limit is split in two as at the tree
stage, in the routed repair and in every round after it (run r47: three
clusters of the segment table's read data registers, each spread over up
to 174 um, at 0.128 to 0.167 ns with every master).
In run r31 the tree stage split 48 clusters, added 5 bottom buffers (4
under clock_tap_4, 1 under clock_tap_5) and chose sg13g2_buf_2 for 9
leaves, sg13g2_buf_4 for 602, sg13g2_buf_8 for 452 and
sg13g2_dlygate4sd1_1 for 8; the taps' windows narrowed from 0.039 to
0.098 ns with sg13g2_buf_8 only to 0.029 to 0.078 ns.

Two findings of run r31 changed the choice. Small leaves move more with
the wire's capacitance: with the +10% rules r31's skew rose by 0.014 ns
(r27's all-sg13g2_buf_8 leaves: 0.009 ns) and one cluster of four
registers on sg13g2_buf_2 over 28 fF of wire read 0.147 ns of slew.
So the choice now also takes sg13g2_buf_16 (AMR_LEAF_MASTERS), which
delays an early cluster by loading its gate while its own output stays
steep, and once the narrowest window is found each cluster takes, of the
masters that bring it inside the window, the one nearest the window's
middle rather than the latest, which keeps a margin both ways for the
later changes of wire. In runs r32 and r37 the tree stage took no sg13g2_buf_16:
at the tree stage its input breaks the slew limit at the gate's output
wherever it would delay a cluster. Second, the repair stage set the
leaves and the trims on the routed tree and then routed every net again,
clock nets among them, which widened r31's tap windows again
(clock_tap_4 from 0.088 to 0.101 ns). The leaves and the trims are
therefore set once more on the final route: the first round of the
routed repair (flow/eco_routed.tcl), which always runs, reads the slow
corner's extraction with every wire capacitance scaled by 1.05
(AMR_CLOCK_CHOICE_CAP), halfway between the frozen rules and the late
kit update's +10%, chooses the leaf masters from it and sets the trims
by swaps that keep each cell's kind; the round's legalization and
incremental route then take in only the cells it changed. The gates are
paired with their leaves once more after that legalization.

Leaf slew on the final route (release 1.3). In run r37 the choice above
met the skew targets (0.124 ns on the frozen database, 0.136 ns with the
+10% rules) but left 17 clock pins over 0.135 ns with the +10% rules:
the registers of clock_leaf_605 (sg13g2_buf_2, four registers) at
0.143 ns, whose net the choice had read at 19.5 fF and the route after
the swap laid at 24.2 fF, of clock_leaf_1026 (sg13g2_buf_2) at
0.138 ns, of clock_leaf_15 (sg13g2_buf_4) in a tap whose window the
choice had kept, and the gate output ahead of clock_leaf_107
(sg13g2_buf_16) at 0.136 ns. The slew limit of the routed choice was
applied only to the leaves that a narrower window moved. Now every leaf
over the routed limit (0.125 ns at the choice's capacitance) takes the
master within it that keeps its registers' middle nearest where it was,
after the choice and in every later round of the routed repair, which
counts such leaves on its own route as a violation and pairs the gates
with their leaves again after each round (flow/clock_leaf_choice.tcl,
flow/eco_routed.tcl).

In run r40 (the leaf slew repair, 3% splits, from r37's placement) the
first round of the routed repair found 26 leaves over the limit, which
its choice brought within it, the second 11 more that the first round's
route had moved past it, mended one by one, and the third found none. The registers spread 0.125 ns at
the slow corner on the frozen database (the taps' means 0.029 ns, the
clock gates inside clock_tap_6 0.095 ns, the leaf stage 0.099 ns) and
0.135 ns with the +10% rules, with every clock pin within 0.130 ns there
(runs/r28_r42_register_skew.rst).

A tap with a leaf over the routed limit that another master keeps within
it takes the narrowest window within the limit, even one no narrower
than its window before, rather than its old window with that leaf mended
alone (run r39 moved such leaves by up to 0.047 ns). With this and the
3% of splits above, the flow of commit 2136e20 gives run r41, whose
final database is r40's.

Tap trees across the segment table. The segment table stands in the
channel across the middle of clock_tap_6's and clock_tap_7's halves and
blocks the vertical routing layers, so a tap tree net from a buffer on one
side of it to loads on the other is routed round the table's end. The tree
builder's estimate does not see that detour: in run r50 the net from
clock_tap_6's first buffer to the branch above the table carried 88.6 fF
of wire against 23.9 fF on its twin below, the gates above the table
arrived 0.040 ns after those below, and a leaf net of that tap, from a
buffer below the table to seven gates above it, gave six clock pins over
0.135 ns of slew with the +10% rules. Once the tree is built, every tree
buffer whose loads all lie across a macro from it is moved to its loads'
centre and legalized, from the leaves up (flow/clock_branches.tcl), so
that only nets with one or two loads, high in the tree, cross the table.
On r50's tree this moves five buffers, four in clock_tap_6 and one in
clock_tap_7.

Branch balance (routed tree). A crossing net still makes its branch
later than the estimate. Before the leaf choice on the routed tree, and
again in the first round on the final route, each tap whose clock gates
spread more than 0.030 ns (AMR_BRANCH_SPREAD) at the slow corner is
balanced: a tree buffer whose whole branch ends at least 10 ps before the
tap's latest gate may take sg13g2_buf_8 or sg13g2_buf_4, which delays its
branch, within 0.110 ns of slew at its input and loads (AMR_BRANCH_SLEW).
Each step takes the swap that narrows the tap's gate window most, and the
balance stops when no swap narrows it by 2 ps. A swap keeps every net's
parasitics. On r50's routed tree it brought clock_tap_6's gates from a
spread of 0.094 ns to 0.045 ns with four swaps, and clock_tap_7's from
0.065 ns to 0.033 ns with two.

Trunk detours. The routed repair routes every net again, and its
congestion passes can take a trunk net round a hot spot: in run r51
clock_trunk_east_net ran 160 um south of the channel on Metal2 near the
segment table's west end, 1,178 um of wire over 812 um of pins, and
clock_column_2/A read 0.149 ns of slew at the slow corner (0.160 ns with
the +10% rules). The route before it had laid the net straight. After its
antenna rounds the routed repair therefore routes again, alone and
incrementally, every trunk or column net longer than 1.15 times the half
perimeter of its pins plus 20 um (AMR_TRUNK_DETOUR), and the routed
rounds count such a net as a violation and route it again with the nets
of the cells they changed. On r51's final route the net alone took
833 um.

With these three steps run r52 (runs/r51_r52_tap_branches.rst) spreads
the clk_acq registers over 0.134 ns at the slow corner on the frozen
database, 0.096 ns typical and 0.076 ns fast, and over 0.134 ns with the
+10% rules, where the worst clock pin reads 0.127 ns of slew. clock_tap_6's
gates spread 0.054 ns on the final route. The routed retrims left
clock_tap_6 0.023 ns early against the mean of all registers (r51, on the
same tree with the trunk detour, read 0.103 ns).

Setup on the routed design. The routed repair steps repair setup to
0.4 ns, not to the flow's 0.1 ns: in run r23 the worst path ran at
+0.273 ns through sg13g2_buf_1 repeaters at up to 0.55 ns of slew, which
no step looked at because the path was above the flow's margin.

Spacing of the long clock wires (release 1.2). The trunk and column nets
and the SRAM clock driver nets run 300 to 900 um, and the router may lay a
signal on the next track for all of that length. In run r20 the trunk's
west nets had two to three times the coupling capacitance of release 1.1's
(0.071 pF against 0.029 pF on clock_trunk_west_repeater_net), and in run
r21 the segment table's SRAM clock ran 412 um on Metal5 one track from a
signal net, which gave 57 of its 99 fF and 0.148 ns of slew at the macro's
pin with the late kit update's capacitance. Ahead of global routing
(flow/clock_ndr.tcl) these nets get twice the default spacing, the rule
that the tree builder gives the upper levels of each tap's tree: the 10
trunk and column nets, the 10 nets that the SRAM clock drivers and the
segment table's repeater drive, and every other clock net whose pins span
a macro, whose route then runs along or round it (18 nets on the release
1.2 tree, among them the tap-6 net that goes round the segment table to
clock_clone_370). With the trunk's rule alone (run r21) the mean insertion
fell from 2.281 ns (run r22, without it) to 2.149 ns at the slow corner.

The register arrivals are judged against a skew of 150 ps at every corner
and mode on the routed, extracted database (make clock_report), with the
leaf delay spread and the worst slew over every pin of the clock network at
each corner. make clock_report_eco_rc repeats the report on the frozen
database at the slow corner with the late kit update's extraction rules,
and make eco_clock_cells checks that the ECO changed no clock cell. The
SRAM clock pins are reported apart.

The insertion was planned at about 2.5 ns at the slow corner: the trunk
reaches the taps at about 1.1 ns, the tap trees add about 1.1 ns and the
leaf stage about 0.35 ns. The extracted tree is faster than the placement
estimate that the trims use, and run r14 measured 2.263 ns (2.183 to
2.410) with clk_cfg at 2.527 ns. The port budgets count from the mean
arrival, so they do not move with the insertion, and the crossings between
the clocks see the difference of the two trees, 0.26 ns in r14, within the
setup and hold slack that sign-off measured.

Run r14 leaves two misses of the plan's figures. The clk_acq registers
spread 0.227 ns at the slow corner (0.153 ns typical, 0.100 ns fast). The
leaf stage accounts for 0.133 ns of it, because a cluster's placed wire
varies with its span, and the leaf gates of one tap spread by up to 0.12 ns
in the tree builder's last level, whose buffers drive clusters of leaf
gates of different extent. The SRAM clock driver of the segment table is
placed beside the macro's clock pin, far from the driver of its input net,
and that net's slew reads 0.154 ns at the slow corner (0.165 ns with the
late kit update's capacitance). Placing that driver next to the driver of
its input net, so that it drives the wire to the pin, is the fix that
follows (the SRAM clock drivers above). On run r19, which has it with
sg13g2_buf_8 drivers, the registers spread 0.193 ns at the slow corner
(0.128 ns typical, 0.092 ns fast) and the insertion is 2.290 ns; the worst
clock pin is u_bank_2's SRAM clock at 0.144 ns, 0.156 ns with 10% more
capacitance (runs/r16_r19_clock_slew.rst). Release 1.2 (run r27, with the
trims set again on the routed tree and the spacing of the long clock wires)
meets the slew target at every pin: 0.133 ns at the slow corner on the
frozen database and 0.139 ns on the ECO database, both at clock_leaf_712/A,
and 0.139 ns on the frozen database with 10% more capacitance. Its
registers spread 0.150 ns at the slow corner (0.094 ns typical, 0.066 ns
fast), with a mean insertion of 2.142 ns (runs/r27_release.rst).

Every clk_cfg register and clock gate is placed in a region from 30 to
280 um east of the core's west edge, across the height of the channel.
They are found by tracing the clk_cfg port through its clock gates. The
table readback and the status that config_regs holds come from the east
end, so without the region the placer pulled 80 of the 97 clk_cfg
registers 1.25 to 2.5 mm east, and their tree spanned the strip. The
data now crosses the strip instead of the clock, within the one clk_acq
cycle that a transfer between the clocks has. The 30 um next to the pins
are left to the port buffers, because the detailed placer keeps any cell
outside a region that it does not belong to out of it.

clk_cfg is clk_acq divided by two outside the block. Its rising edges
coincide with every second rising edge of clk_acq at the block pins, and
chip integration balances the arrivals at the two pins. The SDC creates
both clocks on their ports with coincident rising edges and times them
together. There is no asynchronous domain. The reset pins are sampled by
synchronizers, so no event inside the block is asynchronous.

A transfer between the two clocks is a one-cycle synchronous path with no
exception. A path from clk_acq to clk_cfg is tightest when it is launched by
the clk_acq edge halfway between two clk_cfg edges, and a path from clk_cfg
to clk_acq is captured by the next clk_acq edge. Both therefore get one
clk_acq period (8.51 ns). An event from clk_acq to clk_cfg is held for two
clk_acq cycles or is a level, so that exactly one clk_cfg edge sees it. A
pulse from clk_cfg is seen by two clk_acq edges, and the clk_acq side must
act on it once. The clk_cfg tree is trimmed to the mean insertion of
clk_acq, and the crossing paths carry what remains as skew. Their hold is
checked at every corner like any other path.

The two clock pins are fed from different points of the chip. The clk_cfg
divider and about 1.5 mm of unshared clock route lie between them, and 5%
of on-chip variation on that path alone gives about 75 ps. Chip integration
must keep the arrival difference between the two pins within 200 ps at
every corner, in either direction. The SDC adds these 200 ps to the setup
and hold uncertainty of every path between the two clocks, in both
directions, so a path between them has 0.45 ns of setup and 0.25 ns of hold
uncertainty. Within one clock the uncertainty stays 0.25 ns and 0.05 ns.

Resets
------

Each domain has a reset of its own (rst_acq_n for clk_acq, rst_cfg_n for
clk_cfg). Both edges of a reset pass through a synchronizer (reset_sync) on
the clock of its domain, and every register of the domain is reset from the
synchronizer's last register. The reset net of a domain is
therefore launched by a clock edge, and its arrival at clear pins and at the
data pins of registers with a synchronous reset is timed like any other
path. An asynchronous assertion would clear the address and state
registers at slightly different times, and a register that decodes them
(the take strobe, for example) could take a false or metastable value one
clock before its own reset, which a clock of the other domain could then
sample. Registers that launch a path into the other domain (the
configuration sources and the take strobe, status, events, table readback
and handshakes) are reset synchronously. Both clocks keep running during a
reset of either domain. The clk_acq side takes configuration only on the
take strobe, which resets to 0.

The reset state of clk_acq is brought into clk_cfg through a two-stage
synchronizer (bit_sync) from the rst_acq_n pin. While it is set, config_regs
holds axi_arready low for the TABLE and VALID addresses and axi_awready low
for CTRL, and a table read in flight when the reset asserts ends with
SLVERR. An AXI output may change only at a clk_cfg edge, and a first
synchronizer stage feeds only its second stage, so this view cannot be set
before the second clk_cfg edge at which the pin is low. With E the first
clk_acq edge at which the pin is low, the view is set after E + 2 when E
is a clk_cfg edge and after E + 3 otherwise. A fall that reaches the two
first stages at a clk_cfg edge can be taken by the clk_acq stage and
missed by the clk_cfg stage, when it lies between the arrivals of the two
clocks or when the clk_cfg stage goes metastable. The view is then set
after E + 4.

The clk_acq side therefore enters reset three edges later than a two-stage
synchronizer would take it there. Its reset_sync has LATE_ENTRY set, which
adds a third and a fourth stage and an output register that falls once the
second to fourth stages are low and rises with the second stage. The
clk_acq side enters reset at E + 4, or at E + 5 when its own first stage
misses the fall, so the view is set no later than the entry edge in every
case above. A transfer to a clk_acq address is accepted at the entry edge
at the latest and is one in flight. The clk_acq side leaves reset one edge
later than with two stages. The view is cleared at most one clk_acq edge
before that, and ready needs one more clk_cfg edge to accept, so a transfer
held through the reset is accepted after the clk_acq side has left reset.

Each reset must be held low for at least 12 clk_acq cycles, which is 6
clk_cfg cycles. The length is set by the clk_cfg side seeing a reset of
clk_acq, with one edge of margin for each synchronizer. At 12 cycles the
clk_acq side is in reset for at least 9 edges, and the clk_cfg side sees
the reset at five clk_cfg edges or more. On clk_acq one edge in reset is
enough, because the registers that take the reset as data do so at the
first edge, and on clk_cfg one edge of the view ends a table read in
flight.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Domain edge after the pin falls
     - clk_cfg (reset_sync and bit_sync)
     - clk_acq (reset_sync with LATE_ENTRY)
   * - 1
     - first stage takes the low pin, or misses it
     - first stage takes the low pin, or misses it
   * - 2
     - second stage low, the domain is in reset after this edge, or
       config_regs sees a clk_acq reset
     - second stage low
   * - 3
     - latest edge after which the domain is in reset, or config_regs sees
       a clk_acq reset
     - third stage low
   * - 4
     -
     - fourth stage low
   * - 5
     -
     - output register low, the domain is in reset after this edge
   * - 6
     -
     - latest edge after which the domain is in reset

rst_cfg_n has the same minimum so that one rule serves both pins. After
release, the first access to the clk_cfg side is possible at the third or
fourth clk_cfg edge, and the clk_acq side leaves reset at the fourth or
fifth clk_acq edge.

Scan
----

Every flip-flop is a scan flip-flop, on one of eight chains. Chains 0 to 6
are clocked by clk_acq and chain 7 by clk_cfg. No chain mixes clocks, so
no lockup latch is needed. In shift mode test_mode and scan_en are 1 and
both clocks run at 40 ns (25 MHz). Only shift is a timed test mode.

In test_mode each reset synchronizer is bypassed and the reset pin drives
its domain. A 0 shifted through a synchronizer would otherwise reset the
rest of the chains. The reset pins are held high during a shift.

Each register group with a load enable sits behind a clock_gate wrapper
(sg13g2_slgcp_1) whose test enable comes from scan_en, so gated
registers shift. The don't-use list of the platform bars this cell, and the
flow releases it. No chain may end on the first stage of a synchronizer,
because the crossing check then fails.

Power grid
----------

.. list-table::
   :header-rows: 1
   :widths: 18 18 64

   * - Layer
     - Direction
     - Use
   * - Metal1
     - east-west
     - standard-cell rails
   * - Metal4
     -
     - SRAM supply pins, reached by a macro grid from Metal5
   * - Metal5
     - east-west
     - straps over the channel and over the banks
   * - TopMetal1
     - north-south
     - straps over the whole block, which are its supply pins
   * - TopMetal2
     -
     - left free for the chip

The Metal5 straps cross the SRAMs' Metal4 pins (VDD!, VDDARRAY! and VSS!),
and VDDARRAY! joins VDD. Metal5 also carries the east-west buses, so the
strap pitch must leave most of its tracks to signals.

The static IR drop limit is 3% per rail. It is judged with feed points where
the chip's TopMetal2 straps cross the block's TopMetal1 straps, at the
pitch stated in :doc:`integration`. The 3% is the share of the block,
measured from those feed points. The drop of the chip grid above them adds
to it and is budgeted by chip integration.

Repair after routing
--------------------

The router's estimates miss the 20 ohm vias and the detours of long nets,
so the flow ends with two stages on the routed design, each timed with
parasitics extracted by the kit's rules and scaled per corner as sign-off
scales them (1.12 slow, 0.88 fast). The repair stage repairs slew,
capacitance, setup and hold, with twice the flow's capacitance margin,
and routes again. The final route can still lengthen a net that the
repair judged within its limit (one net went from within 240 fF to
329 fF in run r09), so rounds follow, each extracting the routed design
and stopping when it is clean, or repairing what fails and routing
again, at most four times. The clock tree changes there only by the leaf
masters, splits and trims of Clocking. repair_design reads placement
estimates, so a net that the route laid far longer than its estimate
keeps its slew through it (run r48: 230 fF round the segment table to a
load 190 um from its sg13g2_a22oi_1 driver, 3.34 ns of slew). Each round
therefore gives a net that its extraction finds over a slew or
capacitance limit a buffer of its own, sg13g2_buf_4 beside the macro
input that it breaks, or sg13g2_buf_8 beside its driver, which then
drives the net alone.

Each of these routes is a whole detailed route of every signal net. The
detailed router of the installed OpenROAD reads back no wire of a routed
database: kept wires gave DRT-1010 on 43 nets that end on macro pins and
ports, and with those rerouted too its first pass found 293,249
violations between the kept and the new wires (minimum area on Metal2,
shorts on Metal3). A round therefore costs a full detailed route, about
25 minutes at four threads.

Antennas
--------

The kit's antenna rule holds the metal of a net, summed from Metal1 up to
the layer being etched, to 200 times the gate area that the net joins
when no diode protects the gate (rule Ant.b of the kit's KLayout antenna
deck, its table 7.1). The flow's check_antennas and repair_antennas, which
the global route, the routed repair and every routed round run, judge a
net from its routed metal and the cells' LEF. In the GDS a net into an
SRAM also carries the macro's own wire behind the pin, which the SRAM's
LEF gives as up to 10.95 um2 of Metal2 over a gate of 0.20 um2 on
A_ADDR, a ratio of 55; on run r52's databases check_antennas passed
u_bank_5's A_ADDR[6], which the GDS read at 247 on Metal3. A driver
counts in the GDS only from the metal that joins it, and an SRAM's output
driver is joined to its pin by the macro's own metal.

Before global routing the flow therefore puts an sg13g2_antennanp beside
every SRAM input that a signal drives and beside every gate that an SRAM
output drives (flow/sram_diodes.tcl, from flow/pre_global_route.tcl). An
input's diode stands in the first row outside the macro's halo, straight
off the pin, and in the clk_cfg region where the pin faces it, since the
legalizer keeps every other cell out of a region. A gate's diode stands
in its cell's row beside the cell, and in the cell's region if it has one.
There are 685 driven inputs on the nine macros; the 1,865 tied inputs get
none, since their tie cells stand beside them, within eight neighbouring
pins, and join them on Metal1. The 576 SRAM outputs drive one cell
each, so 576 diodes stand beside gates. Since a changed route
moves antenna faults from net to net, every such input and gate has its
diode, not only those that a check has reported.

On the placed database of run r54 (the build inputs of r55 up to the
routed repair) the legalizer left every input diode within 14.8 um of
its pin and every gate's diode within 7.7 um of its cell. When a routed
round finds an SRAM input over its slew limit, it puts an sg13g2_buf_4
beside the macro to drive that pin alone, and the pin's diode goes over
to the buffer's net with it (flow/eco_routed.tcl). Other repairs after
the diodes are placed keep them on the far side of a buffer they insert:
in r55's frozen database 684 of the 685 driven SRAM inputs and 557 of
the 576 SRAM outputs still have a diode on their own net. u_bank_2's
A_DIN[21] is driven by the hold delay cell of the first routed round,
and 19 outputs drive an sg13g2_buf_4 (named wire*, a long-wire buffer
of repair_design) put ahead of the register after the diodes were
placed, whose diode stayed with the register.
make gds_antennas reports none of those 20 nets.

A net that check_antennas reads just inside the limit keeps no diode,
and the GDS, which also counts the cells' own Metal1 at the pins, can
read it just over: run r55's GDS has two such nets on both levels, at
200.0 and 200.1, which check_antennas reads at 199.05 and 198.92.
repair_antennas -ratio_margin 10, run on r55's routed database, finds no
violation there and adds no diode. That is an open miss of make
gds_antennas; a stage that reads the strict check's reports back and
puts a diode beside each reported gate is not yet written.

``make gds_antennas`` reads a level's final GDS, the SRAMs' and the cells'
layouts included, with a copy of the kit's antenna deck that the target
makes at run time in build/. The kit's deck counts a diode or a driver on
a net however high the metal that joins it; the copy counts a layer's
metal as protected only where a diffusion of more than 0.16 um2 joins the
gate through that layer or those beneath, and fails any gate at or over
the ratio. It names each reported gate on the level's database: the
instance that holds it and, for a macro, the input pin nearest to it.
``make signoff`` runs it on both levels, and ``make gds_antennas_fault``
(in CI) runs it on three small layouts (tests/cases/antenna_cases.py): a
bare gate and a gate whose diode only Metal4 joins must be reported, the
second of which the kit's own deck passes, and a gate whose diode Metal1
joins must not.

Budgets
-------

Port delays count from the mean clock arrival at the registers of the
block, so the clock insertion does not reduce them. All ports are driven by
sg13g2_buf_4 and loaded with 10 fF.

.. list-table::
   :header-rows: 1
   :widths: 28 30 42

   * - Budget
     - Figure
     - What is left or how it is held
   * - clk_acq, clk_cfg
     - 8.5106 ns, 17.0212 ns
     - uncertainty 0.25 ns setup, 0.05 ns hold, 5% derate
   * - cap_* in
     - 3.4 ns max, 0.1 ns min, clk_acq
     - 4.86 ns inside, first register near the north gap
   * - rdN_* in and out
     - 3.0 ns max, 0.1 ns (in) and 0.0 ns (out) min, clk_acq
     - 5.26 ns inside, registered outputs at the south gap, skid buffers on
       the data stream only
   * - axi_* in and out
     - 7.7 ns max, clk_cfg
     - 9.07 ns inside
   * - other ports
     - 3.4 ns in, 3.0 ns out
     -
   * - SRAM read path
     - about 1.1 ns after the bank read
     - wire to the output register and skew
   * - bank command
     - one stage from the center, 1.6 mm to the control pins of an outer
       bank and 2.0 mm to its outermost data pins
     - 7.29 ns less 5% derate for clock to output, buffers and wire
   * - return
     - one stage from a bank output register to the reorder buffer
     - same reach as the bank command
   * - first sample
     - 8 nominal, 11 worst uncontended
     - limit 12 cycles
   * - IR drop
     - 3% per rail
     - block share, from the feed points
   * - ECO
     - changed instances under 15% of the frozen count
     - 10% gate on the estimate before RTL freeze

The distances are taken for the narrowest core (3,334 um). The control pins
of bank 0 lie about 1.27 mm along the channel from the center and 0.29 mm
across it, and its outermost data pins lie 0.39 mm further west. Banks 3,
4 and 7 are placed symmetrically.

Size
----

The block is estimated at about 31,000 cells as placed. "Cells as placed" is
the placed standard-cell count after placement and its timing repair,
without fill, decap or tap cells. REORDER_DEPTH, the entries of each client's
reorder buffer, moves the count most. It is planned at 16 and may be set
from 8 to 24 after trial synthesis. Each step of 8 entries adds 1,024 data
flip-flops over the two clients. REORDER_DEPTH is set at the first synthesis
to the value that brings the count nearest to 31,000, and never below the
depth that the readout rate needs. Below 16 entries contiguous readout may
fall to seven granules in eight cycles. The first synthesis placed well
below the estimate at 16 entries, so REORDER_DEPTH is 24, the nearest legal
value (runs/synthesis.rst).

The ``cells`` key of the limits is 62,000. It is the size check's ceiling,
set at twice the estimate because synthesis settings alone move the count by
half. The 31,000 target is held by the sizing rule above and by the count as
placed, which the README reports against the target.

Late kit update and ECO
-----------------------

The frozen database is built and signed off with the kit as installed, with
no don't-use entry for cells that the update will ban. After sign-off the
update is derived by script from the installed kit. The banned cells are
found from their Liberty functions (drive-1 XNOR and four-input AOI), which
here are sg13g2_xnor2_1 and sg13g2_a22oi_1. Wire capacitance on Metal1 to
Metal5 rises by 10% in the router's RC and in the extraction rules.

No legal cell replaces either one for one.

.. list-table::
   :header-rows: 1
   :widths: 20 55 25

   * - Banned cell
     - Replacement
     - Changes per instance
   * - sg13g2_a22oi_1
     - sg13g2_a221oi_1 with C1 tied low from a common tie cell, at most 8
       loads a tie
     - 2, and one tie cell per 8
   * - sg13g2_xnor2_1
     - sg13g2_xor2_1 with the inversion absorbed into the sink, or an added
       inverter
     - 3 at most

The ECO changes about 2 x N(a22oi_1) + 3 x N(xnor2_1) instances, plus the
tie cells and the timing repairs for the added capacitance. This must stay
under 15% of the frozen count. With 2,000 AOI22 and 300 XNOR instances the
replacement alone is 4,000 + 900 + 250 = 5,150 changes, 16.6% of 31,000,
before any repair. Both counts are taken at the first synthesis and the
estimate is recorded in the first-synthesis record. If it exceeds 10%, the
widest select structures (reorder read, phase shifter, column crossbar) are
reconsidered before RTL freeze. The frozen layout keeps setup slack and
placement room for the ECO.

The ECO runs on the frozen routed database. It applies the replacements,
repairs timing under the new capacitance, routes incrementally and writes
``amr_eco``. Its sign-off configuration includes the same locked limits, a
frozen table on pins, pin order and outline, and goals of its own on banned
instances, changed instances and macro positions.

Verification
------------

The specification and a SystemVerilog reference model come before the RTL.
The self-checking top-level testbench is written from the specification by
someone other than the author of the RTL. Two Murphi models check the
protocol before the read-path RTL is written, at the smallest size at which
requests collide. The message model covers the request, the tagged granule
reads, the bank grants, the returns and the reorder. The pipeline model
follows the read path cycle by cycle with the write-pipeline bypass and the
reorder table. ``make model`` runs them outside CI. The bench runs are
workload, review, resets and latency. Beside the bench, a scan shift
simulation (scripts/scan_shift) flushes every chain, and a four-state Icarus
run checks that no control output is unknown after reset. The bench and the
models are described in :doc:`verification`.

The testbench prints three figures, which the limits hold.

.. list-table::
   :header-rows: 1
   :widths: 30 52 18

   * - Figure
     - Measurement
     - Limit
   * - readout_rate_permille
     - the fewest granules that either client transferred in an 800-cycle
       window after a request's 64th word with rdN_ready high while capture
       runs, over the workload's readouts (both clients contiguous in
       segmented capture with gaps in cap_valid, and long readouts beside
       the other client's restarting or stalling contiguous requests),
       times 1000 / 800
     - at least 1000
   * - first_sample_cycles
     - largest latency of a request made while the other client is idle,
       capture runs and rdN_ready is high, from the accepting edge to the
       edge after which rdN_valid is high with that request's first word,
       back-to-back requests included
     - at most 12
   * - single_bank_rate_permille
     - one client, increment a multiple of 8, capture running in ring and in
       segmented capture, same window rule
     - at least 875

The window of the rate figures is a multiple of 8 cycles. For a
back-to-back request the first word is the word after the previous
request's rdN_last. The limits hold the figures as
bench_readout_rate_permille, bench_max_first_sample_cycles (the largest
over all runs) and bench_single_bank_rate_permille.

References
----------

* *Organization of Parallel Computers and Superscalar Processors*, section
  2.4 (Processor arrays), Figures 2.33 (skewed placement of a matrix) and
  2.34 (layered placement of short and long vectors).
* *Endpoint Functional Units of a Multiprocessor System with
  Distributed Memory*, Figure 2 (request formats for single and vector
  memory accesses).
* *Functional Organization and Operation Algorithms of a
  Hardware Memory Buffer of a Multiprocessor Computer System*, Figure 2
  (functional blocks of the buffer, with the search of the write buffer on
  an address match).

The three documents are in Russian, and their titles are given here in
English translation.
