Closing run r3
==============

Run ``r3`` is one ``make signoff SIGNOFF_FLAGS=--record`` from a fresh clone of commit af86bd1 with an empty
``build/`` at 12 threads, from synthesis through the routed GDS, the hold ECO, the full sign-off and the project's
checks, with no stop or restart. It took 2 h 28 min: 1 h 42 min to the routed GDS, 24 min for the ECO stage, 16 min
for sign-off and 7 min for the checks and the views. It ended in::

   SIGNOFF PASS llc_tag: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

followed by ``scan-shift passed``, ``reset-xcheck passed``, ``check-layout passed`` and ``views passed``. The
commits after af86bd1 change comments, documents and records, and the routing script of the hold ECO's buffer repair
(``flow/eco_route.tcl``, review row R35), which this run did not run, since its RVT swaps mended every miss.

Change against run r2
---------------------

One change: from global routing on, the predictor's 256 row clock nets are routed with the default rule instead of
the tree's root rule of double spacing (``flow/route_prepare.tcl``; *llc_tag implementation plan*, section on the
predictor's row padding; review row R34). In run ``r2``'s iteration 5 report, 27 of the 44 violations involved these
nets, in bank 1's row cluster. Placement, the tree and the shift repair are unchanged, and their reports are the same
as run ``r2``'s (the tree's report is identical line for line).

Stages
------

Stage figures are from the flow's reports (``llc_*.txt``) with the project SDC at SS (setup) and FF (hold).

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS at SS (ps), ``r2``
     - Setup WNS at SS (ps), ``r3``
     - Hold WNS at FF (ps), ``r3``
     - Cells, ``r3``
   * - Clock tree and repair
     - +55.8
     - +55.8
     - +4.9
     - 38,594
   * - Global route and repair
     - +8.3
     - +3.7
     - +12.6
     - 40,675
   * - Detailed route, fill, extraction
     - +13.7
     - +14.6
     - +1.6
     - 40,675

Global routing had no overflow in either run (16.88% of the capacity used against 17.01% in ``r2``, 510,338 um of
wire against 511,312 um).

Detailed route
--------------

The router's iterations at 12 threads, from the flow's ``5_2_route.log`` of each run. Beside ``r2``'s first four
iterations a test of the ECO's routing ran at 4 threads; beside ``r3``'s router an investigation ran at up to 3
threads, so the machine's 15 cores were not oversubscribed in ``r3``::

   iteration        violations (r2)   elapsed (r2)   violations (r3)   elapsed (r3)
   0                28,203            22 min         25,363            12 min 38 s
   1                 7,634            28 min          6,093            10 min 27 s
   2                 6,414            26 min          5,349             8 min 35 s
   3                   562            22 min            359             4 min 38 s
   4                   136            13 min             63             1 min 53 s
   5                    44             8 min             11                   40 s
   6                    21            23 min              5                    6 s
   7                    11            15 min              5                    4 s
   8                    11             6 min
   stubborn              0            28 min              0                   36 s
   total                              3 h 10 min                         39 min 44 s

The tail from iteration 5, 80 minutes in ``r2``, took 1 min 26 s. The first iterations also ran about twice as fast.
How much of that comes from the rule and how much from the ECO test that shared the machine with ``r2`` was not
measured apart.

Hold ECO
--------

The ECO stage timed both modes on the routed, extracted database::

   [INFO FLW-0970] func routed fast: setup WNS 231.4 TNS 0.0 (0) hold WNS -0.7 TNS -0.7 (1) ps
   [INFO FLW-0970] shift routed fast: setup WNS 3032.0 TNS 0.0 (0) hold WNS -1.6 TNS -2.4 (2) ps

It swapped nine LVT cells to RVT on ``shift``'s paths below its 2 ps margin, which mended both modes, and no buffer
repair followed::

   [INFO FLW-0982] round 1: 9 cells to RVT, setup WNS 1869.0 ps at slow, hold WNS 2.6 ps
   [INFO FLW-0970] func routed fast: setup WNS 231.4 TNS 0.0 (0) hold WNS 2.7 TNS 0.0 (0) ps
   [INFO FLW-0970] shift routed fast: setup WNS 3032.1 TNS 0.0 (0) hold WNS 2.6 TNS 0.0 (0) ps

The setup swaps had nothing to do (setup +14.6 ps at SS).

Sign-off
--------

``signoff run signoff/llc_tag.toml -j 12 --record`` on the ECO's database (16 minutes).

.. list-table::
   :header-rows: 1

   * - Item
     - Run ``r2``
     - Run ``r3``
   * - Setup, ``func`` SS
     - +13.75 ps
     - +14.62 ps, ``forward_entry[8]`` to ``compare_least[4]`` in bank 0
   * - Hold, ``func`` SS / TT / FF
     - FF +0.43 ps
     - +12.96 / +7.00 / +2.04 ps, ``req_txn[7]`` to ``u_req_ingress.txn_q[7]``
   * - Hold, ``shift`` SS / TT / FF
     - +6.2 / +4.5 / +0.26 ps
     - +7.23 / +7.09 / +2.60 ps; at FF ``u_reg_port.read_data[25]`` to ``u_reg_port.reg_rdata[25]``
   * - Removal, ``shift`` TT / FF
     - +21.7 / +13.4 ps
     - +22.0 / +15.1 ps, ``reg_rst_n`` to ``u_reg_reset_sync.stage1``
   * - Removal, ``func`` FF
     -
     - +24.1 ps, ``rst_n`` to ``u_core_reset_sync.stage1``
   * - Clock slew at TT
     - 39.2 ps
     - 37.1 ps at worst, no pin over 60 ps
   * - Port skew, ``func`` SS, ``clk``
     -
     - 23.9 ps (at most 55.6 ps)
   * - IR drop VDD / VSS (est.)
     - 1.92% / 2.02%
     - 1.92% / 2.02% (13.4 / 14.2 mV)
   * - Power (est.)
     - 77.76 mW
     - 77.76 mW
   * - Wire length
     - 433,488 um
     - 432,513 um

The figures are in ``runs/signoff.csv``, written by this run's ``--record``.

The power by kind (``scripts/power_split.py`` on the power check's ``instances.tsv``) is an estimate, since the
macros have typical-only models and sign-off adds the specification's active macro power on top of theirs::

   kind                 instances  Liberty mW  added mW  total mW  mW each
   fakeram7_256x256             4       10.46     20.00     30.46     7.61
   fakeram_256x128              2        5.14      6.00     11.14     5.57
   fakeregfile_64x64            4       19.94      4.00     23.94     5.99
   standard cells          135198       12.21      0.00     12.21
   total                   135208                           77.76

The standard cells' count includes taps, fill and decaps.

Project checks
--------------

On the ECO's database, in the same ``make signoff``: the scan shift through all eight chains (7,396 flops, 2,807
cycles at 10 ns, Verilator, 65 s), the four-state reset check (874 ``clk`` and 241 ``reg_clk`` cycles) and the
layout check (14 of 14: nothing on M8, M9, V7, V8 or V9, top metal M7, 40,675 standard cells of which 9 RVT and none
SLVT, core 243.054 x 161.730 um at 54.10%, M6 straps 15.59% and M7 24.32% of their tracks) passed, and ``make views``
wrote the views.

``make views-check`` ran afterwards on the same build at af86bd1 (3 threads). It passed the 14 setup and hold arcs
and failed 10 of the 14 clock-to-output arcs: all seven early arcs read late, by up to 11.3 ps (``reg_ack``), and
three late arcs read early, which the check allows in no case: ``cmd_set[0]`` by 9.1 ps, ``resp_valid`` by 7.6 ps
and ``cmd_valid`` by 2.1 ps. The longest port wire is 64.5 ps at ``cmd_src[5]``. The causes are those
in ``runs/views_readback.rst``, and the miss stays listed.

Pictures
--------

``runs/llc_tag_layout.png`` (``make readme-picture PICTURE_TITLE="run r3"``) and ``runs/llc_tag_routed.png``
(``scripts/draw_gds.py`` on the ECO's GDS) are drawn from this run's final database.
