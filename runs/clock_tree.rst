Clock tree on the placed ``base``
=================================

The tree is built on ``base/3_place.odb`` by the flow's clock tree step with our settings
(``flow/cts_prepare.tcl``): clock wires estimated on M5, leaf clusters of 16 sinks within 20 um, a BUFx24 root
buffer at the ``clk`` pin on the north edge and BUFx4 to BUFx12 in the tree. The ten SRAMs' clock pins and the
test clock mux's ``clk`` input are taken off the clock net before the build, and ``flow/cts_repair.tcl`` hangs them
back on the tree afterwards, reads the SDC again against the built tree and repairs setup and hold at SS and FF.
Figures are from the flow's report (``llc_cts.txt``) with the project SDC, 5% derates and 10% on the macros.

The tree as built
-----------------

The builder puts the 187 clock gates on one tree (its macro tree) and the 910 free flops on another, and balances
the two with 32 delay buffers in front of the register tree::

   [INFO CTS-0011]  Clock net "clk" for macros has 187 sinks.
   [INFO CTS-0011]  Clock net "clk_regs" for registers has 910 sinks.
   [INFO CTS-0037] Total number of delay buffers: 32

The balance is coarse. Before repair the registers' late arrival at SS spread from 325 to 432 ps around a mean
of 365 ps. Flops behind the compare-stage gates (858 in each bank) arrive up to 60 ps ahead of free flops at FF,
and the scan chains, which are stitched by location, hop between the two branches. The port registers sit close
to the mean at both corners, well inside the 55 ps (5% of the period) that sign-off allows.

``reg_clk`` reaches its 59 flops through the test clock mux, and the builder gives the mux output a separate tree
(mean arrival 107 ps at SS). In shift mode those flops take ``clk`` through the same mux, so the mux's ``clk``
input is placed on the tree net whose arrival, plus the mux and the ``reg_clk`` tree, lands nearest the ``clk``
mean (target 284 ps at SS, net ``delaynet_3_clk``).

Runs
----

The first attempt to hang the SRAMs connected their clock pins straight to upper tree nets. The pins' load and
the long wires slowed those nets and every flop below them::

   [INFO RSZ-0046] Found 5639 endpoints with hold violations.
           0 |       0 |       0 |            0 |    +0.0% | -111.428 | -70571.234 | g_bank[1].u_bank.forward_entry[8]$_SDFF_PP0_/SI

The run was stopped. Each SRAM now gets a BUFx4 beside its clock pins, fed from the tree net within 30 um
whose arrival is nearest 40 ps (plus the buffer's 20 ps) ahead of the mean, and the pre-repair figures were back
to those of the bare tree.

Hold repair at a margin of 10 ps then stopped at the resizer's buffer cap::

       final |       2 |    8437 |            0 |    +2.9% |  -7.867 | -2221.634 | g_bank[1].u_bank.g_tag[0].u_sram.u_macro/wd_in[9]
   [ERROR RSZ-0060] Max buffer count reached.

With a margin of 5 ps and the cap raised to 40% of the instances, repair closed hold with 8,211 buffers. One run
of that setting was lost to an error in our report script (``all_fanout`` is not an OpenROAD command) and was
repeated unchanged.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before repair
     - After repair
   * - Setup WNS at SS (ps)
     - +32.6
     - +34.9
   * - Setup TNS at SS (ps)
     - 0
     - 0
   * - Hold WNS at SS (ps)
     - -65.7
     - +5.9
   * - Hold WNS at FF (ps)
     - -40.9
     - +3.9
   * - Hold TNS at FF (ps)
     - -14,600
     - 0
   * - clk mean arrival, SS / FF (ps)
     - 364.3 / 220.7
     - 364.9 / 221.0
   * - West port registers, worst offset SS / FF (ps)
     - +15.3 / -5.8
     - +18.1 / -5.5
   * - East port registers, worst offset SS / FF (ps)
     - +14.7 / -7.7
     - +17.5 / -6.0
   * - Cells (no taps or fill)
     - 35,854
     - 44,075
   * - Cell area (um2)
     - 6,003
     - 6,603

What is left
------------

The 8,211 hold buffers (15% more cell area than at placement) are the price of the coarse balance between gated
and free branches. Most sit on scan-input paths and at the tag macros' write-data pins. The SRAM clocks were
meant to remove the second group. They do not, because the launching flops behind the decide-stage gates arrive
earlier than the mean that the SRAM clocks are set against. Setting each SRAM's clock against its launching
flops, and balancing the gated branches more closely, are the next changes. Shift-mode hold across the test clock
mux is not repaired by the flow, which reads the functional mode only, and is judged by sign-off.
