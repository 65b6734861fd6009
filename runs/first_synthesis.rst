First synthesis and the queue depth
===================================

The requirements make the request queue depth the sizing parameter. It may be 8 to 24 entries, is planned at 16,
and is chosen after the first synthesis to come nearest the planned 50,000 cells. Both depths were synthesized from the same RTL (commit
8cd216a) with the flow's settings (yosys with slang, ABC at 1,111 ps, LVT cells, slow corner).

.. list-table::
   :header-rows: 1

   * - Run
     - ``QUEUE_DEPTH``
     - Cells
     - Flops
     - Area with macros (um2)
   * - ``d16``
     - 16
     - 32,912
     - 6,702
     - 19,395
   * - ``base``
     - 24
     - 34,732
     - 7,386
     - 19,725

Each queue entry costs about 230 cells, so even the deepest queue stays 15,000 cells short of the plan. The units came
out smaller than their estimates (the request queue at depth 16 is about 3,300 cells against 8,000, the predictor about
3,200 against 4,000), and the estimate of 50,000 in the requirements is not reached by any legal depth.

We set ``QUEUE_DEPTH`` to 24, the depth nearest the plan, and correct the planned size to about 35,000 cells. Nothing
was added to reach the old figure. The size limit in sign-off (1.5 times the locked 100,000) is far away.

The placed timing at depth 24 is given in *First placement at depth 24*.
