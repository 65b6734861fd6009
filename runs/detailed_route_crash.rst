Detailed route stops in track assignment
========================================

The first detailed route of ``base`` (from ``5_1_grt.odb``, 8 threads) ended after pin access with a segmentation
fault::

   [INFO DRT-0181] Start track assignment.
   Signal 11 received
    3# drt::FlexTAWorker::initFixedObjs() in /usr/local/bin/openroad.bin
    4# drt::FlexTAWorker::main_mt() in /usr/local/bin/openroad.bin
   Command terminated by signal 11
   Elapsed time: 6:17.95[h:]min:sec.

The same platform had routed the flow's small example design, which has no straps on M7. Track assignment walks
every fixed shape on each routing layer, and for a supply wire it also takes the default via to the routing layer two
levels up. The derived platform still held V9 and the bump layer Pad above M7, because only M8, M9, V7 and V8 had
been removed, so the layer two above M7 was Pad and the cut layer between was V9, which has no via definition left
once M9 is gone. Our M7 straps were the first fixed shapes to ask for it.

V9 is the via from M9 to Pad, so the platform now removes V9 and Pad with M8 and M9, and ``check_platform.py`` holds
the derived files to the kit with those six layers out. The technology is stored in every database from the
floorplan on, so the whole flow was run again from synthesis.

The same rerun also starts the VSS feed pads at the die's south-west corner. The plan's drop estimate for the flow's
grid gave VSS at least 23.5 mV against the 17.5 mV limit, most of it in the 45.6 um strip along the west edge that
had no VSS pad.

On the rerun, track assignment completed and detailed routing went on. The run, still on the scan stitching that
came before the ``scan_out`` gates, was stopped before it finished. The table gives the violations after each
optimization iteration, with the machine shared with other runs.

.. list-table::
   :header-rows: 1

   * - Iteration
     - Violations
     - Wall time (min)
   * - 0
     - 25,468
     - 22
   * - 1
     - 6,093
     - 27
   * - 2
     - 5,254
     - 34
   * - 3
     - 313
     - 20

Most of the first iteration's violations were on M2 and M3 (end-of-line keep-out, corner spacing, shorts).

