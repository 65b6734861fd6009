Model checking
==============

Two Murphi models check the block's protocol and its bank pipeline before the RTL is final.
``make model`` runs them with Rumur (Debian package ``rumur``) outside CI. The message model
(``model/messages.m``) has the mesh stop, the block and the data sequencer exchange requests,
credits, responses, commands and fill dones, one rule per clock edge, and any message that a
state does not expect stops the run. The bank pipeline model (``model/bank_pipeline.m``) runs
one bank edge by edge with its tag, state, count and predictor tables, the read and write slots
and every forward the pipeline has, and it checks each op at its write edge against the same
op applied alone to tables that have seen all earlier ops in select order.

The message model runs in two forms. Without line data a lookup's outcome is a free choice
between no change and a new fill-pending way, which is all that credits, order, fill ownership
and deadlock depend on. With line data (``LINE_DATA``) every request goes to one set with an
opcode and a tag, and a ``WRITEBACK`` carries a new version of its line. The lookup then
follows the opcode and fill-done tables of *llc_tag interface*, with the victim and the bypass
left free, and the sequencer and memory move the versions. The sequencer runs its commands in
order, ``PASS`` included. It reads a way out to the requester or to memory, fills a way from
memory or with written-back data, writes a pending way (``WRITE``) and, for a ``PASS``, moves
data between the requester and memory. Memory applies write-backs from one queue in order but
serves a read at once from what it holds, so a read could overtake a queued write-back of the
same line. The mesh stop and the sequencer therefore hold a memory read of a line while a
write-back of that line from an earlier command is still queued.

For example, a ``MODIFIED`` line X in the only way of a set is evicted by a ``READ`` of Y. The
sequencer reads X out into the write queue and fetches Y. A ``READ`` of X that follows misses,
and its ``PASS`` or ``FILL`` reads memory only once the write-back of X has been applied, so
it gets the written-back version. The model checks that a ``READ`` never returns another line
or a version older than the newest ``WRITEBACK`` sent before it, whether it hits, fills or
passes, and that a way flushed while its fill was owed never becomes a line again when that
fill is done.

Both models follow the lookup and fill-done tables of *llc_tag interface*. Every
``WRITEBACK`` that writes the tag leaves its way ``PENDING_MODIFIED``, whether it hits a
``SHARED``, ``EXCLUSIVE`` or ``MODIFIED`` line and sends ``FILL``, hits a pending line and sends
``WRITE``, or misses and allocates with ``FILL``. A ``FLUSH`` of a pending way makes it
``PENDING_FLUSHED``, with a ``READ`` and ``cmd_writeback`` 1 when the way was
``PENDING_MODIFIED``, and the fill done then empties it. The bank model also has parity-failed
ways that do not match, are not victims and refuse fill dones, and a request that no good
way matches in a set with a parity-failed way gets the tag-error response.

No single size with every feature finishes within five minutes, so we run the bank model three
times and the message model with line data twice, each with a different size. ``model/check.sh``
stops a run after 300 s and fails it, and a run also fails when one of its cover points (two
requests to one set outstanding, a fill done waiting behind a full response FIFO, each forward
path taken, a memory read held behind a write-back of its line, a ``WRITEBACK``'s fill flushed
before its fill done, and so on) is not reached. ``make model`` first compiles the verifiers
four at a time with one thread each, then runs them one after another on four threads.


Results
-------

Each check is also seen to fail. A variant of the design that breaks one rule is run with the
same model, and the variant run passes only when it stops on the expected error. ``make model``
lets every run report and then fails if any of them failed. The figures below are from one
``make model`` run (``build/model/summary.txt`` and the run logs beside it), which took 8.3
minutes in all, 1.3 of them compiling. The machine was shared with other jobs, and its load
average over the run lay between 11 and 20 on 15 cores. The times vary with that load, but
the state counts of the design runs do not. A variant run stops at the first error that one of
its four threads finds. Its state count and its trace can therefore change from one run to the next.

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
     - 73 s
     - Line data, the lookup function (hit way and victim are free choices), response and
       command fields, the register port and ``reg_rst_n``, and the fatal mark (the reset
       that follows it is covered by the reset rule).
   * - ``messages_data_one_way``
     - As ``messages``, plus a ``READ`` returns the line it asked for and no older version than the
       newest ``WRITEBACK`` ahead of it, and a flushed pending way gets no line from its
       fill. ``MODIFIED`` lines are evicted by a ``READ`` of another tag and read again
       through ``FILL`` and ``PASS``, and a ``WRITEBACK``'s fill is flushed before its fill
       done.
     - Traffic to 1 set of 1 way, 2 tags, one ``WRITEBACK`` per tag, 2 credits, response FIFO
       of 2, 2 edges to the output registers, 1 command held by the sequencer, write queue
       of 2
     - 286,283 (1,595,336)
     - 33 s
     - ``rst_n`` (a core reset drops dirty lines by design), a second way.
   * - ``messages_data_two_ways``
     - As ``messages_data_one_way``. A flushed way waits for its fill done while its line is
       allocated again in the other way, and two versions of one line are in the write
       queue at once.
     - As ``messages_data_one_way`` with 2 ways, 1 tag and two ``WRITEBACK`` requests
     - 646,989 (3,685,135)
     - 95 s
     - ``rst_n``, evictions by another tag. With two ways and two tags a trial run
       (``messages_data_two_ways_two_tags``, outside ``make model``) had 12.1 million states
       and was still exploring when the 300 s limit stopped it.
   * - ``bank_tags``
     - Response, command, events and written row of every op equal the atomic reference,
       with read, write-back, flush, fill done (applied to each pending state, and dropped)
       and error requests. The N to N+1 forward of the changed way, and no forward from a
       write to another set.
     - 1 set plus writes to other sets, 3 ways, 4 tags, counts 0 to 1, predictor never updated
     - 3,566,112 (48,142,512)
     - 112 s
     - Predictor updates (every prediction is the default count), parity injection.
   * - ``bank_parity``
     - As ``bank_tags``, with parity injection on any write, so failed ways are read,
       forwarded and refused by fill dones, and misses in a set with one get the tag-error
       response.
     - As ``bank_tags`` with 2 ways
     - 721,968 (14,800,344)
     - 35 s
     - Predictor updates.
   * - ``bank_predictor``
     - As ``bank_tags``, plus the predictor and its flops equal the reference at every
       predictor write. The lookup forwards from the pending write and from the update one
       op ahead, and the update match forwards from the pending write. Zero predictions are
       bypassed and inserted by the insert counter.
     - 1 set, 2 ways, 3 tags, counts 0 to 1, predictor of 1 set and 2 ways
     - 5,805,537 (22,684,257)
     - 55 s
     - Parity injection, error requests, ``WRITEBACK`` (its miss reaches the predictor as a
       ``READ`` miss does), other sets, ``MODIFIED`` and bad fill states, the predictor index
       compare (one predictor set).

Both line-data runs also leave out the other bank (it has no traffic), parity, error requests
and the tag-error response (the bank model covers their rules, and the mesh stop's own memory
write of a ``WRITEBACK`` answered so is not modelled), ``EXCLUSIVE`` fills (they behave as
``SHARED``), counts and the predictor (a bypass is a free choice), and more than two versions
of a line.

All bank runs also leave out the other bank (its select slots are the odd edges), the request
queue and select order (any op or none is chosen at each select edge), the sweep and reset,
16 ways, full tags and the partial tag fold, three-bit counts (with one-bit counts the
predictor mean equals the current count), the five-bit insert counter (one bit here) and the
eight-bit LFSR (a two-bit one of period 3), ``EXCLUSIVE`` fills (they behave as ``SHARED``),
register writes in mid-traffic (``CTRL`` and ``DEFAULT_COUNT`` are fixed) and the event
counters (events are compared per op instead). Two tracked sets, and three ways with parity
injection, did not finish within five minutes. The other set is therefore reduced to writes of a
marker entry. The tags and counts of a ``PENDING_FLUSHED`` way are not compared, because no
later outcome depends on them.

In the same ``make model`` run each variant stopped on the counterexample given below.

.. list-table:: Variant runs
   :header-rows: 1
   :widths: 20 30 38 12

   * - Run
     - Variant
     - Stops on
     - States (time)
   * - ``messages_fill_held``
     - Fill dones wait for response FIFO space like requests
     - Fill-done FIFO overflow. With ``resp_ready`` low the response FIFO fills, select stops,
       and the second of two fill dones to one bank finds the FIFO full.
     - 12,053 (0 s)
   * - ``messages_stale_fill``
     - The sequencer keeps its fills over ``rst_n``
     - Stale fill done completes a new line. A miss sends a ``FILL``, ``rst_n`` pulses, a new
       miss takes the same way after the sweep, and the old fill done completes it.
     - 257,222 (9 s)
   * - ``messages_credit_merge``
     - Initial credit pulses and select pulses share one ``req_credit`` cycle
     - Credits conserved (invariant). A request sent with the first initial credit is selected
       while initial credits are owed, and its credit merges with one of them.
     - 14 (0 s)
   * - ``messages_ready_on_credit``
     - The mesh stop holds ``resp_ready`` low while it has no credit
     - Traffic drains (deadlock). With every credit spent and the response FIFO full, no
       response leaves and so no credit returns.
     - 28,566 (3 s)
   * - ``messages_read_not_held``
     - A memory read is not held behind queued write-backs of its line
     - Read returns older data. A ``WRITEBACK`` of X is passed to memory, and a ``READ`` of X
       right behind it, also passed, reads memory before the write-back is applied.
     - 14,744 (0 s)
   * - ``messages_writes_reorder``
     - Memory applies queued write-backs in any order
     - Read returns older data. Two ``WRITEBACK`` requests of X are passed to memory, land in
       reverse order, and a ``READ`` of X gets version 1 after version 2 was written.
     - 90,136 (2 s)
   * - ``messages_writeback_passes``
     - A ``WRITEBACK`` hit under fill gets ``PASS`` and changes nothing (an earlier rule)
     - Read returns older data. A ``READ`` miss fills X from memory with version 0, the
       ``WRITEBACK`` of X passes version 1 to memory, and a second ``READ`` hits under fill
       and reads version 0 from the way.
     - 85,836 (1 s)
   * - ``messages_writeback_fill_pending``
     - A ``WRITEBACK`` that sends a ``FILL`` leaves its way ``FILL_PENDING`` (an earlier rule)
     - Read returns older data. A ``WRITEBACK`` of X allocates the way, a ``FLUSH`` of X makes
       it ``PENDING_FLUSHED`` without a write-back, and a ``READ`` of X passes through and
       reads version 0 while version 1 goes into the way.
     - 58,807 (1 s)
   * - ``messages_flush_ignored``
     - A ``FLUSH`` hit on a pending line changes nothing (an earlier rule)
     - Flushed line never revived (invariant). A ``READ`` miss allocates X, a ``FLUSH`` of X
       leaves it pending, and the fill done makes X ``SHARED``.
     - 11,089 (0 s)
   * - ``messages_flush_invalidates``
     - A ``FLUSH`` hit on a pending line makes the way ``INVALID`` at once
     - One owner per fill-pending way (invariant). A ``WRITEBACK`` allocates X, and a
       ``FLUSH`` of X right behind makes the way ``INVALID`` while its ``FILL`` is still in the
       pipeline, so the way could be allocated again with a fill done owed.
     - 239 (0 s)
   * - ``bank_no_tag_forward``
     - No N to N+1 forward
     - Outcome differs from the reference. A ``READ`` right behind the ``WRITEBACK`` that
       allocated its line misses, where the reference hits under fill.
     - 2,787 (0 s)
   * - ``bank_forward_any_set``
     - The forward skips the set compare
     - Outcome differs from the reference. The marker entry written to another set replaces
       way 0 of the tracked set, so the ``READ`` right behind it sees a parity-failed way that
       the reference does not have.
     - 12,620 (0 s)
   * - ``bank_inject_row``
     - Parity injection applies to the whole written row
     - Outcome differs from the reference. A ``READ`` hit with injection also fails the other
       way of the row, and a ``READ`` of that way's line right behind it, which read the row
       before the write, still hits where the reference gives the tag-error response.
     - 69,083 (1 s)
   * - ``bank_no_pending_forward``
     - No forward from the predictor's pending write register
     - Outcome differs from the reference. A ``READ`` two ops behind a ``FLUSH`` of its line
       misses the ``FLUSH``'s predictor update, which is still in the pending write register.
     - 925 (0 s)
   * - ``bank_no_update_loop``
     - No forward from the update match stage one op ahead
     - Outcome differs from the reference. A ``READ`` right behind a ``FLUSH`` of its line
       does not see that ``FLUSH``'s predictor update.
     - 2,379 (0 s)


A written-back line lost to a FLUSH
-----------------------------------

The message model with line data found that a ``WRITEBACK`` which sent a ``FILL`` left its way
``FILL_PENDING``, although the data going into the way was dirty. A ``FLUSH`` before the fill
done then made the way ``PENDING_FLUSHED`` without a write-back, and the fill done emptied it.
In its counterexample a ``WRITEBACK`` of X allocates the only way, a ``FLUSH`` of X follows, and
a ``READ`` of X passes through and reads version 0 from memory while version 1 goes into the
way. *llc_tag interface* now has every ``WRITEBACK`` that writes the tag leave its way
``PENDING_MODIFIED``, so that ``FLUSH`` sends ``READ`` with ``cmd_writeback`` 1, which the
sequencer runs after the ``FILL``, and the data reaches memory. Variant
``messages_writeback_fill_pending`` keeps the earlier rule and must stop on the loss.

In the bench, run ``+test=victim`` flushes lines whose ``WRITEBACK`` has sent a ``FILL`` and
not yet had its fill done, and its scoreboard compares each command with the reference model,
which follows the new rule. We read that case but did not run the bench for this document.

What the models assume
----------------------

The models rely on these rules, which *llc_tag interface* and *llc_tag integration notes*
state:

* Credits return through a count of owed credits, loaded with the queue depth when the sweep
  ends and raised at every select, which sends one ``req_credit`` pulse a cycle while it is
  not zero.
* The mesh stop does not make ``resp_ready`` wait for a credit.
* The sequencer resets with ``rst_n`` and drops the fills it holds.
* The sequencer carries out the commands of a set in the order received, ``PASS`` included,
  and write-backs of one line reach memory in that order. ``messages_writes_reorder`` shows
  that the order of two write-backs of one line matters.
* A memory read of a line waits until every write-back of that line from an earlier command,
  in command order, is ahead of it at memory.
* Parity injection inverts the parity of the one entry an op changes. The other entries of the
  written row go back with the bits that were read.

Two more are choices of the models. The sequencer answers a fill from memory with
``fill_state`` ``SHARED`` and a fill with written-back data with ``MODIFIED``. The predictor's
valid and pseudo-LRU flops change at edge 8 with the macro write, whereas *llc_tag
implementation plan*, section Predictor pipeline, loads them at edge 7 with the pending write
register, so the bank model does not follow the plan in that one cycle.
