# llc_tag

`llc_tag` is the tag and replacement pipeline of one 512 KB, 16-way slice of a last-level cache. It holds the tags,
coherence states and hit counts of the slice's 8192 lines in two set-interleaved banks, picks victims by expected
remaining hits, bypasses lines that a hit-count predictor expects never to reuse, and tells the neighbouring data
sequencer what to do with each line. It is built for 900 MHz on ASAP7 with M8 and M9 removed.

![routed llc_tag](runs/llc_tag_routed.png)

The picture shows the routed GDS of run `base` at 6afbb2b, M2 to M7 (`make routed-picture`, drawn by
`scripts/draw_gds.py`): the SRAM band along the south edge under the M6 and M7 straps, the two compare channels
between the tag macros, the four predictor macros above them and the shared logic in the north half.

## RTL freeze

The RTL is frozen at commit 6afbb2b, the RTL of the run below. The misses that sign-off lists are in the
layout, the grid and the scan stitching, not in the RTL. Every later RTL change needs a reason from a report, a
review finding or a failing test, named in its commit message.

## Targets and results

Figures come from run `base` of the RTL at commit 6afbb2b (after the second review of the plan): the flow's own
reports after each stage, and the full sign-off (`make signoff`, configuration and bench of commit ced3e5a), both
modes at SS, TT and FF with extracted parasitics. The sign-off verdict is SIGNOFF FAIL: 25 checks pass and three
fail (hold and removal slack, IR drop, port buffers on `scan_out`), each listed in `signoff/pending` with its figure.
Nothing is signed off yet.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, 5% OCV, 33 ps uncertainty | 1.111 ns | setup WNS +18.4 ps, TNS 0 (sign-off, `func`, SS); +70.4 ps placed, +22.1 ps at global route | `base` at 6afbb2b |
| Hold, 8 ps uncertainty, every corner | met | **missed**: `func` -14.5 ps at FF on 11 scan inputs; `shift` -31.6 ps at FF on 59 endpoints of the register port, removal -37.3 ps at its reset synchronizer | `base` at 6afbb2b |
| Register-port clock | 250 MHz, asynchronous | crossings bounded by 1.0 ns, `crossings` and `exceptions` pass | `base` at 6afbb2b |
| Port registers against the mean clock arrival | within 5% of the period | `clocks` passes; west +8.6 / -13.8 ps, east +5.0 / -13.9 ps (SS / FF, flow report) | `base` at 6afbb2b |
| Size | about 50,000 cells (estimate) | 34,645 synthesized (31,662 logic), 37,521 placed and routed; the plan is corrected to about 35,000 | `base` at 6afbb2b |
| SLVT share | at most 25% | 0% (37,232 LVT and 289 RVT cells; the RVT are the shift repair's hold buffers) | `base` at 6afbb2b |
| Outline | about 3:2, 52% at the start | 243.1 x 161.7 um core, 52.6% placed, 54.0% routed | `base` at 6afbb2b |
| Strap share of M6 and M7 tracks | at most 30% | M6 14.2%, M7 12.1% | `base` at 6afbb2b |
| Layers | nothing on M8, M9 or their vias | none in the GDS (layout check, 14 of 14); top metal M7 | `base` at 6afbb2b |
| DRC, LVS, routing | clean | 0 router violations, `drc` and `lvs` pass | `base` at 6afbb2b |
| Static IR drop | at most 2.5% per rail | **missed**: VDD 3.62% (25.3 mV), VSS 3.42% (23.9 mV) at 77.5 mW | `base` at 6afbb2b |
| Throughput, interleaved / one bank / with fills | 1, 0.5 and 1 per cycle | 1000, 500 and 500 + 500 per 1000 cycles | bench `workload` |
| Latency after acceptance, uncontended | at most 7 cycles | 7 | bench `workload` |

The main figures are recorded in `runs/signoff.csv` by that run.

## What is closed and what is open

Closed: the specification and its review table (R1 to R19), the Murphi models (6 runs and 15 broken variants under
`make model`), the RTL at full size, the self-checking bench (12 runs, 100% of lines and branches, 30 of 30 and 20 of
20 mutants caught, 24 of 24 gate-level runs), the seven-layer platform, constraints for `func` and `shift` (with
`scan_en` free, so scan capture is timed), and the flow from RTL to a DRC- and LVS-clean GDS. Setup is met in both
modes at every corner. The scan shift flushes all eight chains of the final netlist, the four-state reset check and
the layout check pass.

Open, each in `signoff/pending`:
- Hold: 11 scan inputs in `func` at FF (up to 14.5 ps), and 59 endpoints in `shift` (up to 31.6 ps) plus a removal
  miss (37.3 ps), all at the register port whose clock comes through the test clock mux. A hold ECO on the routed
  database is the next step.
- IR drop: 3.62% against 2.5%, worst at bank 0's predictor macros. The grid needs more straps or feed pins there.
- `scan_out[7:0]` need a buffer between the `scan_mode` AND gate and the port.

Also open:
- The chain reorder can hang a long scan hop on a functional flop output (up to 237 um in this run). A version that
  follows the stitched serpentine and buffers long hops is on branch `scan-reorder-serpentine`, not yet routed.
- The bench workload has not been run at `QUEUE_DEPTH` 8 and 24 by a project script (review row R9).
- An assertion that the internal resets change only at a clock edge was run once outside the bench and is not kept,
  since the bench may not name signals inside the design (review row R18).

## Using it

The test command, which CI runs on a clean checkout:

    make ci

It runs `signoff run signoff/llc_tag.toml --only lock,design,bench,coverage,mutants,goals`, the four-state reset
check, the flow through placement with the platform checks, `signoff run signoff/llc_tag.toml --early` on the placed
database, the floorplan and scan chain check and a scan shift through the placed netlist. Other targets:
`make platform`, `make synth`, `make place`, `make cts` (the tree, its repair and the shift-mode hold repair),
`make route`, `make final` (GDS), `make signoff` (every stage, the full sign-off and the project's own checks;
`SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`), `make views` and `make model` (Murphi models, outside CI).
Results go under `build/`, which is never committed. Every recorded flow run used 8 threads (`FLOW_THREADS`); runs
repeat exactly only at a fixed thread count.

Tools the project needs, all installed on the build machine: the `signoff` command (the project's sign-off),
OpenROAD-flow-scripts with OpenROAD and Yosys (with slang), Verilator, Icarus Verilog, KLayout with its Python module,
Python 3, and rumur (Debian package) for `make model`.

## Documents

- `doc/interface.rst`: what is seen at the ports and registers.
- `doc/plan.rst`: the implementation plan, with floorplan, clocking, power grid and budgets.
- `doc/design_review.rst`: the review findings and what covers each.
- `doc/integration.rst`: what chip integration needs from the block.
- `doc/model_checking.rst`: the Murphi models of the messages and of one bank pipeline.
- `runs/index.rst`: the runs and their records.
