Release run rel11 (release 1.1)
===============================

Release 1.1 is the design of closing run ``r3``, built once more from a fresh clone of commit a16fe59 with an empty
``build/`` at 12 threads. No flow, constraint or RTL change lies between ``r3``'s commit (af86bd1) and a16fe59 that
touches a stage this run ran: the commits between them change comments, documents, records and the routing script
of the hold ECO's buffer repair, which this run did not reach. The run was, in order::

   make signoff SIGNOFF_FLAGS=--record
   make views-check
   signoff run signoff/llc_tag.toml --release -j 12 --out build/signoff/release

``make signoff`` ended in::

   SIGNOFF PASS llc_tag: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

followed by ``scan-shift passed``, ``reset-xcheck passed``, ``check-layout passed`` and ``views passed``. The
``record`` check is not applicable under ``--record``, which wrote ``runs/signoff.csv`` again with the same
figures as run ``r3``. ``--release`` on the same build ended in::

   SIGNOFF PASS llc_tag: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The ``record`` check passed there, with all 24 figures within 2% of ``runs/signoff.csv``.

Stages
------

Times are from the files' dates and the flow's logs.

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended
     - Took
   * - Synthesis, floorplan, placement (3 min 2 s of global placement)
     - 13:28
     - 8 min
   * - Clock tree and shift repair
     - 13:37
     - 9 min
   * - Global route and repair
     - 13:54
     - 17 min 1 s
   * - Detailed route (12 threads)
     - 14:27
     - 32 min 32 s
   * - Fill, final report, GDS
     - 14:32
     - 5 min
   * - Hold ECO (nine RVT swaps), its report and GDS
     - 14:55
     - 23 min
   * - Sign-off, with ``--record``
     - 15:13
     - 17 min 28 s
   * - Scan shift, reset check, layout check, views
     - 15:20
     - 7 min
   * - ``make views-check``
     - 15:20
     - 34 s
   * - ``signoff run --release``
     - 15:34
     - 13 min 22 s

The run started at 13:20 UTC. ``make signoff`` took 1 h 59 min 43 s, 1 h 12 min of it to the routed GDS. Run ``r3``
took 2 h 28 min for the same work, with other jobs on the machine.

Figures
-------

The flow's figures repeat run ``r3``'s: placement, the tree and global route give the same reports (global route
+3.7 ps of setup at SS, 510,338 um of wire, no overflow, 40,675 cells), detailed routing goes through the same
iterations (25,363 / 6,093 / 5,349 / 359 / 63 / 11 / 5 / 5 / 0 violations), and the ECO swaps the same nine cells to
RVT::

   [INFO FLW-0970] func routed fast: setup WNS 231.4 TNS 0.0 (0) hold WNS -0.7 TNS -0.7 (1) ps
   [INFO FLW-0970] shift routed fast: setup WNS 3032.0 TNS 0.0 (0) hold WNS -1.6 TNS -2.4 (2) ps
   [INFO FLW-0982] round 1: 9 cells to RVT, setup WNS 1869.0 ps at slow, hold WNS 2.6 ps

Sign-off of the ECO's database:

.. list-table::
   :header-rows: 1

   * - Item
     - Run ``rel11``
   * - Setup, ``func`` SS
     - +14.62 ps, ``forward_entry[8]`` to ``compare_least[4]`` in bank 0
   * - Hold, ``func`` SS / TT / FF
     - +12.96 / +7.00 / +2.04 ps, ``req_txn[7]`` to ``u_req_ingress.txn_q[7]``
   * - Hold, ``shift`` SS / TT / FF
     - +7.23 / +7.09 / +2.60 ps
   * - Removal, ``shift`` FF
     - +15.1 ps, ``reg_rst_n`` to ``u_reg_reset_sync.stage1``
   * - Sequencer outputs, ``func`` SS
     - +113.4 ps (``cmd_writeback``)
   * - Port register skew, ``clk`` at SS
     - 23.9 ps (at most 55.6 ps)
   * - Clock slew
     - 37.1 ps at TT
   * - Static IR drop (est.)
     - VDD 1.92% (13.4 mV), VSS 2.02% (14.2 mV)
   * - Power (est.)
     - 77.76 mW
   * - Cells, die
     - 40,675 (9 RVT, no SLVT), 41,049 um²
   * - Router violations, DRC, LVS
     - 0; ``drc`` passes on the 85 of 425 windows that the command samples; ``lvs`` passes

The ``rtl`` check proves 24,250 of its 24,254 compare points. The other four rest on 64 random runs of 20,000 cycles
with no difference, and the check's note says so: ``compare_fill_apply``, ``compare_hit`` and ``compare_miss`` in
bank 0 and ``compare_parity_error`` in bank 1 (``runs/rtl_compare_points.rst``).

Views check
-----------

``make views-check`` compares the TT model with flat timing of the netlist and its SPEF. It failed, as on run
``r3``, on 10 of the 14 clock-to-output arcs, and passed the 14 setup and hold arcs (0.00 ps apart). A negative
difference is the model reading early::

   port           arc                       model       flat difference  tolerance
   req_credit     clock_to_output_max      414.25     414.80      -0.55       1.98
   req_credit     clock_to_output_min      412.21     402.89       9.32       1.00 FAIL
   resp_valid     clock_to_output_max      406.58     414.19      -7.61      32.34 FAIL
   resp_valid     clock_to_output_min      399.17     395.95       3.21       1.00 FAIL
   resp_tag[0]    clock_to_output_max      422.20     422.91      -0.72       1.95
   resp_tag[0]    clock_to_output_min      421.54     411.21      10.33       1.00 FAIL
   cmd_valid      clock_to_output_max      390.44     392.50      -2.05       3.91 FAIL
   cmd_valid      clock_to_output_min      387.73     379.87       7.86       1.00 FAIL
   cmd_set[0]     clock_to_output_max      351.04     360.10      -9.06      14.73 FAIL
   cmd_set[0]     clock_to_output_min      349.39     347.58       1.82       1.00 FAIL
   reg_ack        clock_to_output_max      168.98     169.62      -0.64       1.60
   reg_ack        clock_to_output_min      167.01     155.72      11.28       1.00 FAIL
   reg_rdata[0]   clock_to_output_max      166.34     166.92      -0.58       1.43
   reg_rdata[0]   clock_to_output_min      164.49     156.22       8.27       1.00 FAIL

The longest wires from an output's last cell to its pin were 64.48 ps (``cmd_src[5]``), 47.60 ps (``cmd_set[1]``),
41.29 ps (``resp_valid``) and 41.20 ps (``cmd_src[1]``). This is a listed miss of release 1.1: its timing models are
not fit for a parent's hold check on the outputs, as ``doc/integration.rst`` says.

Not run
-------

The hold ECO's buffer repair (the RVT swaps mended every miss), the ``drc`` check on windows other than the 85 that
the command samples, and the views check at SS and FF.
