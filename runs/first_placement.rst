First placement at depth 24
===========================

The full design was placed twice, both times with ``QUEUE_DEPTH`` 24, scan flops in place and stitched into eight
chains, and timing repair at the slow and fast corners. Slack is from the flow's report after detailed placement, at SS
with 5% derates, 10% on the macros, 33 ps setup uncertainty and ideal clocks.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Setup WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Cells
     - Utilization
   * - ``t1``
     - before the last predictor change
     - +90.5
     - 0
     - -10.2
     - 35,718
     - 52.5%
   * - ``base``
     - commit 8cd216a
     - +63.6
     - 0
     - -10.4
     - 34,262
     - 52.6%

An earlier synthesis that offered ABC the RVT, LVT and SLVT libraries together mapped 62% of the cells to RVT and
14% to SLVT. Both runs above offer it LVT alone (RVT and SLVT in ``DONT_USE_CELLS``), and the design still meets the
clock at placement, so the flow keeps LVT alone. The SLVT share is 0%.

The worst path of ``base`` runs in bank 0's decide stage, from the compare register of the fill way to the forward
entry register that the next operation uses::

   g_bank[0].u_bank.compare_fill_way[8]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)   113.1
   place5116/Y (BUFx5_ASAP7_75t_L)                                          196.7
   ...                                                   (11 more stages)
   g_bank[0].u_bank.forward_entry[8]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L)     976.4
                                                         slack (MET)        63.6

The command outputs to the sequencer come next (``cmd_kind[1]`` at +90 ps in ``t1``), then the least-key class at the
compare stage. Hold misses of about 10 ps sit at the tag macros' write-data pins, which want 50 ps of hold. They are
left to the repair after clock tree synthesis, because with ideal clocks they say little.

Global placement ended with 0.35% of the tiles overflowed (overflow 0.194). The floorplan check passed 61 of 61 items
and the early sign-off on ``3_place.odb`` passed lock, placement, exceptions, constrained and sdc (SIGNOFF PARTIAL).
