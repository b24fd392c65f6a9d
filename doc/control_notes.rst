Control notes
=============

The control half of the router consists of the capture writer, the ring
control and the configuration registers. The capture writer and the ring
control run on clk_acq and decide where every granule goes. The configuration
registers run on clk_cfg and hold the AXI4-Lite slave. Edge numbers below
count clk_acq rising edges unless a clk_cfg edge is named. Because clk_cfg is
clk_acq divided by two, clk_cfg edge K coincides with clk_acq edge 2K.

Write pipeline
--------------

A granule is registered in the input register at edge E. In the following
cycle the ring control drives ``in_write = in_valid & running`` and
``in_address``, which is the write pointer register itself. At edge E + 1 the
granule, its address and in_write enter the write register, and the write
pointer takes its next value. The bank samples the write at edge E + 2. The
data halves of both registers load only with their valid bit (cap_valid and
in_write) and hold their last granule otherwise.

Ring control state
------------------

.. list-table::
   :header-rows: 1

   * - Register
     - Width
     - Contents
   * - write_pointer
     - 12
     - granule address of the next write (``in_address``)
   * - record_count
     - 12
     - granules still to be written before the trigger may be taken, then
       granules after the next one until the record ends
   * - count_zero
     - 1
     - record_count is 0
   * - triggered
     - 1
     - the trigger granule of the current segment has been written
   * - written_any, wrapped
     - 1, 1
     - the segment has been written, and has written more than ``S`` granules
   * - segment_base, next_segment_base
     - 6, 6
     - bits 11:6 of the current and the next segment base
   * - start_offset
     - 3
     - bank of the current segment's first granule
   * - segment_index
     - 6
     - segment being written
   * - timestamp
     - 40
     - clk_acq cycle count
   * - taken configuration
     - 49
     - segment count, depths and SINGLE taken at the last start, with the
       segment size mask, step and last segment number derived from them

Every write advances the pointer by one inside the segment and wraps it from
the last granule of the segment to the base. The next state is a choice of
three values that are ready in registers: the incremented pointer merged with
the segment mask, the next segment base with the next bank, and the start
position. The choice uses only in_write, in_trigger and flags held in
registers (count_zero, triggered), so no counter comparison lies on the
pointer path.

While the segment is not triggered, record_count starts at PRE_DEPTH and
counts the writes down to 0. A granule with cap_trigger high that is written
while count_zero is set becomes the trigger granule. record_count is then
loaded with POST_DEPTH - 1, and the write that finds count_zero set again is
the last granule of the record. With POST_DEPTH = 0 the trigger granule
itself ends the record.

The write of the last granule of a record happens at edge W. At that edge the
ring control registers the table entry for the segment, raises table_write
for one cycle, sets the segment's valid flag, advances segment_index and
loads the pointer with the next segment base plus the bank after the last
granule. The next granule is therefore written to the new segment at edge
W + 1, and table writes are at least eight edges apart. The trigger fields
of the entry (address, phase, start offset and timestamp) are registered when
the trigger granule is written, and the wrap bit when the record ends.

The wrap bit is set when a write of the segment lands on the segment's start
position a second time, which is the write of granule ``S + 1``.

The timestamp register is cleared by rst_acq_n and starts to count one edge
after the first edge at which the input register can take a granule, so it
reads 0 at that edge. A trigger granule registered at edge E carries the
timestamp of edge E. The counter wraps after 2**40 cycles (about 2.6 hours).

Start and stop
--------------

A CTRL write accepted at clk_cfg edge K drives config_start or config_stop
high for one clk_cfg cycle. The ring control acts on the first clk_acq edge
that sees the pulse, which is edge 2K + 1.

.. list-table::
   :header-rows: 1

   * - Edge
     - Start
     - Stop
   * - 2K
     - CTRL write accepted, config_start rises
     - CTRL write accepted, config_stop rises
   * - 2K + 1
     - configuration taken, valid flags, DONE and segment_index cleared,
       RUNNING set, segment 0 begins at the bank after the last granule
       written
     - RUNNING cleared. The granule registered at edge 2K is the last one
       written.
   * - 2K + 2
     - the granule registered at edge 2K + 1 is written as the first of
       segment 0
     - no write

A start while the acquisition runs restarts it in the same way. If the start
edge also writes the last granule of a record, that granule is written but
its record gets no table entry and no valid flag. A stop at the edge that
writes the last granule of a record lets that record complete with its entry
and valid flag, and the acquisition stops after it. In single operation the
end of the record of segment ``C - 1`` clears RUNNING and sets DONE at edge
W, where table_write is raised. segment_index then reads 0.

Configuration registers
-----------------------

A start is accepted when the current SEGMENTS, PRE_DEPTH and POST_DEPTH meet
the bounds of the specification. An accepted start clears CONFIG_ERROR and a
refused start sets it. A CTRL write with both START and STOP set performs the
stop only and leaves CONFIG_ERROR unchanged. SINGLE is written by every CTRL
write with byte 0 enabled. SEGMENTS stores all three bits, so 7 can be read
back, and a start with it is refused.

SINGLE and config_start are written at the same clk_cfg edge, so a CTRL
write that sets START hands the SINGLE bit of the same write to the clk_acq
side, which takes it with the start. A refused start raises no
config_start, so a running acquisition goes on with its taken
configuration. The refused write still updates the SINGLE bit that CTRL
reads back.

A write to a listed read-only address (STATUS, VALID_LO, VALID_HI, TABLE) is
answered with OKAY and has no effect.

AXI timing
----------

awready and wready are raised together one cycle after awvalid and wvalid
are both seen high, and arready one cycle after arvalid. Both are driven from
registers, so no AXI input reaches an AXI output through logic alone. A
transfer is accepted at clk_cfg edge K and its response is presented after
the edge shown below.

.. list-table::
   :header-rows: 1

   * - Transfer
     - Accepted
     - Response valid after
   * - write, any address
     - one edge after both valids are seen
     - K
   * - read of a register (CTRL to VALID_HI, unlisted)
     - one edge after arvalid is seen
     - K
   * - read of TABLE_LO or TABLE_HI
     - one edge after arvalid is seen
     - K + 3 + floor(w / 2), at most K + 4

One transfer is outstanding per channel. A new write is taken after the
write response has been accepted, and a new read after the read response.

The table read raises table_request at edge K when table_ack is low, which
is always the case after the previous read has finished. The segment table
issues the read at clk_acq edge 2K + 1 + w, where w is the number of edges on
which the ring control or a splitter holds the port. Its command, access and
result registers follow, and table_ack rises at clk_acq edge 2K + 4 + w. The
next clk_cfg edge, K + 3 + floor(w / 2), registers the data and raises
axi_rvalid. Every edge on which the AXI read is held back is an edge on
which another user is granted the port. A splitter is granted at most once
in four edges, because its next request is accepted no earlier than four
edges after the lookup, and table writes are at least eight edges apart.
Any four consecutive edges therefore contain a free one, so w is at most 3
and the read completes within four clk_cfg cycles of acceptance. The
specified limit of 12 clk_cfg cycles would allow w up to 19.

Resets
------

.. list-table::
   :header-rows: 1

   * - Event
     - clk_acq side
     - clk_cfg side
   * - rst_acq_n asserts
     - The output register of u_acq_reset falls at the fifth or sixth edge
       at which the pin is low. Input register, write register valid, write
       pointer, record state, taken configuration, table_write and
       timestamp clear at once. RUNNING, DONE, segment_index and the valid
       flags clear at the next clk_acq edge.
     - Seen through a two-stage synchronizer after the second clk_cfg edge
       at which the pin is low, which is one or two clk_acq edges before the
       one at which the clk_acq side enters reset. A fall that the clk_acq
       first stage takes at a clk_cfg edge and this first stage misses
       moves it one clk_cfg edge later, which is still no later than the
       entry edge (see :doc:`interface`). From then on arready is low for
       TABLE and VALID addresses and awready is low for CTRL, STATUS shows
       ACQ_RESET, and a table read in flight ends with SLVERR, read data 0
       and table_request low.
   * - rst_acq_n releases
     - The first edge that can take a granule is the fourth or fifth edge
       after release, and the timestamp reads 0 there. The acquisition
       stays stopped until the next start.
     - The reset is no longer seen after the second or third clk_cfg edge
       after release, and the blocked addresses are accepted again from the
       next clk_cfg edge, which is not before the clk_acq side has left
       reset.
   * - rst_cfg_n asserts
     - not affected, and no start or stop is generated
     - bvalid, rvalid, CONFIG_ERROR and the table read state clear at once,
       and every ready is held low. Configuration registers, start and stop
       pulses and table_request return to their reset values at the next
       clk_cfg edge.
   * - rst_cfg_n releases
     - not affected
     - A transfer whose valids are high at the second clk_cfg edge after
       release is accepted at the third or fourth edge.

The registers that launch paths into the other domain are reset by the
synchronized reset of their own domain used as data, so they only change at
an edge of their own clock. On the clk_acq side these are RUNNING, DONE,
segment_index and the valid flags. On the clk_cfg side they are the
configuration registers, the start and stop pulses and the table request.
The clock gates in front of them are enabled while the reset is applied.

The synchronizer that brings rst_acq_n into clk_cfg has no reset. It follows
the pin during a clk_cfg reset as well, so after both resets are released
together the clk_acq reset is no longer seen at the same clk_cfg edge at
which the port starts to accept transfers. The AXI ready registers sample
the valids during a clk_cfg reset for the same reason, and the ready outputs
are masked with the reset.

A table read whose table_ack arrives before the clk_cfg side sees the
clk_acq reset completes normally with the data that the segment table
returned, which the clk_acq side read before it entered reset.

Clock gating
------------

Every register group with a load enable is clocked through a clock_gate,
with scan_en as the test enable. Single-bit flags hold their value through
logic.

.. list-table::
   :header-rows: 1

   * - Module
     - Group
     - Enable
   * - capture_writer
     - in_data, in_trigger_phase
     - cap_valid
   * - capture_writer
     - write_address, write_data
     - in_write
   * - ring_control
     - taken configuration
     - start
   * - ring_control
     - write pointer and record state
     - in_write or start
   * - ring_control
     - segment base, next base, start offset
     - start or record end
   * - ring_control
     - entry trigger fields
     - trigger granule written
   * - ring_control
     - entry wrap bit, table_write_segment
     - record end
   * - ring_control
     - segment_index, valid flags
     - start, record end or reset
   * - config_regs
     - SEGMENTS, PRE_DEPTH and POST_DEPTH bytes
     - write of that byte or reset
   * - config_regs
     - table_request_segment and half
     - table read accepted or reset
   * - config_regs
     - axi_rdata, axi_rresp
     - read response
