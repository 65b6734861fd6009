Closing run r2
==============

Run ``r2`` carries the fixes for the three misses of run ``r1`` (review rows R31 to R33). It ran ``make signoff
SIGNOFF_FLAGS=--record`` from a fresh clone of commit 7a54ab6 with an empty ``build/`` at 12 threads, from synthesis
to the routed GDS. When the ECO stage began, the run was stopped and started again at be314d4 with
``ECO_HOLD_BUFFERS=0``, which reran the ECO stage, the full sign-off and the project's checks. The commits in between
change only the ECO's scripts and the documents, and no stage before the ECO. Sign-off then ran once more at 09c18ff
with ``signoff/pending`` emptied, as ``signoff run signoff/llc_tag.toml -j 12 --record``, on the same database. Its
verdict is the one recorded in ``runs/signoff.csv``.

Fixes
-----

- The shift repair read the SDC before the parasitics, so it measured the core's mean clock arrival, from which the
  register port's inputs are timed in ``shift``, on a netlist without wires. It now reads the parasitics first, as
  sign-off does, and so does the repair after the tree. The register port's inputs keep 11 ps more in the shift
  repair (review row R31).
- Registers more than 25 um from their clock driver get a leaf buffer after the tree (row R32).
- The hold ECO swaps LVT cells on a mode's failing hold and removal paths to RVT before any buffer repair, and
  routes on an unrouted checkpoint (row R33).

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
     - +94.8
     - -10.3 (not yet repaired)
     - 34,142
     - the same database as run ``r1``
   * - Clock tree and repair
     - +55.8
     - +4.9
     - 38,594
     - 26 leaf buffers for 85 registers, 158 hop buffers, 2,683 hold buffers
   * - Shift-mode repair
     -
     - +5.0 in ``shift``
     -
     - -18.5 ps at FF before repair (-13.3 on the same paths in run ``r1``'s database, read in sign-off's order), 90
       hold buffers on 28 endpoints
   * - Global route and repair
     - +8.3
     - +11.1
     - 40,630
     - no overflow, 511,312 um, 298 hold buffers
   * - Detailed route, fill, extraction
     - +13.7
     - +6.9
     - 40,630
     - 0 router violations after 3 h 10 min

Before the shift repair, the register port's inputs read -18.5 ps at FF, and removal at the register-port reset
synchronizer -25.1 ps at SS. Run ``r1``'s repair had read +5.0 ps on the same paths. After global routing, in
``shift`` at FF with sign-off's order (a script outside the flow, not kept), ``reg_wdata[1]`` into
``u_reg_port.hold_wdata[1]`` had +21.3 ps and removal +10.2 ps. The worst endpoint in ``shift`` was then
``u_reg_port.u_done_sync.stage1`` at -4.7 ps, a capture path from the core into the register port's synchronizer.

Detailed route
--------------

The router's iterations at 12 threads. During the first four iterations a test of the ECO's routing on run ``r1``'s
database ran beside it at 4 threads::

   iteration   violations (run r1)   violations (run r2)   elapsed (r2)
   0           27,490                28,203                22 min
   1            7,306                 7,634                28 min
   2            6,377                 6,414                26 min
   3              651                   562                22 min
   4              143                   136                13 min
   5               25                    44                 8 min
   6 to 8      12, 11, 11            21, 11, 11            23, 15 and 6 min
   stubborn         0                     0                28 min
   total       2 h 39 min            3 h 10 min

The tail from iteration 5 took 80 minutes. At iteration 5 the violations were spacing and shorts on M2 to M4 between
about (162, 122) and (176, 127) um, among the root nets of bank 1's predictor row clocks
(``clknet_0_g_bank[1].u_bank.u_predictor.g_set[*].row_clock``). Run ``r1``'s last violations lay at (175, 127) um,
in the same cluster. The cause has not been looked at further.

Hold ECO
--------

The ECO stage timed both modes on the routed, extracted database::

   [INFO FLW-0970] func routed slow: setup WNS 13.7 TNS 0.0 (0) hold WNS 8.8 TNS 0.0 (0) ps
   [INFO FLW-0970] func routed fast: setup WNS 232.0 TNS 0.0 (0) hold WNS 0.3 TNS 0.0 (0) ps
   [INFO FLW-0970] shift routed slow: setup WNS 1861.4 TNS 0.0 (0) hold WNS 6.4 TNS 0.0 (0) ps
   [INFO FLW-0970] shift routed fast: setup WNS 3006.1 TNS 0.0 (0) hold WNS -2.1 TNS -2.1 (1) ps

The one miss was ``u_reg_port.u_done_sync.stage1`` in ``shift`` at FF. The RVT swaps took it to +0.4 ps with five
cells, and no buffer repair followed::

   [INFO FLW-0982] round 1: 5 cells to RVT, setup WNS 1861.4 ps at slow, hold WNS 0.4 ps
   [INFO FLW-0983] shift: 5 cells swapped to RVT

The stage meant to swap paths below a 2 ps margin (be314d4), but it passed the margin to ``find_timing_paths`` in
seconds, which takes ps, so it searched paths at or below 0 ps only. Commit c9eb379 passes it in ps. The same ECO at
c9eb379, run on this routed database as flow variant ``eco2``, swapped 15 cells and reached +2.2 ps at FF in both
modes. Its database was not signed off, and it is not the one described here.

The setup swaps had nothing to do (setup +13.7 ps at SS).

The ECO's routing was tested on run ``r1``'s database, whose RVT swaps left five misses, with 21 hold buffers and 42
nets to route again, at 4 threads. The first routing session stopped on DRT-1231 at
``u_resp_egress.buffer_data[141]/SE``, and the second, from the checkpoint, on ``u_req_queue.entry[856]/SE``. The
third passed its first iteration with 1,228 violations and had 1,144 after its second, about 35 minutes each. It was
stopped there. The router reroutes the whole block, so the buffer repair cannot finish within a session at this size.

Sign-off
--------

The first sign-off, with the ECO stage, failed only because nothing failed under the seven rows of
``signoff/pending``. With the rows removed, sign-off at 09c18ff ended in the verdict below (17 minutes at 12 jobs)::

   SIGNOFF PASS llc_tag: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Item
     - Run ``r1``
     - Run ``r2``
   * - Setup, ``func`` SS
     - +10.8 ps
     - +13.75 ps, ``forward_entry[8]`` to ``compare_least[4]`` in bank 0
   * - Hold, ``func`` FF
     - met
     - +0.43 ps, ``req_addr[3]`` to ``u_req_ingress.addr_q[3]``
   * - Hold, ``shift`` SS / TT / FF
     - -11.7 / -11.1 / -17.2 ps
     - +6.2 / +4.5 / +0.26 ps
   * - Removal, ``shift`` TT / FF
     - -2.0 / -6.7 ps
     - +21.7 / +13.4 ps
   * - Clock slew at TT
     - 85.2 ps at six pins
     - 39.2 ps at worst, no pin over 60 ps
   * - IR drop VDD / VSS
     - 1.91% / 2.03%
     - 1.92% / 2.02%
   * - Power (est.)
     - 77.75 mW
     - 77.76 mW

The worst hold slack, +0.26 ps at FF in ``shift``, is on an input port's path, ``req_addr[3]`` to
``u_req_ingress.addr_q[3]``, whose only cells are the port buffer and the flop. It passes, but with less margin than
the flow allowed for. The RVT swaps did not reach it, since the flow read it above 0 ps.

Project checks
--------------

On the ECO's database, with the scripts of be314d4 (unchanged at 09c18ff): the scan shift through all eight chains (7,396 flops, 2,807 cycles at 10 ns,
Verilator, 74 s), the four-state reset check and the layout check (14 of 14: nothing on M8, M9, V7, V8 or V9, top
metal M7, 40,630 standard cells of which 5 RVT and none SLVT, core 243.054 x 161.730 um at 54.09%, M6 straps 15.59%
and M7 24.32% of their tracks) passed. ``make views`` wrote the views. ``make views-check`` was not run on this
database; the latest read-back in ``runs/views_readback.rst`` is of run ``r1``'s database.
