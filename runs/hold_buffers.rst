Hold buffers after the clock tree
=================================

The clock tree of run ``base`` at commit 5fe3cd9 needed 10,901 hold buffers, a quarter of the design's cells after
repair. We read the repair log and the loads of the inserted buffers on that database and on two variants built from
the same placement (``3_place.odb``, placed at +96.1 ps), each through the clock tree step alone at 4 threads.

Causes
------

At a 40 ps SRAM clock lead the loads of the hold buffers were::

   hold buffer loads: chain 3195 other 3046 macro 1074 flop_SI 628 flop_D 38

``chain`` counts hold buffers that drive another hold buffer. Most chains end at an SRAM input. The SRAM inputs need
50 ps of hold, which a flop's clock-to-output and a 40 ps lead do not cover at FF. The scan inputs come next. The
chains are stitched by location before the tree exists, so neighbouring flops often hang on different leaf nets or
on gated and free branches, and each such hop needs a delay. The write and address paths into the SRAMs kept over
400 ps of setup slack at SS, and read paths only gain from an earlier SRAM clock.

Changes
-------

* ``flow/scan_reorder.tcl`` reorders each chain on the built tree, in ``flow/cts_repair.tcl`` ahead of repair.
  Every chain keeps its flops and its first and last flop, and the flops of one leaf net follow each other. Scan hops
  between leaf nets fell from 5,865 to 1,432, and failing scan inputs before repair from 1,833 to 384 (hold TNS at
  FF from -19.2 ns to -5.1 ns).
* Each SRAM is clocked 100 ps ahead of the flops' mean arrival, in place of 40 ps.
* ``flow/shift_repair.tcl`` repairs hold in the ``shift`` mode, in a separate OpenROAD run after the tree
  (``make cts``), since the flow's stages time ``func`` alone. On the database of 5fe3cd9 it found 9 endpoints
  below 0 at FF (worst -5.2 ps, SRAM ``ce_in`` and ``we_in``) and fixed them with 7 buffers.

.. list-table::
   :header-rows: 1

   * - Run
     - Scan reorder
     - SRAM lead
     - Hold endpoints
     - Hold buffers
     - Cells after the tree
     - Setup WNS at SS after the tree
   * - ``base`` at 5fe3cd9
     - no
     - 40 ps
     - 4,370
     - 10,901
     - 46,693
     - +24.4 ps
   * - variant ``ro``
     - yes
     - 40 ps
     - 2,163
     - 7,601
     -
     - +25.9 ps
   * - variant ``ro2``
     - yes
     - 100 ps
     - 1,428
     - 2,202
     - 37,992
     - +56.5 ps

Run ``base`` at 6afbb2b, with the RTL after rows R14 to R19 of *Design review*, used both changes. It had 1,277
hold buffers after the tree, 289 more in the shift mode, and 39,959 cells before global routing.

What is left
------------

The reorder visits leaf-net groups nearest first, and the tour can end far from where it started. After the tree of
6afbb2b, 15 direct hops from a flop output to a scan input were over 40 um long and 62 between 20 and 40 um, the
longest 237 um, each hung on a functional flop output. One of
them loads ``g_bank[0].u_bank.compare_keys[127]`` with 42 fF and a 531 ps slew on the worst path after the tree
(+2.4 ps at SS). Repair at global route buffered it (+22.1 ps). The reorder now orders the groups along the stitched
serpentine and buffers every hop over 20 um (*Scan hops bounded in the chain reorder*). Run ``c1`` routed it with
147 hop buffers and a longest direct hop of 19.9 um.
