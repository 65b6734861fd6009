Workload and synthesis across the queue depth
=============================================

The requirements accept a request queue of 8 to 24 entries and say that the throughput is the same across that
range. The design is built at ``QUEUE_DEPTH`` 24, so the bench and sign-off had seen only that depth, and row R9 of
*Design review* asks for the workload at the other end of the range as well. ``make queue-depth`` builds the testbench at depths
8, 16 and 24, runs ``+test=workload`` at each and holds the printed figures to the specification's goals on the bench
figures (the same ``[[goal]]`` entries that sign-off applies at depth 24). A missing, repeated or unreadable
``FIGURE`` line fails the depth, and so does a run whose last line is not ``BENCH PASS``.

The bench instantiates ``llc_tag`` without parameters, and neither simulator can set a parameter that deep from the
command line. Verilator's ``-G`` reaches only the top module and it rejects a ``defparam`` with two dots, and Icarus
does not compile the bench. The script therefore writes a small module ``llc_tag_depth`` that instantiates
``llc_tag`` with the depth, and a SystemVerilog configuration that binds the bench's ``dut`` instance to it. The RTL
and the bench are compiled unchanged. Each run must also report exactly the requested number of credits after reset
(the bench counts them), so a depth that did not reach the design fails. At depth 24 the bench output of this build
is identical to that of a plain build without the configuration, apart from Verilator's wall-clock lines.

Results
-------

RTL at 6afbb2b, bench of 000c3c2, run at commit ed1d2dd. Throughputs are per 1000 cycles of the bench's windows, and
the with-fills column gives lookups and fill dones of the same window.

.. list-table::
   :header-rows: 1

   * - ``QUEUE_DEPTH``
     - Interleaved
     - One bank
     - With fills
     - Latency (cycles)
     - Synthesized cells
     - Flops
   * - 8
     - 1000
     - 500
     - 500 + 500
     - 7
     - 30,332
     - 6,103
   * - 16
     - 1000
     - 500
     - 500 + 500
     - 7
     - 32,558
     - 6,724
   * - 24
     - 1000
     - 500
     - 500 + 500
     - 7
     - 34,645
     - 7,408

The specification asks for at least 999, 499 and 999 (lookups and fill dones together), and a latency of at most 7
after acceptance without contention. Every depth meets them with the same figures::

   depth 8: built and run in 47 s
   depth 16: built and run in 52 s
   depth 24: built and run in 50 s
   figures that differ between depths: none
   PASS queue-depth: the workload meets the specification at depth 8, 16, 24 (149 s)

The traffic itself differs between depths, because the credits pace the bench's requests. The workload run at depth
8 ends at cycle 6,963 with a longest contended latency of 38 cycles, against 6,967 and 95 cycles at depth 24, while
the measured windows stay at one lookup per cycle.

The cell counts come from the flow's synthesis (``make synth`` with ``VERILOG_TOP_PARAMS``, one flow variant
``dN`` per depth at one thread each). They count standard cells without the ten macros, and the depth of each
netlist is confirmed by its number of queue entry clock gates::

   depth    cells   flops  macros
       8    30332    6103      10
      16    32558    6724      10
      24    34645    7408      10
   PASS queue-depth-cells: synthesized at depth 8, 16, 24

Depth 24 repeats the 34,645 cells of run ``base``. An entry costs about 270 cells (4,313 cells for 16 entries), so,
as in the first synthesis, no legal depth comes near the estimate of 50,000 in the requirements.

Commands
--------

::

   make queue-depth           # bench builds and workload runs, about 2.5 minutes
   make queue-depth-bad       # three saved workload outputs that must fail
   make queue-depth-cells     # synthesis at each depth, about 3.5 minutes

``QUEUE_DEPTH_OUT`` and ``QUEUE_DEPTH_BUILD`` put the results in another build tree, and these runs used a separate
one. ``make queue-depth-bad`` gives the checker a workload output with the one-bank figure lowered to 470, one without
the latency line and one whose design returned 24 credits when depth 8 was asked for, and each fails for the expected
reason::

   queue_depth_one_bank_slow failed as it must: FAIL depth 8: bench_lookups_per_kcycle_one_bank 470, below the specification's 499
   queue_depth_latency_missing failed as it must: FAIL depth 8: FIGURE uncontended_latency_cycles printed 0 times, expected once
   queue_depth_default_depth failed as it must: FAIL depth 8: the design returned 24 credits after reset, so it did not run at depth 8

Not checked
-----------

Only the workload run was repeated at depths 8 and 16. The other eleven bench runs, coverage, mutants and timing were
not run there. The case of row R9 of *Design review* (eight fill dones to one bank at depth 8) is not exercised either, because
the workload spreads its fill dones over both banks, which is how the specification states the throughput with fills.
A difference in a figure between depths is printed but fails only where a figure misses the specification.
