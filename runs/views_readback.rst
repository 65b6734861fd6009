Timing model read back against flat timing
==========================================

``make views-check`` puts the TT timing model of the block into a small harness and compares seven input and seven
output arcs with the flat netlist's timing under the same SPEF. On run ``c1``'s routed views all 28 arcs failed
(clock-to-output up to 147 ps off, setup and hold up to 69 ps). These runs used ``scripts/write_views.tcl`` and
``scripts/check_views.tcl`` on ``c1``'s ECO database at TT, three threads, outside the flow.

Causes
------

We found three faults in the writing script and one in the check.

1. ``extract_parasitics`` fills the database but not the timer, and the script wrote the model straight after it.
   The model therefore had no wire parasitics, while the check's flat side read the SPEF. After a ``read_spef`` of
   the file just written, every setup and hold arc agrees with flat timing to 0.01 ps.
2. ``write_timing_model`` adds the SDC's output load to every index of the clock-to-output tables. With the SDC's
   ``set_load 10`` changed to 40 in a copy, the table for ``reg_ack`` at 1.44 fF rose from 166.8 to 220.3 ps. A
   ``set_load 0`` after ``read_sdc`` does not undo it, so the script now skips ``set_load`` while the SDC is read, as it
   already did for ``set_driving_cell``.
3. The ECO swaps cells to SLVT, whose Liberty files the script did not read. The 30 swapped cells were black boxes
   for the model. The script now reads SLVT too and stops when any cell with signals has no timing view. With SLVT
   left out again, it stops with "30 instances without a timing view at TT".
4. The check read the output net's capacitance in farads and added it to a load in fF, so the allowance for the
   output net came to nothing.

Remaining difference
--------------------

With the fixes, on ``c1``'s database::

   port           arc                       model       flat difference  tolerance
   req_valid      setup                   -168.07    -168.07       0.00       1.00
   reg_write      hold                       9.07       9.07       0.00       1.00
   req_credit     clock_to_output_max      376.68     380.99      -4.31      29.62 FAIL
   resp_tag[0]    clock_to_output_max      379.33     389.70     -10.36      27.11 FAIL
   cmd_set[0]     clock_to_output_max      367.66     389.54     -21.87      21.00 FAIL
   reg_ack        clock_to_output_min      163.00     154.02       8.99       1.00 FAIL

All 14 setup and hold arcs agree. Thirteen of the 14 clock-to-output arcs fail, for two reasons that lie in
``write_timing_model`` and not in the block.

- The model's clock-to-output table is the last cell's own delay table, looked up at the port's load plus the
  output net's capacitance. The wire from that cell to the port is not in it. In the flat path to ``cmd_set[0]``
  that wire takes 66.4 ps (``place3185/Y`` at 323.2 ps, the port at 389.5 ps, with a 215 ps slew at the port). The
  flat side now lists this wire for every output. On ``c1`` it reached 86.3 ps at ``resp_tag[24]``, and 13
  outputs were above 59 ps. The eight ``scan_out`` outputs have no path in functional mode.
- The model has late arcs only. Its clock-to-output at the early edge is up to 9.0 ps later than flat timing
  (``reg_ack``), so a parent's hold check on that output is optimistic by as much.

The check keeps failing on these arcs. A parent level that times against the model must add the port wire from the
list to each output's clock-to-output for setup and subtract the early difference for hold, or time the block flat
with its netlist and SPEF.

The long port wires come from output buffers that placement put beside their drivers rather than at the ports. We
have not changed the flow for it.

Release run r1
--------------

``make views`` and ``make views-check`` on run ``r1``'s routed database (flow variant ``base``), with the scripts of
e28be5a::

   port           arc                       model       flat difference  tolerance
   reg_write      setup                     -2.77      -2.77       0.00       1.00
   reg_write      hold                      25.89      25.89      -0.00       1.00
   resp_valid     clock_to_output_max      421.26     435.80     -14.53      33.48 FAIL
   cmd_set[0]     clock_to_output_max      345.72     354.66      -8.94      10.77 FAIL
   reg_ack        clock_to_output_min      174.25     163.16      11.09       1.00 FAIL
   resp_valid     clock_to_output_min      414.18     418.22      -4.04       1.00 FAIL

The 14 setup and hold arcs agree, and 10 of the 14 clock-to-output arcs fail. The late arcs read up to 14.5 ps early
(``resp_valid``), and the early arcs up to 11.1 ps late (``reg_ack``). The longest port wire is 59.5 ps at
``resp_way[1]``, and only that one is above 59 ps. ``resp_valid``'s early arc fails for reading 4.0 ps early, which is
safe for hold. The check holds early arcs to 1 ps both ways, although the comment in it asks only that they not read
late.

Closing run r3
--------------

``make views`` in run ``r3``'s ``make signoff`` and ``make views-check`` afterwards on the same build, at af86bd1 with
3 threads. The clock-to-output arcs::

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

The 14 setup and hold arcs agree to 0.01 ps, and 10 of the 14 clock-to-output arcs fail. All seven early arcs read
late, by 1.8 to 11.3 ps, which makes a parent's hold check on those outputs optimistic by as much. Three late arcs
read early, by up to 9.1 ps (``cmd_set[0]``), which makes a parent's setup check optimistic. The longest port wire is
64.5 ps at ``cmd_src[5]``, and four outputs have more than 41 ps. The causes are the two above.
