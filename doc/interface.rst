=================
llc_tag interface
=================

The ``llc_tag`` block is the tag and replacement pipeline of one 512 KB, 16-way slice of the last-level cache. It
holds the tags, coherence states and hit counts of the slice's 8192 lines, together with a hit-count predictor, and it
tells the slice's data sequencer what to do with each line. The data arrays themselves live in the neighbouring
block. The mesh stop sends requests over a credit channel and gets exactly one response for each. The data sequencer
gets at most one command for each request and reports every completed fill. A register port on a separate clock holds
the enables, the default count and the event counters.

Everything a testbench can observe is specified here. How the block is built is described in *llc_tag
implementation plan*.


Lines, sets and fields
======================

A line is 64 bytes, and the slice holds 512 sets of 16 ways in two banks. The mesh stop removes the slice-select bits
before a request reaches us, so ``req_addr`` is a 36-bit slice-local line address.

.. list-table::
   :header-rows: 1
   :widths: 30 25 45

   * - Field
     - Bits
     - Use
   * - Set index
     - ``req_addr[8:0]``
     - ``cmd_set``, ``fill_set``
   * - Bank
     - ``req_addr[0]``
     - consecutive lines alternate banks
   * - Set within the bank
     - ``req_addr[8:1]``
     - row of the bank's arrays
   * - Tag
     - ``req_addr[35:9]``
     - compared with all 16 ways, returned in ``resp_tag``

Each way holds a 32-bit tag entry. Bits [26:0] are the tag, bits [29:27] the state, bit 30 is even parity over bits
[13:0] and bit 31 is even parity over bits [29:14] (the XOR of the covered bits and the parity bit is 0). A way whose
stored parity fails, or whose state code is 7, is called a *parity-failed way*. Each way also has a 3-bit
current count (hits in this residency, saturating at 7) and a 3-bit average count (the prediction it was allocated
with).

Line states travel in ``resp_state`` and ``fill_state``.

.. list-table::
   :header-rows: 1
   :widths: 10 25 65

   * - Code
     - State
     - Meaning
   * - 0
     - ``INVALID``
     - no line in the way
   * - 1
     - ``SHARED``
     - clean line that other caches may hold
   * - 2
     - ``EXCLUSIVE``
     - clean line held by one owner
   * - 3
     - ``MODIFIED``
     - dirty line
   * - 4
     - ``FILL_PENDING``
     - tag allocated, and the sequencer owes a fill done for the way
   * - 5
     - ``PENDING_MODIFIED``
     - as ``FILL_PENDING``, and the data going into the way is a write-back, so the line is dirty
   * - 6
     - ``PENDING_FLUSHED``
     - as ``FILL_PENDING``, and the line has been flushed, so the fill done empties the way
   * - 7
     - ``ERROR``
     - answer to an error request or a tag error, never stored

``FILL_PENDING``, ``PENDING_MODIFIED`` and ``PENDING_FLUSHED`` are the *pending* states.

.. list-table::
   :header-rows: 1
   :widths: 10 25 65

   * - ``req_opcode``
     - Opcode
     - Meaning
   * - 4'h1
     - ``READ``
     - allocating read
   * - 4'h2
     - ``WRITEBACK``
     - a dirty line written back by an upper cache
   * - 4'h3
     - ``FLUSH``
     - remove the line, writing it back if it is modified
   * - any other
     - unused
     - answered as an error request

.. list-table::
   :header-rows: 1
   :widths: 10 25 65

   * - ``cmd_kind``
     - Kind
     - What the sequencer does
   * - 2'd0
     - ``READ``
     - reads the way's data (and writes it to memory when ``cmd_writeback`` is 1)
   * - 2'd1
     - ``FILL``
     - puts the line's data into the way and then sends a fill done (reads the old line out first when
       ``cmd_writeback`` is 1)
   * - 2'd2
     - ``PASS``
     - moves the data between requester and memory without the slice's arrays
   * - 2'd3
     - ``WRITE``
     - writes the line's data into the way after the way's outstanding fill, and sends no fill done

The sequencer performs the commands to one way in the order it receives them, so a ``READ`` or ``WRITE`` of a way
whose fill is outstanding waits for that fill.


Ports
=====

Every output is driven from a flop. The timing budgets of the ports are given in *llc_tag implementation plan*,
section Timing budgets.

.. list-table:: Clocks, resets and test
   :header-rows: 1
   :widths: 18 7 7 13 55

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - core clock, 900 MHz
   * - ``rst_n``
     - in
     - 1
     - ``clk``
     - core reset, active low, asserted asynchronously
   * - ``reg_clk``
     - in
     - 1
     -
     - register port clock, 250 MHz, asynchronous to ``clk``
   * - ``reg_rst_n``
     - in
     - 1
     - ``reg_clk``
     - register port reset, active low, asserted asynchronously
   * - ``scan_mode``
     - in
     - 1
     -
     - 0 in operation, 1 for scan test
   * - ``scan_en``
     - in
     - 1
     - ``clk``
     - 0 in operation, 1 while the chains shift
   * - ``scan_in``
     - in
     - 8
     - ``clk``
     - scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - ``clk``
     - scan chain outputs, 0 outside scan test

.. list-table:: Mesh stop, request (64 bits)
   :header-rows: 1
   :widths: 18 7 7 13 55

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``req_valid``
     - in
     - 1
     - ``clk``
     - a request in this cycle, which spends one credit
   * - ``req_txn``
     - in
     - 12
     - ``clk``
     - transaction ID, returned in ``resp_txn``
   * - ``req_src``
     - in
     - 8
     - ``clk``
     - requester ID, passed on in ``cmd_src``
   * - ``req_opcode``
     - in
     - 4
     - ``clk``
     - opcode
   * - ``req_addr``
     - in
     - 36
     - ``clk``
     - slice-local line address
   * - ``req_parity``
     - in
     - 4
     - ``clk``
     - even parity per field group
   * - ``req_credit``
     - out
     - 1
     - ``clk``
     - one-cycle pulse that returns one credit

.. list-table:: Mesh stop, response (48 bits)
   :header-rows: 1
   :widths: 18 7 7 13 55

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``resp_valid``
     - out
     - 1
     - ``clk``
     - a response is offered
   * - ``resp_ready``
     - in
     - 1
     - ``clk``
     - the mesh stop takes it
   * - ``resp_txn``
     - out
     - 12
     - ``clk``
     - transaction ID of the request
   * - ``resp_hit``
     - out
     - 1
     - ``clk``
     - the tag was found (on an error answer, the fatal mark)
   * - ``resp_bypass``
     - out
     - 1
     - ``clk``
     - the line passes the slice without allocation
   * - ``resp_way``
     - out
     - 4
     - ``clk``
     - hit way or victim way
   * - ``resp_state``
     - out
     - 3
     - ``clk``
     - state of the hit line, or the victim's state before the miss
   * - ``resp_tag``
     - out
     - 27
     - ``clk``
     - request tag on a hit, victim tag on an allocation, else 0

.. list-table:: Data sequencer, fill done (16 bits)
   :header-rows: 1
   :widths: 18 7 7 13 55

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``fill_valid``
     - in
     - 1
     - ``clk``
     - a fill done in this cycle
   * - ``fill_set``
     - in
     - 9
     - ``clk``
     - set index, bank ``fill_set[0]``
   * - ``fill_way``
     - in
     - 4
     - ``clk``
     - way that was filled
   * - ``fill_state``
     - in
     - 3
     - ``clk``
     - new state of the line, ``SHARED``, ``EXCLUSIVE`` or ``MODIFIED``

.. list-table:: Data sequencer, command (24 bits)
   :header-rows: 1
   :widths: 18 7 7 13 55

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``cmd_valid``
     - out
     - 1
     - ``clk``
     - a command in this cycle
   * - ``cmd_set``
     - out
     - 9
     - ``clk``
     - set index of the request
   * - ``cmd_way``
     - out
     - 4
     - ``clk``
     - way to read or fill (0 for ``PASS`` after a miss)
   * - ``cmd_kind``
     - out
     - 2
     - ``clk``
     - command kind
   * - ``cmd_src``
     - out
     - 8
     - ``clk``
     - requester ID of the request
   * - ``cmd_writeback``
     - out
     - 1
     - ``clk``
     - the old line is modified and must go to memory first

.. list-table:: Register port
   :header-rows: 1
   :widths: 18 7 7 13 55

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``reg_req``
     - in
     - 1
     - ``reg_clk``
     - request level of the four-phase handshake
   * - ``reg_write``
     - in
     - 1
     - ``reg_clk``
     - 1 for a write, 0 for a read
   * - ``reg_addr``
     - in
     - 16
     - ``reg_clk``
     - byte address
   * - ``reg_wdata``
     - in
     - 32
     - ``reg_clk``
     - write data
   * - ``reg_ack``
     - out
     - 1
     - ``reg_clk``
     - acknowledge level
   * - ``reg_rdata``
     - out
     - 32
     - ``reg_clk``
     - read data, 0 after a write, meaningful while ``reg_ack`` is high

The top-level parameter ``QUEUE_DEPTH`` sets the number of request queue entries, and so the number of credits. It
may lie between 8 and 24 and is 24 in this design (see *llc_tag implementation plan*, section Size).


Request channel
===============

The mesh stop holds one credit for each free entry of the request queue. It may raise ``req_valid`` in a cycle only
when it holds a credit, and each request spends one. Requests may follow each other in consecutive cycles. A request
is *accepted* at the rising edge of ``clk`` at which ``req_valid`` is high, and all its fields are sampled at that edge.
A request sent without a credit is a protocol violation, and its outcome is undefined.

After reset and the initialization sweep the block owes ``QUEUE_DEPTH`` credits. From then on an entry returns its
credit when it leaves the queue, which is when its bank selects it for lookup. Each credit is a one-cycle pulse of
``req_credit``, and at most one pulse is sent per cycle. The owed credits are counted and sent one a cycle, and a
selected entry's credit goes out in the cycle after its selection. Two credits never merge into one pulse (see Where
requests meet). Once no credit is owed, the number of pulses since reset equals ``QUEUE_DEPTH`` plus the number of
entries that have left the queue. A mesh stop must count the initial pulses rather than assume a depth.

Each parity bit covers one field group, with even parity, so that a group is good when the XOR of its bits and its
parity bit is 0.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Parity bit
     - Covers
   * - ``req_parity[0]``
     - ``req_txn``
   * - ``req_parity[1]``
     - ``req_src`` and ``req_opcode``
   * - ``req_parity[2]``
     - ``req_addr[17:0]``
   * - ``req_parity[3]``
     - ``req_addr[35:18]``

For example a ``READ`` with ``req_txn`` 12'h005, ``req_src`` 8'h3A and ``req_addr`` 36'h3_5A7C_1E0C carries
``req_parity`` 4'hA. A request with a parity error in any group, or with an unused opcode, is an *error request*
(see Errors).


Response channel
================

The response channel is valid/ready. A response is transferred at the rising edge at which ``resp_valid`` and
``resp_ready`` are both high. Once ``resp_valid`` is high it stays high, with every field stable, until the transfer.
``resp_ready`` may be high before a response is offered, and it may stay low for any number of cycles. It must
not wait for ``req_credit``. With every credit in the queue and the FIFO full, no credit returns until a response
leaves, and a mesh stop that held ``resp_ready`` for a credit would then deadlock.

Responses wait in a FIFO of eight, whose head drives the ports. While the mesh stop holds ``resp_ready`` low, the
banks stop selecting requests as soon as the FIFO could not take every request already in flight, and no response is
lost. The queue then stops returning credits, and the mesh stop's requests wait in the queue. Fill dones are
still taken, because they make no response. A bank selects a request at an edge only while fewer than eight responses
are in the FIFO or in flight before that edge, so a response that leaves at an edge frees its place from the next
edge.


Command channel
===============

The command channel is valid only. ``cmd_valid`` is high for a single cycle per command, the fields are meaningful
only in that cycle, and the sequencer must take every command. At most one command is sent per cycle. ``cmd_set`` is
the request's set index and ``cmd_src`` is its ``req_src``.


Fill-done channel
=================

The fill-done channel is valid only. The sequencer sends one fill done for each ``FILL`` command once the data is in
the way, naming the set, the way and the line's new state. It must leave at least one idle cycle between two fill
dones, so ``fill_valid`` is never high in two consecutive cycles. A fill done is sampled at a rising edge at which
``fill_valid`` is high (its edge 0), is written into a four-entry FIFO of its bank at edge 1, and can be selected from
edge 2, ahead of every request that waits for the same slot. A fill done that finds the FIFO full is dropped and
counted (see Errors and Where requests meet). Section Lookup gives the effect of a fill done.


Latency, throughput and order
=============================

Latency is counted in rising edges of ``clk`` from the edge that accepts a request (edge 0) to the edge that launches
its response on ``resp_*`` and its command on ``cmd_*``. Without contention the latency is 6. It is 7 when the request
waits one cycle for its bank's select slot, because each bank selects at every other edge and the two banks take
turns. Contention adds to this: an older request or a waiting fill done of the same bank, responses still queued
ahead in the FIFO, and a full response FIFO. The command does not wait for ``resp_ready`` once its request is selected.

The following example has two requests to bank 0, accepted one cycle apart, with ``resp_ready`` high. Bank 0's
select slots are the even edges here.

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - Edge
     - Request A, accepted at edge 0
     - Request B, accepted at edge 1
   * - 0
     - accepted
     -
   * - 1
     - written into the queue
     - accepted
   * - 2
     - selected, ``req_credit`` pulse launched
     - written into the queue
   * - 3
     - arrays read
     - waits for bank 0's slot
   * - 4
     - ways compared
     - selected, ``req_credit`` pulse launched
   * - 5
     - decided
     - arrays read
   * - 6
     - response and command launched, set written back
     - ways compared
   * - 7
     -
     - decided
   * - 8
     -
     - response and command launched (latency 7)

With set-interleaved traffic the block performs one lookup per cycle, and a single bank performs one every two
cycles. Each fill done costs its bank one select slot.

Order is kept per set. Requests of one bank are selected oldest first, and a lookup sees the result of every lookup
and fill done that its bank selected before it. Responses and commands leave in the order their lookups decide.
The responses and commands of one set therefore leave in acceptance order. Between the two banks the order is free.


Lookup
======

A lookup compares the request tag with all 16 ways of its set. A way *matches* when it is not parity-failed, its state
is ``SHARED``, ``EXCLUSIVE``, ``MODIFIED``, ``FILL_PENDING`` or ``PENDING_MODIFIED``, and its tag equals the request
tag. A ``PENDING_FLUSHED`` way does not match, since its line is gone. The block does not allocate a tag that matches,
so at most one way matches. A set can hold a matching way and a ``PENDING_FLUSHED`` way with the same tag. In the tables below, h is the hit way and s its
state, and v is the victim way with its old state vs and old tag vt. The response always carries the request's
``req_txn``, and a command always carries its set index and ``req_src``.

A request that misses in a set holding a parity-failed way gets the tag-error response (see Errors). Otherwise a miss
of a ``READ`` or ``WRITEBACK`` steps the bank's LFSR and chooses a victim among the ways that are not pending (see
Replacement and prediction). When all ways are pending the request passes through.
Otherwise the predictor gives the predicted count p. When p is 0 and ``CTRL.BYPASS_ENABLE`` is set, the bank's 5-bit
insert counter steps, and the request is bypassed unless the counter was 31 before the step, in which case it is
inserted anyway. The counter is 0 after reset, so the 32nd zero prediction of a bank after reset is inserted. When p
is 0 and ``BYPASS_ENABLE`` is clear, the request is allocated and the counter does not step.
An allocation writes the victim way with the request tag, current count 0, average count p and state
``FILL_PENDING`` for a ``READ`` or ``PENDING_MODIFIED`` for a ``WRITEBACK``. If vs was ``SHARED``, ``EXCLUSIVE`` or ``MODIFIED``, the predictor is updated for the evicted line.

.. list-table:: READ
   :header-rows: 1
   :widths: 17 6 6 6 15 10 20 20

   * - Case
     - hit
     - bypass
     - way
     - state
     - tag
     - Command (kind, way, writeback)
     - Change in the set
   * - Hit, s is ``SHARED``, ``EXCLUSIVE`` or ``MODIFIED``
     - 1
     - 0
     - h
     - s
     - request tag
     - ``READ``, h, 0
     - current count of h plus 1, saturating at 7
   * - Hit, s is ``FILL_PENDING`` or ``PENDING_MODIFIED``
     - 1
     - 0
     - h
     - s
     - request tag
     - ``READ``, h, 0
     - current count of h plus 1, saturating at 7
   * - Miss, allocated into v
     - 0
     - 0
     - v
     - vs
     - vt (0 if vs is ``INVALID``)
     - ``FILL``, v, 1 if vs is ``MODIFIED``
     - v allocated as above
   * - Miss, bypassed
     - 0
     - 1
     - 0
     - ``INVALID``
     - 0
     - ``PASS``, 0, 0
     - none
   * - Miss, every way pending
     - 0
     - 1
     - 0
     - ``INVALID``
     - 0
     - ``PASS``, 0, 0
     - none, and the insert counter does not step

A hit on a ``FILL_PENDING`` or ``PENDING_MODIFIED`` line is a hit under fill. The sequencer orders its read after the
outstanding fill and any write queued behind it.

.. list-table:: WRITEBACK
   :header-rows: 1
   :widths: 17 6 6 6 15 10 20 20

   * - Case
     - hit
     - bypass
     - way
     - state
     - tag
     - Command (kind, way, writeback)
     - Change in the set
   * - Hit, s is ``SHARED``, ``EXCLUSIVE`` or ``MODIFIED``
     - 1
     - 0
     - h
     - s
     - request tag
     - ``FILL``, h, 0
     - h becomes ``PENDING_MODIFIED``, current count plus 1, saturating at 7
   * - Hit, s is ``FILL_PENDING`` or ``PENDING_MODIFIED``
     - 1
     - 0
     - h
     - s
     - request tag
     - ``WRITE``, h, 0
     - h becomes ``PENDING_MODIFIED``, current count plus 1, saturating at 7
   * - Miss
     - as ``READ``
     - as ``READ``
     - as ``READ``
     - as ``READ``
     - as ``READ``
     - as ``READ`` (``FILL`` or ``PASS``)
     - as ``READ``

After a ``WRITEBACK`` hit the sequencer writes the data into the way and answers with a fill done, normally with
``fill_state`` ``MODIFIED``. The way is ``PENDING_MODIFIED`` meanwhile, because the data is dirty from the start. A
``FLUSH`` that comes before the fill done must write it back. On a hit under fill the data is written after the outstanding fill, without a fill done
of its own, and that fill's done makes the line ``MODIFIED``.

.. list-table:: FLUSH
   :header-rows: 1
   :widths: 17 6 6 6 15 10 20 20

   * - Case
     - hit
     - bypass
     - way
     - state
     - tag
     - Command (kind, way, writeback)
     - Change in the set
   * - Hit, s is ``MODIFIED``
     - 1
     - 0
     - h
     - ``MODIFIED``
     - request tag
     - ``READ``, h, 1
     - h becomes ``INVALID``, predictor updated
   * - Hit, s is ``SHARED`` or ``EXCLUSIVE``
     - 1
     - 0
     - h
     - s
     - request tag
     - none
     - h becomes ``INVALID``, predictor updated
   * - Hit, s is ``PENDING_MODIFIED``
     - 1
     - 0
     - h
     - ``PENDING_MODIFIED``
     - request tag
     - ``READ``, h, 1
     - h becomes ``PENDING_FLUSHED``, predictor updated
   * - Hit, s is ``FILL_PENDING``
     - 1
     - 0
     - h
     - ``FILL_PENDING``
     - request tag
     - none
     - h becomes ``PENDING_FLUSHED``, predictor updated
   * - Miss
     - 0
     - 0
     - 0
     - ``INVALID``
     - 0
     - none
     - none, and the LFSR does not step

A flushed way keeps its tag bits and counts, and its parity is recomputed. The predictor update of a flush is the one
of an eviction, with the line's average and current counts.

A fill done is looked up like a request and takes its bank's next select slot. It makes no response and no command,
does not step the LFSR and does not touch the predictor.

.. list-table:: Fill done
   :header-rows: 1
   :widths: 50 30 20

   * - Case
     - Change in the set
     - Counted in
   * - Way ``fill_way`` is ``FILL_PENDING`` and ``fill_state`` is ``SHARED``, ``EXCLUSIVE`` or ``MODIFIED``
     - the way's state becomes ``fill_state``
     - ``FILLS``
   * - Way ``fill_way`` is ``PENDING_MODIFIED``, ``fill_state`` as above
     - the way's state becomes ``MODIFIED``
     - ``FILLS``
   * - Way ``fill_way`` is ``PENDING_FLUSHED``, ``fill_state`` as above
     - the way's state becomes ``INVALID``
     - ``FILLS``
   * - Any other case (way not pending, way parity-failed, other ``fill_state``)
     - none
     - ``FILL_DROPS``

A fill done leaves the way's tag and counts unchanged.

A dropped fill done changes nothing, so a way whose fill done was dropped for a bad ``fill_state`` stays pending
until ``rst_n``. The same holds for a fill done lost at a full FIFO.

An operation writes back only the rows that it changes: the row of the tag macro that holds the changed way, the
count row, or both. In such a row the changed way gets its new value, with its parity recomputed, and every other way
is written back as it was read. A ``READ`` hit changes only the current count. It writes the count row and no tag
row. A parity-failed way is therefore never rewritten, and stays failed until the initialization sweep.


Replacement and prediction
==========================

The policy follows "An Effective Last-Level Cache Replacement and Bypass Policy Using Hit Count" (Journal of Knowledge
Information Technology and Systems, 2020), sections 3.1 to 3.4. A line is allocated with the average hit count that
its region had in earlier residencies, the victim is the line with the fewest expected remaining hits, and a line
predicted to get no hits bypasses the slice. We changed the following to fit one slice in hardware:

* Each bank has a separate predictor of 64 sets by 8 ways with a 13-bit partial tag folded from the line tag and tree
  pseudo-LRU, in place of one predictor of 128 sets by 16 ways with 20-bit partial tags and LRU (section 3.1).
* A predictor miss at lookup gives ``DEFAULT_COUNT`` and allocates nothing. Entries are allocated only when a line is
  evicted or flushed (sections 3.2.2 and 3.4).
* The expected remaining hits are floored at zero, invalid ways go first, pending ways are not victims,
  and ties go to a start position from an LFSR rather than a random choice (section 3.3).
* The mean at eviction is rounded toward the current count, so that a region inserted at zero and reused once returns
  to one (section 3.4).
* One zero prediction in 32 per bank is inserted anyway, so that a bypassed region can relearn.

Victim choice
-------------

Every way that is not pending is a candidate with a 4-bit key. (A set with a parity-failed way does not choose a
victim, see Errors.) The key is 0 for an ``INVALID`` way, and 1 + max(avg - cur, 0) for a ``SHARED``, ``EXCLUSIVE`` or ``MODIFIED`` way, where avg and cur
are its average and current counts. The victim is a candidate with the least key. Among equal least keys it is the
first way at or after the start position s = ``lfsr[3:0]``, counting upward modulo 16, where ``lfsr`` is the bank's
LFSR value before this miss steps it.

LFSR
----

Each bank has an 8-bit Fibonacci LFSR with the polynomial x^8 + x^6 + x^5 + x^4 + 1, which is reset to 8'h01. A
step computes ``{lfsr[6:0], lfsr[7] ^ lfsr[5] ^ lfsr[4] ^ lfsr[3]}``, and the sequence repeats after 255 steps. The
LFSR steps once on every miss of a ``READ`` or ``WRITEBACK``, bypassed and passed-through misses included, and not
on a hit, a ``FLUSH``, a fill done or an error request. The victim sequence of a bank therefore depends only on the
order of requests in that bank.

.. list-table:: First misses of a bank after reset
   :header-rows: 1
   :widths: 20 40 40

   * - Miss
     - ``lfsr`` before the step
     - Start position
   * - 1
     - 8'h01
     - 1
   * - 2
     - 8'h02
     - 2
   * - 3
     - 8'h04
     - 4
   * - 4
     - 8'h08
     - 8
   * - 5
     - 8'h11
     - 1
   * - 6
     - 8'h23
     - 3
   * - 7
     - 8'h47
     - 7
   * - 8
     - 8'h8E
     - 14
   * - 9
     - 8'h1C
     - 12
   * - 10
     - 8'h38
     - 8

Predictor
---------

Each bank's predictor has 64 sets of 8 entries. An entry holds a valid bit, a 13-bit partial tag and a 3-bit average
count, and each set has 7 pseudo-LRU bits. The set index and the partial tag are folded from the 27-bit line tag t.

* index = t[5:0] ^ t[11:6] ^ t[17:12] ^ t[23:18] ^ {3'b000, t[26:24]}
* partial tag = t[12:0] ^ t[25:13] ^ {12'b0, t[26]}

A *lookup* is made for a miss that reaches prediction. It returns the average count of the valid entry whose partial
tag matches in the indexed set, or ``DEFAULT_COUNT`` when none matches. If several valid entries matched, the lowest
way would win, although the update rule never creates two. A lookup changes nothing.

An *update* is made when a ``SHARED``, ``EXCLUSIVE`` or ``MODIFIED`` line is evicted by an allocation, or when a
``FLUSH`` hits, pending lines included, and only while ``CTRL.PREDICTOR_UPDATE`` is set. With the line's tag t,
average count a and current count c, the update looks up t. On a match the entry's average becomes (a + c + (c > a))
>> 1. Otherwise the set's replacement entry is written valid with the partial tag of t and average c. The replacement
entry is the lowest invalid entry if there is one, else the pseudo-LRU entry. Either way the pseudo-LRU bits are
touched for the entry.

The pseudo-LRU bits b0 to b6 form a tree. b0 points to ways 0 to 3 when 0 and ways 4 to 7 when 1. b1 chooses within
ways 0 to 3 and b2 within ways 4 to 7 (0 for the lower pair). b3, b4, b5 and b6 choose within the pairs 0-1, 2-3, 4-5
and 6-7 (0 for the lower way). The pseudo-LRU entry is found by following the bits from b0. Touching way w sets the
bits on its path to point away from it, so b0 becomes 1 for w < 4, and so on down the path. Reset clears all valid
and pseudo-LRU bits.

Each lookup and update sees all earlier updates of its bank, in the order in which the bank selected the requests. A
miss's lookup comes before the update for its own victim, and does not see it.

Worked example
--------------

Bank 0 receives a ``READ`` with ``req_txn`` 12'h005, ``req_src`` 8'h3A and ``req_addr`` 36'h3_5A7C_1E0C. The set
index is 9'h00C (bank 0, set 6 within the bank) and the tag is 27'h1AD3E0F. It is the bank's eighth miss since reset,
so the LFSR holds 8'h8E and the start position is 14. The set holds no matching tag and no invalid way.

.. list-table::
   :header-rows: 1
   :widths: 12 22 12 12 12

   * - Way
     - State
     - cur
     - avg
     - Key
   * - 0
     - ``MODIFIED``
     - 2
     - 3
     - 2
   * - 1
     - ``SHARED``
     - 0
     - 1
     - 2
   * - 2
     - ``EXCLUSIVE``
     - 3
     - 2
     - 1
   * - 3
     - ``FILL_PENDING``
     -
     -
     - none
   * - 4
     - ``SHARED``
     - 1
     - 4
     - 4
   * - 5
     - ``SHARED``
     - 4
     - 4
     - 1
   * - 6
     - ``MODIFIED``
     - 0
     - 2
     - 3
   * - 7
     - ``EXCLUSIVE``
     - 1
     - 1
     - 1
   * - 8
     - ``SHARED``
     - 0
     - 5
     - 6
   * - 9
     - ``SHARED``
     - 2
     - 2
     - 1
   * - 10
     - ``EXCLUSIVE``
     - 7
     - 7
     - 1
   * - 11
     - ``SHARED``
     - 1
     - 3
     - 3
   * - 12
     - ``MODIFIED``
     - 0
     - 1
     - 2
   * - 13
     - ``SHARED``
     - 3
     - 6
     - 4
   * - 14
     - ``EXCLUSIVE``
     - 2
     - 5
     - 4
   * - 15
     - ``SHARED``
     - 1
     - 2
     - 2

The least key is 1, held by ways 2, 5, 7, 9 and 10. Counting upward from 14 (ways 14, 15, 0, 1, 2) the first of them
is way 2, which holds tag 27'h0C1F3A5 in ``EXCLUSIVE``. The LFSR steps to 8'h1C.

The request tag folds to predictor index 14 (6'h0F ^ 6'h38 ^ 6'h13 ^ 6'h2B ^ 6'h01) and partial tag 13'h1366
(13'h1E0F ^ 13'h0D69). Suppose set 14 of bank 0's predictor has a valid entry with that partial tag and average 2.
Then p is 2, there is no bypass, and the block answers and commands as follows.

* Response: ``resp_txn`` 12'h005, ``resp_hit`` 0, ``resp_bypass`` 0, ``resp_way`` 2, ``resp_state`` ``EXCLUSIVE``,
  ``resp_tag`` 27'h0C1F3A5.
* Command: ``cmd_kind`` ``FILL``, ``cmd_set`` 9'h00C, ``cmd_way`` 2, ``cmd_src`` 8'h3A, ``cmd_writeback`` 0.
* Way 2 becomes tag 27'h1AD3E0F, ``FILL_PENDING``, cur 0, avg 2 (tag entry 32'hE1AD3E0F with both parity bits).
* ``LOOKUPS``, ``MISSES`` and ``EVICTIONS`` count one each.

The evicted line (tag 27'h0C1F3A5, a = 2, c = 3) updates the predictor at index 4 with partial tag 13'h15AA. If set 4
holds a valid entry with that partial tag, its average becomes (2 + 3 + 1) >> 1 = 3. If not, and ways 0 to 5 of set
4 are valid, way 6 is written valid with partial tag 13'h15AA and average 3, and touching way 6 sets b0 to 0, b2 to 0
and b6 to 1.

The rounding matters for a region that the predictor has learned to bypass. Its 32nd zero prediction in the bank is
inserted with average 0. Its key is then 1, and it goes early. If it is hit once before that, the update gives
(0 + 1 + 1) >> 1 = 1, and the region's next misses are allocated again.


Registers
=========

Registers are 32 bits wide at byte addresses, word aligned. ``reg_addr[1:0]`` is ignored and ``reg_addr[15:2]`` is
decoded in full. Unmapped addresses read 0, and writes to them and to ``ID`` are ignored. All registers are in the
core domain and are reset by ``rst_n`` alone.

.. list-table::
   :header-rows: 1
   :widths: 10 20 14 14 42

   * - Address
     - Name
     - Access
     - Reset
     - Contents
   * - 16'h0000
     - ``ID``
     - RO
     - 32'h4C4C_0100
     - block identifier
   * - 16'h0004
     - ``CTRL``
     - RW
     - 32'h0000_0007
     - enables, see below
   * - 16'h0008
     - ``DEFAULT_COUNT``
     - RW
     - 32'h0000_0001
     - bits [2:0], the prediction on a predictor miss; other bits read 0
   * - 16'h000C
     - ``STATUS``
     - RO, W1C
     - 32'h0000_0000
     - sticky error bits and ``INIT_DONE``, see below
   * - 16'h0010
     - ``LOOKUPS``
     - counter
     - 0
     - lookups of requests that are not error requests
   * - 16'h0014
     - ``HITS``
     - counter
     - 0
     - lookups that hit, of any opcode
   * - 16'h0018
     - ``MISSES``
     - counter
     - 0
     - lookups that missed, of any opcode, other than those answered with the tag-error response
   * - 16'h001C
     - ``BYPASSES``
     - counter
     - 0
     - misses bypassed after a zero prediction
   * - 16'h0020
     - ``FORCED_INSERTS``
     - counter
     - 0
     - zero predictions inserted anyway
   * - 16'h0024
     - ``PASS_ALL_PENDING``
     - counter
     - 0
     - misses passed through because every way was pending
   * - 16'h0028
     - ``FILLS``
     - counter
     - 0
     - fill dones applied
   * - 16'h002C
     - ``FILL_DROPS``
     - counter
     - 0
     - fill dones dropped at lookup
   * - 16'h0030
     - ``FILL_OVERFLOWS``
     - counter
     - 0
     - fill dones dropped at a full FIFO
   * - 16'h0034
     - ``REQ_ERRORS``
     - counter
     - 0
     - error requests
   * - 16'h0038
     - ``TAG_PARITY_ERRORS``
     - counter
     - 0
     - lookups that read one or more parity-failed ways
   * - 16'h003C
     - ``EVICTIONS``
     - counter
     - 0
     - ``SHARED``, ``EXCLUSIVE`` or ``MODIFIED`` lines evicted by an allocation (flushes not counted)

.. list-table:: CTRL (other bits read 0)
   :header-rows: 1
   :widths: 10 30 60

   * - Bit
     - Field
     - Effect when 1
   * - 0
     - ``BYPASS_ENABLE``
     - a zero prediction bypasses the slice
   * - 1
     - ``PREDICTOR_UPDATE``
     - evictions and flushes update the predictor
   * - 2
     - ``COUNT_ENABLE``
     - the event counters count
   * - 3
     - ``PARITY_INJECT``
     - the entry that an operation changes (allocation, applied fill done, ``WRITEBACK`` or ``FLUSH`` hit) is
       stored with bit 30 inverted, which makes a parity-failed way for test

.. list-table:: STATUS (other bits read 0)
   :header-rows: 1
   :widths: 10 30 60

   * - Bit
     - Field
     - Meaning
   * - 0
     - ``FATAL``
     - an error request had bad ``req_txn`` parity
   * - 1
     - ``FILL_OVERFLOW``
     - a fill done found its FIFO full
   * - 2
     - ``TAG_PARITY``
     - a lookup counted in ``TAG_PARITY_ERRORS`` read a parity-failed way (fill dones do not set it)
   * - 3
     - ``INIT_DONE``
     - the initialization sweep has finished (read only)

``PARITY_INJECT`` does not change the other entries of a row, which are written back as read, and the initialization
sweep writes good parity whatever ``CTRL`` holds.

Bits 0 to 2 of ``STATUS`` are sticky. Each is set by its event, whatever ``COUNT_ENABLE`` holds, and stays set until
``rst_n`` or a write of ``STATUS`` with that bit 1. A counter is 32 bits wide, wraps, and counts only while
``CTRL.COUNT_ENABLE`` is 1. Writing a counter, with any data, clears it. Each kind of event happens at most once per
cycle, because the banks decide in alternate cycles.

Register port protocol
----------------------

The register port uses a four-phase handshake on ``reg_clk``. The master raises ``reg_req`` with ``reg_write``,
``reg_addr`` and ``reg_wdata`` stable, and keeps them so while ``reg_req`` is high. The block performs the access once
in the core domain and then raises ``reg_ack``, with ``reg_rdata`` stable while ``reg_ack`` is high. The master then
drops ``reg_req``, and the block drops ``reg_ack`` at the first rising edge of ``reg_clk`` at which ``reg_req`` is
low. The master raises ``reg_req`` again only after it has seen ``reg_ack`` low. The port can be used from the first
cycle after ``rst_n`` rises, during the initialization sweep too.

We number the ``reg_clk`` cycles of an access from the one in which ``reg_req`` rises, cycle 0. The port takes the
request at the rising edge that ends cycle 0. With the functional clocks (1.111 ns and 4.0 ns) the core performs the
access 3.3 to 4.4 ns later, and ``reg_ack`` rises 12 to 16 ns after the request was taken, at the end of cycle 3 or
cycle 4. These times fix the outcome of a reset during an access (see section Register access across a reset). A
master must still wait for ``reg_ack`` rather than count cycles.


Reset and initialization
========================

``rst_n`` resets the whole core domain of the slice. The mesh stop and the data sequencer reset with it and drop their
work in flight. ``rst_n`` must be held low for at least 8 cycles of ``clk``, which the register port needs (see
below), and ``reg_rst_n`` for at least three cycles of ``reg_clk``. A domain's clock must run during its reset. The
core domain's flops take the reset at the third rising edge of ``clk`` at which ``rst_n`` is low, and the internal
reset ends four edges after ``rst_n`` rises. The register port's side takes ``reg_rst_n`` at the third rising edge
of ``reg_clk`` likewise. Until a domain takes its reset its logic runs on. In the first two cycles of a reset a
port may therefore still make a transfer (see Ports during a reset) and a register access may still be performed, to be undone
at the third edge.

A core reset drops every request, fill done and response in flight, returns every register to its reset value and
clears the counters. After it ends, each bank writes all 256 rows of its tag and count arrays to zero (``INVALID``,
tag 0, good parity, counts 0), one row per cycle, and clears its predictor. This *initialization sweep* takes 256
cycles. When it ends, ``STATUS.INIT_DONE`` is set, fill dones are taken again, and the ``QUEUE_DEPTH`` initial credits
follow, one per cycle. Counting the first rising edge of ``clk`` at which ``rst_n`` is high as edge 0, the first
credit is launched at edge 260 (edge 256 in scan capture), and fill dones are taken from that edge.

With ``scan_mode`` at 1 and ``scan_en`` at 0 (scan capture), the reset synchronizers are bypassed. The core domain is
then in reset while ``rst_n`` is low, the register port's side while ``reg_rst_n`` is low, and the register port
runs on ``clk``. A core reset in this mode is followed by the same sweep and initial credits as in operation.

Register access across a reset
------------------------------

A ``reg_rst_n`` alone resets the register port's side in ``reg_clk`` and leaves the core domain and all registers
unchanged. An access that had already been passed to the core completes there exactly once and is not acknowledged.
The outcome depends on the cycle of the access in which ``reg_rst_n`` asserts.

.. list-table:: ``reg_rst_n`` during an access
   :header-rows: 1
   :widths: 20 80

   * - Cycle
     - Outcome
   * - 0
     - the request is not taken
   * - 1
     - performed once in the core, not acknowledged
   * - 2 and 3
     - performed once in the core, and acknowledged in the first two cycles of the reset or not at all
   * - 4 and 5
     - performed once and acknowledged, before the reset or in its first two cycles
   * - 6 and later
     - performed and acknowledged before the reset

The register master resets with ``reg_rst_n``. It drops its access and holds ``reg_req`` low while ``reg_rst_n`` is
low, and so does not see an acknowledge raised in the first two cycles of the reset. After ``reg_rst_n`` rises, the
port takes no ``reg_req`` before the sixth rising edge of ``reg_clk``, and takes one that is high then at that edge.
A ``reg_req`` that is high then is always a new access. A master that held ``reg_req`` through the reset would have
its access performed a second time.

A ``rst_n`` alone during an access resets the core side of the port, while the ``reg_clk`` side keeps the request. The
access is performed before the reset, after it, or both, and the acknowledge carries the read value of the last
performance. A write that is performed only before the reset is undone by it. The acknowledge path runs on
``reg_clk``, so ``reg_ack`` may still rise up to about 11 ns after ``rst_n`` asserts, for an access that the core
performed before it took the reset.

.. list-table:: ``rst_n`` during an access
   :header-rows: 1
   :widths: 20 80

   * - Cycle
     - Outcome
   * - 0, and 1 up to the second rising edge of ``clk`` after the request was taken
     - performed once, after the reset, and acknowledged with the value after the reset
   * - the rest of 1, and 2
     - performed before the reset and acknowledged with the value before it, or performed (again) after the reset and
       acknowledged with the value after it
   * - 3 and 4
     - performed before the reset and acknowledged with the value before it
   * - 5 and later
     - acknowledged before the reset

The rows follow from the times in section Register port protocol. The core performs the access at the fourth rising
edge of ``clk`` after the request was taken, and it takes ``rst_n`` at the third rising edge of ``clk`` at which the
pin is low. A ``rst_n`` that asserts after the second ``clk`` edge after the request was taken (1.1 to 2.2 ns into
cycle 1 with the functional clocks, depending on phase) can therefore meet an access that the core has already
performed. An access started while ``rst_n`` is low waits and completes after ``rst_n`` rises.

With both resets, an access in flight is lost and not acknowledged. A new access can start once ``reg_rst_n`` is high,
and if ``rst_n`` is still low it completes after ``rst_n`` rises.

Ports during a reset
--------------------

No port accepts a transfer while the logic behind it is in reset. The table holds from the third rising edge of the
domain's clock after the reset pin falls, when the domain takes its reset. In the two cycles before that the ports
behave as in operation.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Port
     - While ``rst_n`` is low and during the sweep
     - While ``reg_rst_n`` is low
   * - ``req_credit``
     - 0
     - unaffected
   * - ``req_valid``
     - must be 0, since the mesh stop holds no credit
     - unaffected
   * - ``resp_valid``
     - 0, and ``resp_ready`` is ignored
     - unaffected
   * - ``cmd_valid``
     - 0
     - unaffected
   * - ``fill_valid``
     - ignored, the fill done is neither queued nor counted
     - unaffected
   * - ``reg_req``
     - held pending until the core leaves reset (the sweep does not hold it)
     - not taken
   * - ``reg_ack``
     - while ``rst_n`` is low, raised only for an access that the core performed before it took the reset, and an
       acknowledge already high falls when ``reg_req`` falls
     - 0
   * - ``reg_rdata``
     - meaningful only while ``reg_ack`` is high
     - 0


Errors
======

.. list-table::
   :header-rows: 1
   :widths: 28 44 16 12

   * - Condition
     - Effect
     - Counted in
     - STATUS
   * - Parity error in group 1, 2 or 3, or an unused opcode
     - error request, answered against ``resp_txn``
     - ``REQ_ERRORS``
     -
   * - Parity error in group 0 (``req_txn``), with or without other errors
     - error request with the fatal mark ``resp_hit`` = 1
     - ``REQ_ERRORS``
     - ``FATAL``
   * - Lookup reads one or more parity-failed ways
     - those ways never match, and a request that matches no good way gets the tag-error response
     - ``TAG_PARITY_ERRORS``
     - ``TAG_PARITY``
   * - Fill done finds its bank's FIFO full
     - fill done dropped
     - ``FILL_OVERFLOWS``
     - ``FILL_OVERFLOW``
   * - Fill done names a way that is not pending or is parity-failed, or a state other than S, E or M
     - fill done dropped at lookup
     - ``FILL_DROPS``
     -
   * - Request without a credit
     - undefined
     -
     -

An error request is queued like any other, in the bank given by ``req_addr[0]`` as received. It returns its credit
when selected and takes a lookup slot. It reads and writes no array, steps neither the LFSR nor the insert counter,
sends no command, and is not counted in ``LOOKUPS``. Its response has ``resp_state`` ``ERROR``, ``resp_way`` 0,
``resp_tag`` 0, ``resp_bypass`` 0, the received ``resp_txn``, and ``resp_hit`` 0. When ``req_parity[0]`` fails the
transaction ID itself is in doubt, so ``resp_hit`` is 1 as a fatal mark and ``STATUS.FATAL`` is set. The mesh stop
treats that answer as a link error that needs ``rst_n``. Fill dones and error requests are not counted in
``TAG_PARITY_ERRORS``.

A stored tag entry with bad parity can no longer be trusted with its tag or its state, and it may hold the only record
of a modified line. Such a way is therefore never matched, chosen as a victim or filled. A request that hits a good
way of the set proceeds as usual. Any other request to the set (``READ``, ``WRITEBACK`` or ``FLUSH``) gets the
*tag-error response*, which looks like the answer to an error request (``resp_state`` ``ERROR``, ``resp_way`` 0,
``resp_tag`` 0, ``resp_bypass`` 0, ``resp_hit`` 0, the request's ``resp_txn``). It sends no command, writes no array,
steps neither the LFSR nor the insert counter and leaves the predictor alone. It is counted in ``LOOKUPS`` and
``TAG_PARITY_ERRORS``. The mesh stop writes the data of a ``WRITEBACK`` so answered to memory itself, as for a
``PASS``. The failed way is cleared only by the initialization sweep after ``rst_n``.

A rate of fill dones above the limit of the fill-done channel can overflow a FIFO and leave a
way ``FILL_PENDING`` until the next ``rst_n``.


Where requests meet
===================

Requests and fill dones that share a set, a way, a FIFO or a register are resolved as follows.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - Two requests to one set, selected back to back by their bank
     - The second sees the first's change, although it reads the arrays before the first writes them back. Two
       ``READ`` misses to one line give a ``FILL`` for the first and, for the second, a hit under fill on the same way
       (``READ``, state ``FILL_PENDING``). Two misses to different tags give different victims, since the first
       victim is already ``FILL_PENDING``, and the LFSR steps twice.
   * - Requests to one set at any distance
     - Each lookup sees every earlier change, and responses and commands leave in acceptance order.
   * - Requests to different banks
     - Independent. The order of their responses is free.
   * - A fill done and a queued request of one set
     - The order is that of selection, and at each select slot a waiting fill done goes before every request. A fill
       done sampled at edge F can be selected from edge F + 2 and a request accepted at edge A from edge A + 2. With
       F ≤ A the fill done is applied first. With F > A the request goes first only if its bank selects it before
       F + 2, and a ``READ`` that goes first hits under fill.
   * - A fill done and a request of one set already selected
     - The request goes first.
   * - A fill done and a ``WRITEBACK`` hit on the same ``FILL_PENDING`` way
     - If the ``WRITEBACK`` goes first it gets ``WRITE`` and the fill done makes the line ``MODIFIED``. If it goes
       second it finds the filled line and makes it ``PENDING_MODIFIED`` with a ``FILL``.
   * - A fill done and a ``FLUSH`` of the same ``FILL_PENDING`` way
     - If the ``FLUSH`` goes first the way becomes ``PENDING_FLUSHED`` and the fill done empties it. If it goes second
       it removes the filled line. Either way the line is gone once both are done.
   * - Two fill dones to one bank
     - Applied in arrival order, one per select slot. They cannot arrive in the same cycle. If both name the same
       way, the first applies and the second is dropped and counted in ``FILL_DROPS``.
   * - A fill done that arrives at a full FIFO at the edge at which its bank takes one out
     - Dropped and counted in ``FILL_OVERFLOWS``, because fullness is judged on the FIFO before the edge.
   * - Fill dones and a full response FIFO
     - Fill dones are selected regardless of ``resp_ready``.
   * - An update and a later lookup of the same predictor set
     - The lookup sees the update, even for the request right behind in the same bank. The two banks' predictors are
       separate.
   * - An error request among requests of its set
     - It takes its place in the order and changes nothing.
   * - An owed credit and a selected entry's credit in one cycle
     - Both are returned as separate pulses, the selected entry's first and the owed one in the next cycle without a
       selection.
   * - A write of ``CTRL`` or ``DEFAULT_COUNT`` during traffic
     - The write takes effect at one core edge. Requests accepted after ``reg_ack`` rises for the write see the new
       value, and those whose responses were launched before ``reg_req`` rose saw the old one. A request in between
       may see either.
   * - A counter write and an event in the same cycle
     - The counter is cleared and the event counted, so it reads 1 afterwards and no event is lost.
   * - A ``STATUS`` bit set and cleared in the same cycle
     - The bit stays set.
   * - A register read during traffic
     - Returns the value at the core edge at which the access is performed.
   * - A register access across ``rst_n`` or ``reg_rst_n``
     - As given in section Register access across a reset.
