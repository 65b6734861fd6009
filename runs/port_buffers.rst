Output port buffers at the pins
===============================

Every output of the block leaves through a port buffer, which the flow inserts at global placement
(``buffer_ports``). In run ``r3`` a quarter of them stayed beside their drivers, so that the wire to the pin hung on
the buffer. ``make views-check`` on ``r3`` listed that wire at up to 64.5 ps at TT (``cmd_src[5]``), with four
outputs above 41 ps, and run ``c1`` had a 215 ps slew at ``cmd_set[0]``. The timing model's clock-to-output tables
leave this wire out (*llc_tag integration notes*, section Hand-off views).

Change
------

``flow/port_buffers.tcl`` runs after global placement (``POST_GLOBAL_PLACE_TCL``). It finds each output's port
buffer as the only cell on the port's net, sizes it to ``BUFx4f`` for the specification's 10 fF, and places it
``FIRM`` at the free row site nearest its pin. A buffer that moved more than 10 um leaves a second ``BUFx4f`` in its
old place, beside the driver, to drive the wire (27 of 116). The ``scan_out`` buffers lose their ``dont_touch``,
which they need only through global placement's buffer removal. *llc_tag implementation plan*, section Pins, gives
the reasons and the sizing.

Runs
----

Both runs start from the same floorplan and pin placement (results up to ``3_2_place_iop`` of the unchanged
design), so that only the step after global placement differs.

- Before: the unchanged design of ``r3`` (af86bd1), built again at 12 threads for the release. Its global-route
  report equals ``r3``'s (setup +3.7 ps at SS, hold +12.6 ps at FF, 40,675 cells).
- After (run ``ports``): ``make place`` and ``make grt`` with this change at 3 threads. Runs repeat exactly only at a
  fixed thread count, so part of any difference away from the ports comes from the thread count.

Figures per output come from ``scripts/port_wires.tcl`` on each database: the wire is the arrival at the port less
the arrival at the last cell's output pin, as the views check measures it, at TT under the views check's plain
constraints (no derate, 10 fF); slack and the slew at the far end of the wire in front of the buffer come from the
project SDC at SS. Placement figures use ``estimate_parasitics -placement``, global-route figures
``-global_routing``. For example, at global routing::

   PORT_ODB=build/flow/results/asap7/llc_tag/base/5_1_grt.odb PORT_CORNER=TT PORT_PARASITICS=global_routing \
   PORT_CLOCKED=1 PORT_OUT=port_wires_TT.txt PLATFORM_DIR=build/platform/asap7_7m \
   openroad -exit -no_splash -threads 3 scripts/port_wires.tcl

``PORT_SDC=flow/llc_tag.sdc`` adds the project's constraints, ``PORT_MODE=shift`` times the ``scan_out`` outputs,
and a SPEF file as ``PORT_PARASITICS`` times a routed database.

Results
-------

The hook's line in ``3_3_place_gp.log``::

   [INFO FLW-0987] 116 output port buffers (BUFx4f_ASAP7_75t_L) at their pins, farthest 3.26 um from its pin,
   27 drivers left in their old places

Wire and slew are for the 108 functional outputs (TT, ``func``). The eight ``scan_out`` outputs, timed in
``shift``, had at most 2.2 ps of wire before and 1.7 ps after at global routing. Slack is the worst of each group at
SS, and the overall setup WNS is the flow's own (``llc_placed.txt``, ``llc_grt.txt``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Placement, before
     - Placement, after
     - Global route, before
     - Global route, after
   * - Port buffer to pin, farthest
     - 142.6 um (26 outputs over 10 um)
     - 3.4 um
     - 142.8 um
     - 3.4 um
   * - Port wire at TT, longest
     - 86.0 ps (``resp_valid``)
     - 1.4 ps
     - 113.1 ps (``cmd_src[5]``)
     - 2.1 ps
   * - Outputs with more than 10 ps of wire at TT
     - 24
     - 0
     - 24
     - 0
   * - Slew at the port at TT, worst
     - 282.9 ps (23 over 100 ps)
     - 25.6 ps
     - 354.6 ps (19 over 100 ps)
     - 26.2 ps
   * - Slew on the wire at SS, worst (at the port or at the port buffer's input)
     - 311.4 ps
     - 196.4 ps
     - 364.6 ps
     - 180.9 ps
   * - Setup WNS at SS
     - +94.8 ps
     - +90.8 ps
     - +3.7 ps
     - +3.8 ps
   * - ``cmd_*`` outputs at SS, worst slack
     - +94.8 ps
     - +90.8 ps
     - +81.4 ps
     - +105.1 ps
   * - ``resp_*`` and ``req_credit`` at SS, worst slack
     - +280.1 ps
     - +296.4 ps
     - +267.0 ps
     - +273.6 ps

Global routing had no overflow (16.88% of the capacity used, 510,128 um of wire against 510,338 um). The global-route
report also moved elsewhere: hold at FF +13.3 ps (+12.6 before), 40,855 cells (40,675), and the worst register on a
port path now leads the mean clock arrival by 13.5 ps at SS on the west and east edges alike, where it lagged by
9.8 ps before, within the 55.6 ps allowed. The port buffers kept their master, place and ``FIRM`` status through
detailed placement, the tree and its repair, and global routing and its repair (compared per output in
``3_3_place_gp``, ``3_place``, ``4_cts`` and ``5_1_grt``), none is ``dont_touch``, and the 27 drivers stayed
``BUFx4f``.

The estimate at global routing reads long wires slower than the routed layout does. On the routed database of the
unchanged design (``6_final.odb`` with its ``6_final.spef``, before the ECO), the same script at TT gives:

.. list-table::
   :header-rows: 1

   * - Figure
     - Routed, before
     - Routed, after
   * - Port wire at TT, longest
     - 64.5 ps (``cmd_src[5]``), four outputs over 41 ps, 24 over 10 ps
     - 2.0 ps (``resp_txn[7]``), none over 10 ps (run ``r4``)
   * - Slew at the port at TT, worst
     - 202.3 ps (``cmd_src[5]``), 19 over 100 ps
     - 25.4 ps (``resp_txn[10]``) (run ``r4``)

The routed figures before agree with ``make views-check`` on ``r3`` (64.5 ps at ``cmd_src[5]``, four outputs over 41
ps). The figures after come from full run ``r4``'s ECO database with its TT SPEF, where the ``scan_out`` outputs, in
``shift``, have at most 1.3 ps of wire, and the ``cmd_*`` outputs meet setup at SS with +117.3 ps
(``runs/full_run_r4.rst``).

First trial
-----------

A first version of the hook moved and sized the port buffers without the drivers in their old places. The outputs'
drivers then took the whole wire, and the sequencer outputs lost slack (``cmd_*`` at SS: +27.5 ps at placement,
+52.5 ps at global routing). At global routing the flop's ``INVx1`` behind ``cmd_set[2]`` drove 120 um with 318.7 ps
of slew at SS, against the 320 ps limit. Repair buffered only the nets that broke the limit at placement
(``RSZ-0038 Inserted 16 buffers in 8 nets``, with ``BUFx6f`` repeaters right in front of seven port buffers), which
shows that the fixed buffers leave the wire open to repair. The drivers in the old places took the slew to 180.9 ps
and the ``cmd_*`` slack to +105.1 ps.

Failed and unchecked
--------------------

- Detailed routing was not run in run ``ports``. Full run ``r4`` then routed the change and gave the routed figures
  above, and its sign-off, layout check and views check passed on it but for the ``rebuilt`` check of the views
  committed before it.
- In run ``r4`` the ECO's swaps and buffers left every port buffer in place, and no output has more than 2 ps of
  wire on its ECO database.
- The hook stops with ``FLW-0988`` when an output has no port buffer of its own, which was seen once on a copy of
  the unchanged placement with ``cmd_valid`` wired past its buffer. Its stop for an output without a free site near
  the pin (``FLW-0989``) has not been seen.
- The two runs differ in thread count (12 before, 3 after), so differences away from the ports, such as the overall
  setup WNS and the port registers' offset, are not all due to the change.
- The mesh stop's and sequencer's output registers sit 95 to 145 um from their pins, and the east strip above the
  predictor macros holds no logic within about 50 um of the edge (zoomed placement picture, not committed). The
  wire is still there, now in front of the port buffer.
