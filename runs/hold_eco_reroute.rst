Hold ECO: why its detailed route swept the whole block
======================================================

The hold ECO's buffer repair (``mk/hold_eco.mk``, ``flow/hold_eco.tcl``, ``flow/eco_route.tcl``) inserts hold buffers
on the routed database, locks the unchanged cells around legalization, destroys the wires of the nets whose pins
changed, and runs ``global_route -end_incremental`` and ``detailed_route``. On run ``r1``'s routed database, with 21
buffers and 42 nets to route again, the router's first pass ended with 1,228 violations and its second with 1,144,
in 23 min 24 s and 25 min 47 s at 4 threads, and it was stopped in its third (``runs/full_run_r2.rst``). Runs ``c1`` and ``r1`` had met the
same. The stage was therefore run with ``ECO_HOLD_BUFFERS=0`` on run ``r2``.

Cause
-----

These runs used run ``r1``'s databases, copies outside the flow and OpenROAD at 3 threads.

- Global routing is not the cause. ``global_route -end_incremental`` changed the guides of 18 nets that kept their
  wires and added 21 new nets; only the 42 touched nets lost wires, and no net kept wires outside its new guides.
- The buffers are not the cause either. Routing ``r1``'s ``5_2_route.odb`` again with only two nets unrouted and
  nothing else changed gave 1,217 violations after the first pass and 1,150 after the second, the figures of the ECO.
  In that second report 1,149 of the 1,150 markers name a net with the clock tree's rule of double spacing
  (``CTS_NDR_*``, 36 nm on M1 to M3 against 18 nm): 875 against the supply rails, 740 on the predictor's row clock
  nets, 196 on the request queue's entry clocks and 213 on other clock nets. The router that laid these wires in the
  flow reported none of them. Read back from the database, the wires of the nets with the rule break it, and the
  router then visits the whole block in each pass to repair wires that had been legal.
- Fill is not the cause: ``drt::check_drc`` found the same 245 markers on ``6_final.odb`` and on the ECO's
  unrouted checkpoint.

Fix
---

``flow/eco_route.tcl`` takes the rule off every net that keeps its wires while the router runs, and puts it back
before fill and the written database. The nets that are routed again keep their rule. A wire of a net with the rule
that the router lays again meets the default spacing only. Sign-off does not judge the rule: its ``routing`` check
holds nets with a non-default rule to the LEF's spacing.

On ``r1``'s ECO checkpoint (21 buffers, 44 nets unrouted), with the patched script at 3 threads, the router's passes
ended with 83, 2, 1 and 0 violations in 31 min 38 s, pin access included, against 1,228 and 1,144 and no end before.

Test on run r3's database
-------------------------

The ECO stage ran at 03f4c9c on run ``r3``'s routed database as flow variant ``eco_buf``, with the RVT swaps turned
off (``ECO_HOLD_SWAP_MARGIN=-1000``) so that the buffer repair had to mend ``r3``'s misses (-1.6 ps in ``shift`` and
-0.7 ps in ``func`` at FF), at 12 threads::

   make $PWD/build/flow/results/asap7/llc_tag/eco_buf/6_eco.done ECO_VARIANT=eco_buf ECO_HOLD_SWAP_MARGIN=-1000

The ``shift`` session put in 18 buffers and routed 36 nets again, with the rule taken off 131 nets. Its router
stopped on DRT-1231 (``u_req_queue.entry[53]/D``, a pin of a net that the ECO had not touched), and the routing
session that followed from the checkpoint ended with 41, 5, 10 and 0 violations, in 7 min 25 s of detailed routing.
The ``func`` session found nothing to repair. The stage took 48 minutes in all, and the final report of both modes::

   [INFO FLW-0970] func routed slow: setup WNS 14.7 TNS 0.0 (0) hold WNS 12.6 TNS 0.0 (0) ps
   [INFO FLW-0970] func routed fast: setup WNS 231.3 TNS 0.0 (0) hold WNS 7.5 TNS 0.0 (0) ps
   [INFO FLW-0970] shift routed slow: setup WNS 1869.0 TNS 0.0 (0) hold WNS 7.2 TNS 0.0 (0) ps
   [INFO FLW-0970] shift routed fast: setup WNS 3032.0 TNS 0.0 (0) hold WNS 5.3 TNS 0.0 (0) ps

Sign-off of that database (``signoff run signoff/llc_tag.toml -D variant=eco_buf -j 12 --out
build/signoff/eco_buf``, at 03f4c9c, 20 minutes) ended in::

   SIGNOFF PASS llc_tag: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

with setup +14.70 ps at SS, hold at FF +7.75 ps in ``func`` (``fill_way[0]`` to ``u_fill_ingress.way_q[0]``) and
+5.25 ps in ``shift`` (``u_reg_port.read_data[7]`` to ``u_reg_port.reg_rdata[7]``), removal at FF +14.0 ps in
``shift``, clock slew 37.1 ps at TT and IR drop 1.92% (VDD) and 2.02% (VSS). Its ``record`` check compared the
figures with run ``r3``'s in ``runs/signoff.csv`` and passed. This database is a test of the buffer repair; the
closing database is run ``r3``'s, whose ECO swapped cells only.

The DRT-1231 stops on pins of untouched nets were not looked into at the time; the routing session that follows from
the checkpoint handled them.

Stops on DRT-1231 at untouched pins
-----------------------------------

We ran the same test on a routed database built at a16fe59 from the design of run ``r3``, with the same command at 3
threads. Its ECO checks read what ``r3``'s did (hold -1.6 ps in ``shift`` at FF), and the ``shift`` session again put
in 18 buffers and routed 36 nets again. After 6 min 24 s of pin access, the router's first pass stopped at about a
third of the block::

   [ERROR DRT-1231] Pin u_req_queue.entry\[53\]$_DFF_P_/D does not have access point

This is the pin that ``r3``'s test named. We read it on the unrouted checkpoint and on the routed database:

- The flop (``SDFHx1_ASAP7_75t_L``, mirrored) is PLACED at (131.382, 125.550) um in both, so legalization did not
  move it. Its neighbours within 1 um are unchanged, the nearest of the 18 new buffers is 35.8 um away, and only fill
  was taken out around it.
- Its D net (``net5613``) is not one of the 36, and its wire is the same as in the routed database. The wire reaches
  the pin at the pin's preferred access point (131.697, 125.703) um, with a VIA23 on the pin's M2 shape.
- The M2 wire that runs into the pin from the west is cut at x = 131.670 um: one piece ends there, and the next runs
  from there to the via. That x is gcell line 231 (570 nm gcells) and also an edge of the first pass's workers, which
  are seven gcells (3.99 um) wide. The pin's M2 shape begins at 131.666 um, so the cut lies on the pin.
- The pin has seven access points in the flow's pin access, from x = 131.679 to 131.787 um, and four in the pin access
  that the ECO's router runs with the wires in place, from 131.697 um. Neither set has a point west of the line.

The cause is therefore the cut, not the ECO's edits. The flow's router cut the wire at the edge of one of its workers,
and the cut happens to lie on the pin. In the ECO's first pass, which visits every worker, the worker west of the line
finds the wire's end on the pin, looks for an access point of the pin in its own box, finds none, and stops the
session (the router's source raises DRT-1231 exactly there). A new session from the checkpoint passes because the net
has lost its wire and is routed from its guides. We did not trace why the flow's own later passes, whose workers can
have the same edges, never stopped on this pin.

We then scanned the checkpoint. 56 nets have a wire point on one of their own pins and on a gcell line: 30 on cell
pins, 24 on SRAM pins on M4 and 2 on ports. Ten of them lie on an edge of the first pass (four cell pins and six SRAM
pins). The session stopped about a third of the way through that pass, so the workers holding the others were not
reached.

Fix and test
~~~~~~~~~~~~

``flow/eco_route.tcl`` now destroys the wires of those nets before the router runs, in every session that routes, and
says how many (FLW-0990). It checks every gcell line, not only the first pass's edges, because the later passes shift
their workers by whole gcells. Run on the checkpoint of the stopped session, it lists the same 56 nets as the scan,
``net5613`` among them, in 19 s. The routing sessions that follow a DRT-1231 stop stay in place.

The same test with the fix, at 6 threads (flow variant ``eco_buf``)::

   make $PWD/build/flow/results/asap7/llc_tag/eco_buf/6_eco.done ECO_VARIANT=eco_buf ECO_HOLD_SWAP_MARGIN=-1000 FLOW_THREADS=6

The ``shift`` session again put in 18 buffers, and routed 36 + 56 nets again in its own session::

   [INFO FLW-0973] shift: 36 nets to route again
   [INFO FLW-0986] 131 routed nets without their rule while the router runs
   [INFO FLW-0990] 56 nets with a wire cut on one of their pins at a gcell line routed again
   [INFO FLW-0975] shift: 0 router violations

The ``func`` session found nothing to repair and routed nothing, so it checked no wires (FLW-0990 reports 0 there).
The stage took 38 min 7 s.

.. list-table::
   :header-rows: 1

   * -
     - Before the fix
     - With the fix
   * - First routing session
     - stopped on DRT-1231 about a third of the way through the first pass (3 threads)
     - routed to 0 violations
   * - Routing sessions
     - 2 (run ``r3``'s test)
     - 1
   * - Nets routed again
     - 36, and 37 in the second session
     - 92
   * - Violations after each pass
     - 41, 5, 10, 0 in the second session (run ``r3``'s test)
     - 794, 46, 12, 0
   * - Time
     - 7 min 25 s of detailed routing in the second session at 12 threads (run ``r3``'s test)
     - 3 min 16 s of pin access and 7 min 36 s of detailed routing at 6 threads

The first pass ends with more violations than before, since it now routes 92 nets instead of 37; the next three
passes clear them. The final report of both modes on the result::

   [INFO FLW-0970] func routed slow: setup WNS 14.7 TNS 0.0 (0) hold WNS 12.3 TNS 0.0 (0) ps
   [INFO FLW-0970] func routed fast: setup WNS 231.4 TNS 0.0 (0) hold WNS 7.6 TNS 0.0 (0) ps
   [INFO FLW-0970] shift routed slow: setup WNS 1872.9 TNS 0.0 (0) hold WNS 7.5 TNS 0.0 (0) ps
   [INFO FLW-0970] shift routed fast: setup WNS 3036.2 TNS 0.0 (0) hold WNS 5.4 TNS 0.0 (0) ps

Sign-off's timing checks on that database (``signoff run signoff/llc_tag.toml -D variant=eco_buf -j 6 --only timing
--out build/signoff/eco_buf_timing``) all passed (SIGNOFF PARTIAL, 8 passed), with setup +14.70 ps at SS and hold at FF +6.97 ps in ``func``
and +5.36 ps in ``shift`` (+7.75 and +5.25 ps in run ``r3``'s test). The other sign-off checks were not run on it.

Not checked: the stopped test's second routing session was ended during its pin access, since the fixed run needed
the machine. The 24 SRAM pins are routed again without knowing whether their access points lie on both sides of the
line. We did not look for other ways in which pin access on a routed database, which sees the wires (four access
points on this pin against seven), can stop the router.
