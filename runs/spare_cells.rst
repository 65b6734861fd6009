Spare cells at placement and global routing
===========================================

Runs ``s1``, ``s2`` and ``s3`` put the spare cells of *llc_tag implementation plan*, section Spare cells, into the
design of run ``r3`` and take it through placement, the clock tree and global routing. They start from the global
placement of the unchanged design at a16fe59, whose stages are those of run ``r3``, built at 12 threads in a release
build of that commit and copied, and redo every step from the resizer on at 3 threads. The three runs share the
placement and differ in how the spare flops are clocked:

- ``s1``: the spare flops stay on ``clk`` as sinks of the tree builder.
- ``s2``: the tree is built without them, and each is hung on the nearest leaf net of ``clk``. It was stopped in
  global routing once its clocked database had been read.
- ``s3``: the tree is built without them, and each takes a ``BUFx4`` of its own beside the nearest pin of a leaf
  net. This is the committed flow.

Detailed routing was not run. Figures of the design without spares that run ``r3``'s record does not give (the
placement, port register offsets, clock slew, leaf and hold buffers) come from that release build, which repeats
``r3``'s recorded figures after the tree and after global routing.

Placement
---------

``flow/spare_cells.tcl`` made 36 clusters (``runs/spare_cells.txt``)::

   [INFO FLW-0925] 36 spare clusters within 30 um: 432 gates and ties, 36 flops on clk

Figures from ``llc_placed.txt`` (ideal clocks, so hold is not yet meaningful):

.. list-table::
   :header-rows: 1

   * - Figure
     - Without spares
     - With spares
   * - Setup WNS at SS
     - +94.8 ps
     - +95.2 ps
   * - Hold WNS at FF
     - -10.3 ps
     - -10.2 ps
   * - Cells
     - 34,142
     - 34,610
   * - Utilization
     - 52.58%
     - 52.69%

Legalization moved the spare cells by 0.69 um on average and 1.94 um at most. ``make spare-check`` passed with the
farthest point of any row from a spare of each kind between 27.2 um (``NAND2x1``) and 27.7 um (``BUFx4``), in
Manhattan distance. The worst points lie in bank 1's decide area between its predictor macros and just above it.

On the placed database the project's scan checks pass. ``make ci-floorplan`` passed 61 of 61 items, with each chain
at 924 or 925 flops as before, and ``make scan-shift`` shifted all eight chains (7,396 flops) in 55 s. The scan
stitching runs before the spares exist, so the chains are unchanged. The floorplan check as it stood before this
change failed on the 36 spare flops (``every flop but the synchronizers' is a scan flop (36 plain: spare_00_dff_0
spare_01_dff_0 spare_02_dff_0)``), and it now accepts a plain flop named ``spare_*`` while its D is on its cluster's tie and its QN is open.
``make spare-check-bad`` fails on each of its five faults, the used spare flop failing the floorplan check too.

``signoff run signoff/llc_tag.toml --early build/flow/results/asap7/llc_tag/base/3_place.odb --out
build/signoff/early_spares`` ended in SIGNOFF PARTIAL with lock, placement, exceptions, constrained and sdc passing,
and 41,481 timed endpoints, the same as on the placed database without spares.

Clock tree
----------

Figures from ``llc_cts.txt``. The clock slew is the worst at a register's clock pin at SS, with the placement's
parasitic estimate, read in a session of our own (sign-off's limit is 60 ps at TT).

.. list-table::
   :header-rows: 1

   * - Figure
     - ``r3``
     - ``s1``
     - ``s2``
     - ``s3``
   * - Setup WNS at SS
     - +55.8 ps
     - +21.7 ps
     - +47.3 ps
     - +47.3 ps
   * - Hold WNS at FF
     - +4.9 ps
     - +4.8 ps
     - +3.3 ps
     - +3.3 ps
   * - Worst port register offset at SS, west / east
     - 14.9 / 14.6 ps
     - 30.1 / 26.8 ps
     - 15.1 / 14.8 ps
     - 15.2 / 14.8 ps
   * - Worst clock slew at SS
     - 46.1 ps
     - 70.0 ps (a working register)
     - 85.8 ps (a spare), 83.2 ps (a working register)
     - 47.2 ps (spares 22.8 ps)
   * - Leaf buffers (far registers)
     - 26 for 85 registers
     - 41 for 101
     - 42 for 102
     - 42 for 102
   * - Cells
     - 38,594
     - 39,497
     - 39,296
     - 39,096

In ``s1`` the tree builder took the 36 spare flops as sinks (``clk_regs`` with 948 sinks against 912), and the
register tree changed shape: the worst path at SS (``g_bank[0].u_bank.forward_entry[0]`` to
``compare_target_state[0]``) launched at 472.1 ps and captured at 324.5 ps. A working register
(``u_req_queue.written_first[265]``) hangs on a level-3 net of the tree, with 70.0 ps of clock slew in this estimate. In ``s2`` spare flops up to 84.4 um from the nearest working leaf's driver were hung on it, and the
leaf buffers that ``flow/cts_repair.tcl`` gives far registers were placed at the spares, so the wire ran on the
working leaf. In ``s3`` the farthest spare flop is 83.1 um from a leaf pin, and that wire runs on its own buffer's
net.

Global route
------------

Figures from ``llc_grt.txt`` and the flow's congestion report.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``r3``
     - ``s1``
     - ``s3``
   * - Setup WNS at SS
     - +3.7 ps
     - +19.4 ps
     - +12.5 ps
   * - Hold WNS at FF
     - +12.6 ps
     - +11.0 ps
     - +8.5 ps
   * - Overflow
     - none
     - none
     - none
   * - Capacity used
     - 16.88%
     - 17.06%
     - 16.92%
   * - Wire
     - 510,338 um
     - 515,724 um
     - 511,682 um
   * - Cells
     - 40,675
     - 41,675
     - 41,173

In ``s3`` global routing found three setup endpoints at -26.5 ps (``g_bank[0].u_bank.compare_least[6]``), which
one resized gate mended, and the hold repair put in 1,975 buffers against 1,988 without spares. The worst hold endpoint
after the repair's legalization is ``g_bank[0].u_bank.forward_entry[1]`` at +8.5 ps, 4.1 ps below ``r3``'s worst. In
``r3`` the worst endpoint lost 11 ps from global routing to the routed layout (+12.6 to +1.6 ps), and the hold ECO's
RVT swaps repair what that leaves.

The clock buffer steps of ``flow/cts_repair.tcl`` were then folded into one procedure, and the tree and global
routing were run again from ``s3``'s placement: ``llc_cts.txt`` and ``llc_grt.txt`` came out identical.

On ``s3``'s global-routed database ``make spare-check`` passes with the same reach as at placement, every spare flop's
clock traced through buffers to ``clk``. The floorplan check with ``--stage 5_1_grt`` passes 61 of 61 items, and
``make scan-shift`` on a netlist written from that database shifted all eight chains (7,396 flops), so the chains
that ``flow/scan_reorder.tcl`` reorders on the tree stay whole and balanced.

Not run or not checked
----------------------

Runs ``s1`` to ``s3`` stopped at global routing. Full run ``r4`` then took the spares through detailed routing, the
ECO and sign-off: the spare check, the floorplan and scan checks and sign-off's ``structure``, ``equiv``, ``gatesim``,
``drc`` and ``lvs`` passed with them, clock slew at TT was 36.4 ps and the drop 1.92% / 2.02%
(``runs/full_run_r4.rst``). ``runs/spare_cells.txt`` is now that run's listing. The clock slew above is an SS
estimate from placement parasitics. ``s2`` was stopped
in global routing. ``s1`` to ``s3`` ran at 3 threads from the resizer on, against 12 for ``r3``.
