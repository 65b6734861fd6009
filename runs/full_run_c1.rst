Full run c1 with the hold ECO and sign-off
==========================================

Run ``c1`` is the first full run after the RTL freeze with the new grid, the shift-mode clock tap, the bounded scan
hops, the ``scan_out`` port buffers, the predictor row padding and the hold ECO. It ran from a fresh clone of commit
d968d80 with an empty ``build/``, at 12 threads, as ``make grt``, ``make route`` and ``make signoff
SIGNOFF_FLAGS=--record``. Later commits were pulled into the same clone before the stage that each one changed, so
every stage ran the scripts of the commit that the table names. None of them changed a stage that had already run.

.. list-table::
   :header-rows: 1

   * - Stages
     - Scripts of
   * - synthesis to the clock tree
     - d968d80
   * - shift-mode repair, global and detailed routing, finishing
     - 09a7122 (shift repair at a 5 ps margin, safe on a port-driven tap)
   * - hold ECO
     - 815071e (hold repair only on a miss, SLVT swap for setup)
   * - sign-off and the project's checks
     - fffdc6e (``signoff/pending`` of this run); the flow changes of ec07306 were in the checkout by then but
       changed no stage that ran

Stages
------

Stage figures are from the flow's reports (``llc_*.txt``) with the project SDC at SS (setup) and FF (hold).

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS at SS (ps)
     - Hold WNS at FF (ps)
     - Cells
     - Notes
   * - Detailed placement
     - +93.9
     - -10.3 (not yet repaired)
     - 34,160
     - 52.6% of the core, LVT only
   * - Clock tree and repair
     - +9.5
     - +4.9
     - 37,899
     - leaf-net hops 5,814 to 1,263, 147 hop buffers, longest direct hop 19.9 um, 1,996 hold buffers
   * - Shift-mode repair
     -
     - +5.0 in ``shift``
     -
     - mux tap on ``delaynet_5_clk``, branch offset -14.7 ps at SS and -5.2 ps at FF; 81 buffers from -19.0 ps
   * - Global route and repair
     - -1.1 (1 endpoint)
     - +14.6
     - 40,132
     - no overflow, 511,135 um; 2,519 endpoints below the 16 ps margin, 960 hold buffers
   * - Detailed route, fill, extraction
     - -11.3 (2 endpoints, TNS -18.3)
     - +3.3
     - 40,132
     - 0 router violations after 2 h 4 min


Global routing used at most 27% of any layer. The new M7 straps took 11% of M7's capacity (600,572 against 675,784
in run ``base`` at 6afbb2b), and M7 carried 4.3% of it in signals::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              683367        151464           22.16%             0 /  0 /  0
   M3              896879        240601           26.83%             0 /  0 /  0
   M4              693279        123853           17.86%             0 /  0 /  0
   M5              821042        112054           13.65%             0 /  0 /  0
   M6              669165         90210           13.48%             0 /  0 /  0
   M7              600572         25768            4.29%             0 /  0 /  0

The 16 ps hold margin at global routing put in 960 buffers. Setup at SS went from +9.5 ps after the tree to -1.1 ps
at global routing and -11.3 ps after extraction, on two paths of bank 0's predictor loop
(``lookup_request[0]`` to ``u_predictor.set_valid[5]`` and ``set_plru[4]``). Those paths cross the predictor's row
cluster, which the row padding spread.

Detailed routing
----------------

With the row padding the router's tail went from 45 minutes to 6. It ran at 12 threads while other jobs took
three to five cores::

   iteration   violations (run base at 6afbb2b, 8 threads)   violations (run c1, 12 threads)   elapsed (c1)
   0           26,914 (25 min)                               22,298                            27 min
   1            7,130 (36 min)                                6,949                            31 min
   2            6,184 (30 min)                                6,179                            28 min
   3              567 (23 min)                                  506                            19 min
   4              156 (16 min)                                  128                             9 min
   5               30 (7 min)                                    28                             5 min
   6 to 8      25, 23, 23 (5 to 6 min each)                  16, 16 (under 1 min)
   stubborn         0 (27 min)                                    0                             5 min
   total       3 h 7 min                                     2 h 4 min

Hold ECO
--------

The hold ECO stage (``make eco``) timed both modes on the routed, extracted database first. Hold was met in both
modes at both corners. The stage therefore skipped its hold repair, and the SLVT swap took the two setup misses::

   [INFO FLW-0970] shift routed slow: setup WNS 1492.6 TNS 0.0 (0) hold WNS 17.7 TNS 0.0 (0) ps
   [INFO FLW-0970] shift routed fast: setup WNS 2773.4 TNS 0.0 (0) hold WNS 4.3 TNS 0.0 (0) ps
   [INFO FLW-0970] func routed slow: setup WNS -11.3 TNS -18.3 (2) hold WNS 21.7 TNS 0.0 (0) ps
   [INFO FLW-0970] func routed fast: setup WNS 209.1 TNS 0.0 (0) hold WNS 8.0 TNS 0.0 (0) ps
   no hold miss on the routed database: hold repair skipped
   [INFO FLW-0982] round 1: 30 cells to SLVT, setup WNS 14.8 ps at slow
   [INFO FLW-0983] 30 cells swapped to SLVT

After the flow's final report on the swapped database, both modes read setup +14.8 ps at SS and hold +5.6 ps at FF
or better.

The first form of the stage always ran the hold repair. On this database its shift-mode run put in one buffer for
the 5 ps margin and had two nets routed again, but the incremental detailed route worked over the whole block: 663
violations in its first pass, a pin without access point (DRT-1231) on ``g_set[41].row_valid[1]``, and 2,070
violations after the first pass of the second try, 35 minutes in. It was stopped. Sign-off of the unpatched
database (variant ``base``, in a separate output folder) meanwhile found hold and removal met everywhere, which is why the
stage now runs the hold repair only on a miss. The incremental router's behaviour on this block is not solved.

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record`` on the ECO's database ended::

   SIGNOFF OPEN llc_tag (not signed off): 26 passed; open: ir, electrical; not applicable: frozen, antenna,
   rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Check
     - Run ``base`` at 6afbb2b
     - Run ``c1``
   * - ``slack``
     - fail: hold ``func`` -14.5 ps (11 scan inputs), hold ``shift`` -31.6 ps (59), removal ``shift`` -37.3 ps
     - pass, 48 of 48: setup +14.8 ps (``func``, SS), hold +6.1 ps at worst
   * - ``ir``
     - fail: VDD 3.62%, VSS 3.42%, worst at bank 0's predictor macros
     - open: VDD 4.80% (33.6 mV) on one row at y = 87.21 um; VSS within 2.5%
   * - ``electrical``
     - fail: ``scan_out[7:0]`` without port buffers
     - open: the same, see below
   * - ``power``
     - 77.5 mW
     - 77.95 mW (estimate)
   * - ``drc``, ``lvs``, ``routing``
     - pass
     - pass (435,461 um of signal wire)

The project's checks passed: the scan shift through all eight chains of the final netlist (7,396 flops), the
four-state reset check, and the layout check (14 of 14: nothing on M8, M9, V7, V8 or V9; 30 SLVT cells, 0.07%; 54.0%
utilization; straps block 15.59% of M6 and 24.32% of M7).

IR drop
-------

The ``ir`` check writes the voltage at every cell's supply pin. Away from one row both rails are within the limit:
1.93% on VDD and 2.03% on VSS at worst, at the predictor macros, which the first grid had at 3.62% and 3.42%. The
VDD rail at y = 87.21 um, in the 2 um between the tag band and the predictors, reads up to 4.80% where it runs over
bank 0's and bank 1's outer tag macros (x = 30 to 70 um and 180 to 210 um), and under 1.5% elsewhere. The rows on
either side, with their rails at 86.67 and 87.75 um, stay under 1.0%. Worst VDD drop on that rail by 10 um of x::

   x (um)     0    10   20   30   40   50   60   70   80   90  100  110  120  130  140  150  160  170  180  190  200
   drop (%)  0.3  0.3  0.3  1.4  3.5  4.7  4.8  0.5  0.9  0.6  0.6  0.6  0.8  1.2  1.4  0.9  0.8  0.4  3.8  3.4  2.3

The strip lies in the macro grids' 1 um halos, where the core grid has no M5 strap, so we take that rail to be fed
from its ends only. These voltages are from the sign-off of the unpatched database, whose VDD figure equals the
ECO's (4.80%). The check's files give the voltage at pins and the current in each segment, not the voltage at each
node, so the drop was placed by location rather than split by layer. The fix is in the floorplan. Rows now stop 2 um
from a macro in y (``MACRO_ROWS_HALO_Y``), so no row is left in that strip. No run has used it yet.

The power split (``scripts/power_split.py`` on the power check's ``instances.tsv``) is an estimate, since the macros
have typical-only models and sign-off adds the specification's active power on top of theirs::

   kind                 instances  Liberty mW  added mW  total mW  mW each
   fakeram7_256x256             4       10.46     20.00     30.46     7.61
   fakeram_256x128              2        5.14      6.00     11.14     5.57
   fakeregfile_64x64            4       19.94      4.00     23.94     5.99
   standard cells          135616       12.38      0.00     12.38
   total                   135626                           77.92

These figures are from the sign-off of the unpatched database. The swap of 30 cells moved the total to 77.95 mW.

Port buffers
------------

The stitching script put a ``BUFx4`` between each ``scan_mode`` AND gate and its ``scan_out`` port, but global
placement's ``remove_buffers`` took all eight out again (``RSZ-0026 Removed 8 buffers`` in ``3_3_place_gp.log``). The
buffers are now ``dont_touch``, set once their pins are connected, which CI's placement has run. No full run has used
it yet.

Views
-----

``make views`` wrote every view from the ECO's database. ``make views-check`` then failed on all 28 arcs of the TT
model, which differ from the flat netlist's timing with the same SPEF by far more than on the clocked database
without parasitics, where only the early clock-to-output arcs missed::

   port           arc                       model       flat difference  tolerance
   req_valid      setup                   -142.42    -167.39      24.98       1.00 FAIL
   resp_ready     setup                    -20.47      48.59     -69.06       1.00 FAIL
   resp_valid     clock_to_output_max      292.00     439.04    -147.04       1.00 FAIL
   reg_ack        clock_to_output_max      148.61     166.94     -18.32       1.00 FAIL

The model's clock-to-output is about 100 ps below the flat figure on the ``clk`` ports and about 20 to 40 ps on the
register port. We have not found the cause, so the views are not yet fit for hand-off.

Not run
-------

The IR and port-buffer fixes above have not been through a full run.
