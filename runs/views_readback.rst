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

Release run rel11's database
----------------------------

The design of run ``rel11`` is that of ``r3``. We copied its ECO database (flow variant ``eco``, ``6_final.odb`` and
``6_final.gds`` after its ECO stage had ended, unchanged when its sign-off ended) into our own build and ran the
scripts of ed854ca at 3 threads: ``make views VIEWS_RUN=rel11`` (8 min, 2 min 20 s a corner), ``make views-check``
(3 min for three corners) and ``make views-check-bad``. The previous scripts (a16fe59) ran on the same database for
the figures before. Their own check still fails 10 of the 14 clock-to-output arcs of the TT model, with the figures
of ``r3`` above to the hundredth.

Causes
~~~~~~

We read the paths to ``cmd_set[0]`` and ``reg_ack`` at TT in the flat netlist, with and without the SDC's derates,
and in the harness on the previous model. Four things separate the model from sign-off's timing.

1. The port wire is in the model only at no load. ``write_timing_model`` takes the arrival at the port with no
   external load and adds the last cell's table over load, so the wire's own delay is there, but not what the chip's
   10 fF adds through the wire's resistance. The first cause under Remaining difference above overstates this:
   ``cmd_set[0]``'s wire takes 36.1 ps in flat timing and the late arc reads 9.06 ps early, not 36 ps::

      flat:   30.40   55.59   25.61  323.96 ^ place3120/Y (BUFx5_ASAP7_75t_L)
                     121.48   36.14  360.10 ^ cmd_set[0] (out)
      model:  30.40   51.05  351.04  351.04 ^ u_block/cmd_set[0] (llc_tag)

2. The model has late clock-to-output only, so its early arc is the late one. Without derates, the ASAP7 cells'
   minimum and maximum pin capacitances already spread the two: ``reg_ack``'s register is clocked at 70.76 ps on the
   early path and 77.69 ps on the late one, and its data path adds 4.4 ps more, so the early arc reads 11.28 ps late.
3. ``write_timing_model`` leaves out the SDC's derates. A model written with and without them came out the same in a
   small test. Sign-off times with 5% on cells and nets and 10% on the macros, which moves ``cmd_set[0]`` from 360.10
   to 378.10 ps late and from 347.58 to 330.20 ps early, and every setup and hold arc by 5% of its data and clock
   delay. The previous check compared with underated flat timing, so it did not see this.
4. The clock port's driving cell was already left out of the model SDC, and is not a cause here.

We also found that a ``set_load`` given after timing has run is not seen until the SPEF is read again. The script
now reads the SPEF again after it sets the load for its measurements.

Fix
~~~

The script keeps ``write_timing_model`` for the pins, their capacitances and the shape of each table, measures every
arc again in the same session with the SDC's derates and its 10 fF load, and writes a late and an early model for
each corner. With the derates taken out, these measurements reproduced all 888 tables of ``write_timing_model``'s
model to 0.0005 ps on ``rel11``'s placed database, which has no parasitics, so the setup and hold arithmetic is that
of ``write_timing_model``. The check now compares both models at every corner with flat timing under the derates,
over the latest and earliest clock-to-output of all 108 outputs that have a path in the functional mode (the eight
``scan_out`` have none) and the setup and hold arcs of seven inputs. A setup or hold arc is optimistic when it
reads below flat timing, since it is the time the data must be stable before or after the edge.

Results
~~~~~~~

Optimism in ps of the worst arc of each kind (a negative figure is pessimism), out of 230 arcs a corner. Before
means the previous model, used for both early and late, against the new check.

.. list-table::
   :header-rows: 1

   * - Corner
     - Models
     - Failing arcs
     - Late clock-to-output
     - Early clock-to-output
     - Setup
     - Hold
   * - SS
     - before
     - 230
     - 51.91 (``cmd_src[5]``)
     - 44.58 (``resp_tag[10]``)
     - 26.70 (``resp_ready``)
     - 22.23 (``resp_ready``)
   * - SS
     - after
     - 0
     - 0.00
     - 0.00
     - 0.00
     - 0.00
   * - TT
     - before
     - 230
     - 47.80 (``cmd_src[5]``)
     - 32.46 (``resp_way[2]``)
     - 20.40 (``resp_ready``)
     - 16.94 (``resp_ready``)
   * - TT
     - after
     - 0
     - 0.00
     - 0.00
     - 0.00
     - 0.00
   * - FF
     - before
     - 229
     - 45.38 (``cmd_src[5]``)
     - 25.25 (``resp_tag[22]``)
     - 20.92 (``resp_ready``)
     - 13.90 (``resp_ready``)
   * - FF
     - after
     - 0
     - 0.00
     - 0.00
     - 0.00
     - 0.00

Every arc after the fix is within 0.005 ps of flat timing. Some lines at TT, before and after::

   port             arc                  clock         model       flat   optimism  pessimism_allowed
   cmd_set[0]       clock_to_output_max  clk          351.04     378.10      27.07              18.91 FAIL
   cmd_set[0]       clock_to_output_max  clk          378.10     378.10       0.00              18.91
   reg_ack          clock_to_output_min  reg_clk      167.01     147.94      19.07               7.40 FAIL
   reg_ack          clock_to_output_min  reg_clk      147.94     147.94       0.00               7.40
   req_valid        setup                clk         -169.75    -154.77      14.97               7.74 FAIL
   req_valid        setup                clk         -154.77    -154.77       0.00               7.74

The longest port wire, with derates, is 70.50 ps at SS, 67.70 ps at TT and 65.91 ps at FF, all at ``cmd_src[5]``.
The early and late clock-to-output of one output differ by 41 to 92 ps at SS, 26 to 62 ps at TT and 18 to 52 ps at
FF.

``make views-check-bad`` fails each of five altered models at TT on exactly the arc it names::

   req_valid        setup                clk         -174.77    -154.77      20.00               7.74 FAIL
   reg_write        hold                 reg_clk      -26.05      -6.05      20.00               5.00 FAIL
   cmd_set[0]       clock_to_output_max  clk          359.20     378.10      18.91              18.91 FAIL
   cmd_set[0]       clock_to_output_max  clk          415.91     378.10     -37.81              18.91 FAIL
   reg_ack          clock_to_output_min  reg_clk      155.33     147.94       7.40               7.40 FAIL

The first version of the hold case shortened ``reg_write``'s hold arc in the late model, and the check passed,
because the harness reads hold from the early model and setup from the late one. The case now alters the early
model. The writer gives both files the same setup and hold arcs, and the check does not compare the copy that the
harness leaves unread.

Committed views
~~~~~~~~~~~~~~~

Sign-off's rebuilt check skips Liberty comments and holds Liberty figures to 1% or 0.5 ps. It compares the LEF
token by token (spacing and blank lines did not count in a small test, a comment line did) and the SDC exactly,
comments included. ``write_sdc`` writes the time unless given ``-no_timestamp``. A second ``make views`` on the same
database under ``VIEWS_RUN=rebuild_try`` gave a byte-equal LEF and SDC files, Liberty files that differ only in the
run named in their first line, and the same GDS and netlist checksums, and ``signoff run signoff/llc_tag.toml --only
rebuilt`` passed 9 of 9 items. The SPEF checksums differed, since each SPEF carries the time it was written.

Not checked
~~~~~~~~~~~

- Loads other than 10 fF. The tables keep the last cell's slope, without the port wire's resistance times the extra
  load.
- The setup and hold arcs of the 106 inputs outside the seven compared, which the writer measures the same way.
- The shift mode, which has no model, and the clock pin's insertion delay arcs, which stay as ``write_timing_model``
  wrote them, without derates.
- The LEF and SDC views, which only the rebuilt check compares, against the committed copies.

Full run r4
-----------

Run ``r4`` wrote its views inside ``make signoff`` (the scripts of 0572e9e, 12 threads), and ``make views-check`` ran
there on all three corners. Every one of the 230 arcs a corner agreed with flat timing to within 0.005 ps, the worst
optimism and pessimism of each kind reading 0.00 ps::

   views check at SS: 230 arcs of build/views/llc_tag_SS.lib and build/views/llc_tag_SS_early.lib agree with flat timing
   views check at TT: 230 arcs of build/views/llc_tag_TT.lib and build/views/llc_tag_TT_early.lib agree with flat timing
   views check at FF: 230 arcs of build/views/llc_tag_FF.lib and build/views/llc_tag_FF_early.lib agree with flat timing

The models are fitted to flat timing at the 10 fF load by the same timer that the check runs, so this agreement
shows that the writer, the harness and the parasitics fit together, and ``make views-check-bad`` shows that a changed
arc fails. It does not test the tables at other loads. The port wires that the check lists are now at most 2.05 ps
at TT (``resp_txn[7]``), against 64.5 ps on ``rel11``, since the port buffers sit at their pins. These views are
the ones committed under ``views/``.
