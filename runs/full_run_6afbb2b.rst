Full run of 6afbb2b, to detailed routing
========================================

Run ``base`` at commit 6afbb2b takes the RTL after the second review (pending states, tag-error response,
synchronous reset assertion) from synthesis towards GDS with ``make final`` at 8 threads, with the scan reorder, the
100 ps SRAM lead and the shift-mode hold repair. Stage figures are from the flow's own reports (``llc_*.txt``) with
the project SDC at SS (setup) and FF (hold). The run reached detailed routing, which had not finished when the
session ended, so there is no GDS and no full sign-off from it.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS at SS (ps)
     - Hold WNS at FF (ps)
     - Cells
     - Notes
   * - Detailed placement
     - +70.4
     - -10.1 (not yet repaired)
     - 34,118
     - 52.6% of the core, LVT only
   * - Clock tree and repair
     - +2.4
     - +3.3
     - 36,993
     - chains reordered on the tree (5,841 leaf-net hops to 1,356), 1,277 hold buffers
   * - Shift-mode hold repair
     -
     - +5.0 in ``shift``
     - 37,282
     - 289 buffers, from -5.2 ps
   * - Global route and repair
     - +22.1
     - +4.8
     - 37,521
     - no overflow, 491,207 um, 226 hold buffers and 13 slew buffers, no antenna violation

Global routing used at most 26% of any layer::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              683366        146938           21.50%             0 /  0 /  0
   M3              896879        232771           25.95%             0 /  0 /  0
   M4              693362        119017           17.17%             0 /  0 /  0
   M5              825918        105553           12.78%             0 /  0 /  0
   M6              669165         85254           12.74%             0 /  0 /  0
   M7              675784         22698            3.36%             0 /  0 /  0

The worst path after the tree ran from ``g_bank[0].u_bank.compare_keys[127]`` into the decide stage. Its flop drove
42 fF with a 531 ps slew, because the chain reorder had hung a long scan hop on it (see *Hold buffers after the clock
tree*). Repair at global route buffered it.

Detailed routing
----------------

The router ran alone on the machine from iteration 2 on. It converged to 23 violations in 2 h 10 min and then spent
its stubborn-tile passes on them, one worker at a time (cpu time equal to elapsed time)::

   iteration   violations   elapsed
   0           26,914       25 min
   1            7,130       36 min
   2            6,184       30 min
   3              567       23 min
   4              156       16 min
   5               30        7 min
   6, 7, 8     25, 23, 23    5 to 6 min each
   9           (stubborn tiles, 30% done after 15 min)

The violations after iteration 5 sit in three spots: metal and corner spacing on M2 and M3 around
``g_bank[0].u_bank.u_predictor.g_set[49]`` and ``g_set[50]`` row clock nets near (34.6, 105.4) um, corner spacing
near (83.0, 130.5) um and near (210.1, 95.1) um, and a recheck on one net near (33.6, 104.7) um. The first spot is
among the predictor's per-set row clock gates, whose small clock nets and non-default rules crowd M2 and M3 beside
the predictor macros.

Sign-off checks on the globally routed database
-----------------------------------------------

While the router ran, ``signoff run`` with a copy of the configuration whose ``[files]`` name run 6afbb2b's
``1_2_yosys.v`` and ``5_1_grt.odb`` ran the checks that need no routed wires. The checks that extract parasitics
(``sdc``, ``constrained``, ``exceptions`` and every timing check) stopped with "extraction found no routed net", as
they must on an unrouted database.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``size``
     - pass, 34,645 cells synthesized, 31,662 of them logic (the limits plan 100,000)
   * - ``equiv``
     - pass, compared with ``scan_en`` 0
   * - ``rtl``
     - pass, 4 of 24,254 compare points on 20,000 random cycles rather than a proof
   * - ``crossings``
     - pass, 8 of 8
   * - ``structure``
     - failed first on 30 register-port inputs that no register reads (``reg_addr[1:0]``, ``reg_wdata[31:4]``),
       now listed under ``[[allow]]`` with the reason; then pass, 7 of 7
   * - ``gatesim``
     - failed first on ``core_reset`` from every start: the bench took ``scan_out`` in scan capture for a fault,
       although the netlist's chains drive it whenever ``scan_mode`` is 1. The bench now checks it only while
       ``scan_mode`` is 0; then pass, 24 of 24
   * - ``placement``, ``macros``
     - pass
   * - ``grid``
     - 3,610 supply pins of cells added after the floorplan on no net. The flow's final report runs
       ``global_connect`` before it writes ``6_final.odb``, so this is expected on ``5_1_grt.odb`` and has to be seen
       again on the final database.

On the placed database ``signoff run --early`` passed (``constrained`` 19 of 19, ``sdc`` 23 of 23, 41,481 timed
endpoints, 7 exceptions), the floorplan and scan check passed 61 of 61, and the scan shift flushed all eight chains
(7,396 flops, 2,807 cycles at 10 ns).

Not run
-------

Detailed routing to the end, the GDS, the full sign-off in ``func`` and ``shift`` at SS, TT and FF, IR drop, DRC,
LVS, power, the hand-off views and ``runs/signoff.csv``. ``signoff/pending`` does not exist yet, because no full
sign-off has run to list its misses.
