Interface
=========

The acquisition memory router (module ``amr``) stores the samples of one
oscilloscope channel in eight banks of 512 granules and serves them to two
readout clients. A granule is 64 bits and holds eight 8-bit samples, sample 0
in bits 7:0 and oldest. Granule address ``g`` (12 bits) lies in bank
``g mod 8`` at row ``g div 8``.

Every port is sampled and driven on the rising edge of its clock. Edge numbers
in this document count clk_acq rising edges, and an event "at edge E" means
that the registers take it at that edge.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - clk_acq
     - in
     - 1
     -
     - acquisition clock, 117.5 MHz
   * - rst_acq_n
     - in
     - 1
     -
     - clk_acq domain reset, active low
   * - cap_valid
     - in
     - 1
     - clk_acq
     - granule on cap_data, no backpressure
   * - cap_data
     - in
     - 64
     - clk_acq
     - one granule
   * - cap_trigger
     - in
     - 1
     - clk_acq
     - the trigger sample lies in this granule (read with cap_valid)
   * - cap_trigger_phase
     - in
     - 3
     - clk_acq
     - index of the trigger sample within the granule
   * - rdN_req_valid, rdN_req_ready
     - in, out
     - 1, 1
     - clk_acq
     - read request handshake of client N (0 or 1)
   * - rdN_req_segment
     - in
     - 6
     - clk_acq
     - segment number
   * - rdN_req_offset
     - in
     - 16
     - clk_acq
     - first sample, signed two's complement, in samples from the trigger sample
   * - rdN_req_length
     - in
     - 13
     - clk_acq
     - output words, 1 to 4,096
   * - rdN_req_increment
     - in
     - 12
     - clk_acq
     - granules between consecutive selected granules
   * - rdN_valid, rdN_ready
     - out, in
     - 1, 1
     - clk_acq
     - output stream handshake
   * - rdN_data
     - out
     - 64
     - clk_acq
     - output word, eight samples, the earliest in bits 7:0
   * - rdN_last
     - out
     - 1
     - clk_acq
     - last word of the request
   * - clk_cfg
     - in
     - 1
     -
     - configuration clock, clk_acq divided by two
   * - rst_cfg_n
     - in
     - 1
     -
     - clk_cfg domain reset, active low
   * - axi_aw*, axi_w*, axi_b*, axi_ar*, axi_r*
     - 
     -
     - clk_cfg
     - AXI4-Lite slave, listed below
   * - test_mode
     - in
     - 1
     -
     - test mode, 0 in functional operation
   * - scan_en
     - in
     - 1
     -
     - scan shift enable, also the clock gates' test enable
   * - scan_in, scan_out
     - in, out
     - 8, 8
     -
     - scan chains; chains 0 to 6 are clocked by clk_acq, chain 7 by clk_cfg

The AXI4-Lite port has these signals: axi_awvalid, axi_awready,
axi_awaddr[11:0], axi_wvalid, axi_wready, axi_wdata[31:0], axi_wstrb[3:0],
axi_bvalid, axi_bready, axi_bresp[1:0], axi_arvalid, axi_arready,
axi_araddr[11:0], axi_rvalid, axi_rready, axi_rdata[31:0] and
axi_rresp[1:0]. There is no PROT signal. Addresses are byte addresses, and
bits 1:0 are ignored.

Clocks
------

clk_cfg is derived from clk_acq by a divider outside the block. Every rising
edge of clk_cfg coincides with a rising edge of clk_acq, and the arrivals
at the two pins differ by at most 200 ps. Both clocks run whenever either
reset is applied. The reset pins may change at any time, and both of their
edges are synchronized inside the block.

Acquisition
-----------

The memory is organized as ``C`` equal segments, where ``C = 2**SEGMENTS`` is
1, 2, 4, 8, 16, 32 or 64. Segment ``s`` covers granules ``s * S`` to
``s * S + S - 1``, with ``S = 4096 / C``. With ``C = 1`` the memory is one
ring.

An acquisition starts with a write of 1 to CTRL.START, which hands the
configuration (SEGMENTS, PRE_DEPTH, POST_DEPTH, SINGLE) to the clk_acq side.
The configuration registers can be rewritten at any time. The clk_acq side
uses only the copy taken at the last start, so a change has no effect on a
running acquisition. A CTRL write that sets START takes the SINGLE bit of the same write. A
start is refused, and STATUS.CONFIG_ERROR is set, when the depths break
these bounds:

* ``PRE_DEPTH + POST_DEPTH + 1 >= 8``
* ``PRE_DEPTH + POST_DEPTH + 1 <= S``
* ``SEGMENTS <= 6``

The first bound keeps every record at least eight granules long, so the
ring control writes the segment table at most once in eight cycles. A
refused start leaves a running acquisition as it was.

A start clears the 64 segment valid flags, including the flag of a record
whose table write at edge ``t + 3`` is still to come, sets DONE to 0 and
begins segment 0. While the acquisition runs, every granule with cap_valid
high is written to the memory. Granules are never written while it is
stopped or while the clk_acq side is in reset.

Each segment is a ring of ``S`` granules. A segment begins at its base plus
a start offset equal to the bank that follows the last granule written, so
consecutive granules always go to consecutive banks, across segment
boundaries too. After reset the first granule goes to bank 0. Inside a
segment the write address advances by one granule and wraps from the end of
the segment to its base.

A granule that arrives with cap_trigger high is the trigger granule of the
segment if at least PRE_DEPTH granules of this segment were written before
it. Earlier triggers, and triggers after the trigger granule, are ignored.
The trigger sample is sample cap_trigger_phase of that granule. After the
trigger granule, POST_DEPTH more granules are written, and the record is
then complete. The ring control writes the segment's entry into the segment
table, sets the segment's valid flag and starts the next segment with the
next granule. The table write takes place at edge ``t + 3``, where ``t`` is
the edge that accepts the record's last granule, and lookups see the valid
flag set from that edge on. After segment ``C - 1`` the acquisition continues with
segment 0, unless CTRL.SINGLE was set at the start, in which case RUNNING is
cleared and DONE set at edge ``t + 1``, and no later granule is written. A
write of 1 to CTRL.STOP stops the acquisition at once, and the segment being
written gets no table entry.

A segment's valid flag is cleared only by rst_acq_n and by a start. In
continuous operation a segment is therefore rewritten while it is valid, and
its entry is replaced when the new record completes.

Segment table entry
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 11:0
     - trigger
     - granule address of the trigger granule
   * - 14:12
     - phase
     - trigger sample index within that granule
   * - 15
     - wrap
     - 1 when the record wrote more than ``S`` granules, so the whole segment holds valid data
   * - 18:16
     - start
     - start offset of the segment (bank of its first granule)
   * - 23:19
     -
     - 0
   * - 63:24
     - timestamp
     - clk_acq cycle count of the trigger granule

The timestamp counter is a 40-bit count of clk_acq cycles. It is cleared by
rst_acq_n and reads 0 at the edge at which the clk_acq side leaves reset
(see Resets). A trigger granule's timestamp is the
counter value at the edge that registers it. So two trigger granules
registered ``n`` edges apart carry timestamps that differ by exactly ``n``.

When wrap is 0 the record occupies the granules from ``base + start`` to the
last granule written. When wrap is 1 the segment holds the last ``S``
granules written.

Readout
-------

Request
~~~~~~~

A request is accepted at the edge at which rdN_req_valid and rdN_req_ready
are both high (edge A). rdN_req_ready is driven from a register. It is low
while the clk_acq side is in reset, falls at edge A, and rises again at the edge at
which the splitter issues the last granule read of the accepted request, or
later, at the first edge after which the client's backlog is 10 or less.
The backlog grows by ``L + min(L, 4)`` at the edge after a request is
accepted (``L`` as defined below, also for an invalid segment). It falls
by 2 at each transfer of one of the first four words of a request and by 1
at each other transfer, so it counts the words that remain with each of a
request's first four words twice. Each of those can cost the merger two
cycles, through the extra granule of a non-zero phase and the slack of the
words that follow. The backlog limit matters only after rdN_ready has been
held low. It keeps a new request from waiting behind earlier words, so the
first-sample limit below holds for every accepted request.
There is no queue in front of the splitter, so an accepted request never
waits behind another one.

The request fields are interpreted as follows:

* The segment is ``s = rdN_req_segment mod C``, where ``C`` is the segment
  count of the last start.
* The length is ``L = rdN_req_length``. A length of 0 is taken as 1, and a
  length above 4,096 is taken as 4,096.
* The increment ``I = rdN_req_increment`` may be any value from 0 to 4,095.
  It is used modulo ``S``.

If the segment's valid flag is clear at the table lookup, the request is
answered with ``L`` words of zeros, the last with rdN_last high, and no
memory is read. For such a request rdN_req_ready rises again at the edge at
which the last zero word is presented, so that a following request meets
the same latency as any other.

Otherwise, with ``T`` and ``P`` the trigger granule and phase of the
segment's entry and ``B = s * S`` its base, the position of the first sample
within the segment is::

   r = ((T - B) * 8 + P + offset) mod (8 * S)

where offset is rdN_req_offset sign-extended. The first granule index is
``j = r div 8`` and the sample phase is ``p = r mod 8``. The request reads
the granule stream::

   g(k) = B + ((j + k * I) mod S),   k = 0 .. n - 1

with ``n = L`` when ``p = 0`` and ``n = L + 1`` otherwise. The stream's
samples are numbered in order, eight per granule. Output word ``w`` (``0`` to
``L - 1``) carries stream samples ``8w + p`` to ``8w + p + 7``, the first in
bits 7:0. rdN_last is high with word ``L - 1`` and low otherwise.

The words of successive requests of one client leave in request order. The
two clients are independent.

Output stream
~~~~~~~~~~~~~

rdN_valid, rdN_data and rdN_last are driven from registers. A word is
transferred at each edge at which rdN_valid and rdN_ready are both high.
Once rdN_valid is high it stays high, with the same data and last, until
the word is transferred. rdN_ready may be held low for any length of time,
and the splitter then stops issuing reads when the reorder buffer is full.

Timing
~~~~~~

With the other client idle, the first word of a request is presented
(rdN_valid high after the edge) no later than 12 edges after the later of A
and the edge from which rdN_ready stays high. The nominal figure is A + 8,
and a non-zero phase, a first granule in the bank that the writer uses, and
a table write at the lookup edge each add at most one cycle.

As long as its own rdN_ready is high, a contiguous request (increment 1)
sustains one word per cycle while capture runs and whatever contiguous
requests the other client makes, of any length, back to back or with gaps,
with its rdN_ready in any pattern. With the other client idle the same
holds for any increment that is not a multiple of 8. A request whose
granules all lie in one bank (an increment that is a multiple of 8)
sustains at least seven words in every eight cycles while capture runs and
the other client is idle. These rates hold for REORDER_DEPTH 16 or more
(default 24, legal 8 to 24). Below 16 a contiguous request sustains at
least seven words in every eight cycles. When two requests that each lie in
one bank read the same bank at once, each gets a share of it under the
rotating priority and no rate is promised.

"Sustains" means over any window of 800 cycles in which the request is
past its first 64 words. Each of words 1 to 3 of a request can follow the
previous word a cycle late. The merger builds up that slack on purpose, so
that a read pushed back later by the writer or the other client costs no
cycle at the output. The router later makes up such a cycle by reading two
granules of the request in one cycle, so the delays do not add up over a
long request.

Data returned
~~~~~~~~~~~~~

Each granule read is performed at one clk_acq edge, its bank-access edge.
The read returns the data of the last write of that granule that the writer
accepted before that edge. A granule counts as accepted at the edge at which
it is registered at the capture input (cap_valid high and the acquisition
running). The router forwards such a granule from its write pipeline until
it is in its bank, so a read never misses a granule that has been accepted.

The bank-access edge ``E(k)`` of stream granule ``k`` of a request accepted
at edge A lies in this window:

* ``E(0) >= A + 5`` and ``E(k) >= A + 4 + k`` for ``k >= 1``, because the
  splitter forms the first two granule addresses at edge A + 3 and issues at
  most one read per cycle after that, except that it reads two granules in
  one cycle to make up an earlier cycle of the same request in which its
  oldest read waited and nothing was issued. That lost cycle comes first, so neither read of the pair is
  earlier than this bound.
* ``E(k) = A + 4 + k`` only when granule ``k`` is read in place of granule
  ``k - 1`` because the bank of granule ``k - 1`` is taken at that edge,
  by the writer (its write at edge E is the granule accepted at edge
  ``E - 2``) or by the other client. Otherwise ``E(k) >= A + 5 + k``.
* ``E(k) <= X - 3``, where ``X`` is the edge after which the first output
  word that uses the granule is presented.

A granule that the writer accepts outside this window is therefore returned
with a definite value. In particular a read that follows the writer at a
distance of one granule or more (granule ``k`` accepted at or before edge
``A + 3 + k``) always returns the new data, and so does one at a distance
of zero (accepted at edge ``A + 4 + k``) unless it is read early as above. A read ahead of the writer, or
of a granule that the writer accepts inside the window, returns either the
older or the newer data, and which one is not specified.

The content of a granule that has not been written since power-up is
undefined.

Sharing
~~~~~~~

The capture writer has the first claim on its bank in every cycle. The two
clients share the remaining banks. A request across banks (an increment
that is not a multiple of 8) goes first while its client is short of words
in its reorder buffer, and of two such requests the older one. Otherwise
the clients take turns under a rotating priority. The order in which their
reads reach a shared bank is free. Neither client's data or
word order depends on the other client.

The segment table has one port. Its users, in order of priority, are the
ring control's write, the two splitters (rotating priority) and the AXI
readback. A request's lookup normally takes place at edge A + 1. A lookup
that meets a table write waits for it and returns the new entry, so a
request sees a segment as valid when the segment's table write takes place
at or before edge A + 1, and as it was before the write when the write
takes place at edge A + 3 or later. With a write at edge A + 2 either
outcome can occur. A request sees a start at edge A - 1 or earlier (valid
flags cleared, the new segment count) and does not see one at edge A + 2 or
later. With a start at edge A or A + 1 either outcome can occur.

A start while requests are in flight does not disturb them: each completes
with the entry and segment count it looked up. Its granules are read from
memory that the new acquisition may be overwriting, under the rule above.

Configuration registers
-----------------------

Registers are 32 bits wide. Writes take axi_wstrb into account byte by byte.
Reserved bits read as 0 and are ignored on write. An address that is not
listed returns SLVERR, with read data 0, and a write to it has no effect.
A write to a listed read-only register has no effect and returns OKAY.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Description
   * - 0x000
     - CTRL
     - RW
     - 0
     - bit 0 START (write 1 to start, reads 0), bit 1 STOP (write 1 to stop,
       reads 0), bit 2 SINGLE (stop after segment ``C - 1``)
   * - 0x004
     - SEGMENTS
     - RW
     - 0
     - bits 2:0, segment count ``C = 2**SEGMENTS``
   * - 0x008
     - PRE_DEPTH
     - RW
     - 2048
     - bits 11:0, granules written before the trigger granule
   * - 0x00C
     - POST_DEPTH
     - RW
     - 2047
     - bits 11:0, granules written after the trigger granule
   * - 0x010
     - STATUS
     - RO
     - 0
     - bit 0 RUNNING, bit 1 DONE, bit 2 CONFIG_ERROR (the last start was
       refused), bit 3 ACQ_RESET (the clk_cfg side sees the clk_acq reset),
       bits 13:8 the segment being written, and after a stop the segment
       that was being written
   * - 0x018
     - VALID_LO
     - RO
     - 0
     - valid flags of segments 31 to 0
   * - 0x01C
     - VALID_HI
     - RO
     - 0
     - valid flags of segments 63 to 32
   * - 0x400 + 8s
     - TABLE_LO(s)
     - RO
     - 
     - bits 31:0 of the entry of segment ``s`` (0 to 63)
   * - 0x404 + 8s
     - TABLE_HI(s)
     - RO
     - 
     - bits 63:32 of the entry of segment ``s``

A table read of a segment whose valid flag is clear returns 0. TABLE_LO and
TABLE_HI are read separately, so in continuous operation the two halves can
come from two records when the entry is replaced between the reads. A table
read takes its place at the segment table's port behind the ring control
and the splitters, and completes (axi_rvalid high) within 12 clk_cfg cycles
of its acceptance. STATUS bits 1:0 and 13:8 read 0 while the clk_cfg side
sees the clk_acq reset (see Resets). A read of STATUS, VALID_LO or VALID_HI
accepted at clk_cfg edge K (clk_acq edge 2K) shows RUNNING, DONE, the
segment and the valid flags as they stand after clk_acq edge 2K - 1. A
record's valid flag reads as set from edge ``t + 1``.

axi_rdata and axi_rresp come from registers that rst_cfg_n sets to 0 and
OKAY. They hold the last read response until the next one, including while
axi_rvalid is low.

Write and read channels are independent. A write is accepted when both
axi_awvalid and axi_wvalid are high, and axi_awready and axi_wready are then
high together for one cycle. A start or stop is passed to the clk_acq side
in the cycle after the write, and a read of STATUS issued after the write
response shows its effect.

Resets
------

Each reset pin is sampled by a synchronizer on its own clock, for assertion
as well as release. The clk_cfg side enters reset at the second or third
rising edge of clk_cfg at which rst_cfg_n is low, and the clk_acq side at
the fifth or sixth rising edge of clk_acq at which rst_acq_n is low.
Outputs that the reset clears are at their reset values after that entry
edge. A transfer accepted at or before the entry edge is treated like a
transfer in flight when the reset asserts. In test_mode the synchronizers
are bypassed and the reset pins act directly. Each reset must be held low
for at least 12 clk_acq cycles (6 clk_cfg cycles), with both clocks running.
This lets the clk_cfg side see a clk_acq reset and end a transfer that was
in flight.

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect
   * - rst_acq_n alone
     - Stops the acquisition and clears the write pointer, the bank rotation
       (the next granule goes to bank 0), the timestamp counter, the valid
       flags and the taken configuration (which returns to its reset
       values). Requests in flight are dropped, rdN_valid and rdN_req_ready
       are low during the reset, and cap_* is ignored. A granule accepted
       two or more edges before the entry edge is written, and one accepted
       later is not. The configuration registers keep their values. While the
       clk_cfg side sees the reset, axi_arready is low for TABLE and VALID
       addresses and axi_awready is low for CTRL.
   * - rst_cfg_n alone
     - Returns the configuration registers to their reset values and drops
       the AXI transfer in flight (axi_bvalid and axi_rvalid low). Every
       AXI ready is low during the reset. A write accepted at or before the
       entry edge takes effect, a START or STOP included, and its response
       is dropped. The acquisition and the readout go on with the
       configuration that the clk_acq side took at the last start, and no
       start or stop is generated by the reset.
   * - both
     - Both of the above.

After rst_acq_n is released, the clk_acq side leaves reset no earlier than
the fourth and no later than the fifth clk_acq edge after the release. From
that edge the timestamp counter runs and rdN_req_ready is high, and the
capture input accepts granules once a start has been written. After
rst_cfg_n is released, the AXI port accepts a transfer no earlier than the
third and no later than the fourth clk_cfg edge.

The clk_cfg side samples the rst_acq_n pin through a two-stage synchronizer
of its own. It holds axi_awready low for CTRL and axi_arready low for the
TABLE and VALID addresses after the second clk_cfg edge at which the pin is
low. That edge is the third clk_acq edge at which the pin is low when the
first one is also a clk_cfg edge, and the fourth otherwise. It is the fifth
when the clk_acq synchronizer takes the fall at a clk_cfg edge and the
clk_cfg synchronizer takes it only at the next clk_cfg edge. A fall between
the arrivals of the two clocks, or a metastable first stage, can cause
this. The clk_acq side enters reset at the fifth or sixth, so a transfer to
these addresses is accepted at the entry edge at the latest, and it is then
in flight with these outcomes:

* A CTRL write is answered OKAY and takes SINGLE from its data, and a START
  in it sets or clears CONFIG_ERROR as any start does. The clk_acq reset
  clears the START or STOP, so the acquisition is stopped after the
  release.
* A read of VALID_LO or VALID_HI is answered OKAY with the valid flags as
  they stand before the reset, by the rule for register reads above.
* A TABLE read that has not completed when the clk_cfg side sees the reset
  ends with SLVERR and read data 0. This is always the outcome for a TABLE
  read accepted at one of the last two clk_cfg edges up to the entry edge.

After rst_acq_n is released, ready rises again for these addresses after the
second clk_cfg edge at which the pin is high. A transfer to them that is
held through the reset is accepted no earlier than the third and no later
than the fourth clk_cfg edge after the release, which is never before the
clk_acq side has left reset.

Test
----

In functional operation test_mode and scan_en are 0. In scan shift both are
1, both clocks run at 40 ns, and every flip-flop is on one of the eight
chains. scan_out is 0 in functional operation before scan insertion.
