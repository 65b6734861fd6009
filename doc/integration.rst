===========================
llc_tag integration notes
===========================

``llc_tag`` is hardened as one flat block of about 35,000 cells and ten SRAM macros on ASAP7 with M8 and M9 removed,
so every shape, pin and supply feed lies on M1 to M7. In run ``base`` the die is 247.2 x 166.1 um and the core 243.1
x 161.7 um, with the macros in a band along the south edge. What the block does at its ports is specified in
*llc_tag interface*. This note gives what the chip needs to place it, connect it and clock it.


Ports and budgets
=================

The mesh stop sits to the west, the data sequencer to the east, and the register port, clocks and test pins come in
from the north. The south edge has no pins. Every output is driven from a flop, and the registers of the mesh stop
and sequencer ports stand at their edges.

.. list-table::
   :header-rows: 1
   :widths: 10 34 8 8 12 28

   * - Edge
     - Ports
     - Pins
     - Layer
     - Clock
     - Delay outside the block, in and out
   * - west
     - ``req_*``, ``resp_*`` (mesh stop)
     - 116
     - M4
     - ``clk``
     - 500 ps
   * - east
     - ``fill_*``, ``cmd_*`` (data sequencer)
     - 42
     - M4
     - ``clk``
     - 722 ps
   * - north
     - ``reg_rst_n``, ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``, ``reg_ack``, ``reg_rdata``
     - 84
     - M5
     - ``reg_clk``
     - 2.0 ns
   * - north
     - ``rst_n``, ``scan_en``, ``scan_mode``, ``scan_in``, ``scan_out``
     - 19
     - M5
     - ``clk``
     - 500 ps, and 5 ns in the shift mode
   * - north
     - ``clk`` (within 2 um of the centre), ``reg_clk``
     - 2
     - M5
     -
     -

The delays are maximum figures, with a minimum of 0, and they are referred to the mean clock arrival at the block's
registers, so the chip's clock tree must balance the neighbours' registers to that arrival. The block's constraints
assume inputs driven like a ``BUFx4`` and outputs loaded with 10 fF, with 33 ps of setup and 8 ps of hold
uncertainty. The side pins lie on the upper part of their edges, above the predictor macros (118.2 to 161.1 um from
the die's south edge in run ``base``). *llc_tag implementation plan*, section Timing budgets, derives what is left
inside the block.


Clocks and resets
=================

``clk`` runs at 900 MHz (1.111 ns) in operation and at 100 MHz for scan shift. ``reg_clk`` runs at 250 MHz,
asynchronous to ``clk``, and is not used in the shift mode. Each clock must run while its domain is in reset.

The block's clock trees are its own. In run ``r3`` the mean insertion delay from the ``clk`` pin to the registers
was 358.5 ps at SS and 217.8 ps at FF, and from ``reg_clk`` 102.7 ps and 63.9 ps (the flow's final report). The port budgets count from those mean
arrivals, so the chip's tree must bring the neighbours' registers to the same point.

``rst_n`` is the reset of the slice's whole core domain and is shared with the mesh stop and the data sequencer, which
reset with it and drop their work in flight. It must be held low for at least 8 ``clk`` cycles, which the register
port's crossing needs. It is asserted asynchronously and released through the block's own synchronizer. After the
release the block runs a sweep of 256 cycles and then returns its credits.

``reg_rst_n`` resets only the register port's ``reg_clk`` side and may be used alone, for at least three ``reg_clk``
cycles. The core keeps running through it, and an access that had reached the core completes there. The register
master must reset with ``reg_rst_n`` too. It drops its access and holds ``reg_req`` low while ``reg_rst_n`` is low, so
that a ``reg_req`` that is high after the release is always a new access. A master that kept ``reg_req`` high through
the reset would have its access performed a second time.


What the sequencer must do
==========================

* Send at most one fill done every two cycles, so ``fill_valid`` is never high in two consecutive cycles.
* Send exactly one fill done for each ``FILL`` command, once the data is in the way, with the line's new state
  (``SHARED``, ``EXCLUSIVE`` or ``MODIFIED``).
* Take every command, one a cycle at most, and carry out the commands of a set in the order received, ``PASS``
  included. A ``READ`` or
  ``WRITE`` of a way whose fill is outstanding is ordered after that fill.
* Send no fill done for a ``WRITE``. Its data goes into the way after the outstanding fill, and the fill's own done
  then makes the line ``MODIFIED``.
* Reset with ``rst_n``, and send no fill done for a command received before the reset.


What the mesh stop must do
==========================

* Count the credits that the block returns after each reset, rather than assume a depth, and send a request only
  while it holds a credit, one a cycle at most.
* Take responses with ``resp_ready``. It may hold ``resp_ready`` low at any time and for as long as it likes, and the
  block then stops returning credits until responses leave.
* Treat a response with ``resp_state`` ``ERROR`` and ``resp_hit`` 1 (the fatal mark) as a link error. Its
  ``resp_txn`` cannot be trusted, so the transaction it belongs to is unknown, and the slice needs ``rst_n``.
  ``STATUS.FATAL`` records it until ``rst_n`` or a write of 1.
* Hold a memory read of a line until every write-back of that line from an earlier command is ordered ahead of it at
  memory, and let write-backs of one line reach memory in command order. A
  ``READ`` that evicts a ``MODIFIED`` line sends a command with ``cmd_writeback`` 1, and the sequencer reads the old
  data out of the array before it goes to memory. A read of the evicted line two cycles later misses, and its
  ``FILL`` or ``PASS`` would otherwise fetch the old data from memory. Written-back data from a ``PASS`` or from the
  mesh stop's own write (after a tag-error response to a ``WRITEBACK``) is ordered the same way.
* Write the data of a ``WRITEBACK`` that gets the tag-error response (``resp_state`` ``ERROR`` with ``resp_hit`` 0) to
  memory itself, as for a ``PASS``. A modified line whose stored tag fails parity cannot be written back, since its
  address is in doubt: ``STATUS.TAG_PARITY`` reports it, and the slice needs ``rst_n``.
* Reset with ``rst_n`` and drop its requests in flight.


Test mode
=========

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Pin
     - Use
   * - ``scan_mode``
     - 0 in operation. 1 for scan test, which bypasses both reset synchronizers and clocks the register port from
       ``clk``, so every chain runs on ``clk``.
   * - ``scan_en``
     - 0 in operation and in scan capture, 1 while the chains shift
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - eight chains of 924 or 925 flops each; ``scan_out`` is 0 while ``scan_mode`` is 0

Chains shift at up to 100 MHz. Both resets must be held high while the chains shift. In capture either reset may be
pulsed while ``clk`` runs, and it then acts on every flop of its domain at the next edge, since the synchronizers are
bypassed (*llc_tag interface*, section Reset and initialization).


Spare cells
===========

The block carries spare cells for a later fix in the metal layers alone, in 36 clusters spread over the logic area,
so that every placement row has a spare of each kind within 30 um (Manhattan). ``runs/spare_cells.txt`` lists the
clusters and where each is laid out, and every instance and tie net of cluster N is named ``spare_N_*``.

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 42

   * - Cell
     - Per cluster
     - In the block
     - Tied
   * - ``NAND2x1_ASAP7_75t_L``
     - 2
     - 72
     - both inputs high
   * - ``NOR2x1_ASAP7_75t_L``
     - 2
     - 72
     - both inputs low
   * - ``AOI21x1_ASAP7_75t_L``
     - 1
     - 36
     - A1 and A2 high, B low
   * - ``OAI21x1_ASAP7_75t_L``
     - 1
     - 36
     - A1 and A2 low, B high
   * - ``INVx2_ASAP7_75t_L``
     - 2
     - 72
     - low
   * - ``BUFx2_ASAP7_75t_L``
     - 1
     - 36
     - low
   * - ``BUFx4_ASAP7_75t_L``
     - 1
     - 36
     - low
   * - ``DFFHQNx1_ASAP7_75t_L``
     - 1
     - 36
     - D low, clock from ``clk``
   * - ``TIEHIx1_ASAP7_75t_L``, ``TIELOx1_ASAP7_75t_L``
     - 1 each
     - 36 each
     -
   * - All
     - 13
     - 468
     - 396 gates and flops, 72 ties

The outputs are open. The gates, ties and tie nets are dont_touch, so a fix clears that on what it rewires. Each
spare flop is clocked from a leaf net of the ``clk`` tree through a ``BUFx4`` of its own
(``clock_buffer_spare_N_dff_0``), so a fix rewires only its D and QN. The spare flops are on no scan chain, and one
that a fix puts to use has no scan until it is stitched in.


Supply feed points
==================

The block's supplies are fed on M7 only. The feed points are 16 um pads at a 50 um pitch for each rail, in a
checkerboard: VDD pads are centred at (25 + 50i, 50j) um from the die's south-west corner and VSS pads at
(50i, 25 + 50j) um. Each pad lies above M7 and lands on the M7 straps of its own net under it, and the other net's
straps pass under it without contact. A pad that overhangs the die edge feeds the straps under its inner part. The
block has 60 VDD and 42 VSS feed pins, which are the parts of the straps under the pads, on 20 VDD and 18 VSS pads.

The block's drop limit of 2.5% per rail is counted from these pins. The chip's grid drops further on its way down
to them, and the two drops add, so a chip that holds every cell within a total drop must keep its own share to that
total less the block's measured figure. In run ``r3`` that figure was 1.92% on VDD and 2.02% on VSS. Each rail
draws about 111 mA at the workload's 77.76 mW (run ``r3``: 30.46 mW in the four tag SRAMs, 11.14 mW in the two
count SRAMs, 23.94 mW in the four predictor register files and 12.21 mW in the standard cells, where the macros'
figures are their Liberty power plus the specification's active power of 5, 3 and 1 mW each), which is an
estimate, since the SRAM power rests on typical-only models.


Seven-layer setup
=================

Every block of the product uses the same seven-layer setup, derived from the installed ASAP7 kit by one command::

    python3 scripts/make_platform.py --out DIR

It reads ``$FLOW_HOME/platforms/asap7`` and writes a platform folder that ORFS takes as ``PLATFORM_DIR`` (here
``make platform`` writes ``build/platform/asap7_7m``). Five files are derived: the technology LEF, the track setup,
the RC setup, the OpenRCX rules and the KLayout layer map. Every other file is a link to the kit's. The derived
files lose M8, M9, their vias V7, V8 and V9, and the bump layer Pad with its via rule, and nothing else changes, so
the kit's DRC and LVS decks still apply to a GDS made with it.

``python3 scripts/check_platform.py DIR`` compares the folder with the kit and fails on any other difference. It
lists every piece that was removed: in the technology LEF the layers V7, M8, V8, M9, V9 and Pad, the vias VIA78,
VIA89 and VIA9Pad and the via rules M8_M7, M9_M8 and Pad_M9; the track lines of M8, M9 and Pad; the via resistances
of V7 and V8; the layer map entries and connections of M8, M9, V7, V8 and V9; and the extraction tables of metal
levels 8 to 10 together with every lower level's tables against them. ``make check-platform-bad`` applies one extra
change to a copy and must see the check fail.


Hand-off views
==============

``make views`` builds the views from the routed database: the GDS, a LEF abstract, the netlist, and for each of SS,
TT and FF a SPEF and two Liberty timing models, and then the SDC of each mode (``llc_tag_func.sdc``,
``llc_tag_shift.sdc``). Each corner is written in an OpenROAD session of its own, because with several corners
loaded every model gets the slow corner's clock-to-output.

The LEF, the six Liberty files and the two SDC files are kept under ``views/``. ``make signoff`` writes the views
before sign-off runs, and sign-off's rebuilt check compares them with the committed ones: Liberty figures within 1%
or 0.5 ps, and the LEF and SDC exactly. The GDS, the netlist and the SPEFs stay in ``build/views``, and ``make
views`` writes their SHA-256 to ``build/views/llc_tag.sha256`` for the release record. After a release run, ``make
views-update VIEWS_RUN=NAME`` copies its views into ``views/`` and writes ``runs/views.txt`` with the run's name and
those checksums. The Liberty headers name the run too, since sign-off skips Liberty comments. The LEF and SDC
headers name only the generator, because their comments are compared. A change that moves the views fails the
rebuilt check until its views are committed in this way. The SPEF checksums change with every rebuild, since each
SPEF carries the time it was written, and those of the GDS and the netlist do not.


Timing models
-------------

Each corner has a late model for maximum delays and setup checks (``llc_tag_SS.lib``) and an early model for
minimum delays and hold checks (``llc_tag_SS_early.lib``). Their setup and hold arcs are the same. In OpenSTA or
OpenROAD the chip reads both::

    read_liberty -corner SS -max views/llc_tag_SS.lib
    read_liberty -corner SS -min views/llc_tag_SS_early.lib

Every arc already carries the block's own derates (5% on cells and nets, 10% on the SRAM macros), so the chip must
not derate the block again. It sets ``set_timing_derate -cell_delay -early 1.0 -late 1.0`` on the block's instance,
with a reason in its own sign-off. A chip that keeps its global derate on the block is about 5% pessimistic on the
clock-to-output arcs, never optimistic.

We derate inside the models rather than leave the derates to the chip, because the chip can only scale a whole arc
by one factor. A setup arc is late data less early capture clock, and a hold arc the reverse, so no single factor
gives the block's own figure. A global ``set_timing_derate`` in OpenSTA leaves check arcs alone, so underated
setup and hold arcs would be optimistic by 5% of the data and clock delays. The macros' 10% is a second factor that the
chip cannot apply to part of an arc. The early model is needed in either case, since ``write_timing_model`` writes
the latest clock-to-output only.

The models are written from the functional SDC without its port driver, output load and port delays.
``write_timing_model`` gives the pins, their capacitances and the shape of each table, and ``scripts/write_views.tcl``
then measures every arc again in the same session with the SDC's derates and its 10 fF output load. Setup and hold
arcs take the measured margins. Each clock-to-output table is moved, at its own slope, so that it reads the measured
latest (late model) or earliest (early model) arrival at the pin's own capacitance plus 10 fF, which is the
capacitance the chip's timer looks up with the specified load.

Clock-to-output is therefore exact at 10 fF. At another load the table keeps the slope of the last cell, but the
resistance of the wire from that cell to the pin times the extra load is missing, so a chip that loads an output far
beyond 10 fF must time the block flat with its netlist and SPEF.

Tools that take one Liberty file per corner, such as a hardened block's ``lib`` in sign-off, cannot tell early from
late. Given the late model at SS and TT and the early one at FF, they time setup at SS and hold at FF right, but hold
at SS and TT and setup at FF are optimistic on the block's outputs by the difference between the two models. On run
``rel11``'s database that difference was 41 to 92 ps at SS, 26 to 62 ps at TT and 18 to 52 ps at FF, so such a
tool's hold result at SS and TT says nothing about the block's outputs.

The SRAM macros have typical-only timing models. Arcs through them are estimates at every corner, and the header of
each Liberty file says so.

``make views-check`` reads each corner's two models into a small harness and compares them with flat timing of the
netlist at the same corner, under that corner's SPEF and the SDC's derates: the latest and earliest clock-to-output
of every output and the setup and hold arcs of seven inputs. An arc fails if it is optimistic by more than 1 ps,
or pessimistic by more than 5% of its value or 5 ps, whichever is larger. ``make views-check-bad`` must see it fail
on a model with one setup arc or one clock-to-output table changed. The read-back record in ``runs/`` gives the
figures of each run.
