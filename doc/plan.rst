==============================
llc_tag implementation plan
==============================

``llc_tag`` is built as one flat level with the top module ``llc_tag``, in hand-written SystemVerilog, on ASAP7 with
M8 and M9 removed, at 900 MHz. The flow is OpenROAD-flow-scripts with our own floorplan, grid, clock, scan and repair
steps as Tcl hooks. The block has about 35,000 cells and ten macros. At that size a flat run takes one to two hours,
and the two banks are small enough that hardening a bank would add abstracts and budget splits without saving a run.

What the block does at its ports is specified in *llc_tag interface*. This plan specifies how it is built, and derives
its sizes and margins. The requirements are in the statement of work "Tenerife-LLC", and the replacement policy comes
from "An Effective Last-Level Cache Replacement and Bypass Policy Using Hit Count" (Journal of Knowledge Information
Technology and Systems, 2020), sections 3.1 to 3.4.


Geometry
========

The slice's 512 sets are split by the low bit of the set index into two banks of 256 sets. Each bank keeps its 16
tag entries per set in two ``fakeram7_256x256`` macros, one for ways 0 to 7 and one for ways 8 to 15. Way w of a tag
macro sits at row bits [32w +: 32]. The current and average counts of a set's 16 ways share one row of the bank's
``fakeram_256x128``, way w at bits [6w +: 6] with the current count in the low three bits. Bits [127:96] are written
0. Each bank's predictor uses two ``fakeregfile_64x64`` macros, ways 0 to 3 in one and 4 to 7 in the other, with
predictor way w at bits [16(w mod 4) +: 16], the partial tag in bits [12:0] and the average count in bits [15:13].
The predictor's valid and pseudo-LRU bits, 15 per set, stay in flops, since every update reads and writes them.


Units
=====

.. list-table::
   :header-rows: 1
   :widths: 24 56 20

   * - Unit
     - Work
     - Estimate (cells)
   * - ``req_ingress``, ``req_queue``
     - input register at the west edge, parity and opcode check, ``QUEUE_DEPTH`` entries with an age matrix, the
       oldest head of each bank, credits
     - 8,000 at depth 16
   * - ``tag_bank`` (two)
     - select, lookup register, way compare, tag parity, same-set forwarding, decide, write data, init sweep, LFSR
       and insert counter
     - 7,000 each
   * - ``victim_select`` (in each bank)
     - invalid-first keys, least-key select, tie break from the LFSR start position
     - 800 each
   * - ``hit_predictor`` (two)
     - lookup, update, forwarding, valid and pseudo-LRU flops (64 x 15)
     - 4,000 each
   * - ``fill_ingress``
     - fill input register at the east edge, a four-entry FIFO per bank
     - 600
   * - ``resp_egress``, ``cmd_egress``
     - response FIFO with its output register, command register
     - 2,500
   * - ``reg_port``, ``reg_block``
     - handshake crossing, control and status, default count, event counters
     - 3,500
   * - wrappers
     - ``sram_tag``, ``sram_count``, ``sram_pred``, ``clock_gate``, ``clock_mux``, ``sync_2ff``, ``reset_sync``
     -

The estimates add to about 38,000 cells at depth 16 before scan replacement. The first synthesis came out lower
(section Size).


Pipeline
========

Each bank owns the select slot at every other edge. Each bank has a slot flop that toggles every cycle, and reset
starts the two in opposite states. The banks therefore take turns. A bank reads its tag and count macros in the cycle after
its select slot and writes them back four edges after selection, which falls on the same parity again. Reads and
writes of one bank's single-port macros therefore do not collide, and set-interleaved traffic gets one lookup per cycle.
Edges count from acceptance.

.. list-table::
   :header-rows: 1
   :widths: 8 14 78

   * - Edge
     - Stage
     - Work
   * - 0
     - accept
     - ``req_*`` sampled into the input register at the west edge (``fill_*`` likewise at the east edge)
   * - 1
     - queue
     - parity and opcode checked, entry written, oldest head of each bank registered as a one-hot select (a fill
       done is written into its bank's FIFO)
   * - 2
     - select
     - in its slot the bank loads a waiting fill done, or else its oldest request if the response FIFO has room,
       into the lookup register
   * - 3
     - read
     - tag, count and predictor macros sample the set
   * - 4
     - compare
     - forward override of the previous operation's way, per way tag match, parity, state and key class, the least
       key class, predictor match and predicted count
   * - 5
     - decide
     - hit way or victim by the rotated tie-break, bypass and insert counter, response and command fields, the
       changed entry and counts, the forward select for the next operation
   * - 6
     - write, out
     - tag and count rows formed and written, response FIFO and command register loaded

The pipeline meets the latency limit of seven cycles with nothing to spare. An added stage would need a queue
bypass from the input register straight to select.

The write of operation N lands at edge 6, while operation N+1 of the same bank has already read at N's edge 5. When
N+1 is to the same set and N changed a way, N+1's compare stage replaces that one way (tag, state, parity and counts)
with N's write data before anything else looks at it. N's decide stage registers which way that is, and the override
is then a 2:1 select per way in front of the compare logic. Only this one operation is forwarded, because N+2 reads after
N's write. Take two ``READ`` misses to one line, back to back in a bank. N allocates way 5 and writes it
``FILL_PENDING`` at edge 6, while N+1 read the old way 5 at edge 5. N+1's compare stage takes way 5 from N's write
data, finds the tag, and answers a hit under fill.

The compare stage also sorts the ways into key classes (class 0 for invalid and parity-failed ways, class k for a
valid way that expects k - 1 more hits) and registers the least class that has a member. The minimum over sixteen
keys is therefore known at decide, which is left with the tie-break among the ways of that class, rotated to start at
the LFSR position, and one-hot selects of the hit or victim way's fields. The decide registers hold only the changed
entry, its counts and which way changed. The row to write back is formed in the write cycle from them and from the
compare registers, which still hold N's row then, because the bank's next compare loads two edges later.

A fill done runs through the same stages. It is not held back by response space, because it makes no response and
no command. It costs its bank one slot.

Predictor pipeline
------------------

A lookup reads the predictor at edge 3 in the bank's read slot and matches at edge 4, where its result is
registered. The decide stage gets the predicted count through one mux after that register (the result, or
``DEFAULT_COUNT`` on a miss). An update knows its victim at edge 5, reads at edge 6 in the other slot, matches at
edge 7, where the valid and pseudo-LRU flops and a pending write register load, and writes the macro at edge 8.

A later lookup of the same bank reads at edge 5, 7, 9 or later, counted in the edges of the operation that made the
update, and sees the update in one of three ways. A lookup that reads at edge 9 or later reads the written macro. One
that reads at edge 7, before the write, gets the entry from the pending write register in place of its read data. One
that reads at edge 5 is in its match stage in the cycle in which the update is presented, and both see the same set
contents, because no write to the set lands in between. That match stage therefore settles the update against the
lookup's data in the same cycle. An update that hits the lookup's entry gives it the new mean, an update that
allocates the lookup's partial tag gives its current count, and an allocation over the entry that the lookup matched
turns the lookup into a miss. This same-entry path is the predictor's one-cycle loop. Settling it at the match stage,
a cycle before decide, keeps it out of the decide stage. The valid and pseudo-LRU flops change with the match. An
update therefore sees all earlier updates of its bank.

Queue and credits
-----------------

The request queue is one pool of ``QUEUE_DEPTH`` entries shared by the banks. An age matrix holds one bit for each
pair of entries, and the oldest valid entry of each bank is registered as a one-hot select. An entry written at one
edge can then be selected at the next, and a head is an AND-OR of the entries. An entry returns its credit when it is
selected. After the sweep a count holds the ``QUEUE_DEPTH`` initial credits and sends one a cycle. A selected entry's
credit is sent in the next cycle, and in that cycle the owed credit waits. Two credits therefore never share a pulse. The
credit loop (select, credit pulse, the mesh stop's next request, input register, queue, select) takes about five
cycles. Even the smallest queue of 8 therefore sustains one lookup per cycle. The queue depth changes only the size, not the
throughput.

Response backpressure
---------------------

The response FIFO has eight entries, the output register that drives ``resp_*`` and seven behind it. One counter holds
the entries in the FIFO plus the requests selected but not yet pushed, and select takes a request at an edge only
while that count, as registered before the edge, is below eight. With ``resp_ready`` high at most four requests are
between select and the FIFO, the head leaves every cycle, and select never waits. Commands have no backpressure.


Clocks, resets and modes
========================

.. list-table::
   :header-rows: 1
   :widths: 14 18 18 50

   * - Mode
     - ``clk``
     - ``reg_clk``
     - Held
   * - ``func``
     - 1.111 ns
     - 4.0 ns
     - ``scan_mode`` = 0, ``scan_en`` = 0
   * - ``shift``
     - 10 ns
     - not used
     - ``scan_mode`` = 1, ``scan_en`` free

The ``shift`` mode leaves ``scan_en`` free, so that it times scan capture as well as scan shift. In capture the
register port's flops run on ``clk`` too, and the paths between them and the core (the crossings of ``func``) get a hold
check there. A mode that held ``scan_en`` at 1 would check no capture path at all.

.. list-table::
   :header-rows: 1
   :widths: 18 18 64

   * - Reset
     - Domain
     - Implementation
   * - ``rst_n``
     - ``clk``
     - ``reset_sync`` with asynchronous assertion and synchronous release, followed by two flops in the domain and
       bypassed by ``scan_mode``. Every other flop has a synchronous reset, because no ASAP7 scan flop has an
       asynchronous one.
   * - ``reg_rst_n``
     - ``reg_clk``
     - a separate ``reset_sync``, likewise bypassed by ``scan_mode``

The synchronous resets and the reset term of every clock gate's enable come from the second of the two flops behind
the synchronizer. The synchronizer's output falls as soon as the pin does, at any point in the cycle, and logic
that sampled it directly would take the reset at one edge in some flops and one edge later in others. A register
write that meets ``reg_rst_n`` that way could raise the crossing's request level while some holding flops keep old
bits. The two flops make the assertion synchronous too, at the cost of two more cycles of reset latency.

The register port's crossings run through ``sync_2ff`` synchronizers. A request level goes from ``reg_clk`` into the
core, and a done level comes back. The address, data and write flag wait in ``reg_clk`` flops with no reset. When the
synchronized request level rises, the core copies them into ``clk`` flops, one cycle before the access is performed.
Every crossing thus runs from one flop to one flop, and the register decode stays in the core domain. The read data
waits in ``clk`` flops with no reset. Each holding flop is sampled only when a synchronized level qualifies it, and
each crossing is bounded by ``set_max_delay`` of 1.0 ns. The holding flops have no reset so that a reset on one side
does not change fields that the other side is sampling.

``rst_n`` must be held low for at least 8 ``clk`` cycles because of this crossing. A core reset leaves the
``reg_clk`` side's request level high until the done level of an access performed before the reset reaches it, at
most 16 ns after the request was taken. The core's request synchronizer samples again no earlier than five ``clk``
edges after ``rst_n`` rises. With 8 cycles of reset that is at least 13.3 ns after ``rst_n`` asserted, and by then
the request level of an acknowledged access has fallen. With a shorter reset the core could see the old request level
and perform an access a second time after it was acknowledged. *llc_tag interface*, section Register access across a
reset, gives the outcomes.

Clock gating and test
---------------------

Clock gates (``clock_gate``, the kit's ``ICGx1`` with its test enable on ``scan_en``) stand in front of the queue
entries, the fill and response FIFO slots, the lookup registers and the counters. The enable of every gate includes
the synchronous reset, so gated flops see their reset edge. ``clk`` enters at the north centre. The macros' clock pins
hang on the register tree, and the input and output registers of each budgeted port are placed at their edge.

The tree builder groups sinks in clusters of at most 16 within 20 um, which keeps a register's clock slew under the
specification's 60 ps at TT. It can still hang registers on a branch buffer far away: in run ``r1`` six flops of
bank 0's gated decide clock were 60 um from theirs, with 15.4 fF of wire and 85 ps of slew at TT. After the tree,
``flow/cts_repair.tcl`` therefore gives every register whose clock pin lies more than 25 um from its net's driver a
``BUFx4`` leaf buffer of its own, shared by the far registers within 20 um of the farthest one and placed at their
centre. On run ``r1``'s placement that took 26 buffers for 85 registers, ahead of the timing repair, which sees the
later arrival.

Scan uses eight chains that shift at 100 MHz in mode ``shift``. A flow script replaces flops with scan flops after
synthesis and stitches the chains by location after global placement. No chain ends on a synchronizer's first stage.
In ``scan_mode`` the reset synchronizers are bypassed, and the raw ``rst_n`` and ``reg_rst_n`` drive the resets, and
the register port's flops take ``clk`` through the test clock mux (``clock_mux``). All chains thus run on one clock and
need no lockup latches. ``clock_mux`` is an ``AO22x2`` with an ``INVx1`` that drives its
functional select, because the kit has no mux cell. The RTL declares the scan ports and ties ``scan_out`` low. The stitching drives each
``scan_out`` from its chain's last flop through an ``AND2x2`` with ``scan_mode`` and a ``BUFx4`` at the port.
``scan_out`` thus stays low outside scan test in the netlist as in the RTL, and the buffer, not the gate, drives the tester's load.

In ``shift`` the register port's flops form a branch of the ``clk`` tree behind the mux, and every chain hop and
capture path between them and the core crosses from one branch to the other. The tree builder sees only ``func``,
where the mux passes ``reg_clk``. The mux's ``clk`` input is therefore taken off the tree for the build and hung back on it
afterwards. After the tree, ``flow/cts_repair.tcl`` puts it on the tree net whose arrival, plus the mux and the
``reg_clk`` tree behind it, comes nearest the core's mean arrival at SS. ``flow/shift_repair.tcl`` then times
``shift`` itself, with propagated clocks. It tries the tree nets near the mux whose arrival could bring the branch's
mean arrival within 30 ps of the core's, keeps the one with the smallest offset at SS and FF, and adds up to three
delay buffers at the mux while each brings an early branch closer. Hold repair in that mode follows, with the 5 ps
margin of ``func``, so that only paths to and from the branch take buffers. The register port's inputs are the
exception. They are timed in ``shift`` from the core's mean clock arrival, which moves between the stages, and no
later stage repairs that mode, so for this repair their input delay is taken 11 ps earlier, the difference between
the margins of ``func`` after global routing (16 ps) and after the tree. A uniform 16 ps margin in ``shift`` reached
3,096 endpoints on run ``r1``'s placement and ran the repair out of buffers. Global routing repairs ``func`` alone,
and the routed layout's ``shift`` misses are left to the hold ECO on extracted parasitics.

The SDC measures the mean clock arrival when it is read, so every session reads the parasitics before the SDC, as
sign-off does. In run ``r1`` the shift repair read the SDC first: it saw +5.0 ps at FF on ``reg_wdata[1]`` into
``u_reg_port.hold_wdata[1]``, where sign-off's order gives -13.3 ps on the same clocked database. That path then
missed hold by 17.2 ps at FF on the routed layout, and the hold ECO's reroute did not converge.

In run ``base`` at 6afbb2b this repair read the SDC without ``clock_tree_built``, so it saw ideal clocks (-5.2 ps
at FF) where the routed branch arrived about 30 ps after the core, and sign-off found the branch's hold and removal
misses. With propagated clocks the same clocked database reads a branch offset of +23 ps at SS and +16 ps at FF on
the tap that the first step chose.

The tester holds ``rst_n`` and ``reg_rst_n`` high while the chains shift. In capture (``scan_mode`` 1, ``scan_en``
0) it may pulse either one, as *llc_tag interface* specifies. The synchronizers are then bypassed, and the pin acts
on all flops of its domain through the synchronous reset logic, and ``shift`` times it as an input with the shift
budget. The synchronizer flops themselves still see the raw pin at their asynchronous inputs, and their removal check is
timed against the mux branch's clock. In run ``base`` at 6afbb2b the branch arrived about 30 ps late and the check
missed by 37.3 ps at SS. The balanced tap takes the branch's lateness out, but the check also depends on the
arrival at the synchronizer flop itself, so the hold ECO adds delay on the port's reset path where a miss remains.


Memories
========

.. list-table::
   :header-rows: 1
   :widths: 22 8 40 18 12

   * - Macro
     - Count
     - Use
     - Size (um)
     - Ports
   * - ``fakeram7_256x256``
     - 4
     - tag entries, ways 0 to 7 and 8 to 15 of each bank
     - 33.25 x 84.0
     - 1RW
   * - ``fakeram_256x128``
     - 2
     - current and average counts of each bank
     - 16.72 x 84.0
     - 1RW
   * - ``fakeregfile_64x64``
     - 4
     - predictor, two per bank
     - 8.36 x 28.0
     - 1R1W

All pins of these macros are on the macro's left edge on M4, and the macros block M1 to M4. Their supply pins are M4
stripes across the macro. Their Liberty views are typical only. They therefore carry a 10% derate, and any figure that rests
on them is an estimate. The shipped model of ``fakeregfile_64x64`` has the wrong ports, so we use our own simulation
model. A read of a row that is being written at the same edge must return the stored data in the bits that the write
mask leaves unchanged; our model returns the old row there, and the kit's views do not state it. The predictor
forwards the written entry itself. The wrappers ``sram_tag``, ``sram_count`` and ``sram_pred`` are the only modules
that name the macros.


Floorplan
=========

Core size
---------

The core is 52% full at the floorplan, counting cells after scan replacement and macros, with a width to height ratio
of 3:2. The first synthesis at depth 24 gave 34,732 cells of 4,807 um² (run ``base``). Scan replacement turns 7,382
flops into ``SDFHx1`` scan flops, which are 1.35 um wide against 1.08 um for ``DFFHQNx1``. That adds about 540 um², so
the cells take about 5,350 um². The ten macros take 4 x 2,793.0 + 2 x 1,404.5 + 4 x 234.1 = 14,917 um².

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Figure
     - Value
   * - Core area
     - (5,350 + 14,917) / 0.52 = 38,975 um²
   * - Core width
     - sqrt(38,975 x 1.5) = 241.8 um
   * - Core height
     - 241.8 / 1.5 = 161.2 um
   * - Flow, run ``base``
     - core 243.1 x 161.7 um, 52.1% full at the floorplan, die 247.2 x 166.1 um

The flow sizes the core from the netlist as it stands at the floorplan, which comes out about 1% larger than our
figure. The positions below are those of run ``base``.

Macro band
----------

The macros form one band along the south edge, 84 um high, with all tag and count macros flush with the south edge
of the core. From west to east the band holds bank 0's count macro, a count channel, bank 0's two tag macros facing
each other across a compare channel, and then bank 1 in mirror image. Bank 0's and bank 1's inner tag macros abut at
the centre, on their sides without pins. Each compare channel holds its bank's way compare and compare-stage flops, and
the 512-bit read buses and the 512-bit write buses stay inside it. Each count channel holds its bank's count logic.
Each macro has a 1 um halo, and the pin sides face their channels.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Part of the band
     - Width (um)
   * - Four tag macros and two count macros
     - 4 x 33.25 + 2 x 16.72 = 166.44
   * - Two compare channels of 20 um and two count channels of 10 um
     - 60.00
   * - Band
     - 226.44

The band is centred on the core and leaves 8.33 um at each end of the 243.11 um core of run ``base``. It fits as long
as the core holds the band and a halo at each end, 228.44 um, that is, while the cells take at least 228.44² / 1.5 x
0.52 - 14,917 = 3,174 um². A larger design only widens the core. If the band does not fit, the arrangement is
redesigned, not the utilization.

Positions are in core coordinates, from the south-west corner of the core. Orientation ``MY`` mirrors a macro so that
its pins face east.

.. list-table::
   :header-rows: 1
   :widths: 42 12 16 16 14

   * - Macro or channel
     - Orientation
     - x (um)
     - y (um)
     - Width (um)
   * - count, bank 0
     - ``MY``
     - 8.33
     - 0
     - 16.72
   * - count channel 0
     -
     - 25.05
     - 0
     - 10.00
   * - tag, bank 0, ways 0 to 7
     - ``MY``
     - 35.05
     - 0
     - 33.25
   * - compare channel 0
     -
     - 68.30
     - 0
     - 20.00
   * - tag, bank 0, ways 8 to 15
     - ``R0``
     - 88.30
     - 0
     - 33.25
   * - tag, bank 1, ways 8 to 15
     - ``MY``
     - 121.55
     - 0
     - 33.25
   * - compare channel 1
     -
     - 154.80
     - 0
     - 20.00
   * - tag, bank 1, ways 0 to 7
     - ``R0``
     - 174.80
     - 0
     - 33.25
   * - count channel 1
     -
     - 208.05
     - 0
     - 10.00
   * - count, bank 1
     - ``R0``
     - 218.05
     - 0
     - 16.72
   * - predictor, bank 0, ways 0 to 3
     - ``MY``
     - 59.94
     - 86.02
     - 8.36
   * - predictor, bank 0, ways 4 to 7
     - ``R0``
     - 88.30
     - 86.02
     - 8.36
   * - predictor, bank 1, ways 0 to 3
     - ``MY``
     - 146.44
     - 86.02
     - 8.36
   * - predictor, bank 1, ways 4 to 7
     - ``R0``
     - 174.80
     - 86.02
     - 8.36

Above each compare channel the bank's decide logic continues north, flanked by its two predictor macros with their
pins facing it, 2 um above the band. The 77.7 um above the band hold the shared logic. Request ingress, the queue and
the response FIFO sit in the west, the register port and register block in the north centre, and fill ingress and the
command register in the east.

Pins
----

Side pins start 2 um above the top of the predictor macros, and all pins keep 5 um from the die's corners. In die
coordinates of run ``base`` the west and east pins lie between 118.2 and 161.1 um.

.. list-table::
   :header-rows: 1
   :widths: 12 50 10 10 18

   * - Edge
     - Ports
     - Pins
     - Layer
     - Place
   * - west
     - ``req_*``, ``resp_*``
     - 116
     - M4
     - above the predictor macros
   * - east
     - ``fill_*``, ``cmd_*``
     - 42
     - M4
     - above the predictor macros
   * - north
     - ``reg_*``, ``clk``, ``rst_n``, ``scan_*``
     - 105
     - M5
     - ``clk`` within 2 um of the centre
   * - south
     - none
     - 0
     -
     - the macro band

Every output is driven by a port buffer of its own, which takes the specification's 10 fF. The flow inserts these
buffers at global placement and leaves a quarter of them beside the outputs' drivers, so that the wire to the pin
hangs on the buffer, where the timing model's clock-to-output tables leave it out. In run ``r3`` that wire took up to
64.5 ps at TT (``cmd_src[5]``, four outputs above 41 ps). After global placement, ``flow/port_buffers.tcl`` therefore
moves each port buffer to the free row site nearest its pin, 2 to 3.5 um from it, and fixes it there (``FIRM``).
Detailed placement then leaves it in place and the repairs do not remove it, though they may resize it. The long wire
lies in front of the buffer, where the repairs can still buffer it. A buffer that moves more than 10 um leaves a
second one in its old place to drive the wire, because the driver beside it was sized for a short net. In a trial
without it, a flop's ``INVx1`` drove the 120 um to ``cmd_set[2]`` and saw 319 ps of slew at SS at global routing,
against the 320 ps limit. With both buffers, global routing of run ``ports`` left at most 2.1 ps of port wire at TT
and 181 ps of slew on the wires in front at SS, and the ``cmd_*`` outputs kept +105 ps at SS.

Both buffers are ``BUFx4f``. With a 20 ps input into 11 fF (the load and a few um of wire) at SS it switches in 34 ps
with a 37 ps transition, where the flow's ``BUFx2`` takes 49 ps with 68 ps. Its 1.0 fF of input is small beside the
wire in front of it. The ``scan_out`` buffers keep ``dont_touch`` through global placement's buffer removal and lose
it at this step, since it would stop their resizing and the Vt ECO's swaps.


Spare cells
-----------

Spare cells let a later fix to the logic be made in the metal layers alone. They are placed with the logic after
global placement (``flow/spare_cells.tcl``), in 36 clusters that each hold eleven gates and flops and a tie cell
for each level, 468 cells in all. The 396 gates and flops are about 1% of run ``r3``'s 40,675 cells.

.. list-table::
   :header-rows: 1
   :widths: 24 12 64

   * - Cell
     - Per cluster
     - Use in a fix
   * - ``NAND2x1``
     - 2
     - with ``NOR2x1`` and an inverter, any small function
   * - ``NOR2x1``
     - 2
     -
   * - ``AOI21x1``
     - 1
     - an AND-OR term or a 2:1 select in one cell
   * - ``OAI21x1``
     - 1
     - an OR-AND term
   * - ``INVx2``
     - 2
     - inversion, a changed polarity
   * - ``BUFx2``, ``BUFx4``
     - 1 each
     - a new wire that is long or loaded, at two strengths
   * - ``DFFHQNx1``
     - 1
     - a new state bit or pipeline stage
   * - ``TIEHIx1``, ``TIELOx1``
     - 1 each
     - the cluster's tie levels

All are LVT cells that the flow may use, so the flops are plain ``DFFHQNx1``, since ``SDF*`` is on the flow's
don't-use list. Every input is tied to the level that lets the other inputs through: high on the NAND inputs, the AND
pair of the AOI and the B input of the OAI, low elsewhere and on the flop's D. A fix can then take over one input of a
gate and leave the rest tied, so a NAND2 also serves as an inverter. Outputs are left open. Each cluster has its own
tie cells, so that no tie net leaves the cluster. The gates, the ties and the tie nets are dont_touch, so that repair
leaves them as they are.

Every point of a placement row has a spare of each kind within 30 um, measured in Manhattan distance, since that is
what a new wire has to cover (``LLC_SPARE_REACH``). The reach sets the count. A column of clusters runs down the middle
of each gap in the macro band (the compare channels, the count channels and the 8 um strips at the core's ends), with
three clusters in each compare channel and two in every narrower gap. Above the band the clusters form a diamond
lattice, which covers the plane in Manhattan distance, and a lattice point that falls in a predictor macro moves to
the nearest row. The clusters are planned 4 um inside the reach, which leaves room for a cluster's own width (about
2.5 um in each of two rows) and for legalization. At 30 um the layout needs 36 clusters. A reach of 25 um would need 53
and one of 20 um 81, that is 1.4% and 2.2% of the cells instead of 1%.

The flop's clock pin joins ``clk`` when the spares are created, so that the placed design times the flop as a
register, but the tree is built without it. ``flow/cts_prepare.tcl`` takes the spare flops off ``clk`` with the SRAM
clock pins, and ``flow/cts_repair.tcl`` gives each one a ``BUFx4`` of its own beside the nearest pin of a leaf net of
the built tree. A spare flop farther than 25 um from that buffer then takes a leaf buffer like any other register. A
fix that uses the flop rewires only its D and QN. The flops are not dont_touch, since their clock pin is moved, and a
dont_touch flop also stops the tree builder (ODB-0370).

We tried two simpler ways first, on the same placement. Left on ``clk`` as sinks of the build (run ``s1``), the 36
flops reshaped the register tree: setup after the tree fell from +55.8 ps (run ``r3``) to +21.7 ps at SS, a west port
register came 30.1 ps from the mean arrival, and a working register saw 70 ps of clock slew at SS in the placement
estimate. Hung on the nearest leaf net directly (run ``s2``), spare flops up to 84 um from the driver of the nearest
working leaf brought their wire onto it, and that leaf's registers saw up to 83 ps. With a buffer of their own (run ``s3``)
the worst clock slew at SS is 47.2 ps in the placement estimate, against 46.1 ps without spares.

The spare flops stay off the scan chains. The chains are stitched after global placement, before the spares exist,
so the eight chains keep their 924 and 925 flops. The floorplan check accepts a plain flop named ``spare_*`` only
while its D is on its cluster's tie and its QN open, so a spare flop that a fix puts to use counts as a flop without
scan until it is stitched in. ``scripts/check_spares.py`` (``make spare-check``) holds the spares to the mix, the
ties, the clock, legal placement and the reach, and ``make spare-check-bad`` must see it fail on a database with a
cluster, a gate and a placement removed and two flops changed. ``runs/spare_cells.txt`` lists the clusters, and the
layout picture marks them.

Run ``s3`` took the design with its spares through global routing. Setup came out at +12.5 ps at SS (run ``r3``
+3.7 ps), hold at +8.5 ps at FF (+12.6 ps), with no overflow and 0.26% more wire (*Spare cells at placement and
global routing*).


Power grid
==========

Structure
---------

The grid is built by ``flow/pdn.tcl``. On each strap layer a VDD strap and a VSS strap run as a pair, at the spacing in
the table, and the pair repeats at the pitch.

.. list-table::
   :header-rows: 1
   :widths: 10 12 32 10 12 12 12

   * - Layer
     - Direction
     - Use
     - Width (um)
     - Spacing (um)
     - Pitch per net (um)
     - Track share
   * - M1, M2
     - horizontal
     - rails along the rows
     - 0.018
     -
     - 0.54
     -
   * - M5
     - vertical
     - straps, also across the tag and count macros to join their M4 supply pins
     - 0.12
     - 0.072
     - 5.4
     - 7.1%
   * - M5
     - vertical
     - straps across the predictor macros only
     - 0.12
     - 0.072
     - 1.08
     -
   * - M6
     - horizontal
     - straps
     - 0.288
     - 0.096
     - 5.4
     - 14.2%
   * - M7
     - vertical
     - straps, feed pins
     - 0.544
     - 0.096
     - 5.4
     - 23.7%

Stacked vias join the rails to M5 at every crossing, and M5 to M6 and M6 to M7 likewise. V6 uses a cut pitch of
0.078 um, because at the generator's default pitch its cuts are 34 nm apart where the kit's rules want 45 nm.

Each rail is fed on M7 from 16 um pads at a 50 um pitch, in a checkerboard of the two nets. VDD pads are centred at
(25 + 50i, 50j) um from the die's south-west corner and VSS pads at (50i, 25 + 50j). A pad that overhangs the die
counts with its inner part, so VDD has a row of pads on the south edge and VSS a column on the west and on the east
edge. That gives 20 VDD pads and 18 VSS pads on the 247 x 166 um die. A feed pin is the part of an M7 strap of the
pad's net that lies under the pad, and these pins are the feed points of the drop analysis. The pads themselves
lie above M7, outside the seven metal layers, and land on the straps of their own net only. The other net's straps
pass under a pad without contact, and no M7 shape can be a pad, since the kit allows M7 no wider than 0.64 um. The
chip must deliver each rail at these points, as *llc_tag integration notes* describe.

Track share is counted per layer over the core. The floorplan check counts the tracks that a strap covers together
with the layer's minimum spacing on each side, 6 tracks of 0.064 um for a 0.288 um M6 strap and 10 for a 0.544 um M7
strap. A pair every 5.4 um blocks 12 of 84.4 tracks on M6, 14.2%, and 20 of 84.4 on M7, 23.7%. Both stay below the
30% allowed. The layout check of run ``c1`` counted 15.59% on M6 and 24.32% on M7, a little above this count.
We have not traced the difference. Signals use little of M7 in any case, since global
routing of run ``base`` at 6afbb2b put 3.4% of M7's capacity to use.

Drop
----

The limit is 2.5% per rail at the typical corner (0.70 V), which is 17.5 mV on VDD and on VSS each, measured from the
feed pins. The chip's grid drops further on its way to those pins, and the two drops add, so *llc_tag integration
notes* give the chip the block's measured figure to budget against.

The first grid had M7 straps every 10.8 um, one M5 strap per net every 5.4 um over every macro, and the VDD pads
half a pitch away from the VSS pads in both directions. It was sized for 60 mW with the macros at the
specification's 30 mW. Sign-off of run ``base`` at 6afbb2b measured 77.5 mW, 65.5 mW of it in the macros, since
sign-off adds the specification's figures to the clock and access energy that the SRAM models already give (about
2.4 mW a clock pin at 900 MHz). Each predictor register file then draws about 5.8 mW, or 8.3 mA, on an 8.36 x 28 um
footprint. That is 35 uA/um², six times the 6.1 uA/um² that this plan had assumed and about ten times the density
over a tag macro. The drop was 3.62% on VDD and 3.42% on VSS, worst at bank 0's predictor macros.

Three parts of the path carry that current, and each is widened where the current concentrates.

* Into the macro. A predictor's current enters through its 18 M4 supply pins per net, and at a 5.4 um pitch only one
  or two M5 straps of each net cross its 8.36 um width. The current then crowds into those straps and their few
  V4 cuts. At a 1.08 um pitch each net has seven or eight straps over the macro, and each strap and cut carries a
  quarter of the current or less. The pitch applies over the four predictor macros only, where no signal routes on
  M4 or below. Counted like the other layers, with the minimum spacing on each side, it blocks 8 of 22.5 M5 tracks
  there (36%).
* Across M7. The predictor macros sit 30 um north of the pads' row, between the compare channels, and the current
  spreads to them along M7 and M6. At a 10.8 um pitch one net's M7 straps form a sheet of 0.400 / 0.544 x 10.8 =
  7.9 ohm/sq in y, and at 5.4 um a sheet of 4.0 ohm/sq, which halves the spreading term on M7.
* From the feed points. With VDD pads half a pitch from VSS in both directions, VDD had no pad on any die edge and
  its north strip, 31 um deep, was fed from one side. The checkerboard puts VDD pads on the south edge and VSS pads
  on the west and east edges, and each net gets about the same count.

The sign-off drop check cannot judge a placed or clocked database, because it extracts parasitics for its power figure.
We compared the grids with OpenROAD's drop analysis on the clocked database of 6afbb2b's flow instead, with the
macro power above and the cells at a default activity (87 mW in all). On the first grid it read 6.47% on VDD at
the predictor macros, 1.79 times sign-off's figure for the same grid. Each change above took its share off.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Grid
     - VDD worst (%)
     - VSS worst (%)
     - Worst place
   * - First grid
     - 6.47
     - 6.05
     - predictor macros
   * - M5 at 1.08 um over the predictors
     - 5.21
     - 4.95
     - predictor macros
   * - and M7 at 5.4 um
     - 3.78
     - 3.25
     - cells at the macro band's top edge, predictor macros
   * - and the checkerboard of pads
     - 3.66
     - 3.59
     - cells at the macro band's top edge, predictor macros

Scaled by the same 1.79, the final grid comes to about 2.0% at sign-off, within 17.5 mV with some margin. The
comparison overstates the cells' share, since it gives the cells 24 mW where sign-off measured 12 mW.

Sign-off of run ``c1`` bore this out everywhere but on one row. At the predictor macros VDD read 1.93% and VSS
2.03%, but the VDD rail at y = 87.21 um, in the 2 um between the tag band and the predictors, read up to 4.80% over
the outer tag macros. That strip lies in the macro grids' halos, where the core grid has no M5 strap. We take its
rail to be fed from its ends, which the drop map fits but no check has shown. Rows now stop 2 um from a macro in y (``MACRO_ROWS_HALO_Y``), which leaves no row in the strip.

Seven-layer stack
=================

The product drops M8 and M9. ``scripts/make_platform.py`` derives a platform under ``build/platform/asap7_7m`` from
the installed kit. It removes M8 and M9 with their vias V7, V8 and V9 from the technology LEF, the track setup, the
RC setup, the OpenRCX rules and the KLayout layer map, and changes nothing else, so the kit's decks still apply. V9
joins M9 to the bump layer Pad, which goes with it. Left in, they put a cut layer without any via definition on top
of M7, and the detailed router then crashes on the M7 straps in track assignment. The flow and sign-off use the
derived platform. Signals and the grid share M1 to M7, and nothing is drawn on M8, M9 or their vias. The
other blocks of the product will reuse the same script. ``scripts/check_platform.py`` checks the result against the kit,
and every other piece of the five derived files must equal the kit's.


Timing budgets
==============

At SS (0.63 V, 100 C) every path has 1111 ps less the 33 ps setup uncertainty, that is 1078 ps, and late derates of
5% on cells and nets and 10% on the macros. Hold is checked at FF with 8 ps of uncertainty.

.. list-table::
   :header-rows: 1
   :widths: 30 45 25

   * - Path
     - Arithmetic
     - Budget
   * - Flop to flop
     - 1078 / 1.05
     - 1027 ps at nominal delay, clock-to-output and setup included
   * - Macro read to flop
     - 218 ps typical clock-to-output x 1.10 = 240 ps, (1078 - 240) / 1.05
     - 798 ps for wires, compare logic and setup
   * - Flop to macro input
     - 50 ps typical setup x 1.10 = 55 ps, (1078 - 55) / 1.05
     - 974 ps
   * - Mesh stop ports
     - (1111 - 500 - 33) / 1.05, with 500 ps outside
     - about 550 ps inside
   * - Sequencer ports
     - (1111 - 722 - 33) / 1.05, with 722 ps outside
     - about 350 ps (339 ps) from flop to pin or pin to flop
   * - Register port on ``reg_clk``
     - (4000 - 2000 - 33) / 1.05, with 2.0 ns outside
     - 1873 ps
   * - ``clk`` and ``reg_clk`` crossings
     - ``set_max_delay`` without clock latency, no hold check
     - 1.0 ns
   * - Scan shift
     - 10 ns period, ports at 5 ns
     - ample

Port budgets count from the mean clock arrival at the registers. The sequencer's 339 ps must therefore also absorb
the difference between the clock's arrival at the east-edge registers and its mean arrival. Those registers are placed at
the east edge with strong drivers, and their skew is known only after clock tree synthesis.

The three hazards are the decide stage (tie-break, victim fields, bypass and write data in one cycle), the
predictor's one-cycle loop, and the queue's select at depth 24, where the age matrix is largest. The read buses of
each bank converge on the compare channel, and the fixed latency and the slot alternation leave no stage to spare for
them. Section Pipeline moves the forward override and the least key class into the compare stage and the predictor's
loop into its match stage, to keep the decide stage short.

Synthesis offers ABC the LVT cells alone, and RVT and SLVT are on the flow's don't-use list. The placed design met the
clock with LVT alone (+63.6 ps at SS, run ``base``). The setup ECO after routing may swap cells on failing paths to
SLVT, which run ``c1`` did for 30 cells (0.07% against the 25% allowed).

Hold is repaired at FF with a margin that covers what the next step can lose. After the tree the margin is 5 ps in
``func`` and in ``shift``, with 11 ps more on the register port's inputs in ``shift`` (section Clock gating and
test). At global routing it is 16 ps, because in run ``base`` at 6afbb2b the worst
endpoint went from +4.8 ps at global routing to -6.3 ps on the extracted layout, 11 ps less. A uniform 20 ps after
the tree would have meant buffers on 4,759 endpoints of that run's clocked database, against 831 below 10 ps and 3
below 5 ps. What remains at sign-off is repaired by the hold ECO on the routed database, which times both modes on
extracted parasitics. The ECO first swaps the LVT cells on a mode's failing hold and removal paths to their RVT
twins, which needs no new placement or routing, and inserts hold buffers only where a miss is left. Its incremental
detailed route did not converge on runs ``c1`` and ``r1``: read back from the database, the wires of the clock nets
with the tree's rule of double spacing broke that rule near their pins, and the router swept the whole block to
repair them. The nets that keep their wires therefore route without the rule in the ECO and get it back before the
database is written (``flow/eco_route.tcl``). On run ``r3``'s database, 18 hold buffers then routed clean in 7 min 25 s
of detailed routing at 12 threads (``runs/hold_eco_reroute.rst``). The router's first pass visits every worker, and it
stopped where the flow's router had cut a wire on a pin at a worker's edge. The nets whose wires have such a cut are
therefore routed again as well, and the test then routed in one session.

The ECO also mends slew. Global routing estimates a long net's slew from its guides, and the routed wire can run
longer. On run ``r4`` one 70-pin branch of the scan enable's buffer tree, which the repair at global routing had
passed, read 349 ps at SS at its far clock gates, against 320 ps. An SLVT driver alone reached 331 ps. Every timing
session of the ECO therefore counts the pins over their slew limit at the slow corner, and such a pin brings in the
buffer repair, which first gives the far pins of each such net a ``BUFx4f`` at their centre. On ``r4`` one buffer
took the worst pin to 318 ps.

The predictor's row flops and their 128 clock gates have two sites of padding on each side in every legalization
(``flow/row_padding.tcl``). Each bank's 64 sets sit in one cluster west or east of its predictor macros, and each row
clock net drops to its fifteen flops' M1 pins through M2 and M3. In run ``base`` at 6afbb2b a third of detailed
routing went to spacing violations on M2 and M3 there. On that run's placement the padding moved cells by 262 um in
all and at most 1.1 um.

The padding did not end it. In runs ``r1`` and ``r2`` the router's last violations still lay in bank 1's cluster, and
in ``r2`` the tail from iteration 5 took 80 of the 190 minutes of detailed routing. In that run's iteration 5 report,
27 of the 44 violations involved the nets at the top of the row clock branches. The tree builder starts a tree at each
clock gate's output and gives that net, which drives the branch's first buffer, and the net of that buffer, which
drives two more, its root rule of double spacing (default width). The 128 row clock gates thus bring 256 nets with
the rule, whose pins span 10 um on average and 22 um at most (half-perimeter of the pin box in ``r2``'s clocked
database), and they cross the dense cluster of row clock gates, buffers and flops. These 256 nets are routed with
the default rule from global routing on (``flow/route_prepare.tcl``), which halves the spacing they claim in the
cluster. The clock trunk and the longer gated branches keep the rule; the request queue's entry branches span up to
66 um in the same database. Placement and the tree are unchanged by it, and the rule sets spacing only, so current
density is unchanged; the effect on clock slew and skew is judged by sign-off on the extracted layout.


Size
====

The requirements make the queue depth the sizing parameter, to be set within 8 to 24 after the first synthesis at
the value whose cell count comes nearest the planned 50,000. The first synthesis of commit 8cd216a gave 32,912 cells at
depth 16 (run ``d16``) and 34,732 at depth 24 (run ``base``). An entry costs about 230 cells, so no legal depth comes
near 50,000. ``QUEUE_DEPTH`` is therefore 24, the depth nearest the plan, and the planned size is corrected to about
35,000 cells, with nothing added to reach the old figure. Timing must close at depth 24. The specification's cell
limit for sign-off stays at 100,000, which was set at twice the original plan.


Verification
============

The specification (*llc_tag interface* and this plan) and a transaction-level reference model in SystemVerilog
(``llc_ref_model``) come before the RTL. The self-checking testbench is written from the specification, not from the
RTL. Its scoreboard runs the reference model on each accepted request and fill done, and compares
each response, command, credit and register read. The bench keeps to the rules of the channels (credits, the fill-done
rate, the four-phase handshake) and has a watchdog.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Run
     - What it drives and checks
   * - ``+test=workload``
     - sustained traffic in phases (interleaved sets, one bank, with fills spread over both banks), which prints
       ``FIGURE lookups_per_kcycle_interleaved``, ``lookups_per_kcycle_one_bank``, ``lookups_per_kcycle_with_fills``,
       ``fills_per_kcycle`` and ``uncontended_latency_cycles``, and gives the activity for power
   * - ``+test=random +seed=1``
     - random opcodes, sets, tags, fill dones and ``resp_ready``, checked against the model
   * - ``+test=random +seed=2``
     - the same with another seed
   * - ``+test=sameset``
     - back-to-back requests to one set (forwarding), fill dones against queued and selected requests, two misses to
       one line, ``WRITEBACK`` and ``FLUSH`` against a pending fill
   * - ``+test=pending``
     - ``WRITEBACK`` and ``FLUSH`` hits on each pending state, a hit under fill on ``PENDING_MODIFIED``, a dropped and
       an applied fill done on each, a flushed way that must not be matched or chosen as victim until its fill done
       empties it, a set with every way pending, and a random stretch of write-backs and flushes racing fill dones
   * - ``+test=backpressure``
     - ``resp_ready`` low for 1,000 cycles while fill dones arrive at the full allowed rate, then release
   * - ``+test=core_reset``
     - the reset acting at the third edge (credits go on for two edges of the reset and the first credit comes four
       cycles later than with ``scan_mode`` 1), ``rst_n`` in mid-traffic with fills outstanding, no response or
       credit afterwards that the bench did not cause,
       a request and a fill done in the first cycle they are allowed after the reset, so that a selected entry's
       credit meets the initial credits
   * - ``+test=reg_reset``
     - ``reg_rst_n`` at each ``reg_clk`` cycle of an access at several ``clk`` phases with a master that resets with
       it, ``reg_rst_n`` falling 50 ps before the edge that takes a write (all or none of the write), an access in the
       first cycle after the reset, and accesses across ``rst_n``
   * - ``+test=errors``
     - a set with a parity-failed way (hits on good ways, the tag-error response to each opcode's miss, no LFSR step,
       the fill done dropped, the counters), each covered request bit flipped in turn with other transactions
       outstanding, unused opcodes, a fill done to a way that is not pending, a fill-done FIFO overflow
   * - ``+test=predictor``
     - a bypassed region that relearns, the forced insert every 32nd zero prediction, a lookup right behind an update
       of its entry, a region that folds to the swept partial tag just after reset (both banks, at ``DEFAULT_COUNT`` 1
       and 0), every predictor set of both banks filled with eight learned counts, and lookups 1, 3 and 5 cycles
       behind the update that replaces their entry
   * - ``+test=victim``
     - keys, ties from the LFSR start position across the wrap, invalid ways first, all ways pending
   * - ``+test=registers``
     - reset values, read and write of every register, W1C, counter clear, unmapped and read-only addresses, the
       effect of each ``CTRL`` bit

``make model`` runs two Murphi models with Rumur outside CI (its C compiled with -O2 and -mcx16, idle fields
undefined). The message model has the mesh stop, the block, the sequencer and memory, and a message that a state does
not expect is an error. Its first run has two banks of one set with two ways, three credits, a three-entry response
FIFO, a one-entry fill-done FIFO per bank, four edges from select to the output registers and one ``rst_n`` in
mid-traffic, with hit way and victim as free choices. It checks that every pending way has exactly one fill on its way
back, that credits are conserved, that responses of a set keep their order, that nothing is in flight during reset and
the sweep, and that traffic drains. Two more runs carry line data through one set of one or two ways, with two
credits, a two-entry response FIFO and two edges to the output registers. They follow the opcode tables and check that
a ``READ`` never returns data older than the newest write-back ahead of it. Ten switches restore rejected choices
(fill dones held by response space, a sequencer that keeps its fills over a reset, initial credits sharing a pulse
with returned ones, ``resp_ready`` waiting for a credit, a memory read not held behind a write-back of its line,
write-backs of one line reordered at memory, a ``WRITEBACK`` under fill passed through, a ``WRITEBACK`` fill that
leaves its way ``FILL_PENDING``, and a ``FLUSH`` under fill ignored or made ``INVALID`` at once), and with any of them
on the model must fail. The pipeline model follows one bank cycle by cycle, with its tables and only the stalls and
forwarding stated here, in three runs of one set with two or three ways, three or four tags and one-bit counts, each
without one group of features. Five switches remove a forward, let it cross sets or inject parity into a whole row,
and each must fail. A run that goes past five minutes is cut down, and *Model checking* says what each run leaves
out. Each counterexample becomes a directed case in the bench.

Sign-off is ``signoff run signoff/llc_tag.toml`` in modes ``func`` and ``shift`` at corners SS, TT and FF. CI runs
``signoff run --only lock,design,bench``, ``signoff run --early`` on the placed design, the flow through global
placement, and our floorplan and scan check. ``make signoff`` rebuilds everything from a clean checkout and runs the
whole sign-off with our scripts.

What is measured where
----------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Target
     - Measured by
   * - Throughput and latency
     - the workload run's figures, held by the sign-off goals
   * - Function, coverage and mutants
     - the bench runs under sign-off, on RTL and netlists
   * - Setup and hold in both modes at SS, TT and FF, port budgets, crossings
     - sign-off timing and crossings, on extracted parasitics
   * - Register skew at the port registers
     - sign-off's clock check after clock tree synthesis
   * - Static IR drop at most 2.5%
     - sign-off's drop analysis at the workload's power, with the macro powers above
   * - Strap track share on M6 and M7
     - our floorplan check in CI, on the placed design
   * - Layer count, nothing on M8 or M9
     - our layer check on the GDS, and sign-off's top routing layer M7
   * - SLVT share at most 25%
     - our Vt check on the final netlist
   * - Utilization, outline, pin sides, macro orientation, routing layers
     - our floorplan check in CI, on the placed design
   * - Eight chains shifting
     - our scan shift simulation through each chain
   * - Spare cells: mix, ties, clock and reach
     - our spare check in CI, on the placed design, and on the final one in ``make signoff``
   * - No unknown control output after reset
     - our four-state reset simulation (Icarus)
   * - Size
     - the first synthesis (runs ``d16`` and ``base``), and sign-off's structure check
