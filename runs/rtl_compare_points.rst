Undecided compare points of the rtl check
=========================================

The compare stage of each tag bank registers the results of the 16-way lookup: ``compare_match``, ``compare_hit``,
``compare_miss``, ``compare_tag_error``, ``compare_fill_apply``, the key classes and the least key. Each of them
reads the forwarded entry of every way (the tag macro's read data, or the previous lookup's ``decide_entry`` where
``forward_entry`` is set), checks its two parity bits over 16 and 14 field bits, classifies its state and compares its
27-bit tag. The ``rtl`` check of sign-off proves every other compare point but leaves three or four of these
registers, mostly bank 0's, to its random runs. On the routed database::

   PASS  rtl          7 of 7 items passed, 130 s
           note: not a full proof: 4 of 24254 compare points rest on 20000 random cycles
           (g_bank[0].u_bank.compare_fill_apply, g_bank[0].u_bank.compare_hit, g_bank[0].u_bank.compare_miss and 1 more)

``points.txt`` names the registers and nothing more, and the set changes from one database to the next. Our runs
below are at a16fe59 with the check's ``-j 3``. The floorplan, placed and routed databases are those of the current
release run, copied into our own build folder. The same check on our own placement ``base3`` (below) gave the same three
points in 126 s.

.. list-table::
   :header-rows: 1

   * - Database
     - ``points.txt``
     - Check time
   * - ``base`` ``2_floorplan``
     - ``undecided registers g_bank[0].u_bank.compare_fill_apply``, ``compare_hit``, ``compare_miss``
     - 119 s
   * - ``base`` ``3_place``
     - ``undecided registers g_bank[0].u_bank.compare_hit``, ``compare_least[7]``, ``compare_match[8]``
     - 115 s
   * - ``base`` ``6_final``
     - ``undecided registers g_bank[0].u_bank.compare_fill_apply``, ``compare_hit``, ``compare_miss``,
       ``g_bank[1].u_bank.compare_parity_error``
     - 130 s
   * - ``eco`` ``6_final``, in the release run's full sign-off
     - the same four lines
     - 517 s, beside the other checks

Cause
-----

The registers are matched by name. The flow's synthesis script already renames every register after its RTL name
before ``dfflibmap`` and runs ``splitnets`` after ABC, so the netlist holds
``g_bank[0].u_bank.compare_hit$_DFF_P_`` and its peers. None of them is merged, cloned or retimed, and no loop runs
through their cones. Each next state is a plain combinational cone of the lookup, decide and forward registers and
the macro read data. In the synthesized netlist the cones have the same size in both banks, and bank 1 proves on the
floorplan and placed databases:

.. list-table::
   :header-rows: 1

   * - Register (``1_2_yosys.v``)
     - Cells, bank 0 / 1
     - XOR and XNOR cells, bank 0 / 1
     - Inputs
     - Depth, bank 0 / 1
   * - ``compare_hit``
     - 2,858 / 2,853
     - 1,011 / 1,005
     - 589
     - 16 / 17
   * - ``compare_miss``
     - 2,899 / 2,877
     - 1,013 / 1,006
     - 593
     - 17 / 17
   * - ``compare_tag_error``
     - 2,895 / 2,875
     - 1,012 / 1,005
     - 589
     - 17 / 17
   * - ``compare_fill_apply``
     - 1,499 / 1,525
     - 579 / 573
     - 568
     - 15 / 16
   * - ``compare_parity_error``
     - 1,434 / 1,461
     - 579 / 573
     - 560
     - 15 / 14
   * - ``compare_least[7]``
     - 2,135 / 2,153
     - 605 / 596
     - 678
     - 16 / 16
   * - ``compare_match[8]``
     - 277 / 287
     - 70 / 78
     - 94
     - 9 / 11

The check's proof is ABC's ``&fraig -x -C 3000; &sat -a -z -C 3000`` (its ``abc.log.cmd``), so a point that needs
more than 3,000 conflicts is left undecided. The miter that the check leaves behind (``abc.rest.aig``) holds one
output for each undecided point, of 519 to 6,060 AND nodes on 100 to 684 inputs. Run by hand through the same
``&fraig -x``, it reduced to nothing at 5,000 conflicts for the floorplan database and at 4,000 for the placed one.
For the routed database a second pass at 3,000 was enough. That run only measures how far the points lie above the
check's limit and is no proof of record. The points are just over the limit, and small changes in structure decide
which ones cross it. The placement steps (buffering, sizing, scan stitching and setup repair) were enough to trade
``compare_fill_apply`` and ``compare_miss`` for ``compare_least[7]`` and ``compare_match[8]``. The routed database
has bank 0's first three again and adds bank 1's ``compare_parity_error``, whose cone holds only the parity and
error-state checks of the 16 ways.

The cones are hard because ABC's speed script (``&dch``, then ``&syn2``, ``&if -g`` and ``&synch2`` in turn) rebuilds
the parity XOR trees across the forward mux. In the RTL every XOR reads the selected entry. In the netlist,
204 of the XOR and XNOR cells in bank 0's ``compare_hit`` cone (183 in bank 1) read macro output bits directly, for
example an ``XNOR2x2_ASAP7_75t_L`` of ``g_tag[1].u_sram.rdata[9]`` and ``rdata[1]`` in way 8, with the forward select
applied further on. The RTL's selected entry then has no equivalent net in the netlist, fraiging cannot cut the cone
there, and the solver has to show that two differently shaped XOR trees agree. The area script's netlist below
keeps the mux ahead of the trees and proves in full, which supports this reading.

Synthesis with the area script
------------------------------

With ``ABC_AREA=1`` (flow variant ``area``) ABC maps with ``dch`` and ``map`` and leaves the forward mux ahead of the
XOR trees: none of the 649 XOR and XNOR cells in bank 0's ``compare_hit`` cone reads macro data directly. The ``rtl``
check then proves every point on its floorplan and placed databases, with no random item, in 42 s and 39 s.
Placement closure does not hold with it:

.. list-table::
   :header-rows: 1

   * - Placement (3 threads)
     - Cells
     - Setup WNS at SS (ps)
     - Hold WNS, not yet repaired (ps)
     - Core (um)
     - Die, from ``3_place.odb`` (um2)
     - Undecided points
   * - ``base3``, the flow's settings
     - 34,142
     - +94.8
     - -10.3
     - 243.05 x 161.73
     - 41,049
     - 3
   * - ``area``, ``ABC_AREA=1``
     - 42,118
     - +74.6
     - -10.2
     - 245.54 x 163.35
     - 41,877
     - 0

``base3`` is the unchanged design built from synthesis at 3 threads in our folder (9 min 28 s to the placed
database). Its netlist matches the release run's but for source paths, and its placement report reads the same as
the release run's at 12 threads. ``area`` took 2 min 49 s to the floorplan and 6 min 23 s to place.

With the area script the compare stage moves up among the worst endpoints (``g_bank[1].u_bank.compare_miss`` at
+80.4 ps). Runs ``r2`` and ``r3`` placed at the same +94.8 ps with 34,142 cells, and ``r3`` kept +3.7 ps after global
route and +14.6 ps on the routed database, so 20 ps less at placement leaves no margin for routing. The outline
follows the cell area at 52% utilization, and the die grows past the outline goal of 41,100 um2. The area script is
therefore not taken, and ``flow/config.mk`` is unchanged.

Not done
--------

The ``area`` variant was not taken past placement, and no check but ``rtl`` ran on it. No other synthesis setting
was tried, so the points stay on the random runs, which found 0 differences in 64 runs of 20,000 cycles on each
database above. The hand run of the leftover miter is a measurement only and changes nothing in the check's result. The cone
figures and XOR counts come from a short script, not kept, that walks each netlist back from a register's D pin to
registers, clock gates, macros and ports.
