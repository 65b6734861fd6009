Hold ECO: why its detailed route swept the whole block
=====================================================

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

The DRT-1231 stops on pins of untouched nets were not looked into further; the routing session that follows from the
checkpoint handles them.
