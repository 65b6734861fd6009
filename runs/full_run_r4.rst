Full run r4
===========

Run ``r4`` is the first full run of the design for release 1.2: output port buffers at their pins, spare cells, the
late and early timing models with the block's derates, and committed views under ``views/``. It started as one
``make signoff SIGNOFF_FLAGS=--record VIEWS_RUN=r4`` from a fresh clone of commit 7762d29 with an empty ``build/`` at
12 threads. Sign-off of that first pass failed on a slew miss that the ECO did not yet look for, so the ECO learned
to repair slew (commit 0572e9e), the clone was brought to that commit, and ``make signoff`` ran again on the same
build. Placement, the tree, global and detailed routing and the GDS of the flow were not redone, and the ECO, the
views and sign-off ran again from the routed database. The ECO's routing fix of review row R38 (commit 18f7526) was
in the second pass too.

The views that this run wrote are the ones now under ``views/`` (``runs/views.txt``). Sign-off's ``rebuilt`` check
failed in both passes, as it must, because the views committed before the run were placeholders from release run
``rel11``'s database.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended
     - Took
   * - Synthesis, floorplan, placement
     - 15:49
     - 9 min 37 s (global placement 3 min 59 s)
   * - Clock tree and shift repair
     - 15:57
     - 8 min
   * - Global route and repair
     - 16:14
     - 16 min 16 s
   * - Detailed route (12 threads)
     - 16:39
     - 25 min 49 s
   * - Fill, final report, GDS
     - 16:45
     - 6 min
   * - First pass: ECO (RVT and SLVT swaps), views, sign-off, checks
     - 17:23
     - 38 min
   * - Second pass: ECO with slew and hold buffers, its routing and report
     - 18:05
     - 38 min
   * - Second pass: views, sign-off, checks
     - 18:29
     - 24 min

Placement and routing
---------------------

The flow's reports, against release run ``rel11`` (the design of ``r3``), at SS for setup and FF for hold:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS, ``rel11`` (ps)
     - Setup WNS, ``r4`` (ps)
     - Hold WNS, ``r4`` (ps)
     - Cells, ``r4``
   * - Detailed placement
     - +94.8
     - +89.6
     - -10.2 (not yet repaired)
     - 34,637
   * - Clock tree and repair
     - +55.8
     - +57.0
     - +4.8
     - 38,893
   * - Global route and repair
     - +3.7
     - +12.7
     - +9.0
     - 41,064
   * - Detailed route, fill, extraction
     - +14.6
     - -25.3
     - +0.2
     - 41,064

The place stage's hooks reported::

   [INFO FLW-0987] 116 output port buffers (BUFx4f_ASAP7_75t_L) at their pins, farthest 3.26 um from its pin,
   27 drivers left in their old places
   [INFO FLW-0925] 36 spare clusters within 30 um: 432 gates and ties, 36 flops on clk

Global routing had no overflow (511,509 um of wire against 510,338 um on ``rel11``). Detailed routing converged in
nine iterations (25,816 / 6,045 / 5,285 / 357 / 33 / 10 / 10 / 0 violations) in 25 min 49 s.

Setup fell from +12.7 ps at global route to -25.3 ps on the routed database, on one endpoint:
``g_bank[0].u_bank.u_predictor.set_plru[6]``, from ``lookup_is_fill`` through the predictor's way select. Its
capture flop's clock arrives 47 ps before the launch flop's, and the routed path carries slews of 194 to 262 ps at
SS on three of its nets, where global routing had estimated it with 12.7 ps to spare. The next endpoint had +1.0 ps.

ECO
---

First pass (7762d29). Hold was met in ``func`` (+4.3 ps at FF) and missed in ``shift`` by 3.3 ps at FF, which six RVT
swaps mended (+2.9 ps). The setup miss took 41 SLVT swaps (+19.5 ps). No buffer repair ran, since no hold miss was
left. Sign-off then failed on slew: 23 ``SE`` pins of bank 0's predictor row clock gates read up to 349.5 ps at SS
against 320 ps. They hang on one 70-pin branch of the scan enable's buffer tree (``net6068``, driven by a
``BUFx5``), whose driver's own output read 211 ps. The flow's repair had passed it at global routing. An SLVT
driver alone took the far pins only to 331 ps, so the ECO was given a slew repair instead:

Second pass (0572e9e and 18f7526). The timing sessions now count pins over their slew limit, and such a pin brings in
the buffer repair, which first gives the far pins of each such net a ``BUFx4f`` at their centre::

   [INFO FLW-0991] shift routed: 23 pins over their slew limit at slow
   [INFO FLW-0992] shift: 23 pins of net6068 over their slew limit take a buffer at (31.3, 104.6)
   [INFO RSZ-0032] Inserted 7 hold buffers.
   [INFO FLW-0991] shift repaired: 0 pins over their slew limit at slow
   [INFO FLW-0973] shift: 16 nets to route again
   [INFO FLW-0990] 59 nets with a wire cut on one of their pins at a gcell line routed again
   [INFO FLW-0973] func: 6 nets to route again
   [INFO FLW-0975] func: 0 router violations
   [INFO FLW-0982] round 1: 18 cells to SLVT, setup WNS 19.6 ps at slow, hold WNS 5.9 ps

Both routing sessions ran once each, without DRT-1231 (shift: 783 / 61 / 21 / 2 / 2 / 0 violations; func: 367 / 18
/ 7 / 0). The hold buffers come with the repair, which holds a 5 ps margin. The stage's closing report::

   [INFO FLW-0970] func routed slow: setup WNS 19.6 TNS 0.0 (0) hold WNS 13.6 TNS 0.0 (0) ps
   [INFO FLW-0970] func routed fast: setup WNS 220.6 TNS 0.0 (0) hold WNS 5.9 TNS 0.0 (0) ps
   [INFO FLW-0970] shift routed fast: setup WNS 3035.9 TNS 0.0 (0) hold WNS 5.1 TNS 0.0 (0) ps
   [INFO FLW-0991] shift routed: 0 pins over their slew limit at slow

Sign-off
--------

The second pass's ``make signoff`` ended in::

   SIGNOFF FAIL llc_tag (not signed off): 28 passed; failed: rebuilt; not applicable: frozen, antenna, levels, faults, record

followed by ``views passed``, ``scan-shift passed``, ``reset-xcheck passed``, ``check-layout passed``,
``spare-check passed`` and ``views-check passed``. The ``rebuilt`` check compared the views that the run had just
written with the placeholders from ``rel11``'s database, and all nine differ, as they must with another layout
(1,352 to 1,364 Liberty entries, the LEF and both SDCs). Once the run's views were copied into ``views/`` with ``make
views-update VIEWS_RUN=r4``, ``signoff run signoff/llc_tag.toml --only rebuilt`` on the same build passed 9 of 9. The
first pass had failed ``electrical`` as well (the slew miss above) and passed the other 27 checks.

.. list-table::
   :header-rows: 1

   * - Item
     - Run ``rel11``
     - Run ``r4``
   * - Setup, ``func`` SS
     - +14.62 ps
     - +19.63 ps, ``forward_entry[8]`` to ``compare_least[4]`` in bank 0
   * - Hold, ``func`` SS / TT / FF
     - +12.96 / +7.00 / +2.04 ps
     - +13.39 / +10.05 / +6.56 ps
   * - Hold, ``shift`` SS / TT / FF
     - +7.23 / +7.09 / +2.60 ps
     - +13.40 / +9.62 / +5.12 ps
   * - Removal, ``shift`` FF
     - +15.1 ps
     - +18.4 ps
   * - Outputs, ``func`` SS
     - +113.4 ps (``cmd_writeback``)
     - +117.3 ps (``cmd_kind[0]``)
   * - Port register skew, ``clk`` at SS
     - 23.9 ps
     - 37.8 ps (at most 55.6 ps)
   * - Clock slew at TT
     - 37.1 ps
     - 36.4 ps
   * - Signal slew at SS
     - met
     - met, worst 318.1 ps against 320 ps (``_40430_/A2``)
   * - Static IR drop VDD / VSS (est.)
     - 1.92% / 2.02%
     - 1.92% / 2.02% (13.4 / 14.2 mV)
   * - Power (est.)
     - 77.76 mW
     - 78.00 mW
   * - Cells
     - 40,675 (9 RVT)
     - 41,072 (41,048 LVT, 6 RVT, 18 SLVT)
   * - Wire length
     - 432,513 um
     - 433,296 um
   * - Router violations, ``drc``, ``lvs``
     - 0, pass, pass
     - 0, pass (85 of 425 windows), pass

The ``rtl`` check left five compare points of bank 0 to its random runs (``compare_fill_apply``, ``compare_hit``,
``compare_least[7]`` and two more), against four on ``rel11``, with no difference in 64 runs of 20,000 cycles. Which
points cross the proof's limit changes with the netlist's structure (``runs/rtl_compare_points.rst``). The figures are
in ``runs/signoff.csv``, written by this run's ``--record``.

Project checks
--------------

The layout check passed 14 of 14 (M6 straps 15.59% and M7 24.32% of their tracks, 18 SLVT cells, 0.04%). The spare
cell check passed on the ECO's database, and ``runs/spare_cells.txt`` is this run's listing. The scan shift flushed
all eight chains (7,396 flops, the spare flops on none of them). ``make views-check`` passed at every corner::

   views check at SS: 230 arcs of build/views/llc_tag_SS.lib and build/views/llc_tag_SS_early.lib agree with flat timing
   views check at TT: 230 arcs of build/views/llc_tag_TT.lib and build/views/llc_tag_TT_early.lib agree with flat timing
   views check at FF: 230 arcs of build/views/llc_tag_FF.lib and build/views/llc_tag_FF_early.lib agree with flat timing

DRC on more windows
-------------------

The ``drc`` check runs the deck on 85 of the die's 425 windows. On the ECO's GDS of the second pass we ran it with
four more seeds, each on its own (``signoff run signoff/llc_tag.toml --only drc --seed N -j 3 --out
build/signoff/drc_seedN``, about 22 minutes each, side by side). Each passed, with no marker outside the rules that
stock blocks break too:

.. list-table::
   :header-rows: 1

   * - Draw
     - Windows
     - Result
     - Markers in rules that stock blocks break (not judged)
   * - sign-off's own
     - 85
     - pass
     - 52,143
   * - seed 1
     - 85
     - pass
     - 52,170
   * - seed 2
     - 85
     - pass
     - 52,835
   * - seed 3
     - 85
     - pass
     - 51,819
   * - seed 4
     - 85
     - pass
     - 51,725

Read from the positions of the windows' clipped layouts, the five draws cover 167 distinct windows of the 425, so the
draws overlap more than independent ones would. That count is ours, not the command's. The release run repeats this
on its own GDS, whose checksum ``runs/views.txt`` gives for this run.

Pictures
--------

``runs/llc_tag_layout.png`` (``make readme-picture PICTURE_TITLE="run r4"``) and ``runs/llc_tag_routed.png``
(``scripts/draw_gds.py`` on the ECO's GDS, with the spare clusters) are drawn from this run's final database.

Port wires
----------

``scripts/port_wires.tcl`` on the ECO's database with its TT SPEF, against ``rel11``'s, for the 108 functional
outputs (``func``, TT, no derate, 10 fF):

.. list-table::
   :header-rows: 1

   * - Figure
     - ``rel11``
     - ``r4``
   * - Port buffer (last cell) to pin, farthest
     - 142.8 um
     - 3.4 um
   * - Port wire, longest
     - 64.5 ps (``cmd_src[5]``)
     - 2.0 ps (``resp_txn[7]``)
   * - Port wire: up to 2 / 2 to 10 / 10 to 40 / over 40 ps
     - 70 / 14 / 20 / 4 outputs
     - 108 / 0 / 0 / 0
   * - Slew at the port, worst
     - 202.3 ps (``cmd_src[5]``)
     - 25.4 ps (``resp_txn[10]``)
   * - Slew at the port: up to 30 / 30 to 50 / 50 to 200 / over 200 ps
     - 1 / 83 / 23 / 1 outputs
     - 108 / 0 / 0 / 0

Every output now has at most 2 ps of wire from its last cell to its pin, against the 10 ps target.
