Release run r1
==============

Run ``r1`` is the release run. It ran ``make signoff SIGNOFF_FLAGS=--record`` from a fresh clone of commit f94f0a6
with an empty ``build/`` at 12 threads, so every stage from synthesis to the final GDS ran the scripts of one commit.
It carries the two fixes that run ``c1`` left untried (rows stop 2 um from a macro, and the ``scan_out`` port buffers
are ``dont_touch``). The hold ECO found hold misses in ``shift`` on the routed database and its incremental detailed
route diverged again, so it was stopped after 18 minutes. Sign-off, the project's checks and the views then ran on
the routed database without the ECO (flow variant ``base``), from the same clone updated to later commits. The
project's checks and the views ran at e28be5a as ``make scan-shift reset-xcheck check-layout views views-check
FLOW_VARIANT=base ECO_VARIANT=base``, and sign-off at 6d4c586 (this run's ``signoff/pending``) as ``signoff run
signoff/llc_tag.toml -D variant=base -j 12 --record``. The changes since f94f0a6 touch the views' scripts, the
documents, ``signoff/pending`` and a Vt ECO script with its make target, and no stage that built the database.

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
     - 52.6% of the core, LVT only
   * - Clock tree and repair
     - +55.8
     - +4.5
     - 38,581
     - leaf-net hops 5,832 to 1,325, 158 hop buffers, longest direct hop 19.8 um, 2,696 hold buffers
   * - Shift-mode repair
     -
     - +5.0 in ``shift``
     -
     - mux tap on ``clknet_leaf_18_clk`` with no delay buffer, branch offset +5.1 ps at SS and +4.4 ps at FF
   * - Global route and repair
     - +14.5
     - +9.3
     - 40,566
     - no overflow, 510,664 um, 583 hold buffers
   * - Detailed route, fill, extraction
     - +10.8
     - +5.9
     - 40,566
     - 0 router violations after 2 h 39 min

Run ``c1`` had -1.1 ps at global route and -11.3 ps after routing. Here the tree left 46 ps more setup slack, and
routing ended at +10.8 ps, so no SLVT swap was needed.

Detailed route
--------------

The router's iterations at 12 threads, while other jobs took up to three cores::

   iteration   violations (run c1)   violations (run r1)   elapsed (r1)
   0           22,298                27,490                18 min
   1            6,949                 7,306                24 min
   2            6,179                 6,377                26 min
   3              506                   651                31 min
   4              128                   143                15 min
   5               28                    25                 9 min
   6 to 8      16, 16                12, 11, 11            7, 7 and 6 min
   stubborn         0                     0                16 min
   total       2 h 4 min             2 h 39 min

The tail from iteration 5 took 45 minutes against 11 in run ``c1``. The last violations were spacing and one short
on M2 and M3. We have not looked at where they were.

Hold ECO
--------

The ECO stage timed both modes on the routed, extracted database. ``func`` met hold, but ``shift`` did not::

   [INFO FLW-0970] func routed slow: setup WNS 10.8 TNS 0.0 (0) hold WNS 4.0 TNS 0.0 (0) ps
   [INFO FLW-0970] func routed fast: setup WNS 229.8 TNS 0.0 (0) hold WNS 4.5 TNS 0.0 (0) ps
   [INFO FLW-0970] shift routed slow: setup WNS 1879.5 TNS 0.0 (0) hold WNS -12.0 TNS -32.8 (3) ps
   [INFO FLW-0970] shift routed fast: setup WNS 3041.5 TNS 0.0 (0) hold WNS -16.5 TNS -153.9 (22) ps

The misses are the register port's input paths in ``shift`` (``reg_wdata``, ``reg_addr`` and ``reg_write`` into the
``hold_*`` flops) and removal at the register-port reset synchronizer from ``reg_rst_n``. At the tree the shift repair
had met shift hold with +5.0 ps at FF, so routing cost these paths about 21 ps. We have not split that between the
register-port clock branch and the data wires.

The stage's repair put in 39 hold buffers and met hold in ``shift`` (+5.1 ps at FF), then routed 78 nets again. As in
run ``c1`` the router worked over the whole block. It stopped on a pin without access point::

   [ERROR DRT-1231] Pin u_resp_egress.buffer_data\[141\]$_DFF_P_/SE does not have access point
   [WARNING FLW-0974] u_resp_egress.buffer_data\[141\]$_DFF_P_/SE has no access point, net net6149 routed again

and its second try went from 456 to 914 violations within the first pass. We stopped it there.

A Vt swap needs no routing, since ASAP7's RVT twin of an LVT cell has the same layout apart from the implant. We
extended ``flow/vt_swap.tcl`` to swap LVT cells on failing hold and removal paths to RVT and ran it once on this
database in ``shift`` (``make eco-hold-swap``)::

   [INFO FLW-0980] shift before: setup WNS 1879.5 ps at slow, hold WNS -12.0 ps at slow, -16.5 ps at fast
   [INFO FLW-0982] round 1: 98 cells to RVT, setup WNS 1879.7 ps at slow, hold WNS -10.9 ps
   [INFO FLW-0980] shift after: setup WNS 1879.7 ps at slow, hold WNS 4.0 ps at slow, -10.9 ps at fast

Removal was met (+29.2 ps), but five ``hold_*`` inputs still missed by up to 10.9 ps at FF with every cell on their
paths already RVT. The swap is not a step of the ECO stage yet, and sign-off did not judge its database.

Sign-off
--------

Sign-off of the routed database took 19 minutes at 12 jobs and ended in::

   SIGNOFF OPEN llc_tag (not signed off): 26 passed; open: slack, clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record

The two open checks failed only on the rows of ``signoff/pending``::

   fail hold/shift/FF: -0.017208 ns (at least 0), reg_wdata[1] to u_reg_port.hold_wdata[1]$_DFFE_PP_/D; 20 of 24416 endpoints miss
   fail removal/shift/FF: -0.006707 ns (at least 0), reg_rst_n to u_reg_reset_sync.stage2$_DFF_PN1_/SETN; 2 of 4 endpoints miss
   fail slew/func/TT: 85.158 ps (at most 60), g_bank[0].u_bank.decide_changed[0]$_SDFF_PP1_/CLK; 6 of 7408 pins over

Hold in ``shift`` also missed at SS (-11.7 ps, 3 endpoints) and TT (-11.1 ps, 5), and removal at TT (-2.0 ps). Clock
slew in ``shift`` is the same six pins. Run ``c1`` passed ``clocks``.

The six pins are ``decide_changed[0..2]`` and ``decide_changed[7..9]`` of bank 0, on one leaf net of the bank's gated
decide clock. The tree builder placed that net's buffer (``clkbuf_4_6_0_g_bank[0].u_bank.decide_clk``, BUFx12) at
(71.4, 96.1) um, and the flops stand at x = 34 um, y = 45 to 62 um, where placement had put them. The net has 15.4 fF
of wire, the slew is 12.3 ps at the buffer and 80.9 to 85.2 ps at the flops at TT. The buffer and the flops have the
same positions in the clocked, globally routed and final databases. We have not found why the builder clustered
these sinks with a buffer so far away.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run ``c1`` (ECO database)
     - Run ``r1`` (routed database)
   * - Setup WNS at SS
     - +14.8 ps, after 30 SLVT swaps
     - +10.8 ps, no swap
   * - Hold
     - met in both modes, worst +6.1 ps
     - met in ``func``, -17.2 ps in ``shift`` at FF
   * - Static IR drop (est.)
     - VDD 4.80% on one row, VSS 2.03%
     - VDD 1.91%, VSS 2.03%
   * - ``scan_out`` port buffers
     - missing
     - in place (``electrical`` passes)
   * - Clock slew at TT
     - met
     - 85.2 ps at six pins against 60 ps
   * - Power (est.)
     - 77.95 mW
     - 77.75 mW
   * - Cells, cell area
     - 40,132, 6,309 um2
     - 40,566, 6,338 um2

``drc`` passed on the 85 of the die's 425 windows that the command samples. The scan shift through all eight chains,
the four-state reset check and the layout check passed (M6 15.59%, M7 24.32%, nothing on M8, M9 or their vias, no
SLVT). ``make views`` wrote every view, and ``make views-check`` failed on 10 of its 28 arcs, all of them
clock-to-output (``runs/views_readback.rst``). ``runs/signoff.csv`` holds this run's figures.

Not run
-------

The ECO's database was not signed off, since the ECO did not finish. The SLVT swap did not run, because setup was met.
