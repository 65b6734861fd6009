Full run r5
===========

Run ``r5`` is one ``make signoff`` from a fresh clone of commit 338143a with an empty ``build/`` at 12 threads, on a
machine without any earlier build. It builds the design of run ``r4``: the commits after 0572e9e change documents,
records and the reason of the shift-mode reset crossing in ``signoff/llc_tag.toml``, and no RTL, constraint or flow
script. The run was, in order::

   make signoff
   signoff run signoff/llc_tag.toml --only crossings -v -j 4 --out build/signoff/crossings
   signoff run signoff/llc_tag.toml --release -j 12 --out build/signoff/release
   scripts/reset_paths.tcl at SS and FF in mode shift, on sign-off's database and parasitics

``make signoff`` ended in::

   SIGNOFF PASS llc_tag: 30 passed; not applicable: frozen, antenna, levels, faults

followed by ``views passed``, ``scan-shift passed``, ``reset-xcheck passed``, ``check-layout passed``,
``spare-check passed`` and ``views-check passed``. The ``rebuilt`` check passed 9 of 9: the LEF, the six Liberty
models and both SDCs that this run wrote equal those under ``views/``, which came from run ``r4``. The ``record``
check passed 24 of 24 against ``runs/signoff.csv`` (run ``r4``'s figures), which this run did not write again.
``--release`` on the same build (16 min 13 s, from 04:50 UTC) ended in::

   SIGNOFF PASS llc_tag: 30 passed; not applicable: frozen, antenna, levels, faults

The run is not a release run: it ran without ``--record`` and ``VIEWS_RUN``, and the ``drc`` check was not run on
further seeds.

The reset crossing in shift mode
--------------------------------

The ``[[crossing]]`` entry of scheme ``other`` for ``rst_n`` and ``reg_rst_n`` in ``shift`` now gives the reason
"in shift mode scan_mode bypasses the reset synchronizers, so both resets are inputs timed on clk with the shift
budget, and the synchronizer flops keep their recovery and removal checks". ``--only crossings`` on this run's
database ended in::

   PASS  crossings    8 of 8 items passed, 72 s
           pass other/rst_n: 2995 crossings
           note: listed with a reason, and not verified: other/rst_n
   SIGNOFF PARTIAL llc_tag (not signed off): 1 passed; not run: lock, design, bench, ...

The same check in the full sign-off above passed 8 of 8 with the same 2,995 crossings under that entry and 3,048 in
all.

The check takes such an entry on its reason alone, so the reason was read against the timing of the same database.
``scripts/reset_paths.tcl`` loads the mode's SDC at one corner and counts, for each reset pin, the endpoints with a
late and an early path from the pin and how many of them are unconstrained::

   shift rst_n max: 2958 endpoints, 0 unconstrained
   shift rst_n min: 2958 endpoints, 0 unconstrained
   shift reg_rst_n max: 37 endpoints, 0 unconstrained
   shift reg_rst_n min: 37 endpoints, 0 unconstrained

SS and FF gave the same counts. The 2,958 and 37 endpoints add up to the 2,995 crossings under the entry. The
synchronizer flops' ``SETN`` pins are in the asynchronous group, with a worst recovery slack of 4,756.9 ps and a
worst removal slack of 42.6 ps at SS, and the other endpoints take the pins as data on ``clk`` with the shift budget of 5,000 ps. No reset path
of the capture half of the mode is left untimed. With ``RESET_BAD=1``, which adds a false path from ``reg_rst_n``,
the script counted 0 endpoints for that pin and stopped with its error.

Stages
------

Times are from the logs' dates.

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended
     - Took
   * - Synthesis, floorplan, placement
     - 01:39
     - 15 min
   * - Clock tree and shift repair
     - 01:54
     - 14 min 29 s
   * - Global route and repair
     - 02:13
     - 19 min
   * - Detailed route (12 threads)
     - 02:55
     - 38 min 44 s in the router, 42 min 26 s for the step
   * - Fill, final report, GDS
     - 03:05
     - 9 min
   * - Hold ECO (six RVT swaps in ``shift``, one slew buffer and seven hold buffers, 18 SLVT swaps), its report and GDS
     - 04:06
     - 61 min
   * - Views
     - 04:18
     - 12 min
   * - Sign-off
     - 04:34
     - 16 min 13 s
   * - Scan shift, reset check, layout check, spare check, views check
     - 04:39
     - 4 min 22 s

The run started at 01:24 UTC and ``make signoff`` took 3 h 14 min, 1 h 41 min of it to the routed GDS. Detailed
routing went through the same iterations as on ``r4`` (25,816 / 6,045 / 5,285 / 357 / 33 / 10 / 10 / 0 violations)
in 38 min 44 s, against 25 min 49 s there; this machine is slower.

Figures
-------

Every stage repeats run ``r4``: global route +12.7 ps of setup at SS and +9.0 ps of hold at FF with 41,064 cells,
116 port buffers at their pins, 36 spare clusters. The routed database missed setup by 25.3 ps on one endpoint, and
the ECO took the path that ``r4``'s second pass took, in one run::

   [INFO FLW-0983] shift: 6 cells swapped to RVT
   [INFO FLW-0972] shift: 8 instances added, 0 resized
   [INFO FLW-0991] shift repaired: 0 pins over their slew limit at slow
   [INFO FLW-0990] 59 nets with a wire cut on one of their pins at a gcell line routed again
   [INFO FLW-0975] shift: 0 router violations
   [INFO FLW-0991] func routed: 0 pins over their slew limit at slow

Both routing sessions of the buffer repair ran once, without DRT-1231. Sign-off's figures equal ``r4``'s: setup
+19.63 ps (``func``, SS), hold +6.56 ps (``func``) and +5.12 ps (``shift``) at FF, 41,072 cells (6 RVT, 18 SLVT),
IR drop 2.02% at 78.00 mW (est.), 0 router violations, ``drc`` on its 85 windows and ``lvs`` passing.

The netlist's SHA-256 equals ``r4``'s (67cbe566...). The GDS and the SPEFs carry the time at which they were
written (the GDS library dates, the SPEF's ``*DATE``), so their checksums differ from ``r4``'s with the same layout::

   0dfbf18a2238cc67a3471d63008041c6a1b93da898c1ca67860dda4caf41145b  llc_tag.gds
   67cbe5665edd4e05f3cb75618fb9cee8f23b6ddcb39f0a8c7a7c601bfdba14e8  llc_tag.v
   41a1f30a3d77e76e4a4cef914a9187cf75a1a73b8054aada9f2e2b091e55629f  llc_tag_SS.spef
   cb84f3f49e8f26a4c640df1b90612ecdb38f667fdf5d4da275207c2d760160cd  llc_tag_TT.spef
   1b8613d96989f7eec90e47e94f5524b4b1ff26f7250eaf077c1cebf1a463230b  llc_tag_FF.spef

``signoff.csv``, ``views/``, ``runs/views.txt`` and the layout pictures stay those of run ``r4``.
