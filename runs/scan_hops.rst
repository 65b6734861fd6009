Scan hops bounded in the chain reorder
======================================

The chain reorder after the clock tree visited the leaf-net groups of each chain nearest first. Near the end of a
chain the groups left over lay far apart, so the tour jumped across the block, and each jump was a direct wire from a
functional flop output to a scan input. On the tree of run ``base`` the longest was 237.4 um, from
``g_bank[0].u_bank.compare_keys[127]``, whose output then switched with a 531 ps slew. Setup slack at SS fell from
+64.7 ps before the reorder to +2.4 ps after it, and repair left that hop alone, as it met setup.

Changes
-------

``flow/scan_reorder.tcl`` still keeps each chain's flops, its first and last flop, and the flops of one leaf net
together. What changes is the order of the groups and the wires between them:

* The groups start in the order of the stitched serpentine (10 um bands, alternate bands reversed), taken at each
  group's centre, and segment reversals then shorten the tour between the chain's fixed first and last flop.
* The tour counts each ps by which a hop's capture clock (early arrival at FF) comes after its launch clock as
  10 um of wire, since those hops are the ones that fail hold. A group is entered at the flop nearest the previous
  one and left at the flop nearest the next group.
* A hop longer than 20 um takes a dedicated ``BUFx2_ASAP7_75t_L``, 2 um from the driving flop towards the scan
  input. The detailed placement after repair in ``flow/cts_repair.tcl`` legalizes it.

The limit comes from the driving flop. An ``SDFHx1`` output at SS slows by about 5.1 ps per fF, and the platform
estimates signal wire at 0.173 fF/um. A 20 um hop with its 0.57 fF scan input adds about 4 fF, or 20 ps on the
flop's functional paths. A hop buffer loads the flop with 0.52 fF plus a 2 um stub.

We tried three skew weights on the same database. With distance alone the tour left 252 failing scan inputs, and
weights of 1, 3 and 10 um per ps left 196, 167 and 151, with 118 to 125 hop buffers each time. The script uses 10.

Run
---

The flow's ``make cts`` of run ``base`` (RTL of 6afbb2b, ``scan_out`` through the AND gate and a ``BUFx4`` port
buffer, no padding of the predictor's row cells yet) wrote its tree snapshot ``4_1_pre_repair_hold_setup.odb``
before ``cts_repair.tcl``. A separate OpenROAD run at 3 threads read the snapshot and replayed
``cts_repair.tcl`` up to the reorder (SRAM clock buffers, test clock mux, SDC against the built tree). It then
sourced one of the two reorders, measured, and ran the same repair as the flow
(``repair_timing_helper -max_buffer_percent 40``, detailed placement). The new reorder reported::

   [INFO FLW-0963] scan hops between leaf clock nets: 5841 before, 1203 after
   [INFO FLW-0965] 124 hop buffers beyond 20 um, longest direct hop 20.0 um
   [INFO RSZ-0046] Found 942 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 1073 hold buffers.

Direct hops are counted from a flop output straight to a scan input, measured between cell centres. Failing scan
inputs are those with negative hold slack before repair. Hold TNS is for every endpoint at FF.

.. list-table::
   :header-rows: 1

   * - Figure
     - Stitched, before the reorder
     - Reorder, nearest group first
     - Reorder, serpentine with hop buffers
   * - Direct hops under 10 um
     - 6,608
     - 6,744
     - 6,352
   * - Direct hops of 10 to 20 um
     - 127
     - 559
     - 912
   * - Direct hops of 20 to 40 um
     - 32
     - 70
     - 0
   * - Direct hops over 40 um
     - 4
     - 15
     - 0
   * - Longest direct hop
     - 47.2 um
     - 237.4 um
     - 20.0 um
   * - Hops between leaf nets
     - 5,841
     - 1,204
     - 1,203
   * - Hop buffers
     - 0
     - 0
     - 124
   * - Failing scan inputs before repair
     - 1,334
     - 228
     - 151
   * - Hold TNS at FF before repair
     - -13,147.5 ps
     - -4,015.6 ps
     - -2,848.0 ps
   * - Setup WNS at SS before repair
     - +64.7 ps
     - +2.4 ps
     - +63.7 ps
   * - Hold buffers inserted by repair
     -
     - 1,247
     - 1,073
   * - Setup WNS at SS after repair
     -
     - +2.4 ps
     - +63.7 ps
   * - Hold WNS at FF after repair
     -
     - +3.3 ps
     - +4.9 ps
   * - Worst flop output slew at SS after repair
     -
     - 531.4 ps (``compare_keys[127]``)
     - 230.5 ps (``u_req_queue.g_head[0].select_q[2]``)
   * - Max slew and capacitance violators after repair
     -
     - 12
     - 0

Hop buffers and hold buffers together come to 1,197, against 1,247 hold buffers for the nearest-first reorder. The
flow's run of the nearest-first reorder at 8 threads inserted 1,277 hold buffers and ended at the same +2.4 ps
and +3.3 ps. Each OpenROAD run took about 4 minutes. The new reorder took 13 to 15 s of it (19 to 38 s in the weight
trials, against 2.4 s for the old one), most of it in timing the clock arrivals and in the segment reversals.

On the database written after repair the floorplan and scan check passed (61 of 61, chains of 924 and 925 flops),
and the scan shift through its netlist flushed all eight chains (7,396 flops, 2,807 cycles at 10 ns, verilator,
87 s). A trace of the chains found every chain with the same first flop, last flop and set of flops as the snapshot.

Not yet run
-----------

The reorder has not run inside the flow (``make cts`` at 8 threads), and the database has not been routed, so the
shift-mode hold repair and hold after extraction are unchecked. CI checks the chains on the placed database, before
the reorder runs, so the checks above on the clocked database were run by hand. Before repair every variant, the
stitched chains included, shows a hold WNS of about -68 ps at SS, which we did not trace. Repair clears it (+10.1 ps
for both reorders).
