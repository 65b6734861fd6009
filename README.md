# llc_tag

`llc_tag` is the tag and replacement pipeline of one 512 KB, 16-way slice of a last-level cache. It holds the tags,
coherence states and hit counts of the slice's 8192 lines in two set-interleaved banks, picks victims by expected
remaining hits, bypasses lines that a hit-count predictor expects never to reuse, and tells the neighbouring data
sequencer what to do with each line. It is built for 900 MHz on ASAP7 with M8 and M9 removed.

![placed llc_tag](runs/llc_tag_placed.png)

The picture shows run `base` after detailed placement: the macro band along the south edge (count, tag, tag, tag,
tag, count), the four predictor macros above the two compare channels, and the M7 straps.

## Targets and results

Figures come from run `base` at commit 8cd216a (RTL) and 2335c9e (flow), after detailed placement with ideal clocks.
The design is not routed yet and nothing here is signed off.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, 5% OCV, 33 ps uncertainty | 1.111 ns | WNS +63.6 ps, TNS 0 (placed, ideal clocks) | `base` |
| Hold at FF, 8 ps uncertainty | met | -10.4 ps at the tag macros' write data (placed, ideal clocks; repaired after the tree) | `base` |
| Register-port clock | 250 MHz, asynchronous | crossings bounded by 1.0 ns, met at placement | `base` |
| Size | about 50,000 cells | 34,732 cells synthesized at `QUEUE_DEPTH` 24 (32,912 at 16) | `base`, `d16` |
| SLVT share | at most 25% | 0% (LVT only) | `base` |
| Outline | about 3:2, 52% at the start | 243.1 x 161.7 um core, 52.1% at the floorplan | `base` |
| Strap share of M6 and M7 tracks | at most 30% | M6 14.2%, M7 12.1% | `base` |
| Layers | nothing on M8, M9, V7, V8 | none in the technology or the placed design | `base` |
| Throughput, interleaved / one bank | 1 and 0.5 lookups a cycle | see the bench's `workload` run | bench |
| Latency after acceptance | at most 7 cycles | see the bench's `workload` run | bench |
| Static IR drop | at most 2.5% per rail | not measured yet | |

## What is closed and what is open

Closed: the specification, the RTL at full size, the seven-layer platform, constraints for `func` and `shift`, and the
flow through detailed placement, with the floorplan check and the early sign-off passing.

Open: clock tree synthesis, routing, GDS and the full sign-off in both modes and at all corners; coverage; the
hand-off views.

## Using it

The test command, which CI runs on a clean checkout:

    make ci

It runs `signoff run signoff/llc_tag.toml --only lock,design,bench,mutants`, the flow through placement with the
platform checks, `signoff run signoff/llc_tag.toml --early` on the placed database, and the floorplan check. Other
targets: `make platform`, `make synth`, `make floorplan`, `make place`, `make model` (Murphi models, outside CI).
Results go under `build/`, which is never committed.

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
