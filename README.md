# llc_tag

`llc_tag` is the tag and replacement pipeline of one 512 KB, 16-way slice of a last-level cache. It holds the tags,
coherence states and hit counts of the slice's 8192 lines in two set-interleaved banks, picks victims by expected
remaining hits, bypasses lines that a hit-count predictor expects never to reuse, and tells the neighbouring data
sequencer what to do with each line. It is built for 900 MHz on ASAP7 with M8 and M9 removed.

![placed llc_tag](runs/llc_tag_placed.png)

The picture shows run `base` after detailed placement: the macro band along the south edge (count, tag, tag, tag,
tag, count), the four predictor macros above the two compare channels, and the M7 straps.

## Targets and results

Figures come from run `base` of the RTL at commit 8cd216a and the flow at commit 0f4bb3f: after detailed placement
with ideal clocks, after the clock tree and after global route, each with the project SDC at SS (setup) and FF
(hold). The bench figures come from `signoff run --only bench` on the same RTL. Detailed routing is in progress, so
nothing here is signed off. The current scripts (commit e149b86, with the scan_out gates) place the design at
+96.1 ps WNS at SS, as CI measured on a clean clone; the later stages have not been repeated with them.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, 5% OCV, 33 ps uncertainty | 1.111 ns | WNS +63.6 ps placed, +34.9 ps after the tree, +20.6 ps after global route; TNS 0 | `base` |
| Hold at FF, 8 ps uncertainty | met | +3.9 ps after the tree, +3.6 ps after global route | `base` |
| Register-port clock | 250 MHz, asynchronous | crossings bounded by 1.0 ns; met after global route | `base` |
| Port registers against the mean clock arrival | within 5% of the period | west +18.1 / -5.5 ps, east +17.5 / -6.0 ps (SS / FF, after the tree) | `base` |
| Size | about 50,000 cells (estimate) | 34,732 cells synthesized at `QUEUE_DEPTH` 24 (32,912 at 16); the plan is corrected to about 35,000 | `base`, `d16` |
| SLVT share | at most 25% | 0% (LVT only) | `base` |
| Outline | about 3:2, 52% at the start | 243.1 x 161.7 um core, 52.1% at the floorplan | `base` |
| Strap share of M6 and M7 tracks | at most 30% | M6 14.2%, M7 12.1% | `base` |
| Layers | nothing on M8, M9 or their vias | none in the platform or the placed design | `base` |
| Throughput, interleaved / one bank / with fills | 1, 0.5 and 1 per cycle | 1000, 500 and 500 + 500 per 1000 cycles | bench `workload` |
| Latency after acceptance, uncontended | at most 7 cycles | 7 | bench `workload` |
| Static IR drop | at most 2.5% per rail | not measured yet | |

## What is closed and what is open

Closed: the specification and its review table, the Murphi models, the RTL at full size, the self-checking bench
(11 runs, 100% of lines and branches, 30 of 30 and 20 of 20 mutants caught), the seven-layer platform, constraints
for `func` and `shift`, and the flow through detailed placement, with the floorplan check, the scan shift through all
eight chains and the early sign-off passing. The clock tree and global route meet setup and hold.

Open: detailed routing (a run on the platform without V9 and Pad came down to 313 router violations after its third
iteration), GDS and the full sign-off in both modes and at all corners; the hand-off views, which
`make views` writes from the routed database. The routed run must be repeated with the current scan stitching, which
puts an AND with `scan_mode` in front of each `scan_out` so that the netlist keeps it low outside scan test, as the
RTL and the interface do.

## Using it

The test command, which CI runs on a clean checkout:

    make ci

It runs `signoff run signoff/llc_tag.toml --only lock,design,bench,coverage,mutants,goals`, the four-state reset
check, the flow through placement with the platform checks, `signoff run signoff/llc_tag.toml --early` on the placed
database, the floorplan check and a scan shift through the placed netlist. Other targets: `make platform`,
`make synth`, `make place`, `make cts`, `make route`, `make final` (GDS), `make signoff` (every stage, the full
sign-off and the project's own checks), `make views` and `make model` (Murphi models, outside CI). Results go under
`build/`, which is never committed.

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
