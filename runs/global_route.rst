Global route of ``base``
========================

Global routing of ``base/4_cts.odb`` on M2 to M7 with the platform's 0.25 layer adjustment, followed by the
flow's repair with global-route parasitics at SS and FF. Figures are from ``llc_grt.txt``.

The router found no overflow on its first pass, so no congestion report was written::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              683705        150583           22.02%             0 /  0 /  0
   M3              896725        238050           26.55%             0 /  0 /  0
   M4              692964        111821           16.14%             0 /  0 /  0
   M5              825478        106348           12.88%             0 /  0 /  0
   M6              669165         89570           13.39%             0 /  0 /  0
   M7              675784         23853            3.53%             0 /  0 /  0
   Total          4443821        720225           16.21%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 499561 um

With routed parasitics, 16 setup endpoints failed by up to 31 ps in bank 0's predictor and forward registers.
Two buffers and one resize mended them. Hold then failed at 583 endpoints, mostly the count macros' write-data
pins, and 536 hold buffers closed it. Antenna repair found nothing::

   [INFO ANT-0002] Found 0 net violations.
   [INFO ANT-0001] Found 0 pin violations.

.. list-table::
   :header-rows: 1

   * - Figure
     - After the tree
     - After global route and repair
   * - Setup WNS at SS (ps)
     - +34.9
     - +20.6
   * - Setup TNS at SS (ps)
     - 0
     - 0
   * - Hold WNS at FF (ps)
     - +3.9
     - +3.6
   * - Hold WNS at SS (ps)
     - +5.9
     - +9.9
   * - clk mean arrival, SS / FF (ps)
     - 364.9 / 221.0
     - 377.0 / 229.8
   * - Port registers, worst offset from the mean (ps)
     - +18.1
     - +14.7
   * - Overflow
     -
     - 0
   * - Cells (no taps or fill)
     - 44,075
     - 44,615
   * - Cell area (um2)
     - 6,603
     - 6,643

The layout picture was not drawn at this stage, since the congestion table left nothing to locate. The
shift mode is not timed by the flow.
