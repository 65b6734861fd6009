Scan outputs gated with scan_mode
=================================

The RTL ties ``scan_out`` low, the interface says it is 0 outside scan test, and the bench checks that in every run.
The stitching script connected each port straight to its chain's last flop, so the final netlist would drive
functional values on ``scan_out`` and fail the bench in gate simulation, while equivalence leaves the inserted ports
out. The script now puts an ``AND2x2_ASAP7_75t_L`` between the last flop and the port, with ``scan_mode`` on its
other input, and reconnects the supplies.

Run ``sg`` repeated placement from the floorplan of ``base`` with the new script, at 4 threads::

   [INFO FLW-0932] chain 0: 922 flops
   ...
   [INFO FLW-0932] chain 7: 923 flops
   check_floorplan: PASS (61 passed, 0 failed)
   PASS scan-shift: 8 chains, 7382 flops, 2801 cycles at 10 ns (verilator, 79 s)
   PASS scan-shift-bad: every bad netlist fails (98 s)

Early sign-off on its ``3_place.odb`` passed lock, placement, exceptions, constrained and sdc, with 8 fewer timed
endpoints in ``func`` than ``base`` (33,834), because the gated ``scan_out`` ports are constant there. Placed setup slack was
+96.1 ps at SS with ideal clocks. CI placed the same commit from a clean clone at 8 threads and also read +96.1 ps,
so the change against ``base`` (+63.6 ps) comes from the eight gates moving global placement, not from the thread
count. The routed run has not been repeated with the gates yet.
