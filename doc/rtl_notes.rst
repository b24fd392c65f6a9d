RTL notes: read path
====================

Design
------

The read path turns a readout request into granule reads, fits them into
the bank cycles that the writer leaves free, and returns the words in
order. Each client has its own request splitter (``request_splitter``) and
reorder merger (``reorder_merger``). The two clients share the segment
table (``segment_table``), the bank arbiter (``bank_arbiter``), the eight
sample banks (``sample_bank``) and the return crossbar
(``return_crossbar``). The top module ``amr`` contains the wiring and the
port mapping and no other logic. Everything in the read path runs on
clk_acq and is reset by the synchronized rst_acq_n.

The splitter registers the request, looks the segment up, computes the
first granule and the sample phase, and forms granule addresses into a
two-slot offer queue, two at once whenever both slots are free and one
otherwise. Each formed granule is given a reorder entry, whose index is
its tag, and waits in the queue until the arbiter grants it. A granted
read goes down one of two lanes, chosen by bit 0 of its tag (by its slot
with an odd REORDER_DEPTH). The tag goes
with the read to the bank and comes back with the data on the same lane,
and the data is written into that entry. The merger reads the entries in
tag order, joins each granule with the previous one to apply the sample
phase, and drives the output stream.

Instance names
--------------

.. list-table::
   :header-rows: 1

   * - Instance
     - Module
   * - ``u_bank_0`` to ``u_bank_7``, each with ``u_sram/u_macro``
     - sample_bank, sram_512x64, RM_IHPSG13_1P_512x64_c2_bm_bist
   * - ``u_segment_table/u_sram/u_macro``
     - segment_table, sram_64x64, RM_IHPSG13_1P_64x64_c2_bm_bist
   * - ``g_client[N].u_splitter``, ``g_client[N].u_merger``
     - request_splitter and reorder_merger of client N
   * - ``u_bank_arbiter``, ``u_return_crossbar``
     - bank_arbiter, return_crossbar
   * - ``u_acq_reset``, ``u_cfg_reset``
     - reset_sync on clk_acq and on clk_cfg

Bank N holds the granules whose address is N modulo 8.

Pipeline
--------

Edges are counted from the edge A that accepts the request. The table is
for a request with phase 0, with the other client idle and no conflict at
the table or at the first bank.

.. list-table::
   :header-rows: 1

   * - Edge
     - Registered at this edge
   * - A
     - request register, rdN_req_ready low, table command register (segment
       number from the port, masked to the segment count), segment valid
       flag and segment count
   * - A + 1
     - the 64 x 64 macro samples the read
   * - A + 2
     - table entry register at the macro pins, with the flag, segment and
       count that travel beside the read
   * - A + 3
     - granules 0 and 1 in offer slots 0 and 1, two reorder entries
       allocated
   * - A + 4
     - arbiter grant, bank command register at the center, address and tag
       of the issued read in the issue register of its lane
   * - A + 5
     - the bank samples the command (bank-access edge), bypass compare
   * - A + 6
     - bank output register beside the macro, with a valid flag per client
       and lane
   * - A + 7
     - data written into the reorder entry of its tag, from the lane of
       the tag's bit 0
   * - A + 8
     - first word in the output register, rdN_valid high

Up to any grant edge G a client is granted at most G - A - 3 reads of the
request, as with one read per cycle. Both slots are granted together only
while deficit is non-zero, and every cycle that raised deficit granted
nothing. The queue holds at most two reads that are not yet granted, so
granule k (k >= 1) is formed no earlier than edge A + 2 + k and its
bank-access edge E(k) is no earlier than A + 4 + k. Slot 1 is granted
without slot 0 only when the bank of slot 0 is taken at that edge, and
only while slot 1 holds the direct successor of slot 0. Granule k is
therefore read at A + 4 + k only in place of granule k - 1, and otherwise
at A + 5 + k or later. Granule 0 is read at A + 5 or later. A word leaves
the merger no earlier than three edges after the bank-access edge of the
newest granule it uses.

Each of the following adds at most one cycle to the first word: a
non-zero phase (the first word needs two granules), a first granule in
the bank that the writer takes at A + 5 (granule 1 is then read at A + 5
and granule 0 at A + 6), and a table write or the other client's lookup
at edge A.

Segment table edges
-------------------

Edges here are counted from the edge t that registers the last granule of
a record in the capture input register.

.. list-table::
   :header-rows: 1

   * - Edge
     - Event
   * - t + 1
     - ring control raises table_write and sets the segment's valid flag
   * - t + 2
     - the write owns the table command register, so no lookup is loaded
   * - t + 3
     - the 64 x 64 macro is written
   * - t + 3 or later
     - a lookup command loaded here samples the flag as set, and its read
       at the next edge returns the new entry

A lookup reads the macro one edge after its command is loaded and samples
the flag at the command edge. A lookup that would read at t + 3 meets the
write, waits one edge and returns the new entry. One that reads at t + 2
sees the flag and the entry as they were before. A request accepted at
edge A loads its command at A and reads at A + 1, so it sees a write at or
before A + 1, does not see one at A + 3 or later, and does not see one at
A + 2. This falls inside the specification, which allows either outcome at
A + 2. A waiting lookup costs its request one cycle.

Internal interfaces
-------------------

Splitter and segment table
~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Signal
     - From
     - Meaning
   * - lookup_request
     - splitter
     - the client needs the table port at the coming edge: a request is
       being accepted, or an earlier lookup lost the port
   * - lookup_segment[5:0]
     - splitter
     - segment number from the port while rdN_req_ready is high, else from
       the request register
   * - lookup_grant
     - table
     - the command register takes this lookup at the coming edge
   * - result_valid
     - table
     - the entry register holds this client's entry, for one cycle, two
       edges after the grant edge
   * - result_flag, result_segment[5:0], result_log2[2:0]
     - table
     - valid flag, masked segment number and segment count (as a power of
       two) taken at the grant edge
   * - result_entry[14:0]
     - table
     - trigger granule and trigger phase of the entry

The table port takes, in order: the ring control's write, the two lookups
by rotating priority, and the AXI readback. The readback is started only in
a cycle in which neither splitter asks for the port.

Splitter and merger
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Signal
     - From
     - Meaning
   * - entry_available, pair_available
     - merger
     - at least one or at least two entries are free
   * - stream_room
     - merger
     - fewer than ROOM_LIMIT entries were in use at the last edge (12 for
       a REORDER_DEPTH above 14, else REORDER_DEPTH - 2), registered
   * - alloc_valid, alloc_tag
     - splitter, merger
     - a granule is formed at the coming edge and takes entry alloc_tag
   * - alloc_pair, pair_tag
     - splitter, merger
     - a second granule is formed at the same edge and takes entry
       pair_tag, the one after alloc_tag
   * - alloc_first, alloc_last, pair_last, alloc_phase[2:0]
     - splitter
     - the first granule is the first or the last of its request, the
       second is the last, and the request's sample phase
   * - request_taken, request_words[12:0]
     - splitter
     - a request was accepted at the last edge, and its word count (length
       0 taken as 1, above 4,096 as 4,096), held until the next acceptance
   * - backlog_low
     - merger
     - the backlog count after the coming edge is 10 or less (see Request
       port)
   * - zero_request
     - splitter
     - a request to an invalid segment is waiting, with its word count on
       request_words
   * - zero_take
     - merger
     - the merger takes the zero request at the coming edge
   * - zero_done
     - merger
     - the last zero word enters the output register at the coming edge
   * - return_valid[1:0], return_tag[1:0]
     - splitter
     - per lane, the crossbar carries the data of entry return_tag on that
       lane (return_data) in this cycle

Splitter, arbiter and banks
~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Signal
     - From
     - Meaning
   * - offer_valid[1:0], offer_address[1:0]
     - splitter
     - slot 0 holds the oldest waiting read, slot 1 the next one, offered
       only when it is on another bank and directly follows slot 0
   * - offer_lane[1:0]
     - splitter
     - bit 0 of each slot's tag, the lane that the read takes (the slot
       number with an odd REORDER_DEPTH, TAG_LANES low)
   * - offer_urgent
     - splitter
     - slot 1 has already been read ahead of slot 0
   * - offer_dual
     - splitter
     - the request owes at least one issue cycle (deficit is non-zero), so
       both slots may be granted together
   * - offer_lead
     - splitter
     - the request crosses banks (held_increment not a multiple of 8) and
       stream_room is high
   * - request_taken
     - splitter
     - a request was accepted at the last edge (request_start at the
       arbiter, which keeps older_client from it)
   * - grant[1:0]
     - arbiter
     - per slot, the read of that slot is granted
   * - bank_enable, bank_write, bank_read, bank_address[8:0]
     - arbiter
     - command registers, wired straight to A_MEN, A_WEN, A_REN and A_ADDR
   * - bank_client, bank_lane
     - arbiter
     - client and lane of the read, kept beside the macro
   * - read_data[63:0], read_valid[1:0][1:0]
     - bank
     - output register, and a flag per client and lane for the read that
       it holds
   * - return_bypass[1:0], bypass_data[63:0]
     - splitter
     - per lane, the granule comes from the write pipeline, and the
       bypass data (one register per client)

A_DIN of all banks is the capture writer's write register. A_BM is tied
high, A_DLY high, and the BIST inputs low.

Bank arbitration
----------------

In each cycle the writer takes the bank of the granule in the input
register (in_address modulo 8, when in_write is 1), because that granule
is in the write register after the grant edge and in its bank one edge
later. Each client offers up to two reads on different banks. The arbiter
puts the four offers in an order for the cycle and takes them in turn,
granting each one whose bank neither the writer nor an earlier grant
holds. The grants of all six orders are formed at once from the pairwise
bank compares, and the case below selects one, so that the offers' banks
are not on the select path. A slot 1 offer is granted together with the same client's slot 0
only while that client raises offer_dual and the two reads are on
different lanes.

.. list-table::
   :header-rows: 1

   * - Case
     - Order of the offers
   * - a client leads
     - slot 0 of the leader, slot 1 of the leader, slot 0 of the other
       client, slot 1 of the other client
   * - no client leads
     - slot 0 of first_winner, slot 0 of the other client, slot 1 of
       priority_client, slot 1 of the other client

A client leads while it raises offer_lead. When both do, the leader is
older_client, the client whose request was accepted earlier. When exactly
one client has accepted a request at the last edge (request_taken), the
other becomes older_client. It keeps its value when both accept at one
edge, and it is client 0 after reset. first_winner is the client whose
slot 0 is overdue (offer_urgent) when only one is, else priority_client.
priority_client passes to the other client after each cycle in which it is
granted a read.

offer_lead does not look at whether the client has a request running, so
a client that has finished a request can lead. It offers nothing, and the
other client's offers then come in the same order as without a leader.
The bank step of held_increment (bits 2:0) is reset to 0, so that a
client never leads before its first request.

A leader loses no issue cycle. Its slot 0 comes first, so only the writer
can hold its bank. Slot 1 is then on another bank, because the request
crosses banks, and it comes second. The writer writes another bank at its
next write, so slot 0 is granted in the following cycle. Two cycles are
exceptions. In the first cycle of a lead, slot 1 is not offered while slot
0 is overdue (offer_urgent) from a read ahead in the cycle before, and the
last read of a request has no slot 1 behind it. deficit counts such a
cycle like any other.

A client that does not lead loses a cycle when the writer and the leader's
grants hold the banks of both its offers. The splitter counts in deficit
the cycles in which slot 0 was valid and neither slot was granted, up to 7,
and clears it at the start edge of each request. deficit falls by one in
each cycle in which both slots are granted, and offer_dual is high while it
is non-zero. The client then catches up on the banks that the writer and
the leader leave free, while the stream slack covers the delay.

stream_room falls one edge after the merger holds ROOM_LIMIT entries. It
is registered to keep the entry count off the arbiter's paths. A merger
that has filled up behind a low rdN_ready has that many words in hand, so
its client gives the lead to the other.

Without a leader, slot 0 offers go first because a contiguous read that is
pushed out of its bank by the other client's read ahead sits on the bank
that the writer takes next, and would then lose a second cycle.

A request whose granules all lie in one bank offers only slot 0, never
leads, and loses the cycle in which the writer has that bank, which gives
seven granules in eight cycles. Two such requests on one bank share it
under the rotating priority.

Bypass
------

A read sees the write pipeline as it stands just before its bank-access
edge. The granule in the input register at that moment is not in its bank
until two edges later, so a read of its address gets its data from the
pipeline. Each lane of the splitter compares its issued read address with
in_address (with in_write) in the cycle before the bank-access edge and
registers the result. At the next edge that granule is in the write
register, and the splitter copies write_data into its bypass register,
which lines up with the bank output register. The crossbar then passes the
bypass register on that lane instead of the bank data. The read still uses
its granted bank cycle.

A client has one bypass register for its two lanes. Two reads that are
compared in the same cycle were granted together, so they are different
granules and at most one of them matches in_address.

The write register itself is not compared. The granule it holds before the
bank-access edge was in the input register before the grant edge, and the
arbiter gave its bank to the writer at that edge, so no read granted at
that edge can have its address.

Tags and reordering
-------------------

Entries are allocated in order when a granule is formed, two at once when
both offer slots are free, so the tags of one client run round the buffer
in request order. An entry keeps the first
and last flags and the sample phase of its granule. A return sets the
entry's filled flag, and the merger reads the entry at its binary read
index when the flag is set and the skid register is free. The index counts
from 0 to REORDER_DEPTH - 1 and wraps to 0.

With an even REORDER_DEPTH, entry e is written only from lane e mod 2
(return_valid, return_tag and return_data of that lane), so no entry needs
a select between the lanes, and two consecutive tags are always on
different lanes. At an odd depth REORDER_DEPTH - 1 and 0 are both even,
and a pair refused there costs the younger of two contiguous readouts a
word (review row R29). The splitter's TAG_LANES parameter is then low:
slot 0 goes down lane 0 and slot 1 down lane 1, and every entry takes
either lane through a select (ONE_LANE low in the merger).

For each entry the merger forms the word from the 16 bytes of the new
granule and the previous one (the held register). Phase p takes bytes p to
p + 7 of the pair. Phase 0 takes the new granule whole, which is bytes 8
to 15, so the shifter is a right shift of the pair by 8p bits with phase 0
counted as 8. The first granule
of a request with a non-zero phase is only loaded into the held register,
so each word takes one new granule at any increment and phase.

The output register is followed by one skid register. The merger writes a
word only while the skid register is empty, so rdN_ready reaches the output
and skid registers and the backlog count but never the merge step.

Stream slack
------------

The first word of a request leaves as soon as its granules are in. Each
of words 1 to 3 then waits until one more cycle without a word has passed
since the first word, so the stream settles three cycles behind its reads
and each of those words is at most one cycle late. The cycles count
whatever their cause, so a word that is late because of a read conflict
adds no further delay. Words 4 onward leave as soon as they are in.

The slack is needed because a read can be pushed back after the stream
has started. When the writer's bank matches the bank of a contiguous
stream, the stream reads slot 1 first and slot 0 one cycle later, and the
delayed granule must not delay its word. A client that does not lead can
go several cycles without a grant, and it makes them up with pairs while
deficit is non-zero (see Bank arbitration). The slack carries the output
until then, so a contiguous stream past its first words keeps one word per
cycle. A request whose granules all lie in one bank is not helped, because
its reads wait for the bank itself.

Request port
------------

rdN_req_ready falls at the accepting edge and rises at the edge at which
the last read of the request is granted, when the offer queue is empty. It
waits longer while the merger's backlog count is above 10 after that edge.

The backlog count holds the client's accepted words that have not yet been
transferred, with each of the first four words of a request counted twice.
A request adds ``L + min(L, 4)`` one edge after its acceptance, where ``L``
is its word count, and a transfer subtracts 2 for words 0 to 3 of a request
and 1 for the others. A three-bit counter of transferred words, cleared by
the transfer of a last word, tells the two apart. The comparison is made on
the registered count against 10, 11 and 12, and the transfer only selects
among the results.

The weight follows what the merger spends on a word. It takes one granule
per cycle, word 0 of a request with a non-zero phase needs a cycle for its
extra granule, and words 1 to 3 can each wait a cycle for the stream slack.
Each of the first four words therefore costs at most two cycles and every
later word one. While rdN_ready is held low the merger stops, so short
requests accepted during the stall wait in the buffer with none of those
cycles spent. Counted as plain words, six one-word requests with a non-zero
phase already take 12 cycles.

The limit of 10 is set by the first-sample limit and by the back-to-back
case:

* The words ahead of a new request weigh at most 10. From the later of
  its acceptance edge A and the edge from which rdN_ready stays high, the
  merger needs at most 10 cycles for them and two for the new request's
  first word, which is therefore presented no more than 11 edges after
  that point. The words in the output and skid registers count in the
  weight but cost the merger nothing.
* When the last read of a long request is granted with rdN_ready high, 8
  words remain, one for each edge until the last word is transferred
  (four edges to the output register, three of stream slack and the
  transfer), or 9 when the writer delayed the request's first granule. A
  short request still holds some of its doubled words at that edge, which
  with a word left from the request before it gives up to 10, the most
  seen in the latency, stream and workload runs. With a limit of 10,
  rdN_req_ready is therefore not delayed in an unbroken stream.

The first case assumes that the granules ahead (at most 10) and the new
request's first two fit into the buffer together, which holds for a
REORDER_DEPTH of 12 or more.

For a request to an invalid segment the splitter hands the word count to
the merger, which takes it once all entries are free, so the zeros follow
the previous request's last word. rdN_req_ready rises at the edge at which
the last zero word enters the output register, directly or from the skid
register (zero_done).

REORDER_DEPTH is the number of entries per client (default 24, legal 8 to
24). Tags are ``ceil(log2(REORDER_DEPTH))`` bits wide.

Select structures
-----------------

The wide selects of the read path are written as binary multiplexers, which
synthesis keeps as multiplexer trees and maps to sg13g2_mux4_1 and
sg13g2_mux2_1. Written as one-hot AND-OR logic they map mostly to
sg13g2_a22oi_1, which the late kit update bans, and each of those costs two
changed instances in the ECO.

.. list-table::
   :header-rows: 1

   * - Select
     - Structure
   * - Bank row, client and lane
     - per bank the client granted there, then that client's granted slot,
       which give the row and the lane, then the writer's row when the
       writer has the bank
   * - Merger head read
     - entry fields indexed by the binary read index
   * - Phase shifter
     - right shift of the 128-bit pair by 8p bits (p = 8 for phase 0)
   * - Crossbar column stage
     - per column, client and lane, bank c + 4 when its flag for the client
       and lane is set, else bank c
   * - Crossbar center stage
     - per client and lane, the column whose bank flag is set, encoded to
       two bits, with the client's bypass register taking precedence when
       return_bypass of the lane is set
   * - AXI register read
     - words 0 to 7 indexed by the low three word bits, 0 for higher words

In a cycle without a return a lane of the crossbar output carries the data
of some bank instead of zero. The merger loads an entry only with
return_valid of its lane, when exactly one bank or the bypass holds the
lane's granule.

The structure survives only if synthesis covers the multiplexer trees
before generic gate mapping. The synthesis script must therefore run
``synth`` with ``-noabc``, then ``muxcover -mux4`` and the map in
``flow/synth_mux4.v``, and only then map the rest with abc. Run with the
default ``synth``, the generic abc step turns most trees into AND-OR logic
again.

Resets
------

reset_sync samples its pin with two plain flip-flops on the domain clock,
for assertion as well as release. On clk_cfg the second stage drives the
clear pins and the synchronous resets of the domain, which is in reset from
the second edge at which the pin is low (the third if the first stage
misses it) until the second or third edge after the pin rises. On clk_acq
the parameter LATE_ENTRY is set. It adds a third and a fourth stage and an
output register that takes the OR of the second to fourth stages, and the
output register drives the domain. The clk_acq side is then in reset from
the fifth edge at which the pin is low (the sixth if the first stage misses
it) until the third or fourth edge after the pin rises. Either way the
reset net is launched by a clock edge, so static timing checks it at the
clear pins as recovery and removal. In test_mode the pin drives the domain
directly. The first stage keeps the instance name stage_1, which the scan
stitcher and the crossing check look for.

The config_regs registers that launch into clk_acq (the start and stop
pulses, the configuration and the table request) take the reset as data,
and the AXI ready signals are gated by it. Both see a registered net, so
their paths are timed like any other.

config_regs samples the rst_acq_n pin through its own bit_sync rather than
taking the clk_acq side's reset. When both synchronizers take a change of
the pin at the first edge of their clock after it, the view of config_regs
is set one or two clk_acq edges before the output register of u_acq_reset
falls, and cleared zero or one edge after that register rises. A fall that
the clk_acq synchronizer takes at a clk_cfg edge and bit_sync only at the
next clk_cfg edge sets the view at the edge at which that register falls.
No CTRL, TABLE or VALID transfer is accepted while the clk_acq side is in
reset, and a start written after the release always reaches a running
clk_acq side. A CTRL write accepted at or before the entry edge is
answered, and its start or stop does not outlast the clk_acq reset. A table
read accepted then ends with SLVERR unless it has completed.

Decisions
---------

.. list-table::
   :header-rows: 1

   * - Item
     - Decision
   * - When rdN_req_ready rises
     - At the edge at which the last read of the request is granted, or
       later while the backlog count is above 10 (see Request port), and
       for an invalid segment at the edge at which the last zero word is
       presented.
   * - Invalid segment
     - The merger takes a zero request only when all the client's entries
       are free, so the zeros follow the previous request's last word.
   * - Valid flag and table write
     - The table write is counted at the edge at which the macro is
       written (t + 3). See Segment table edges.
   * - Read ahead
     - Slot 1 is offered only while it directly follows slot 0, so a
       granule is read early only in place of its predecessor. After slot 1
       has been read, slot 0 must go next and is marked overdue.
   * - Segment count
     - The count taken at the lookup edge is carried with the entry, so a
       start during a request changes neither its mask nor its base.
   * - Offset bit 15
     - Not used, because a segment spans at most 2\ :sup:`15` samples.
   * - Increment
     - Used modulo the segment size. An increment of 0 reads one granule L
       or L + 1 times.
   * - AXI table read
     - Returns 0 when the flag, sampled at the read command edge, is clear.
       table_ack is cleared by rst_n as data, because it launches into
       clk_cfg.
