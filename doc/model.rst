Protocol models
===============

The ordering and replay rules of the read path are checked by two Murphi
models, which rumur compiles into explicit-state verifiers. The message model
(``model/messages.m``) follows the messages between the units of the read
path with no notion of time. The pipeline model (``model/read_pipeline.m``)
follows the read path one clk_acq edge per rule, with the write-pipeline
bypass and the reorder table. Both run at the smallest size at which the two
clients and the writer meet on one bank.

Both are run by::

   make model

which calls ``make -C model``. Each ``*.m`` file is compiled with
``rumur --threads 4`` and ``cc -O2 -mcx16 -lpthread`` into its own verifier
in ``build/model/``, next to its log. A model fails when its verifier reports
an error, when the log holds no verdict, or when it runs for more than 300 s.
Every model is run, one result line is printed per model, and the make fails
if any line reads FAIL. The models are not part of CI, but two runs on
planted faults are (see Pipeline model).

Message model
-------------

Units and messages
~~~~~~~~~~~~~~~~~~

Each client has a splitter, a reorder buffer with its merger, and a sink
that takes the output words. The segment table, the bank arbiter and the
banks serve both clients. A message that its receiver does not expect in its
present state is an error.

.. list-table::
   :header-rows: 1

   * - Message
     - From, to
     - Expected when
   * - request
     - client, splitter
     - rdN_req_ready is high, which the model requires to imply an idle
       splitter
   * - lookup and table answer
     - splitter, segment table, splitter
     - the splitter is waiting for its lookup, and only one lookup per
       splitter is outstanding
   * - allocation
     - splitter, reorder buffer
     - the entry at the allocation pointer is free
   * - offer and grant
     - splitter, arbiter, splitter
     - slot 0 holds the oldest waiting read, slot 1 the next one on another
       bank, and slot 1 is not offered once it has been read ahead. Both
       slots are granted in one cycle only while the client owes cycles.
   * - granule read
     - arbiter, bank
     - no read with the same client and tag is in flight
   * - return from the bank or the write pipeline
     - bank or splitter, reorder buffer
     - the entry of the return's tag has a read outstanding, and the return
       carries that entry's request and granule
   * - zero request and zero done
     - splitter, merger, splitter
     - the splitter has an invalid-segment answer, every entry is free, and
       zero done arrives only while the splitter waits for it
   * - word
     - merger, client
     - the word belongs to the oldest open request and follows the previous
       word

The arbiter cycle is one rule. In it the writer takes a bank or none, and the
four offers are granted in the order of the bank arbiter, each on a bank
that neither the writer nor an earlier grant holds. A client whose request
crosses banks leads, and its slot 0 and slot 1 offers go first. Of two
leaders the client whose request was accepted first goes first. Without a
leader the slot 0 offers go first, an overdue one before the priority
client's, and then the slot 1 offers by priority. A slot 1 offer is granted
together with the same client's slot 0 only while that client owes cycles
and the two reads are on different lanes (tag bit 0). The priority passes on
after the priority client is granted. Each splitter counts the cycles owed
by its request: a cycle in which slot 0 is offered and nothing of the client
is granted adds one, and a pair takes one away. Every other message is
delivered on its own, in any order, so returns reach the reorder buffer in
any order and at any delay.

Size
~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Model
     - Design
   * - clients
     - 2
     - 2
   * - banks
     - 2
     - 8
   * - reorder entries per client (DEPTH)
     - 2
     - REORDER_DEPTH, 24
   * - backlog limit for rdN_req_ready (BACKLOG_LIMIT)
     - 4
     - 10
   * - request length
     - 1 or 2 words, 1 to 3 granules
     - 1 to 4,096 words
   * - open requests per client
     - client 0: 2, client 1: 1
     - not limited
   * - owed cycles, saturating at
     - 1
     - 7
   * - lead (stream_room)
     - every request across banks
     - a request across banks while its merger holds fewer than 12 entries
   * - writer
     - keeps a bank for up to 2 arbiter cycles, then leaves it free for at
       least 2
     - takes each bank one cycle in eight

A request has a length of 1 or 2 words and a phase of zero or not. A request
with phase zero reads its granules from one bank, and one with a non-zero
phase reads one more granule than it has words, on alternating banks. Client
1 sends requests of at most two granules. The table answer is valid or
invalid at each lookup, and the ring control may take the table port in any
cycle, but not twice in a row while a lookup waits.

A request of at most three granules can be granted one pair at most, so
only whether its count of owed cycles is zero changes a grant, and a count
that saturates at 1 gives the grants of one that saturates at 7. The model's
merger never holds 12 entries, so every request across banks leads and a
request across banks behind a stalled output, which gives way in the
design, is not modelled. A run in which each arbiter cycle chose freely
whether each client leads passed with 26,703,020 states in 816 s, over the
time limit.

Checks
~~~~~~

.. list-table::
   :header-rows: 1

   * - Property
     - Check in the model
   * - expected messages
     - an assertion at each receiver, as in the table above
   * - ownership
     - invariant "tag owned by one read": an entry waits for data exactly
       when one offer slot or one read in flight holds its tag, and no tag is
       held twice. Invariant "entries in use lie between head and
       allocation". Assertion "grant on a bank that is taken".
   * - pairs
     - a client is granted two reads in one cycle only while it owes cycles,
       on two banks and two lanes ("pair granted with nothing owed", "pair
       on one bank", "pair on one lane")
   * - lead
     - the oldest read of the first leader waits only while the writer
       holds its bank, and then its slot 1 is granted in the same cycle, has
       been granted before or is not yet formed ("leading read waits")
   * - data
     - a return carries the request and granule of the entry it fills, a
       word with a non-zero phase joins two consecutive granules of one
       request, and a word is zero exactly when its request found an invalid
       segment
   * - order
     - words leave in request order, in word order, and rdN_last is high
       exactly on the final word of each request
   * - rdN_req_ready
     - invariant "ready only with an idle splitter", so no request waits in
       front of the splitter, and cover "ready held by the backlog", which
       fails the run unless the backlog holds ready low after a last grant
   * - deadlock
     - rumur's deadlock detection: every reachable state has a move to
       another state
   * - starvation at the banks
     - an offered oldest read goes at most 4 arbiter cycles without a grant,
       counted from the last cycle in which the other client led ahead of it

Every unit other than the arbiter moves a message or a word forward in each
of its rules. Together with the bound on the arbiter and the rule that the
ring control cannot take the table port twice while a lookup waits, the
deadlock check means that every accepted request completes once the client
takes its words and every pending message is eventually delivered, provided
that the other client does not lead ahead of it without end. At two banks a
client that keeps sending requests across banks can do that together with
the writer (see Findings), so the model does not show completion for a
read that stays behind a leader. A rumur
``liveness`` property would state this directly, but its proof step does not
finish within the time limit at this size, so it is not used.

What the model leaves out
~~~~~~~~~~~~~~~~~~~~~~~~~

* Time. Latency, the pipeline stages, the stream slack of words 1 to 3 and
  the first-word limit of 12 cycles are left to the pipeline model and the
  testbench.
* Data values and the bypass window. A return from the write pipeline differs
  from a bank return only in its route. Whether a read sees the newest write
  is checked by the pipeline model.
* Pair formation. The splitter forms one granule per step, while the RTL
  forms two at one edge whenever both slots are free.
* Segment arithmetic (offset, increment, base and segment count), the AXI
  readback at the table port, resets and a start during a request.
* Requests of more than two words, a third open request on client 0 and a
  second one on client 1. A request with phase zero always stays on one bank
  and one with a non-zero phase always alternates, so the other two
  combinations are not modelled.

Decisions
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Decision
   * - Request numbering
     - Requests are numbered from the oldest open request of the client,
       and every number moves down when that request completes, so states
       that differ only in the count of past requests are merged.
   * - In-flight reads
     - A read in flight is kept under its client and tag. A second read with
       the same tag while one is in flight is an error when it is granted.
   * - Backlog
     - Each client keeps the weighted backlog of :doc:`interface`. It grows
       by ``L + min(L, 4)`` in the step that accepts a request, which stands
       for the design's growth at the next edge because the splitter cannot
       reach its last grant in between. It falls by 2 when the client takes
       one of the first four words of a request (every word at this size).
       The limit is scaled from 10 to 4 as derived under Pipeline model.
   * - Ready
     - rdN_req_ready rises in the step that grants the last read when the
       backlog is 4 or less, and otherwise in the step in which the client
       takes the word that brings it there. A separate release step would
       also let ready rise at any later time, which the design does not do.
       With such a step, and without the pointer reset below, the run took
       358 s.
   * - Tag pointers
     - When every entry of a client is free, its head and allocation
       pointers go back to tag 0. The tags are interchangeable then, and
       merging the states that differ only in the pointers about halves the
       state count.
   * - Writer
     - With two banks, a writer that could return to a bank after one free
       cycle would hold that bank two cycles in three, far from the real
       one in eight (see Findings). The model requires two free cycles
       after each hold.
   * - Idle fields
     - Fields without meaning in the present state are undefined, among
       them the splitter's request once it is idle, free entries, empty
       slots and empty registers. After the last grant of a request the
       splitter keeps only its phase, on which the lead depends. The count
       of owed cycles is kept only while two reads of the request can
       still be granted together, so a request with phase zero never has
       one. A request to an invalid segment keeps only its length, and
       which of two requests is older is kept only while both may lead.

Findings
~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 35 25

   * - Counterexample
     - Outcome
     - Testbench case
   * - Client 0 reads a granule, and its last read is granted, so
       rdN_req_ready rises while the return is still in flight. The next
       request finds an invalid segment, and the return arrives while the
       splitter holds the zero request.
     - Correct behaviour. The merger takes the zero request only when every
       entry is free, so the zeros follow the earlier words. The model's
       own assertion was wrong and was removed.
     - a request to an invalid segment accepted directly after a valid
       request, with rdN_ready high and with it held low
   * - Both clients read bank 0. The writer takes bank 0, returns to it
       after one free cycle, and repeats. In each free cycle client 1 has an
       overdue read on bank 0 (read ahead while the writer held its bank),
       which wins although client 0 holds the priority, and the priority
       does not pass because client 0 is not granted. Client 0's oldest read
       is never granted.
     - No change to the design. The overdue rule does not move the priority,
       so the fairness of the arbiter depends on the writer leaving a bank
       free for at least two cycles after it writes, which the real writer
       does (seven cycles). The model's writer was limited accordingly.
     - both clients reading one bank while capture runs, with the grant
       wait of each client's oldest read recorded
   * - With that writer, client 0's oldest read on bank 0 loses one cycle to
       client 1 under the priority, two to the writer, and one more to an
       overdue read of client 1.
     - The bound is 4 cycles without a grant. The present model also
       passes with the limit set to 3, and fails at 2.
     - as above
   * - Client 1 reads bank 1 with phase zero. Client 0 sends one request
       after another across both banks, which lead, and takes bank 1 in
       every cycle that the writer leaves free. With the limit raised to 7
       the verifier still found client 1's oldest read at 7 cycles without
       a grant.
     - No change to the design. With two banks a leading stream meets every
       bank each other cycle, while with eight it meets each bank once in
       eight cycles and the writer once more. The bound of 4 is counted from
       the last cycle in which the other client led ahead.
     - one client reading one bank beside a contiguous readout on the other
       client while capture runs, with the grant wait of the single-bank
       client recorded

Pipeline model
--------------

The pipeline model advances the whole read path of client 0 by one clk_acq
edge in each rule, from the request register through the table lookup, the
offer slots, the grant, the bank access, the bank output register with the
write-pipeline bypass and the reorder entries to the output and skid
registers. Client 0 follows the splitter, the bank arbiter and the merger as
built: the two-slot offer queue with its overdue flag, the count of owed
cycles, allocation when a granule is formed (two at one edge whenever both
slots are free), pair grants, the two lanes with their own issue, access and
bypass-compare registers, the input-register bypass, the held register and
the slack on word 1, the skid register, the zero-word handshake and the
backlog register behind rdN_req_ready. Each lane is the one of its tag's
bit 0, and a reorder entry is written only from its own lane.

Client 1 is reduced to what client 0 can see of it: one or two offers on any
edge, an overdue slot 0 that stays on its bank, a lead, an older request and
owed cycles that it may have on any edge, a priority that passes to client 0
once client 1 has been granted while client 0 waits, and at most one table
win while client 0 waits. The two clients are identical, so this covers
every behaviour of a real client 1. Granule addresses are counted
from the write pointer, and sample data is reduced to whether a read
returns the newest granule accepted before its bank-access edge. That
reduction is exact because the read path never computes on sample data.

.. list-table::
   :header-rows: 1

   * - Item
     - Model
   * - banks, rows
     - 2 banks, 4 granules
   * - reorder entries
     - 2
   * - request length
     - 1 or 2 words across banks (increment 1), 1 word on one bank
       (increment 2), any phase, and 1 word to an invalid segment
   * - clients
     - client 0 in full, client 1 reduced
   * - writer
     - never captures on three edges in a row
   * - backlog limit for rdN_req_ready
     - 4, against 10 in the design
   * - owed cycles
     - saturate at 1, against 7 in the design
   * - lead of client 0
     - every request across banks (odd increment)

The owed cycles and the lead are reduced as in the message model. A
request of at most three granules gets one pair at most, so a count that
saturates at 1 gives the same grants, and the model's merger never holds
the 12 entries at which a request across banks gives way. With client 0
free to lead or not on any edge, the model passed with 7,275,608 states in
652 s when the count saturated at 7, and with 6,134,416 states in 430 s when
it saturated at 1. Both runs ran beside other verifiers, and both are over
the time limit.

Fields without meaning in the present state are undefined, as in the
message model. The age of a request is dropped once its last granule is
past the early window, since no later read can then fail the window
checks. The flag that client 0 has yielded to client 1 is dropped once the
lookup is done, and the count of owed cycles once no two granules that
follow each other on two banks are left to grant. A read that hits the
bypass is marked fresh at its access edge, and the hit itself is not kept.
With no request open, the serial numbers and tag pointers go back to their
start values.

To keep the run well within the time limit, a request on one bank and a
request to an invalid segment have one word. The model therefore leaves out
two-word requests on one bank, which read two granules of one bank with
phase zero and three with a non-zero phase, and the second zero word of a
request to an invalid segment. A request on one bank still reads two
granules when its phase is not zero. Requests of two and three words on one
bank are sent in the message model at three banks, and requests of two
words or more to an invalid segment in both message models, without time.

The model checks these properties. Each bound fails one step lower.

.. list-table::
   :header-rows: 1

   * - Property
     - Check in the model
   * - banks
     - no two reads share a bank ("two reads on one bank"), and no read
       meets the writer at its access edge ("read and write on one bank")
   * - pairs
     - both slots are granted at one edge only while cycles are owed, for
       two granules that follow each other, on two banks and two lanes
       ("pair granted with nothing owed", "pair of granules that do not
       follow", "pair on one bank", "pair on one lane", "two reads on one
       lane")
   * - lanes
     - a reorder entry is written only from the lane of its tag ("entry
       written from another lane"), and at most one of the two lanes matches
       the bypass at one edge, since there is one bypass data register per
       client ("two bypass hits for one data register")
   * - lead
     - the oldest read of client 0, when it leads first, waits only while the
       writer holds its bank, and then its slot 1 is granted at that edge,
       has been granted before or is not yet formed ("leading read waits")
   * - data
     - a read never returns a stale granule
   * - read window
     - granule ``k`` is read no earlier than ``A + 4 + k`` and at
       ``A + 4 + k`` only in place of granule ``k - 1``, so never as the
       second read of a pair (granule 0 no earlier than ``A + 5``)
   * - entries and order
     - entries are not reused, returns reach only entries that wait for
       them, and words leave in order with rdN_last on the final word
   * - latency
     - the first word is presented by ``A + 12`` with client 1 idle
   * - waits
     - an offered slot 0 goes at most 3 edges without a grant, counted from
       the last edge in which client 1 led ahead of it (see the finding of
       the message model)
   * - progress
     - with rdN_ready high and client 1 idle, at most 12 edges pass without
       a word while client 0 has work

Progress is checked as these bounded safety properties, because rumur's
liveness proof ran at about 2,000 states per second against 11 million
states.

The model reaches ``A + 12`` rather than the 11 of the plan because of its
size: with 2 banks a single-bank request can lose its first two granules to
the writer, and with 2 entries a back-to-back request finds both entries in
use at ``A + 3``. Neither happens with 8 banks and 24 entries.

The writer limit was needed to keep client 0 from starving, as in the
message model: with a bank taken by the writer every other cycle, the
overdue rule lets client 1 win without passing the priority. The real
writer leaves each bank free for seven cycles in eight.

rdN_req_ready follows the backlog rule of :doc:`interface` edge by edge.
The backlog register grows by ``L + min(L, 4)`` at the edge after a request
is accepted and falls by 2 or 1 at each transfer, as the merger's transfer
count decides. At the edge that grants the last read, ready rises if the
backlog after that edge is at the limit or below. Otherwise the splitter
waits in a drain stage, and ready rises at the first edge after which the
backlog is at the limit or below.

The design's limit of 10 is derived in :doc:`plan` from the first-word
limit, and it lies above the backlog that back-to-back requests leave with
rdN_ready held high, so only a stall of the output stream holds ready low.
At the model's size every word is one of the first four of its request.
The backlog at the last grant reaches 4 while rdN_ready has stayed high
since the client was last drained, and 8 after a stall (found with cover
statements on a scratch copy). A limit of 10 is never reached, and with it
no state holds ready low. The limit is therefore scaled to 4, the largest
backlog that back-to-back requests leave at this size. The model checks
that this keeps the design's relation. The assertion "request held by the
backlog without a stall" fails if the backlog holds ready low although no
word has waited for rdN_ready since the client was last drained, and the
cover "ready held by the backlog" fails if no state holds it low.

Left out: segment and offset arithmetic, table contents and the timing of
the valid flag, the AXI readback at the table port, resets, clk_cfg and a
start during a request, words past the fourth of a request, whose transfer
lowers the backlog by 1, the slack on words 2 and 3, rates, and the
two-word requests named above.

Each check was seen to fail on a planted fault in a scratch copy. On the
model before pair grants: the bypass compare removed or moved to the write
register ("stale granule returned"), the early-read window of
``A + 5 + k``, ready raised before the offer queue is empty, a write into a
full skid register, the zero request taken before the entries are free,
writer-first dropped, a wrong tag, a backlog limit of 2 ("request held by
the backlog without a stall"), and a limit of 10 or a plain word count (the
cover is not hit). In the message model a release that ignores the backlog
leaves the cover unhit, and a transfer that lowers the backlog by 1 drives
it out of its range.

On the present files:

.. list-table::
   :header-rows: 1

   * - Planted fault
     - Model
     - Failure
   * - a pair granted with nothing owed
     - pipeline, message
     - "pair granted with nothing owed"
   * - a count of owed cycles that starts at 1
     - pipeline
     - "granule read early without cause"
   * - the other client's slot 0 ordered before the leader's slot 1
     - pipeline, message
     - "leading read waits"
   * - a read sent down the lane of its slot instead of its tag
     - pipeline
     - "entry written from another lane"
   * - a slot 1 offer granted on a bank that is already taken
     - pipeline
     - "two reads on one bank"
   * - the same, in the message model
     - message
     - "grant on a bank that is taken"

``make model_pair_fault``, which CI runs beside ``make model_fault``,
applies the first of these to a copy of ``model/read_pipeline.m``
(``tests/cases/model_pair_fault.patch``) and requires the run to stop on
"pair granted with nothing owed".

The assertions "pair on one bank", "pair on one lane", "pair of granules
that do not follow", "two reads on one lane" and "two bypass hits for one
data register" were not seen to fail. At this size a slot 1 is offered only
on the other bank and only while it directly follows slot 0, and with two
entries consecutive tags are always on different lanes, so each of them
can only fail after another check has already stopped the run.

Two planted faults survive as expected, the urgency rule and the "other
bank" condition on slot 1, because they cost only rate, which a safety
model of this size does not measure. A third survives as well: with the
backlog compared on its register, without the transfer at the same edge,
ready rises one edge late, which is safe. The exact edge is checked by the
testbench against its own model of the backlog.

Message model at three banks
----------------------------

``model/read_messages.m`` is the message model for one client with three
banks and three reorder entries. With two banks granule ``k + 2`` always
shares the bank of granule ``k``, so the rule that slot 1 is not offered
once it has been read ahead cannot be exercised there. At three banks a
planted fault in that rule fails.

It grants one read per step. A pair is two grants of slot 0 and the slot 1
behind it, which this model already reaches as two steps in a row, and a
pair needs a slot 1 that has not been read ahead, so the rule that it checks
is the same as before. The lead order is left to the other two models.

This model leaves out the other client and the writer, which appear only
as other users of a bank, and the ring control at the table port. It also
has no backlog and raises rdN_req_ready at the last grant. Its client may
send the next request at any later time, so every acceptance that the
backlog rule allows is still explored.

Counterexamples for the bench
-----------------------------

The models suggest these bench cases: a read granted at the edge at which
its granule is registered at the capture input, with capture idle before
and with two captures in a row; an early read of granule 1 when client 1
takes the bank of granule 0 at ``A + 4``; rdN_req_ready held low until the
last grant while slot 0 is delayed; rdN_ready toggled until the skid
register fills; an invalid-segment request accepted while the returns of
the previous request are in flight; both clients reading one bank while
capture runs, with the wait of each oldest read recorded; and the latency
corner of a single-bank request with a non-zero phase, a table write at
``A + 1`` and the writer on the first granule's bank (first word by
``A + 11``); a contiguous readout that loses cycles to the other client and
then makes them up with pairs, with the bank-access edge of each granule
checked against the window; and the writer on a leading client's oldest
read, with the read ahead granted at that edge.

Results
-------

The results below come from ``make model`` with 4 threads per verifier on
the files as committed, while a layout run used 8 of the machine's 15 cores.

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Time
     - Result
   * - messages
     - 7,589,360
     - 50,609,088
     - 118 s
     - PASS
   * - read_pipeline
     - 3,723,452
     - 34,051,288
     - 159 s
     - PASS
   * - read_messages
     - 1,539,469
     - 5,363,736
     - 6 s
     - PASS

Every model runs within the limit of 300 s. The pipeline model takes the
longest with half the states of the message model, because each rule that
it fires computes a whole clock edge. It runs at the reduced size stated
under Pipeline model.

``make model_fault`` stops the pipeline model with a backlog limit of 2 on
"request held by the backlog without a stall" after 30,746 states, and
``make model_pair_fault`` stops it on "pair granted with nothing owed" after
918 states. Both fault runs pass.
