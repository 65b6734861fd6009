Model checking
==============

Two Murphi models check the block's protocol and its bank pipeline before the RTL is final.
``make model`` runs them with Rumur (Debian package ``rumur``) outside CI. The message model
(``model/messages.m``) has the mesh stop, the block and the data sequencer exchange requests,
credits, responses, commands and fill dones, one rule per clock edge, and any message that a
state does not expect stops the run. The bank pipeline model (``model/bank_pipeline.m``) runs
one bank edge by edge with its tag, state, count and predictor tables, the read and write slots
and every forward the pipeline has, and it checks each op at its write edge against the same
op applied on its own to tables that have seen every earlier op in select order. We run it
three times with different sizes, because no single size with every feature finishes within
five minutes. ``model/check.sh`` stops a run after 300 s and fails it, and a run also fails
when one of its cover points (two requests to one set outstanding, a fill done waiting behind
a full response FIFO, each forward path taken, and so on) is never reached.

Each check is also seen to fail. A variant of the design that breaks one rule is run with the
same model, and ``make model`` passes only when that run stops on the expected error. The
figures below are from one ``make model`` run (``build/model/summary.txt``), about 6.5 minutes
on four threads in all.

.. list-table:: Model runs
   :header-rows: 1
   :widths: 12 30 20 10 8 20

   * - Run
     - Checks
     - Size
     - States (rules fired)
     - Time
     - Leaves out
   * - ``messages``
     - Every fill-pending way has exactly one fill on its way back (command, held by the
       sequencer or queued), and a fill done changes only such a way. Responses per set come
       in acceptance order, one for each request. Credits are conserved. No request queue,
       response FIFO or fill-done FIFO overflows. From every state the traffic can drain,
       including with ``resp_ready`` held low while fill dones arrive at one every two cycles,
       and after one ``rst_n`` in mid-traffic with fills outstanding.
     - 2 banks of 1 set and 2 ways, 3 credits, response FIFO of 3, fill-done FIFO of 1 per
       bank, 4 edges from select to the output registers, sweep of 2 cycles
     - 422,730 (3,766,378)
     - 49 s
     - The lookup function (hit way and victim are free choices), response and command
       fields, the sequencer's data order, the register port and ``reg_rst_n``, and the
       fatal mark (the reset that follows it is covered by the reset rule).
   * - ``bank_tags``
     - Response, command, events and written row of every op equal the atomic reference,
       with read, write-back, flush, fill done (applied and dropped) and error requests. The
       N to N+1 forward of the changed way, and no forward from a write to another set.
     - 1 set plus writes to other sets, 3 ways, 4 tags, counts 0 to 1, predictor never updated
     - 1,270,680 (17,154,180)
     - 38 s
     - Predictor updates (every prediction is the default count), parity injection.
   * - ``bank_parity``
     - As ``bank_tags``, with parity injection on any write, so failed ways are read,
       forwarded, chosen as victims and refused by fill dones.
     - As ``bank_tags`` with 2 ways
     - 388,032 (7,954,656)
     - 19 s
     - Predictor updates.
   * - ``bank_predictor``
     - As ``bank_tags``, plus the predictor and its flops equal the reference at every
       predictor write. The lookup forwards from the pending write and from the update one
       op ahead, and the update match forwards from the pending write. Zero predictions are
       bypassed and inserted by the insert counter.
     - 1 set, 2 ways, 3 tags, counts 0 to 1, predictor of 1 set and 2 ways
     - 6,343,326 (34,323,399)
     - 88 s
     - Parity injection, error requests, other sets, MODIFIED and bad fill states, the
       predictor index compare (one predictor set).

All bank runs also leave out the other bank (its select slots are the odd edges), the request
queue and select order (any op or none is chosen at each select edge), the sweep and reset,
16 ways, full tags and the partial tag fold, three-bit counts (with one-bit counts the
predictor mean equals the current count), the five-bit insert counter (one bit here) and the
eight-bit LFSR (a two-bit one of period 3), EXCLUSIVE fills (they behave as SHARED), register
writes in mid-traffic (CTRL and DEFAULT_COUNT are fixed) and the event counters (events are
compared per op instead). Two tracked sets, and three ways with parity injection, did not
finish within five minutes, so the other set is reduced to writes of a marker entry.

The models rely on these decisions:

* Credits return through a count of owed credits, loaded with the queue depth when the sweep
  ends and raised at every select, which sends one ``req_credit`` pulse a cycle while it is
  not zero.
* The mesh stop never makes ``resp_ready`` wait for a credit.
* The sequencer resets with ``rst_n`` and drops the fills it holds.
* Parity injection inverts the parity of the one entry an op changes. The other entries of the
  written row go back with the bits that were read.
* The predictor's valid and pseudo-LRU flops change at edge 8 with the macro write.
* A parity-failed victim sends ``cmd_writeback`` = 0.

.. list-table:: Variant runs
   :header-rows: 1
   :widths: 25 45 30

   * - Run
     - Variant
     - Stops on
   * - ``messages_fill_held``
     - Fill dones wait for response FIFO space like requests
     - fill-done FIFO overflow
   * - ``messages_stale_fill``
     - The sequencer keeps its fills over ``rst_n``
     - stale fill done completes a new line
   * - ``messages_credit_merge``
     - Initial credit pulses and select pulses share one ``req_credit`` cycle
     - credits conserved (invariant)
   * - ``messages_ready_on_credit``
     - The mesh stop holds ``resp_ready`` low while it has no credit
     - traffic drains (deadlock)
   * - ``bank_no_tag_forward``
     - No N to N+1 forward
     - outcome differs from the reference
   * - ``bank_forward_any_set``
     - The forward skips the set compare
     - outcome differs from the reference
   * - ``bank_inject_row``
     - Parity injection applies to the whole written row
     - written row differs from the reference
   * - ``bank_no_pending_forward``
     - No forward from the predictor's pending write register
     - outcome differs, or the update match reads an entry not yet written
   * - ``bank_no_update_loop``
     - No forward from the update match stage one op ahead
     - outcome differs from the reference
