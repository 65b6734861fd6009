Full run of 6afbb2b with sign-off
=================================

Run ``base`` at commit 6afbb2b takes the RTL after rows R14 to R19 of *Design review* (pending states, tag-error
response, synchronous reset assertion) from synthesis towards GDS with ``make final`` at 8 threads, with the scan
reorder, the 100 ps SRAM lead and the shift-mode hold repair. ``make signoff`` then runs ``signoff run
signoff/llc_tag.toml`` with every check, both modes and all three corners, followed by the project's checks. The
sign-off configuration and the bench are those of commit ced3e5a, which changes neither the RTL nor the flow. Stage
figures are from the flow's reports (``llc_*.txt``) with the project SDC at SS (setup) and FF (hold).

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
   * - Detailed route, fill, extraction
     - +18.4
     - -6.3 (TNS -30.5)
     - 37,521
     - 0 router violations after 10 passes (3 h 7 min)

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

The router ran alone on the machine from iteration 2 on. It took 3 h 7 min, a third of it on the last 23 violations
in its stubborn-tile pass, which ran mostly on one worker::

   iteration   violations   elapsed
   0           26,914       25 min
   1            7,130       36 min
   2            6,184       30 min
   3              567       23 min
   4              156       16 min
   5               30        7 min
   6, 7, 8     25, 23, 23    5 to 6 min each
   9 (stubborn)     0       27 min

The violations after iteration 5 sat in three spots: metal and corner spacing on M2 and M3 around
``g_bank[0].u_bank.u_predictor.g_set[49]`` and ``g_set[50]`` row clock nets near (34.6, 105.4) um, corner spacing
near (83.0, 130.5) um and near (210.1, 95.1) um, and a recheck on one net near (33.6, 104.7) um. The first spot is
among the predictor's per-set row clock gates, whose small clock nets crowd M2 and M3 beside the predictor macros.

With extracted parasitics setup held at +18.4 ps at SS, but hold at FF failed at 10 scan inputs by up to 6.3 ps
(TNS -30.5 ps), seven of them on the predictor's row flops and three in the request queue::

   g_bank[0].u_bank.u_predictor.g_set[36].row_valid[5]$_DFF_P_/SI   254.59  248.34   -6.25 (VIOLATED)
   g_bank[1].u_bank.u_predictor.g_set[41].row_plru[3]$_DFF_P_/SI    245.73  240.14   -5.59 (VIOLATED)
   u_req_queue.entry[1273]$_DFF_P_/SI                               249.33  245.10   -4.23 (VIOLATED)

These are scan hops between gated branches whose margin of 5 ps at global route did not survive extraction.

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

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record`` on the routed database (``-j 12``, 17 minutes for the sign-off run) ended::

   SIGNOFF FAIL llc_tag (not signed off): 25 passed; failed: ir, slack, electrical; not applicable: frozen,
   antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``lock``, ``design``, ``bench``, ``coverage``, ``mutants``, ``goals``
     - pass: 12 runs, 100% of lines and branches, 30 of 30 and 20 of 20 mutants, 1000 / 500 / 1000 per kcycle,
       latency 7
   * - ``gatesim``
     - pass, 24 of 24 (synthesized and final netlists, three random starts and all ones)
   * - ``size``, ``equiv``, ``rtl``, ``structure``, ``crossings``
     - pass (34,645 cells synthesized, 31,662 logic; 7,408 registers; 3,048 crossing paths)
   * - ``placement``, ``macros``, ``grid``, ``routing``
     - pass (0 router violations, 412,675 um of wire, 520,454 vias, 54.0% utilization)
   * - ``drc``, ``lvs``
     - pass (the kit's deck finds nothing beyond a stock block's markers)
   * - ``antenna``
     - not applicable: the kit has no antenna rules
   * - ``corners``, ``parasitics``, ``clocks``, ``sdc``, ``constrained``, ``exceptions``
     - pass
   * - ``power``
     - pass, 77.5 mW on the workload window (65.5 mW in the macros, 1.35 mW leakage at TT)
   * - ``slack``
     - **fail**, 39 of 48. Setup is met everywhere (``func`` +18.4 ps at SS, ``shift`` +1,176 ps). Hold in ``func``
       misses 11 scan inputs at FF by up to 14.5 ps. Hold in ``shift`` misses 59 endpoints by up to 31.6 ps
       (``u_reg_port.done_level`` to ``u_reg_port.reg_ack`` SI). Removal in ``shift`` misses at the register
       port's reset synchronizer by up to 37.3 ps.
   * - ``ir``
     - **fail**: 3.62% (25.3 mV) on VDD and 3.42% (23.9 mV) on VSS against 2.5%, worst at bank 0's predictor
       macros
   * - ``electrical``
     - **fail**, 12 of 13: ``scan_out[7:0]`` are driven straight from the ``scan_mode`` AND gates, with no buffer
       at the port
   * - ``record``
     - 22 figures written to ``runs/signoff.csv``, not compared

Each miss is a row of ``signoff/pending`` with its figure. The shift-mode misses sit on the register port, whose
flops take ``clk`` through the test clock mux. The repair after the tree saw only -5.2 ps there, so that branch
moved in routing. The shift repair's separate OpenROAD run did not apply the flow's dont-use list, and its 289 hold
buffers came out RVT (the layout check counts 37,232 LVT and 289 RVT cells). The script now applies the list.

After the sign-off run, the project's scan shift flushed all eight chains of the final netlist
(7,396 flops, 2,807 cycles at 10 ns), the four-state reset check passed (874 ``clk`` and 241 ``reg_clk`` cycles),
and the layout check passed 14 of 14 (nothing on M8, M9, V7, V8 or V9, top metal M7).
``make views`` first stopped on a missing RVT library (the SDC's port driver is RVT). With the fix (commit
4052dae) it wrote the GDS, the LEF abstract, the netlist, the SDC, and a Liberty model and SPEF for each of SS, TT
and FF, each corner in a separate OpenROAD run.
