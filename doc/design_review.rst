=============
Design review
=============

Before design work the plan was checked against the requirements alone, by working concrete cases through it and
recomputing its budgets. Rows R1 to R10 are those findings. Rows R11 to R13 were found later, in verification and
implementation, and rows R14 to R19 in a second reading of the plan against the requirements. Rows R20 to R30 come
from a reading of the grid, the shift-mode clock tap and the hold margins that replaced the first grid and the first
shift repair, rows R31 to R33 from the misses of run ``r1``, row R34 from a reading of the row clock routing rule
before run ``r3``, rows R35 and R38 from the hold ECO's reroute, and row R39 from run ``r4``. Rows R36 and R37 stood
open, without a number, until runs covered them. An open row has no fix that a run has shown yet. Each row has the
case that fails, its severity, the change now in the plan and the interface, and the bench run (by its plusargs) or
flow run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 31 9 31 24

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - The mesh stop holds ``resp_ready`` low, which valid/ready allows for any time. Select stopped for response
       space, and fill dones were taken only at select. At one fill done every two cycles to bank 0 its four-entry
       FIFO then overflowed about 12 cycles later, and the lost fill done left a way ``FILL_PENDING`` for good.
     - serious
     - The response-space stop holds back requests only. A fill done makes no response and no command, and always
       takes its bank's slot.
     - bench run ``+test=backpressure`` (``resp_ready`` low for 1,000 cycles with fill dones at the full rate, no
       overflow, every fill applied)
   * - R2
     - A miss sends a fill for set 6, way 3, and ``rst_n`` pulses. The sweep invalidates set 6 and a new miss takes
       way 3 again. The old fill done then completes the new line with the old line's state.
     - serious
     - ``rst_n`` resets the slice's whole core domain, so the mesh stop and the sequencer drop their work in flight.
       ``fill_valid`` is ignored until the sweep ends, and a fill done for a way that is not ``FILL_PENDING`` is
       dropped and counted, not written.
     - bench runs ``+test=core_reset`` (reset in mid-traffic with fills outstanding, fill dones during the reset and
       the sweep ignored) and ``+test=errors`` (fill done to a way that is not pending)
   * - R3
     - Queue entry 5 is valid and its clock gate opens only on a write. ``rst_n`` asserts with the gate shut, and
       after the sweep the stale entry is selected, answers a transaction that was never sent and returns an extra
       credit.
     - serious
     - The enable of every clock gate includes the synchronous reset.
     - bench run ``+test=core_reset`` (no response or credit after the reset that the bench did not cause) and the
       four-state reset simulation ``make reset-xcheck``, which CI runs
   * - R4
     - With channels of 24 um (compare) and 14 um (count) the band was 242.4 um wide, while about 5,100 um² of cells
       give a 52%, 3:2 core of 240 x 160 um. The 84 um macros also did not fit a south half of 80 um.
     - serious
     - Channels of 20 and 10 um, a band of 226.44 um along an 84 um south strip, side pins above the macros, and the
       rule that the arrangement is redesigned, not the utilization, if the band does not fit.
     - the floorplan check in CI on run ``base`` (61 of 61 items, core 243.1 x 161.7 um, 52.1% at the floorplan,
       8.33 um left at each end of the band)
   * - R5
     - The unit table added to about 36,000 cells while the plan expected a total near 50,000, so the depth rule
       would always have picked 24, the depth already named as a timing hazard.
     - serious, fixed in part
     - The estimate was corrected to 38,000 cells at depth 16, and the rule that sets ``QUEUE_DEPTH`` nearest 50,000
       stood, because the requirements make the queue depth the sizing parameter. The first synthesis gave 32,912
       cells at depth 16 and 34,732 at 24, so ``QUEUE_DEPTH`` is 24 and the planned size is corrected to about
       35,000 cells, with nothing added.
     - runs ``d16`` and ``base`` (first synthesis, commit 8cd216a), and placed timing of run ``base`` at depth 24
       (+63.6 ps)
   * - R6
     - A region predicted zero has its 32nd line inserted with average 0. The line is hit once and evicted, and the
       floored mean (0 + 1) / 2 writes 0 again. A region reused once per residency therefore stays bypassed.
     - serious
     - The mean is rounded toward the current count, (a + c + (c > a)) >> 1, in the RTL and the reference model.
     - bench run ``+test=predictor`` (the region relearns to 1 and stops bypassing)
   * - R7
     - ``reg_rst_n`` asserts just after a write has passed to the core. A synchronous reset cleared the address and
       data while the core sampled them, so part of the value could land in another register, or the write completed
       without an acknowledge and the master repeated it.
     - serious
     - The crossing's holding flops have no reset. An access already passed to the core completes there exactly once
       and is not acknowledged, and the port takes no new access until the core side is idle.
     - bench run ``+test=reg_reset`` (``reg_rst_n`` at each ``reg_clk`` cycle of a write and of a read, at several
       ``clk`` phases, then an access in the first cycle after the reset)
   * - R8
     - A bit of ``req_txn`` flips, so transaction 12'h005 arrives as 12'h004 with bad parity. An error answer with
       ``resp_txn`` 12'h004 retires the real 12'h004 early, and 12'h005 never gets a response.
     - serious
     - Parity groups follow the fields, with ``req_parity[0]`` over ``req_txn`` alone. An error there cannot be
       attributed, so the answer sets ``resp_hit`` as a fatal mark and ``STATUS.FATAL``, and the mesh stop treats it
       as a link error that needs ``rst_n``. Errors in the other groups are answered against ``resp_txn``.
     - bench run ``+test=errors`` (each covered bit flipped in turn with other transactions outstanding)
   * - R9
     - At depth 8, eight fill dones to bank 0 hold bank 0's requests in the queue until every credit is taken, so bank
       1's slots go idle and eight fills cost twelve slots.
     - minor
     - The throughput with fills is stated for fills spread over both banks.
     - bench run ``+test=workload`` at depth 24 (its fill phase spreads fills over both banks). It has not been run
       at depth 8.
   * - R10
     - The sweep wrote every predictor entry with the same partial tag, so a region that folds to it matched all eight
       ways, and updates and lookups could pick different copies.
     - minor
     - Each predictor entry has a valid bit in flops beside the pseudo-LRU bits, cleared by reset, and only valid
       entries match.
     - bench run ``+test=predictor`` (a region that folds to the swept partial tag, looked up just after reset, misses
       in the predictor)
   * - R11
     - After a reset the mesh stop sends a request with its first credit, and the bank selects it while initial
       credits are still being returned. The selected entry's credit and an owed initial credit fell due in one
       cycle and went out as one pulse, so the mesh stop stayed a credit short for good.
     - serious
     - ``req_queue`` counts the owed credits and sends one a cycle. A selected entry's credit goes out in the cycle
       after the selection and the owed one waits, so two credits never share a pulse.
     - bench run ``+test=core_reset``, which found it (a request in the first cycle after the first credit), and the
       credit count that every run checks
   * - R12
     - ``rst_n`` is held low for 3 ``clk`` cycles just after the core performed a register write. The core leaves
       reset while the ``reg_clk`` side's request level is still high, sees it again and performs the write a second
       time, after the reset, although it was acknowledged before it. The register then holds the written value where
       the reset value is due.
     - serious
     - ``rst_n`` must be held low for at least 8 ``clk`` cycles, so that the request level of an acknowledged access has
       fallen before the core's synchronizer leaves reset. *llc_tag interface* gives the outcome for each
       ``reg_clk`` cycle of an access.
     - bench run ``+test=reg_reset`` (accesses across ``rst_n``). It still holds ``rst_n`` low for 3 cycles there and
       accepts either outcome after the first cycles, so the outcome by cycle is not checked yet.
   * - R13
     - The plan resolved the predictor update one operation ahead in the later lookup's decide stage. Update match,
       forward select, predicted count, zero test and bypass choice then came ahead of the victim fields and the
       write data in the same cycle.
     - serious
     - The lookup's match stage settles that update a cycle early against its read data, and the predicted count
       then leaves a register through one mux. The update two operations ahead comes through the pending write register.
     - bench run ``+test=predictor`` (a lookup right behind an update of its entry), and placed timing of run
       ``base`` (+63.6 ps, worst path in a bank's forward select)
   * - R14
     - A ``READ`` miss makes way 5 ``FILL_PENDING``, and an upper cache writes the line back before the fill done. The
       write-back got ``PASS`` and the fill done then made the way clean with memory's older data. A later read
       hit then returned stale data. A ``FLUSH`` of the pending line did nothing, and the fill done revived the line.
     - serious
     - Two stored states: ``PENDING_MODIFIED`` (the write-back's data waits behind the fill, sent as the new command
       kind ``WRITE``) and ``PENDING_FLUSHED``. Fill done makes them ``MODIFIED`` and ``INVALID``, neither is a
       victim, and a flushed line does not match. The message model then found that the ``FILL`` of a ``WRITEBACK``
       also left dirty data behind ``FILL_PENDING``, so a ``FLUSH`` before its fill done lost it. Every
       ``WRITEBACK`` now leaves its way ``PENDING_MODIFIED``.
     - bench run ``+test=pending``, which fails on the earlier RTL (write-back under fill answered ``PASS``), and the
       message model with line data (variants ``messages_writeback_passes`` and
       ``messages_writeback_fill_pending`` stop on the two losses)
   * - R15
     - A ``READ`` evicts modified line A with a write-back, and a read of A two cycles later misses. Its memory read
       could overtake the write-back, still being read out of the array, and fetch the old A.
     - serious
     - The slice keeps no record of the write-back, so the ordering is the mesh stop's duty. The mesh stop holds a
       memory read of a line until every earlier write-back of that line is ordered ahead of it (*llc_tag integration
       notes*).
     - message model, with a broken variant without the rule
   * - R16
     - A modified line's stored tag loses a bit. The way counted as invalid, was allocated over without a write-back,
       and the modified data was lost, with only a counter to show it.
     - serious
     - A parity-failed way does not match, is not chosen as a victim and takes no fill done. A request that hits no good way
       of such a set gets the tag-error response, sends no command and changes nothing, and ``STATUS.TAG_PARITY`` is
       set. The initialization sweep clears the way.
     - bench run ``+test=errors`` (the parity-failed set), which fails on the earlier RTL (the failed way allocated)
   * - R17
     - The ``shift`` mode held ``scan_en`` at 1. No capture path was then timed in any mode, among them the crossings
       between the core and the register port, which run on ``clk`` in scan test.
     - serious
     - ``shift`` holds only ``scan_mode``. The flow repairs hold in that mode in a separate OpenROAD run after the clock
       tree.
     - sign-off's slack check in ``shift``, and the flow's shift-mode report after the tree
   * - R18
     - ``reg_rst_n`` falls just before the edge that takes a register write. The synchronizer's output fell at once
       and fed synchronous resets, untimed, so some flops of the port could take the reset at that edge and some one
       edge later, and the core could see a request with mixed fields.
     - serious
     - Two flops behind each reset synchronizer make the assertion synchronous. Resets act at the third edge, and
       ``reg_rst_n`` must last three ``reg_clk`` cycles.
     - bench runs ``+test=core_reset`` and ``+test=reg_reset`` (reset timing at the ports, a write cut off 50 ps
       before its edge), which fail on the earlier RTL. An assertion that the internal resets change only at a
       clock edge, spliced into the bench outside sign-off, failed on the earlier RTL and passed on this one. It is
       not kept, since the bench may not name signals inside the design.
   * - R19
     - A register master that was not reset kept ``reg_req`` high through ``reg_rst_n``. The port could not tell the
       old access from a new one, and the write ran twice.
     - moderate
     - The register master resets with ``reg_rst_n`` and holds ``reg_req`` low while it is low, so a high
       ``reg_req`` after the release is always a new access.
     - bench run ``+test=reg_reset`` (a master that resets with the port, a new access right after the release
       performed only once)
   * - R20
     - A 16 um pad on the VDD feed point at (25, 50) um covers the VSS straps at x = 21.6, 27.0 and 32.4 um, since M7
       straps now repeat every 5.4 um. A pad drawn in M7 there would short the rails.
     - serious
     - The pads lie above M7, outside the seven metal layers, and land on the straps of their own net only. No M7
       shape could be a pad, since the kit allows M7 no wider than 0.64 um. The plan and the integration notes say
       so.
     - sign-off's ``grid`` and ``ir`` checks, which feed each rail at its feed pins (run ``c1``: VSS
       within the limit, VDD open on one row between the tag band and the predictors; run ``r1``, with no row in
       that strip: both pass, VDD 1.91% and VSS 2.03%)
   * - R21
     - The integration notes still gave the first grid's feed points, VSS at (50, 50) um among them, where the block
       now has no VSS pin.
     - moderate
     - The notes give the checkerboard: VDD at (25 + 50i, 50j) um and VSS at (50i, 25 + 50j) um.
     - the layout check's count of feed pins on the final database
   * - R22
     - The plan said the tester pulses no reset while ``clk`` runs in scan mode, but the interface specifies a core
       reset in scan capture, and the bench drives one.
     - moderate
     - Both resets are held high while the chains shift, and either may be pulsed in capture, where it acts through
       the bypassed synchronizers. ``shift`` times the pins as inputs.
     - bench run ``+test=core_reset`` (a reset in capture) and sign-off's slack check in ``shift``
   * - R23
     - Run ``base`` at 6afbb2b missed removal at the register port's reset synchronizer by 37.3 ps with the branch
       about 30 ps late. Balancing the branch's mean leaves about -7 ps, since the check also depends on the arrival
       at that flop.
     - moderate
     - The hold ECO adds delay on the port's reset path where a removal miss remains after the tap is balanced.
     - sign-off's slack check (removal in ``shift``), met in run ``c1`` without the ECO's repair, missed in run
       ``r1`` by 6.7 ps at FF, where the ECO did not finish
   * - R24
     - When the first tap falls back to the net of the ``clk`` port itself, which happens for a late branch, the trial
       filter in ``flow/shift_repair.tcl`` found no driver arrival and stopped with a Tcl error, before any hold
       repair.
     - serious
     - A net driven by a port counts as arriving at 0.
     - the shift repair's log of each run (FLW-0951 and FLW-0952)
   * - R25
     - A 10 ps hold margin in ``shift`` reached every core path too, about 831 endpoints, and the shift repair
       cannot see ``func`` setup, so its buffers could take a 1.111 ns path negative unseen until global routing.
     - moderate
     - The shift repair keeps the 5 ps margin of ``func`` after the tree, so that only paths to and from the mux branch
       take buffers, and the routed layout's misses in ``shift`` go to the hold ECO.
     - the flow's setup report after global routing and sign-off's slack check
   * - R26
     - The hold ECO legalized its buffers without the predictor's row padding, so they could fill the room that the
       padding keeps beside the row flops, whose scan inputs are among the hold misses.
     - moderate
     - The ECO sources ``flow/row_padding.tcl`` before it legalizes, as the other stages do.
     - the ECO's router log
   * - R27
     - The padding script and the scan reorder both used message IDs FLW-0960 and FLW-0961, in one OpenROAD run.
     - minor
     - The padding messages are FLW-0966 and FLW-0967.
     - the clock tree stage's log
   * - R28
     - The plan gave the dense M5 over the predictors as 22% of M5, counting metal. Counted as tracks with the
       minimum spacing, like the other layers, it blocks 8 of 22.5 tracks, 36%.
     - minor
     - The plan gives 36%. The 30% limit applies to M6 and M7, and over the predictors M5 carries no signal pins.
     - the layout check
   * - R29
     - The compare channels' tag buses share M5 to M7 with the straps (a known risk in the statement of work). With M7 straps every
       5.4 um the free M7 tracks of a 20 um channel fall from about 275 to 238, and over a tag macro from 455 to 395.
     - moderate
     - The global-routing report must show no overflow before detailed routing starts, and the channels are read
       in its congestion report.
     - run ``c1``: no overflow on any layer, M7 at 4.3% of its capacity with the new straps
   * - R30
     - The plan counted the whole 2.5% for the block, but the drops of the block and the chip add.
     - moderate
     - The limit is the block's from its feed pins, and the integration notes give the block's measured drop so
       that the chip can budget its grid against it.
     - sign-off's ``ir`` check and *llc_tag integration notes*
   * - R31
     - The shift repair read the SDC before the parasitics, so the core's mean clock arrival, from which the register
       port's inputs are timed in ``shift``, was measured on a netlist without wires. On run ``r1``'s clocked
       database it saw +5.0 ps at FF on ``reg_wdata[1]`` into ``u_reg_port.hold_wdata[1]`` where sign-off's order
       gives -13.3 ps, and the routed layout missed by 17.2 ps.
     - serious
     - The shift repair and the repair after the tree read the parasitics first, as sign-off does, and the
       register port's inputs keep 11 ps more in the shift repair (*llc_tag implementation plan*, section Clock
       gating and test).
     - sign-off's slack check in ``shift`` on run ``r2``
   * - R32
     - The tree builder hung six flops of bank 0's gated decide clock on a buffer about 60 um away in run ``r1``,
       with 85 ps of clock slew at TT against 60 ps.
     - moderate
     - Registers more than 25 um from their clock driver get a leaf buffer after the tree (26 buffers for 85
       registers on run ``r2``).
     - sign-off's ``clocks`` check on run ``r2``
   * - R33
     - After a stop on DRT-1231, the hold ECO routed again in the same session, which kept the stopped router's
       partial work: on run ``r1`` the second try began with 456 violations and reached 914 within its first pass.
     - moderate
     - Routing runs on an unrouted checkpoint, and each stop on DRT-1231 is followed by a routing session of its own
       from it. The reroute still covers the whole block, so the ECO first swaps LVT cells on hold misses to RVT
       and needs no buffers where that suffices.
     - the ECO's test on run ``r1``'s database (``runs/full_run_r2.rst``)
   * - R34
     - The first text for routing the predictor's row clock nets with the default rule said that these nets end on
       the row flops' clock pins. On run ``r2``'s clocked database none of the 256 nets with the root rule touches a
       flop: each gate output drives one BUFx24, whose net drives two more, and the flops hang on leaf nets without
       the rule. The lengths it gave were pin-box half-perimeters, and the run they came from was not named.
     - minor
     - The plan and the script comment say what was seen (27 of 44 violations at iteration 5 of ``r2`` on these nets,
       which cross the row cluster) and what the lengths are. The reading found no requirement, limit or check that
       asks for double spacing on clock nets; the rule is spacing only, so current density is unchanged, and the
       regular expression catches the 256 nets with the rule and nothing outside the predictor's rows.
     - sign-off's ``clocks`` check and the router's iteration table on run ``r3``
   * - R35
     - The hold ECO's detailed route swept the whole block: on run ``r1``'s database, with 21 buffers, 1,228 and then
       1,144 violations, 23 and 26 minutes a pass at 4 threads, and no end. The same database routed again with two
       nets unrouted and nothing else changed gave 1,217 and 1,150; 1,149 of those name a clock net with the tree's
       rule of double spacing, which the router that laid the wires had not reported.
     - serious
     - The nets that keep their wires route without the rule in the ECO and get it back before the database is
       written (*llc_tag implementation plan*, section Timing budgets). A wire that the router lays again next to them meets
       the default spacing only, which sign-off's ``routing`` check holds them to.
     - the ECO stage with the RVT swaps off on run ``r3``'s database, flow variant ``eco_buf``
       (``runs/hold_eco_reroute.rst``)
   * - R36
     - The sequencer ports leave about 350 ps from flop to pin, and that time must also absorb the difference between
       the clock's arrival at the east-edge registers and its mean arrival, which is unknown before the clock tree
       exists.
     - serious
     - The sequencer registers are placed at the east edge with strong drivers. After the tree of run ``base`` the east
       port registers lay within +17.5 ps (SS) and -6.0 ps (FF) of the mean arrival, against 55 ps allowed.
     - sign-off's ``clocks`` and ``slack`` checks on run ``rel11`` (release 1.1): the 180 port registers of ``clk``
       lie within 23.9 ps of the mean arrival at SS (55.6 ps allowed), and the sequencer outputs meet their budget
       with +113.4 ps at SS (``cmd_writeback``)
   * - R37
     - The VSS feed pads start 50 um from the die's corner, half a pitch after VDD's, so the west 45.6 um of the core
       has no VSS feed. With M6 straps of 0.288 um every 5.4 um, the plan's drop estimate for VSS is at least 23.5 mV
       against 17.5 mV at the assumed 60 mW.
     - serious
     - The VSS pads now start at the die's south-west corner, and pads that overhang the die edge count, so VSS has
       28 feed pins with a column on each side edge. The estimate is now at least 7.1 mV for VSS and 10.1 mV for VDD.
     - sign-off's drop analysis of run ``base`` at 6afbb2b at the workload's 77.5 mW: 25.3 mV (3.62%) on VDD and
       23.9 mV (3.42%) on VSS, over the 2.5% limit, worst at bank 0's predictor macros. The grid was redesigned
       from that (rows R20 and R28, *llc_tag implementation plan*, section Power grid). Run ``r1`` meets the limit
       with it (VSS 2.03%), and so does run ``rel11`` (release 1.1): VSS 2.02% (14.2 mV), VDD 1.92% (13.4 mV).
   * - R38
     - The hold ECO's first routing session stopped with DRT-1231 on a pin of a net that the ECO had not touched
       (``u_req_queue.entry[53]/D`` on the design of run ``r3``). The flow's router had cut that net's wire at the edge
       of one of its workers, on a gcell line that crosses the pin, and every access point of the pin lies beyond the
       line. The ECO's first pass visits every worker, and the one on the near side found the wire's end on the pin
       and no access point in its box.
     - moderate
     - Before routing, the ECO destroys the wires of every net with a wire point on one of its own pins and on a gcell
       line, and routes them again (56 nets on that database).
     - the ECO stage with the RVT swaps off on the design of run ``r3``, flow variant ``eco_buf``: one routing session,
       0 router violations (*Hold ECO: why its detailed route swept the whole block*, section Stops on DRT-1231 at
       untouched pins)
   * - R39
     - On run ``r4``'s routed database 23 ``SE`` pins of bank 0's predictor row clock gates read up to 349.5 ps of
       slew at SS against 320 ps. They hang on one 70-pin branch of the scan enable's buffer tree, which the flow's
       repair had passed at global routing, and the hold ECO looked at hold and setup only.
     - serious
     - The ECO counts pins over their slew limit after routing, and such a pin brings in its buffer repair, which
       gives the far pins of each such net a buffer of their own before the hold repair (*llc_tag implementation
       plan*, section Timing budgets, and ``mk/hold_eco.mk``). An SLVT driver alone reached only 331 ps.
     - run ``r4``'s second ECO pass: one buffer, 0 pins over at SS, sign-off's ``electrical`` check passes
       (``runs/full_run_r4.rst``)
