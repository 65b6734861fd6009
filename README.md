# llc_tag

`llc_tag` is the tag and replacement pipeline of one 512 KB, 16-way slice of a last-level cache. It holds the tags,
coherence states and hit counts of the slice's 8192 lines in two set-interleaved banks, picks victims by expected
remaining hits, bypasses lines that a hit-count predictor expects never to reuse, and tells the neighbouring data
sequencer what to do with each line. It is built for 900 MHz on ASAP7 with M8 and M9 removed.

![placed llc_tag](runs/llc_tag_placed.png)

The picture shows run `base` at 6afbb2b after detailed placement: the macro band along the south edge (count, tag, tag, tag,
tag, count), the four predictor macros above the two compare channels, and the M7 straps.

## Targets and results

The RTL under test is commit 6afbb2b, after the second review of the plan (pending states, tag-error response,
synchronous reset assertion). Its run `base` went through placement, the clock tree, the shift-mode hold repair and
global routing, each with the project SDC at SS (setup) and FF (hold); detailed routing converged to 23 violations
and had not finished when the session ended, so there is no GDS and no full sign-off yet, and nothing here is signed
off. The bench figures come from `signoff run --only design,bench,coverage,mutants,goals` on the same RTL (bench of
commit f021cf7), and the logic checks from `signoff run` on the globally routed database
(*Full run of 6afbb2b, to detailed routing*).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, 5% OCV, 33 ps uncertainty | 1.111 ns | WNS +70.4 ps placed, +2.4 ps after the tree, +22.1 ps after global route; TNS 0 | `base` at 6afbb2b |
| Hold at FF, 8 ps uncertainty | met | +3.3 ps after the tree, +4.8 ps after global route; `shift` +5.0 ps after its repair | `base` at 6afbb2b |
| Register-port clock | 250 MHz, asynchronous | crossings bounded by 1.0 ns; `crossings` passes on the globally routed netlist | `base` at 6afbb2b |
| Port registers against the mean clock arrival | within 5% of the period | west +9.8 / -10.9 ps, east +9.7 / -11.3 ps (SS / FF, after global route) | `base` at 6afbb2b |
| Size | about 50,000 cells (estimate) | 34,645 synthesized (31,662 logic), 37,521 after global route; the plan is corrected to about 35,000 | `base` at 6afbb2b |
| SLVT share | at most 25% | 0% (LVT only) | `base` at 6afbb2b |
| Outline | about 3:2, 52% at the start | 243.1 x 161.7 um core, 52.6% placed | `base` at 6afbb2b |
| Strap share of M6 and M7 tracks | at most 30% | M6 14.2%, M7 12.1% | floorplan check |
| Layers | nothing on M8, M9 or their vias | none in the platform, the placed design or the global route | `base` at 6afbb2b |
| Throughput, interleaved / one bank / with fills | 1, 0.5 and 1 per cycle | 1000, 500 and 500 + 500 per 1000 cycles | bench `workload` |
| Latency after acceptance, uncontended | at most 7 cycles | 7 | bench `workload` |
| Static IR drop | at most 2.5% per rail | not measured yet (needs the routed database) | |

## What is closed and what is open

Closed: the specification and its review table (R1 to R19), the Murphi models (6 runs and 15 broken variants under
`make model`), the RTL at full size, the self-checking bench (12 runs, 100% of lines and branches, 30 of 30 and 20 of
20 mutants caught), the seven-layer platform, constraints for `func` and `shift` (with `scan_en` free, so scan
capture is timed), and the flow through global routing with no overflow, setup and hold met in `func` and hold met
in `shift`. The floorplan and scan chain check, the scan shift through all eight chains and the early sign-off pass
on the placed database. The sign-off checks `size`, `equiv`, `rtl`, `crossings`, `structure`, `gatesim`,
`placement` and `macros` pass on the globally routed database.

Open:
- Detailed routing of run `base` at 6afbb2b converged to 23 violations (three spots, the worst among the
  predictor's row clock nets) and was still in its stubborn-tile passes, one worker at a time, when the session
  ended. The GDS, the full sign-off in both modes at all corners, IR drop, DRC, LVS, power, the hand-off views and
  `runs/signoff.csv` follow from that run. `signoff/pending` does not exist yet, since no full sign-off has listed
  its misses.
- The RTL is not frozen yet. It is to be frozen at 6afbb2b once the routed sign-off of that commit is complete.
- The chain reorder can hang a long scan hop on a functional flop output (up to 237 um in 6afbb2b's run). A version
  that follows the stitched serpentine and buffers long hops is on branch `scan-reorder-serpentine`, not yet
  routed (*Hold buffers after the clock tree*).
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
