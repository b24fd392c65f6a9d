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
       segment table log, readout arithmetic
   * - ``tb/amr_client.sv``
     - module ``amr_client``: request driver, ready driver and scoreboard of
       one readout client
   * - ``tb/amr_tb.sv``
     - module ``amr_tb``: clocks, resets, capture driver, AXI4-Lite master,
       register checks and the runs

``amr_tb`` instantiates the design once as ``dut`` and two ``amr_client``
instances, one per readout client. clk_acq runs at the period given by
``+period_ns`` (8.5106 ns by default) and clk_cfg at twice that period, with
its rising edges on the even clk_acq edges. All checks count clk_acq edges
from the start of simulation.

The capture driver offers one granule of random data per cycle. Gaps in
cap_valid are inserted periodically or at random, and cap_trigger is driven
on every granule, at random, or at a chosen granule of each record. Every
input that is not valid is driven with random values, so the design must
ignore it.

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
entry that the design must hold. The valid flags and entries are kept as a log
of changes with the edge of each change, and the status (running, done,
segment) is logged the same way.

The memory is modelled as the last eight writes of each granule with the edge
at which each write was accepted. For stream granule ``k`` of a request
accepted at edge ``A`` and first used by the word presented after edge ``X``,
a write accepted at or before ``A + 4 + k`` is certain to be seen and a write
accepted after ``X - 4`` is certain not to be seen. Each write in between is
also accepted as the returned value. When a granule has no certain write in
its history (never written, or written in the last three edges before a
rst_acq_n) any value is accepted and the granule is counted as unchecked. A
granule used by two words (non-zero phase) must show the same value in both.

Two points that the specification leaves open are modelled with a tolerance:

* The edge of the table write after the last granule of a record is not
  given. The model allows it to fall up to six edges after that granule
  (``TABLE_DELAY``), and a request or table read within that window may see
  either the old or the new entry.
* The timestamp counter reads 0 at the third or the fourth edge after the
  release of rst_acq_n. The first timestamp compared after a reset fixes
  which one, and every later timestamp must then match exactly.

A start or stop is passed to the clk_acq side on a clock transfer whose exact
edge is not specified, so the bench pauses capture from before the CTRL write
until the write response plus two clk_cfg cycles. The model applies the start
or stop inside that pause.

Checks
------

The following rules are checked in every cycle of every run.

.. list-table::
   :header-rows: 1

   * - Output
     - Rule
   * - rdN_data, rdN_last
     - each word equals the model's word under the data rule; rdN_last is
       high with word ``L - 1`` only; an invalid segment gives ``L`` words of
       zeros
   * - rdN_valid
     - no word without an outstanding request; once high, held with the same
       data and last until rdN_ready
   * - rdN_req_ready
     - low after the accepting edge; for a valid segment low until at least
       ``A + n + 2`` and high again no later than three edges before the
       request's last word; low during rst_acq_n; rises on the third or fourth
       edge after its release
   * - first word
     - presented by ``A + 12`` when the other client is idle and rdN_ready
       has been high since ``A``
   * - word rate
     - with rdN_ready high since ``A``, a contiguous request presents a word
       in every cycle after its first word, and a single-bank request
       presents at least seven words in every eight cycles while the other
       client is idle
   * - control outputs
     - rdN_req_ready, rdN_valid, rdN_last and every AXI ready, valid and
       response are never unknown after the first reset
   * - AXI handshake
     - axi_awready equals axi_wready while both valids are high; axi_bvalid
       and axi_rvalid are held with their response and data until accepted;
       every ready and valid is low during rst_cfg_n
   * - AXI responses
     - OKAY with the model's value for listed registers, SLVERR with data 0
       for unlisted addresses, a table read answered within 12 clk_cfg
       cycles
   * - registers
     - reset values, byte strobes, reserved bits, CONFIG_ERROR on a refused
       start, STATUS against the model's state in the window of the read,
       VALID_LO and VALID_HI bits that did not change in that window, table
       entries exactly

Runs
----

The runs are listed in ``design.json`` and are started by
``signoff run signoff/amr.toml --only design,bench``. Every run ends with
``BENCH PASS`` or ``BENCH FAIL``. A watchdog ends a run that exceeds its
cycle budget, and a run stops after 20 errors
(``+errors=N`` changes the limit, ``+verbose`` lists every request).

.. list-table::
   :header-rows: 1

   * - Plusargs
     - Contents
     - Findings
   * - ``+test=workload``
     - both clients read 4,096-word contiguous requests from segment 0 of
       64, starting at granules 0 and 2, while a record completes every 65
       granules and cap_valid has a gap every 200 cycles; then two clients
       with phases 3 and 5; single-bank reads (increment 8 and 16, phase 3)
       in 32 segments of 128 granules with pre 12, post 16 and a trigger on
       every granule (29-granule records), and in the ring; 60 short
       back-to-back requests with capture running
     - R1, R7, R12
   * - ``+test=latency``
     - 120 back-to-back requests on one client at a time with the other
       idle; 64 segments at pre 0 and post 7 with a trigger on every granule,
       requests aimed at the segments being completed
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
       on, a stall on the last word, random stalls on long and odd requests
     -
   * - ``+test=front``
     - a 48-word contiguous read whose granule ``k`` is accepted by the
       writer at edge ``A + 4 + k - d`` for ``d`` from 0 to 4 (exact) and for
       ``d`` of -1 and -2 (old or new), phases 0 and 5, on each client and on
       both at once
     - R13
   * - ``+test=axi``
     - reset values, byte strobes, byte addresses, unlisted addresses,
       writes to read-only registers, refused and boundary starts, START
       without byte 0, single acquisition to DONE with all 64 entries read
       back, stop inside a record, restart, table readback while the table is
       written every eight cycles and both splitters look up
     - R4
   * - ``+test=reset_acq``
     - rst_acq_n for 8, 9 and 25 cycles in mid-traffic with requests waiting
       at both ports; the first record after reset; an 80-cycle rst_acq_n
       with STATUS, a table read, a VALID read and a CTRL write offered
       during it; a table read with rst_acq_n asserted at each of 30
       consecutive edges around it; both resets at 8 cycles with a read
       offered through them
     - R3, R4, R5
   * - ``+test=reset_cfg``
     - rst_cfg_n for 8, 9 and 20 cycles while capture, readout and AXI reads
       continue; reads and writes offered through rst_cfg_n at both release
       parities, accepted on the third or fourth clk_cfg edge
     - R3
   * - ``+test=reset_transfer``
     - each reset at each of 12 edges around a START write that changes the
       segment count, rst_cfg_n at each of 12 edges around a STOP write, and
       rst_cfg_n at each of 28 edges around a table read; after each case
       the run decides from STATUS or VALID_LO whether the start or stop took
       effect, then checks the flags, entries and readout with segment
       numbers above the count, so that ring control and both splitters must
       agree on the segment count
     - R3
   * - ``+test=reset_random +seed=1``, ``+seed=2``
     - eight episodes of random configuration, traffic and stalls, each ended
       by rst_acq_n, rst_cfg_n or both at 8 cycles or longer at a random
       edge, then checked and read out
     - R3, R5

The bench prints these figures.

.. list-table::
   :header-rows: 1

   * - Line
     - Run
     - Measured as
   * - ``FIGURE readout_rate_permille``
     - workload
     - lower of the two clients and of the two pairs of requests: words in
       an 800-cycle window starting on a multiple of 8, times 1000 / 800
   * - ``FIGURE single_bank_rate_permille``
     - workload
     - lower of segmented capture and ring, same window
   * - ``FIGURE first_sample_cycles``
     - workload, latency
     - largest ``X - A`` over the requests that qualify for the first-word
       rule in that run

Not checked
-----------

* The edge at which rdN_req_ready rises after a request to an invalid
  segment, since such a request reads no granule. Only its fall and the
  latency of the next request are checked.
* The response to a write to a read-only register, which may be OKAY or
  SLVERR. The register must keep its value.
* STATUS.CONFIG_ERROR after rst_acq_n alone until the next start, and the
  STATUS segment number while the acquisition is stopped.
* scan_out, test_mode and scan_en. Both test inputs are held at 0. The scan
  shift is covered by its own simulation.
* Granule contents that the write history cannot decide (see the model
  above). The count of unchecked granules is printed at the end of each run.
* Two clients reading one granule are not compared with each other, only
  each with the model.
