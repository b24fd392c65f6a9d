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
first granule and the sample phase, and then forms one granule address per
cycle. Each formed granule is given a reorder entry, whose index is its
tag, and waits in a two-slot offer queue until the arbiter grants it. The
tag goes with the read to the bank and comes back with the data, which is
written into that entry. The merger reads the entries in tag order, joins
each granule with the previous one to apply the sample phase, and drives
the output stream.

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
     - first granule address and tag in offer slot 0, reorder entry
       allocated
   * - A + 4
     - arbiter grant, bank command register at the center, address and tag
       of the issued read in the splitter
   * - A + 5
     - the bank samples the command (bank-access edge), bypass compare
   * - A + 6
     - bank output register beside the macro, with a valid flag per client
   * - A + 7
     - data written into the reorder entry of its tag
   * - A + 8
     - first word in the output register, rdN_valid high

Granule k is formed no earlier than edge A + 3 + k, so its bank-access edge
is no earlier than A + 5 + k. A word leaves the merger no earlier than
three edges after the bank-access edge of the newest granule it uses.

Each of the following adds one cycle to the first word: a non-zero phase
(the first word needs two granules), a first granule in the bank that the
writer takes at A + 5, and a table write or the other client's lookup at
edge A.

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
   * - entry_available
     - merger
     - fewer than REORDER_DEPTH entries are allocated
   * - alloc_valid, alloc_tag
     - splitter, merger
     - a granule is formed at the coming edge and takes entry alloc_tag
   * - alloc_first, alloc_last, alloc_phase[2:0]
     - splitter
     - the granule is the first or the last of its request, and the
       request's sample phase
   * - zero_request, zero_length[12:0]
     - splitter
     - a request to an invalid segment is waiting, with its word count
   * - zero_take
     - merger
     - the merger takes the zero request at the coming edge
   * - return_valid, return_tag
     - splitter
     - the crossbar carries the data of entry return_tag in this cycle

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
       only when it is on another bank
   * - grant, grant_slot
     - arbiter
     - one read of the client is granted, and from which slot
   * - bank_enable, bank_write, bank_read, bank_address[8:0]
     - arbiter
     - command registers, wired straight to A_MEN, A_WEN, A_REN and A_ADDR
   * - bank_client
     - arbiter
     - client of the read, kept beside the macro
   * - read_data[63:0], read_valid[1:0]
     - bank
     - output register and the client whose read it holds
   * - return_bypass, bypass_data[63:0]
     - splitter
     - the granule comes from the write pipeline, and its data

A_DIN of all banks is the capture writer's write register. A_BM is tied
high, A_DLY high, and the BIST inputs low.

Bank arbitration
----------------

In each cycle the writer takes the bank of the granule in the input
register (in_address modulo 8, when in_write is 1), because that granule
is in the write register after the grant edge and in its bank one edge
later. Each client then offers up to two reads on different banks. The
client with priority takes its oldest offer that is not on the writer's
bank, unless that would leave the other client without a bank while its
second offer would not. In that case it takes the second offer, so both
clients are served. The other client takes its oldest offer that is left.
Priority passes to the other client after each cycle in which the
priority client is granted.

A request whose granules all lie in one bank offers only slot 0 and loses
the cycle in which the writer has that bank, which gives seven granules in
eight cycles.

Bypass
------

A read sees the write pipeline as it stands just before its bank-access
edge. The granule in the input register at that moment is not in its bank
until two edges later, so a read of its address gets its data from the
pipeline. The splitter compares the issued read address with in_address
(with in_write) in the cycle before the bank-access edge and registers the
result. At the next edge that granule is in the write register, and the
splitter copies write_data into its bypass register, which lines up with
the bank output register. The crossbar then passes the bypass register
instead of the bank data. The read still uses its granted bank cycle.

The write register itself is not compared. The granule it holds before the
bank-access edge was in the input register before the grant edge, and the
arbiter gave its bank to the writer at that edge, so no read granted at
that edge can have its address.

Tags and reordering
-------------------

Entries are allocated in order when a granule is formed, so the tags of
one client run round the buffer in request order. An entry keeps the first
and last flags and the sample phase of its granule. A return sets the
entry's filled flag, and the merger reads the entry at its binary read
index when the flag is set and the skid register is free. The index counts
from 0 to REORDER_DEPTH - 1 and wraps to 0.

For each entry the merger forms the word from the 16 bytes of the new
granule and the previous one (the held register). Phase p takes bytes p to
p + 7 of the pair. Phase 0 takes the new granule whole, which is bytes 8
to 15, so the shifter is a right shift of the pair by 8p bits with phase 0
counted as 8. The first granule
of a request with a non-zero phase is only loaded into the held register,
so each word takes one new granule at any increment and phase.

The output register is followed by one skid register. The merger writes a
word only while the skid register is empty, so rdN_ready steers only the
output and skid registers.

REORDER_DEPTH is the number of entries per client (default 16, legal 8 to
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
   * - Merger head read
     - entry fields indexed by the binary read index
   * - Phase shifter
     - right shift of the 128-bit pair by 8p bits (p = 8 for phase 0)
   * - Crossbar column stage
     - per column and client, bank c + 4 when its flag for the client is
       set, else bank c
   * - Crossbar center stage
     - per client, the column whose bank flag is set, encoded to two bits,
       with the bypass register taking precedence
   * - AXI register read
     - words 0 to 7 indexed by the low three word bits, 0 for higher words

In a cycle without a return the crossbar output carries the data of some
bank instead of zero. The merger loads an entry only with return_valid,
when exactly one bank or the bypass holds the client's granule.

The structure survives only if synthesis covers the multiplexer trees
before generic gate mapping. The synthesis script must therefore run
``synth`` with ``-noabc``, then ``muxcover -mux4`` and the map in
``flow/synth_mux4.v``, and only then map the rest with abc. Run with the
default ``synth``, the generic abc step turns most trees into AND-OR logic
again.

Decisions
---------

.. list-table::
   :header-rows: 1

   * - Item
     - Decision
   * - When rdN_req_ready rises
     - At the edge at which the last granule of the request is formed into
       the offer queue, and for an invalid segment at the edge at which the
       merger takes the zero request.
   * - Invalid segment
     - The merger takes a zero request only when all the client's entries
       are free, so the zeros follow the previous request's last word.
   * - Valid flag and table write
     - The flag is sampled at the edge that loads the table read command.
       The ring control's write owns the port at the edge after its flag is
       set, so a lookup that sees the flag set reads the new entry. The
       table write is counted at the edge at which the macro is written,
       two edges after the flag is set. A lookup loaded at edge A
       then sees a write at or before A + 1 and does not see one at A + 2
       or later.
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
