Verification
============

The router is verified at the top level by a self-checking SystemVerilog
testbench that drives every port of ``amr`` and judges every output against a
reference model. The bench and the model are written from the interface
specification (``doc/interface.rst``) and do not look inside the design. The
same bench runs on the RTL and, in gate-level simulation, on the synthesized
and final netlists.

Structure
---------

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``tb/amr_model.sv``
     - package ``amr_model_pkg``: acquisition model, memory write history,
       writer bank log, segment table log, readout arithmetic
   * - ``tb/amr_client.sv``
     - module ``amr_client``: request driver, ready driver and scoreboard of
       one readout client
   * - ``tb/amr_tb.sv``
     - module ``amr_tb``: clocks, resets, capture driver, AXI4-Lite master and
       monitor, register checks and the runs

``amr_tb`` instantiates the design once as ``dut`` and two ``amr_client``
instances, one per readout client. clk_acq runs at the period given by
``+period_ns`` (8.5106 ns by default) and clk_cfg at twice that period, with
its rising edges on the even clk_acq edges. All checks count clk_acq edges
from the start of simulation. The reset pins change just after a clk_acq
edge, so the first edge at which a pin is low is the next one.

The capture driver offers one granule of random data per cycle. Gaps in
cap_valid of one or more cycles are inserted periodically, or single gaps at
random, and cap_trigger is driven on every granule, at random, or at a chosen
granule of each record. Every input that is not valid is driven with random
values, so the design must ignore it. Most runs begin with one lap of the ring
without a trigger, so that every granule holds known data before random reads
start.

The AXI4-Lite master performs one read and one write at a time and delays
axi_bready and axi_rready by up to two cycles. Register operations run in
server processes that the runs call. This keeps the Verilator build short,
since each body is compiled once instead of being inlined at every call. Bench
tasks change design inputs at the falling edge of clk_acq, because Verilator
executes a nonblocking assignment in a task called from an initial block as
a blocking one.

Reference model
---------------

The model follows the acquisition granule by granule as the capture input is
registered. It keeps the taken configuration, the write pointer, the bank
rotation across segment advances and starts, the trigger rule, the post-trigger
count, the wrap flag and the timestamp. A completed record produces the table
entry that the design must hold, logged at edge ``t + 3`` where ``t`` accepts
the record's last granule. The valid flags and entries are kept as a log of
changes with the edge of each change, and the status (running, done, segment)
is logged the same way.

When rst_acq_n falls, the model follows the acquisition up to the fifth edge
at which the pin is low, because the clk_acq side enters reset at the fifth
or sixth such edge. A granule reaches its bank two edges after it is
accepted. Granules accepted at the first three low edges are therefore
stored as written, one accepted at the fourth as a write that may or may not
reach its bank, and one accepted at the fifth not at all. At the sixth edge
the model resets the acquisition, clears the valid flags and drops any table
write that is still due.

A request accepted at edge ``A`` is judged against the table state at edge
``A + 1``. When the segment's table write falls at ``A + 2`` the state after
it is accepted as well, and the scoreboard keeps both readings until the
words decide between them. An AXI table read is judged against any state
between its acceptance and the edge before axi_rvalid. VALID_LO, VALID_HI and
STATUS are judged more loosely than the edge that the specification gives
for them. Each bit is compared with the states of the last 12 clk_acq edges
before the read was accepted up to its response.

The timestamp counter reads 0 at the edge at which the clk_acq side leaves
reset, which is also the edge at which rdN_req_ready rises. The first client
to see that rise fixes the zero edge, and every timestamp is then compared
exactly.

Request backlog
~~~~~~~~~~~~~~~

Each client keeps the backlog that decides when rdN_req_ready rises. A
request adds ``L + min(L, 4)`` at the edge after its acceptance edge ``A``,
with ``L`` the effective length, also for an invalid segment. Each transfer
takes off 2 when it carries word 0 to 3 of its request and 1 otherwise, with
the word index taken from the scoreboard. The backlog is cleared together
with the outstanding requests when the clk_acq side enters reset.

The bench reads the rule as follows. rdN_req_ready rises at the first edge,
at or after the edge that issues the request's last granule read, whose
updates leave the backlog at 10 or less. A transfer at that edge counts, so
a transfer of word 0 from a backlog of 12 lets rdN_req_ready rise at the
same edge.

The issue edge is internal, so the exact edge is judged only from an edge
``C`` by which the last read has certainly been issued. The bench sets
``C = A + 12 + 2 (L + 1)`` for a request that meets all of these conditions:

* every table state that the request may have seen holds a valid segment,
* the other client is idle from ``A`` until the rise, and
* ``L + 1``, together with the words not yet presented of the earlier
  outstanding requests plus one for each of them, is at most 24.

The last condition means that no read waits for a reorder entry, whatever
rdN_ready does. The figure of 24 is REORDER_DEPTH of the design
(``doc/plan.rst``), and this is the only check of the bench that rests on a
design parameter instead of the specification. With the writer as the only
other user of the banks, a read loses at most one cycle in eight, so ``C``
leaves a wide margin. When rdN_req_ready is still low after an edge at or
after ``C`` with the backlog at 10 or less, the bench reports the rise as
late. Together with the rule that rdN_req_ready is never high while the
backlog is above 10, this fixes the edge exactly.

Data window
~~~~~~~~~~~

The memory is modelled as the last eight writes of each granule with the edge
at which each write was accepted, and the model logs which granule the writer
accepted at every edge. For stream granule ``k`` of a request accepted at
edge ``A`` and first used by the word presented after edge ``X``, the bank
access edge ``E(k)`` lies between a lower bound and ``X - 3``. A write
accepted before the lower bound is certain to be seen, a write accepted after
``X - 4`` is certain not to be seen, and each write in between is also
accepted as the returned value.

The lower bound is ``A + 5`` for granule 0 and ``A + 5 + k`` for the other
granules, except that granule ``k`` may be read one edge early, at
``A + 4 + k``, in place of granule ``k - 1`` whose bank is taken at that edge.
The bench allows the early read only where it can happen:

* the two granules lie in different banks, and
* the writer writes the bank of granule ``k - 1`` at ``A + 4 + k`` (the
  granule it accepted at ``A + 2 + k``), or the other client has held a
  request since ``A - 1`` that can read the bank of granule ``k - 1``.

A request of the other client can read any bank, except that one whose
increment is a multiple of 8 stays on the bank of its first granule.

With the other client idle the answer is therefore exact, and a read at the
write front is judged with one outcome wherever the specification gives one.
A granule with no certain write in its history (never written, or accepted
in the last three edges before the model's entry into reset) accepts any
value and is counted as unchecked. A granule used by two words (non-zero
phase) must show the same value in both.

Checks
------

The following rules are checked in every cycle of every run. "Qualifying"
means that rdN_ready has been high and the acquisition running since the
request was accepted.

.. list-table::
   :header-rows: 1

   * - Output
     - Rule
   * - rdN_data, rdN_last
     - each word equals the model's word under the data window; rdN_last is
       high with word ``L - 1`` only; an invalid segment gives ``L`` words of
       zeros
   * - rdN_valid
     - no word without an outstanding request; once high, held with the same
       data and last until rdN_ready
   * - rdN_req_ready, request
     - falls at the accepting edge and at no other edge; for a valid segment
       rises no earlier than ``A + 3`` (one granule) or ``A + n + 1`` (``n``
       granules) and no later than three edges before the last word is
       presented; for an invalid segment rises at the edge at which the last
       zero word is presented
   * - rdN_req_ready, backlog
     - never high after an edge that leaves the backlog above 10; when the
       request qualifies for an issue edge ``C``, rises exactly at the first
       edge at or after ``C`` that leaves the backlog at 10 or less, unless it
       rose earlier
   * - reset entry
     - the AXI outputs follow normal operation after the first clk_cfg edge
       at which rst_cfg_n is low, may show the reset after the second and
       show it after the third (every ready and valid low, axi_rdata 0 and
       axi_rresp OKAY), and rdN_req_ready and rdN_valid follow normal
       operation after the first four clk_acq edges at which rst_acq_n is
       low, may be low after the fifth and are low after the sixth
   * - rdN_req_ready, reset
     - rises on the fourth or fifth edge after the release of rst_acq_n, on
       the same edge for both clients
   * - first word
     - presented by ``A + 12`` when the other client is idle until then and
       rdN_ready has been high since ``A``; for a valid segment also by
       ``A + 9``, one edge later for a non-zero phase and one more when a
       table write falls at ``A + 1`` or ``A + 2``, unless an earlier request
       still outstanding has seen rdN_ready low since its acceptance
   * - first word after a stall
     - in the stall_accept run, every request is presented by 12 edges after
       the later of ``A`` and the edge from which rdN_ready stays high, with
       the other client idle
   * - early words
     - in a qualifying request with the other client idle, each of words 1 to
       63 follows the previous one by at most two edges
   * - shared bank
     - while both clients read one bank in the workload run, each word after
       the first follows the previous one by at most 16 edges when rdN_ready
       has been high since the previous word
   * - sustained rate
     - in a qualifying request that lasts long enough to hold an 800-edge
       window after its 64th word, every such window holds 800 words for
       increment 1 (other client idle or reading with increment 1) and for
       other increments that are not a multiple of 8 (other client idle), and
       at least 700 words for a multiple of 8 (other client idle)
   * - control outputs
     - rdN_req_ready, rdN_valid, rdN_last and every AXI ready, valid and
       response code are never unknown after the first reset
   * - AXI handshake
     - axi_awready equals axi_wready while both valids are high, and neither
       stays high in the cycle after a write is accepted; axi_bvalid and
       axi_rvalid come only with a transfer outstanding and are held with
       their response and data until accepted
   * - AXI read data
     - axi_rdata and axi_rresp keep the last read response in every clk_cfg
       cycle with axi_rvalid low, and keep 0 and OKAY after a rst_cfg_n until
       the next response
   * - AXI responses
     - OKAY with the model's value for listed registers, OKAY with no effect
       for writes to read-only registers, SLVERR with data 0 for unlisted
       addresses, a table read answered within 12 clk_cfg cycles
   * - registers
     - reset values, byte strobes, reserved bits, CONFIG_ERROR on a refused
       start, SINGLE taken from the START write, STATUS against the model,
       VALID_LO and VALID_HI bits that did not change in the read's window,
       table entries exactly

The shared-bank limit follows from the sharing rule. The writer takes a bank
at most once in eight cycles, and the priority passes to a waiting client
once the other client is granted, so a waiting client is granted within
three cycles. No rate is promised on a shared bank, so the limit is set at
two writer periods and catches starvation only.

The first-word bound of ``A + 9`` includes the cycle that the writer can cost
in every case, because the bench does not decide whether the writer holds the
first granule's bank at the access edge. A table write counts for any segment,
since it holds the port at the lookup, and a write dropped by rst_acq_n still
counts. At increment 2 with the writer on the first granule's bank at
``A + 5`` the writer reaches the second granule's bank at ``A + 7``, so a
splitter that offers only one granule read at ``A + 3`` loses a second cycle
there and is caught by this bound with a non-zero phase.

Behind a stall of rdN_ready the reorder buffer can still hold up to nine
granules of the earlier request when the next one is accepted, and the new
request's first word follows them. The finer bound is therefore not applied to
such a request, and the limit of ``A + 12`` is. The stall_accept run also
holds a request accepted while rdN_ready is still low to 12 edges, counted
from the edge from which rdN_ready stays high, because its words cannot
leave earlier.

Runs
----

The runs are listed in ``design.json`` and are started by
``signoff run signoff/amr.toml --only design,bench``. Every run ends with
``BENCH PASS`` or ``BENCH FAIL``, a line with the counts of exact,
two-outcome and unchecked granules and of rate windows checked, and a line
with the number of rdN_req_ready rises judged at their exact edge and how
many of those the backlog held back. A watchdog
ends a run that exceeds its cycle budget. A run stops after 20 errors
(``+errors=N`` changes the limit, ``+verbose`` lists every request), except
the runs that print figures, which mute further messages and carry on so
that their figures are always printed.

.. list-table::
   :header-rows: 1

   * - Plusargs
     - Contents
     - Findings
   * - ``+test=workload``
     - both clients read 4,096-word contiguous requests from segment 0 of 64,
       starting at granules 0 and 2, while a record completes every 65
       granules and cap_valid has a gap every 200 cycles; then both clients
       contiguous with phases 3 and 5 on segments 1 and 2; single-bank reads
       (increment 8 and 16, phase 3) in 32 segments of 128 granules with pre
       12, post 16 and a trigger on every granule (29-granule records), and
       in the ring; both clients on one bank with increments 8, 16 and 24
       and several phases, back to back, without and with gaps in
       cap_valid, with the longest wait between words printed; 60 short
       back-to-back requests with capture running; then, in the ring with
       pre and post 100 and a trigger on every granule at phase 3, a
       2,400-word contiguous request on one client while the other client
       reads back-to-back requests of 1 to 20 words with 0 to 3 idle cycles
       between them, back-to-back requests of 100 to 300 words, or one long
       request with its rdN_ready random, each client in the long role, ten
       starts for each (every distance from the writer's bank, 7 and 0
       twice, the first 48 samples after the trigger), with the lowest
       window of each case printed
     - R1, R7, R12
   * - ``+test=latency``
     - a request to a segment without a record accepted directly behind a
       short valid request, with rdN_ready high and held low for 30 cycles;
       requests alternating between recorded segments and segments without
       a record, back to back on one client; 120 back-to-back requests on one
       client at a time with the other idle; 64 segments at pre 0 and post 7
       with a trigger on every granule, requests aimed at the segments being
       completed; a single-bank request with a second one waiting behind it,
       on the writer's next banks and beside a single-bank read of the other
       client; the latency corner of a single-bank request with a non-zero
       phase, a table write at ``A + 1`` and the writer on the first
       granule's bank at ``A + 5``, ``A + 6`` or ``A + 7``, with the largest
       first-word delay printed
     - R2, R10
   * - ``+test=stream``
     - zeros from segments without a record; lengths 1, 0, 4,096, 4,097
       and 8,191; then at 4, 1 and 64 segments: increments 2, 8 and 4,095 at
       every phase, offsets around the trigger and across the end of the
       segment, increments 0, ``S`` and above, segment numbers above the
       count; a random mix with stalls
     - R5, R7
   * - ``+test=stalls``
     - rd0_ready low for 400 cycles during a 600-word request while rd1 runs
       on, a stall on the last word, random stalls on long and odd requests,
       rdN_ready low for one to three edges in every two to five on a
       contiguous and a single-bank request
     -
   * - ``+test=front``
     - after one lap of the ring, a 48-word contiguous read whose granule
       ``k`` is accepted by the writer at edge ``A + 4 + k - d`` for ``d``
       from -2 to 4, phases 0 and 5, on each client and on both at once,
       first without gaps and then with random gaps in cap_valid; without
       gaps every granule at ``d`` of 1 to 4, and at ``d`` of 0 with one
       client, must be judged with one outcome; then increment 2 at ``d``
       from 0 to 2 and phases 0, 3 and 6, one client at a time; then
       granule ``k`` (0 to 3) registered at the capture input at
       ``A + 4 + k`` after idle capture and after one or two captures in a
       row, with capture stopping after it or running on, where every
       granule must have one outcome; then a read at distance zero while
       the other client reads the bank of its granule 0 with increment 8,
       started 1 to 8 edges earlier
     - R13
   * - ``+test=axi``
     - reset values, byte strobes, byte addresses, unlisted addresses,
       writes to read-only registers at reset, while running and after a
       single acquisition, refused and boundary starts, two refused starts
       while running with capture going on, START without byte 0, single
       acquisition to DONE with all 64 entries read back, START with and
       without SINGLE against the register, stop inside a record, restart,
       table readback while the table is written every eight cycles and both
       splitters look up
     - R4
   * - ``+test=reset_acq``
     - a CTRL write with START and SINGLE, a TABLE_LO read, a VALID_LO read
       and a VALID_HI read first seen at the first clk_cfg edge after
       rst_acq_n falls, with the pin first low at an odd and at an even
       clk_acq edge, each accepted at the last clk_cfg edge before the
       clk_cfg side holds ready low and judged as in flight (OKAY, SINGLE
       set, CONFIG_ERROR cleared and the acquisition stopped after the
       release, SLVERR with data 0, or the valid flags from before the
       reset), then in a second reset the same access first seen at the
       second clk_cfg edge after the fall, which must wait until the clk_acq
       side has left reset and is then served (a START starts the
       acquisition); rst_acq_n for 12, 13 and 25 cycles in
       mid-traffic with requests
       waiting at both ports; granules accepted at the first five edges at
       which rst_acq_n is low, read back after the reset from a single
       record; the first record after reset; an 80-cycle
       rst_acq_n with STATUS, a table read, a VALID read and a CTRL write
       offered during it; a table read issued at each of 36 consecutive edges
       around the fall of rst_acq_n; on each client a request offered at
       each edge from three before the fall to six after it, which must be
       accepted at that edge up to the fifth edge at which the pin is low and
       dropped, and the next request accepted as the side leaves reset; both
       resets at 12 cycles with a read offered through them
     - R3, R4, R5
   * - ``+test=reset_cfg``
     - rst_cfg_n for 12, 13 and 20 cycles while capture, readout and AXI reads
       continue; reads and writes offered once the clk_cfg side is in reset
       and held through the release at both release parities, accepted on
       the third or fourth clk_cfg edge
     - R3
   * - ``+test=reset_transfer``
     - each reset falling at each of 20 edges around a START write that
       changes the segment count and both depths, and rst_cfg_n at each of 20
       edges around a STOP write and of 28 edges around a table read, so that
       the entry into reset falls before the acceptance, in each cycle of the
       transfer and after it; after each case the run decides from STATUS or
       VALID_LO whether the start or stop took effect, then checks the flags,
       entries and readout with segment numbers above the count, so that ring
       control and both splitters must hold the whole new configuration or
       the old one; then rst_cfg_n with no transfer at eight edges of both
       parities, with the acquisition running and stopped and the registers
       holding other values than the taken ones, after which no start, stop
       or change of the taken configuration may show
     - R3
   * - ``+test=reset_random +seed=1``
     - 16 episodes of random configuration, traffic and stalls, each ended by
       rst_acq_n, rst_cfg_n or both at 12 cycles or longer at a random edge,
       then checked and read out
     - R3, R5
   * - ``+test=stall_accept``
     - with the other client idle and capture running: a request of 24 to 30
       words that fills the reorder buffer while rdN_ready is low for 40
       cycles, with the next request offered from two edges before to three
       after the rise of rdN_ready; a request of 3 words, after which
       rdN_req_ready is high during the stall, and one of 9 words, after
       which the backlog holds it low until the second transfer, with the
       next request offered at each edge from four before to four after the
       rise; stalls of 1 to 30 cycles from before the first word and from the
       first word on, after requests of 4 to 26 words; rdN_ready low for 50
       cycles from ``A`` after requests of 6 to 16 words, so that the
       backlog alone decides the rise (exactly 10 with no transfer, and 12
       or 11 falling to 10 or less at one of words 0 to 3 or at a later
       word), with phase 0 and increment 1 and with a non-zero phase and
       increment 8; four short requests queued behind a stall, offered well
       before the rise after a short first request and around it after a
       long one; phases 0 to 7 and
       increments 1, 2 and 8, on each client; the largest first-word delays
       are printed
     - R10
   * - ``+test=dual_stream``
     - both clients read 900-word contiguous requests in the ring while
       capture runs, accepted at the same edge, at every bank distance
       between the clients (the same banks included) and every distance of
       client 0 from the writer's bank; cap_valid has gaps of 1, 2, 3, 5 or
       7 cycles every 29 to 100 cycles, and random single-cycle gaps in half
       of the pairs; then 150 pairs of 1,100-word contiguous requests with
       the younger accepted nine edges after the older, at random
       distances, with random gaps in cap_valid of 1 to 4%
     - R12, R29

make axi_acq_reset_fault runs reset_acq on a copy of the RTL whose clk_acq
reset synchronizer has LATE_ENTRY off, so that the clk_acq side enters reset
at the second or third low edge, ahead of the clk_cfg side's view of the
reset. The run must fail and name a CTRL write accepted after the clk_acq
side has entered reset, at both parities of the first low edge. CI runs it.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Line
     - Run
     - Measured as
   * - ``FIGURE readout_rate_permille``
     - workload
     - lowest of the following, times 1000 / 800: the words that each
       client transferred in an 800-cycle window starting on a multiple of
       8, 200 cycles after each of the two pairs of contiguous requests was
       made, and the fewest words in any 800-cycle window after the 64th
       word of a checked request of the run, which includes the long
       requests read against the other client's traffic
   * -
     - dual_stream
     - fewest words in any 800-cycle window of either client after the
       request's 64th word, over all pairs, times 1000 / 800
   * - ``FIGURE single_bank_rate_permille``
     - workload
     - lower of segmented capture and ring, same window
   * - ``FIGURE first_sample_cycles``
     - workload, latency, stall_accept
     - largest ``X - A`` over the requests that qualify for the first-word
       rule while the acquisition runs

The limits take readout_rate_permille from the workload run, and the
dual_stream figure shows as the lowest over the runs
(bench_min_readout_rate_permille). A checked window of fewer than 800 words
also fails the run that contains it. The single-bank figure is printed as soon
as its windows close, and the workload's readout_rate_permille at the end of
the run. If a request never ends, the run reports it, clears the design with
rst_acq_n and goes on to the next measurement. If the watchdog ends a run, the
rate figure is printed from the windows measured so far, and the first-sample
figure with the age of any qualifying request still waiting for its first
word.

Model counterexamples
---------------------

Each counterexample and suggested case of the protocol models
(``doc/model.rst``) is a bench case.

.. list-table::
   :header-rows: 1

   * - Model case
     - Run
     - Checked
   * - a read granted at the edge at which its granule is registered at the
       capture input, capture idle before it or two captures in a row
     - front
     - every granule with one outcome, so the write accepted at the grant
       edge must be returned
   * - an early read of granule 1 when the other client takes the bank of
       granule 0
     - front
     - granule 1 old or new, every granule whose predecessor is on another
       bank with one outcome
   * - rdN_req_ready held low until the last grant while slot 0 is delayed,
       a second request waiting
     - latency
     - the rdN_req_ready bounds on both requests and the data of both
   * - rdN_ready toggled until the skid register fills
     - stalls
     - word order, data and hold
   * - an invalid segment accepted while the returns of the previous request
       are in flight (message model)
     - latency
     - acceptance before the earlier words have left, zeros after them,
       rdN_req_ready rising with the last zero word
   * - both clients on one bank while capture runs, a client's oldest read
       kept waiting by the overdue rule (message model)
     - workload
     - every request completes, at most 16 edges between words
   * - the latency corner (the models estimate ``A + 11`` at full size)
     - latency
     - first word by ``A + 11`` under the bench's allowance and by
       ``A + 12``

Not checked
-----------

* The exact edge at which rdN_req_ready rises before the edge ``C`` of the
  request backlog rules, or for a request that does not qualify for ``C``.
  The edge at which the splitter issues its last read is not visible, so
  only the bounds in the table above are checked there.
* That a request loses at most one cycle to a bank conflict. The
  specification explains the early lost cycle, but promises only the rate
  over the 800-cycle windows.
* Rates while the other client runs a request that is not contiguous, and
  requests too short to hold a window after their 64th word.
* STATUS.CONFIG_ERROR after rst_acq_n alone until the next start, and the
  STATUS segment number while the acquisition is stopped.
* scan_out, test_mode and scan_en. Both test inputs are held at 0. The scan
  shift is covered by its own simulation.
* Granule contents that the write history cannot decide (see the model
  above). The count of unchecked granules is printed at the end of each run.
* Two clients reading one granule are not compared with each other, only
  each with the model.
* The bench runs at REORDER_DEPTH 24 only, since it may not override
  parameters. make bench_depth runs the workload and dual_stream runs on
  copies of the RTL whose default depth is 16, 17 and 20 (scripts/bench_run,
  Verilator with the kit's SRAM models and a model of the clock gate cell),
  and CI runs it. Depths 18, 19 and 21 to 23 are not run.
* Which of the two allowed edges a domain enters reset at. A zero-delay
  simulation cannot show a metastable synchronizer stage or a register that
  takes a partial reset, so the bench checks only the outcome on both sides
  of each clock transfer. For the same reason it cannot show a fall of
  rst_acq_n that the clk_acq synchronizer takes at a clk_cfg edge and the
  clk_cfg synchronizer only at the next one. That the AXI port still
  accepts no transfer to a clk_acq address after the clk_acq side has
  entered reset then rests on the edge count in the Resets section of
  :doc:`plan`, not on a run.
* Whether a granule was in fact read early, and the edge of a request's last
  grant. Both are hidden inside the design, so the early-read and the
  delayed-slot cases are judged by the rules above only.
