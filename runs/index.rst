Runs
====

Each row is one flow run of the full design. Figures come from the flow's reports named in the run's record. Routing
columns stay empty until a run reaches routing.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - GP overflow
     - DRC
     - Cell area (um2)
     - Record
   * - ``d16``
     - 8cd216a
     - synthesis, depth 16
     -
     -
     -
     -
     -
     - 4,478 (synthesized)
     - First synthesis and the queue depth
   * - ``t1``
     - 8cd216a, older predictor
     - detailed placement
     - +90.5
     - 0
     - -10.2
     -
     -
     - 5,896
     - First placement at depth 24
   * - ``base``
     - 8cd216a
     - detailed placement
     - +63.6
     - 0
     - -10.4
     - 0.194
     -
     - 5,760
     - First placement at depth 24
   * - ``base``
     - 8cd216a, own tree and repair
     - clock tree, repaired
     - +34.9
     - 0
     - +3.9
     -
     -
     - 6,603
     - Clock tree on the placed ``base``
   * - ``base``
     - 8cd216a, own tree and repair
     - global route, repaired
     - +20.6
     - 0
     - +3.6
     -
     -
     - 6,643
     - Global route of ``base``
   * - ``base``
     - 45ab66e
     - detailed route, stopped in track assignment
     -
     -
     -
     -
     -
     -
     - Detailed route stops in track assignment
   * - ``sg``
     - e149b86
     - detailed placement, 4 threads
     - +96.1
     - 0
     - -10.1
     -
     -
     -
     - Scan outputs gated with scan_mode
   * - ``base``
     - bdbdaf0
     - detailed route, iteration 3 of the router (stopped before it finished)
     -
     -
     -
     -
     - 313 router violations
     -
     - Detailed route stops in track assignment
   * - ``base``
     - 5fe3cd9
     - global route (stopped in detailed route for the next RTL)
     - +9.0
     - 0
     - +4.7
     -
     -
     -
     - Hold buffers after the clock tree
   * - ``ro``, ``ro2``
     - 2faebe3, 60df085, placement of 5fe3cd9
     - clock tree, repaired
     - +25.9, +56.5
     - 0
     - +3.5, +4.0
     -
     -
     -
     - Hold buffers after the clock tree
   * - ``base``
     - 8102376
     - detailed route (stopped for the next RTL)
     - +12.4 at global route
     - 0
     - +4.9 at global route
     -
     -
     -
     - (none, superseded by 6afbb2b)
   * - ``base``
     - 6afbb2b
     - GDS and full sign-off (SIGNOFF FAIL: hold, IR drop, scan_out port buffers)
     - +18.4
     - 0
     - -14.5 (func), -31.6 (shift)
     -
     - 0 router violations, DRC and LVS clean
     - 6,126
     - Full run of 6afbb2b with sign-off
   * - ``d8``, ``d16``, ``d24``
     - ed1d2dd
     - synthesis and the workload run at each queue depth
     -
     -
     -
     -
     -
     -
     - Workload and synthesis across the queue depth
   * - ``hops``
     - tree of ed1d2dd, reorder of d968d80
     - clock tree, repaired (separate OpenROAD run, 3 threads)
     - +63.7
     - 0
     - +4.9
     -
     -
     -
     - Scan hops bounded in the chain reorder
   * - ``c1``
     - d968d80 to fffdc6e (see the record)
     - GDS, hold ECO and full sign-off (SIGNOFF OPEN: IR drop on one row, ``scan_out`` port buffers)
     - +14.8
     - 0
     - +6.1
     -
     - 0 router violations, DRC and LVS clean
     - 6,309
     - Full run c1 with the hold ECO and sign-off
   * - ``r1``
     - f94f0a6 (sign-off, checks and views with the scripts of 6d4c586)
     - GDS and full sign-off of the routed database (SIGNOFF OPEN: hold and removal in ``shift``, clock slew); hold ECO stopped in its detailed route
     - +10.8
     - 0
     - +5.9 (``func``), -17.2 (``shift``)
     -
     - 0 router violations, DRC and LVS clean
     - 6,338
     - Release run r1
   * - ``r2``
     - 7a54ab6 to the GDS, ECO and checks at be314d4, sign-off at 09c18ff
     - GDS, RVT hold ECO and full sign-off (SIGNOFF PASS)
     - +13.7
     - 0
     - +0.43 (``func``), +0.26 (``shift``), sign-off at FF
     -
     - 0 router violations, DRC and LVS clean
     - 6,344
     - Closing run r2
   * - ``r3``
     - af86bd1
     - one ``make signoff`` from a fresh clone: GDS, RVT hold ECO, full sign-off (SIGNOFF PASS) and the project's checks
     - +14.6
     - 0
     - +2.04 (``func``), +2.60 (``shift``), sign-off at FF
     -
     - 0 router violations, DRC and LVS clean, detailed route 39 min 44 s
     - 6,347
     - Closing run r3
   * - ``r3`` ``eco_buf``
     - 03f4c9c (the ECO stage and sign-off on run ``r3``'s routed database)
     - hold ECO with buffers, RVT swaps off, and full sign-off (SIGNOFF PASS)
     - +14.7
     - 0
     - +7.75 (``func``), +5.25 (``shift``), sign-off at FF
     -
     - 0 router violations after 18 hold buffers, 7 min 25 s of detailed routing
     - 6,348
     - Hold ECO: why its detailed route swept the whole block
   * - ``rel11``
     - a16fe59 (release 1.1)
     - one ``make signoff`` from a fresh clone, then ``--release``: GDS, RVT hold ECO, full sign-off (SIGNOFF PASS),
       the project's checks, and the release bars (SIGNOFF PASS, 29 passed)
     - +14.6
     - 0
     - +2.04 (``func``), +2.60 (``shift``), sign-off at FF
     -
     - 0 router violations, DRC and LVS clean, detailed route 32 min 32 s
     - 6,347
     - Release run rel11 (release 1.1)
   * - ``area``
     - a16fe59 with ``ABC_AREA=1``
     - detailed placement (``rtl`` proves every point; outline above its goal, not taken)
     - +74.6
     - 0
     - -10.2
     - 0.193
     -
     - 6,180
     - Undecided compare points of the rtl check
   * - ``ports``
     - 97ddee5 (floorplan and pin placement of release run ``rel11``)
     - global route (3 threads)
     - +3.8 at global route
     - 0
     - +13.3 at global route
     -
     -
     - 6,367
     - Output port buffers at the pins
   * - ``s1``
     - a16fe59 and spare cells, spare flops as sinks of the tree
     - global route
     - +19.4
     - 0
     - +11.0
     -
     -
     - 6,433
     - Spare cells at placement and global routing
   * - ``s3``
     - a16fe59 and spare cells, each spare flop on a buffer of its own
     - global route
     - +12.5
     - 0
     - +8.5
     -
     -
     - 6,396
     - Spare cells at placement and global routing
   * - ``r4``
     - 7762d29, ECO and sign-off again at 0572e9e
     - one ``make signoff`` from a fresh clone, then the ECO with its slew repair, the views, sign-off (SIGNOFF FAIL:
       ``rebuilt`` only, against placeholder views) and the project's checks, all passed
     - +19.6
     - 0
     - +6.56 (``func``), +5.12 (``shift``), sign-off at FF
     - 0.194
     - 0 router violations, DRC and LVS clean, detailed route 25 min 49 s
     - 6,395
     - Full run r4
   * - ``r5``
     - 338143a
     - one ``make signoff`` from a fresh clone: the ECO's buffer path, views, sign-off (SIGNOFF PASS, ``rebuilt``
       against ``r4``'s views among the 30 passed) and the project's checks, all passed
     - +19.6
     - 0
     - +6.56 (``func``), +5.12 (``shift``), sign-off at FF
     - 0.194
     - 0 router violations, DRC and LVS clean, detailed route 38 min 44 s
     - 6,395
     - Full run r5
