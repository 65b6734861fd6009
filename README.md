# llc_tag

`llc_tag` is the tag and replacement pipeline of one 512 KB, 16-way slice of a last-level cache. It holds the tags,
coherence states and hit counts of the slice's 8192 lines in two set-interleaved banks, picks victims by expected
remaining hits, bypasses lines that a hit-count predictor expects never to reuse, and tells the neighbouring data
sequencer what to do with each line. It is built for 900 MHz on ASAP7 with M8 and M9 removed, as one flat block of
about 40,000 cells and ten SRAM macros.

![llc_tag layout](runs/llc_tag_layout.png)

The picture shows the final database of run `r3` (`make readme-picture PICTURE_TITLE="run r3"`): the SRAM band along
the south edge, the two compare channels between the tag macros, the four predictor macros above them, the logic in
light blue, the M7 straps and their feed pins, and the pins on the west, east and north edges.

## Status

Run `r3` is one `make signoff SIGNOFF_FLAGS=--record` from a fresh clone of commit af86bd1 with an empty `build/` at
12 threads (`runs/full_run_r3.rst`). It built the block from RTL to a DRC- and LVS-clean GDS in 1 h 42 min, its hold
ECO swapped nine cells to RVT, and sign-off of the ECO's database ended in **SIGNOFF PASS** (28 checks passed, the
rest not applicable). No item is pending (`signoff/pending` is removed). The scan shift through all eight chains, the
four-state reset check and the layout check passed in the same run, and the views were written. The whole run took
2 h 28 min. The commits after af86bd1 change comments, documents and records, and the routing script of the hold
ECO's buffer repair (`flow/eco_route.tcl`, review row R35), which run `r3` did not run, since its RVT swaps mended
every miss.

Against run `r2`, which reached SIGNOFF PASS on a database built by two commits:
- Detailed routing took 39 min 44 s (3 h 10 min on `r2`). The predictor's 256 row clock nets are now routed with the
  default rule instead of the tree's root rule of double spacing. In `r2` these nets carried most of the last
  violations in bank 1's row cluster, whose tail took 80 minutes; in `r3` the tail took 1 min 26 s (review row R34).
- The worst hold slack at sign-off is +2.04 ps at FF in `func` and +2.60 ps in `shift` (+0.43 and +0.26 ps on `r2`),
  since the ECO now swaps paths below its 2 ps margin.

## Targets and results

Figures are from run `r3` at af86bd1 (sign-off and the project's checks on the ECO's database) unless the row names
another run.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, 5% OCV, 33 ps uncertainty | 1.111 ns | setup met in `func` and `shift` at SS, TT and FF, WNS +14.62 ps (`func`, SS) | `r3` |
| Hold, 8 ps uncertainty, every corner | met | met in both modes at SS, TT and FF; worst +2.04 ps (`func`) and +2.60 ps (`shift`), both at FF | `r3` |
| Removal and recovery | met | met in both modes at every corner; worst removal +15.1 ps (`shift`, FF) | `r3` |
| Register-port clock | 250 MHz, asynchronous | crossings bounded by 1.0 ns, `crossings` and `exceptions` pass | `r3` |
| Clock slew | at most 60 ps | 37.1 ps at worst (TT), no pin over | `r3` |
| Size | about 50,000 cells (estimate) | 34,645 synthesized, 40,675 placed and routed; the plan is corrected to about 35,000 at synthesis | `r3` |
| SLVT share | at most 25% | 0% (40,675 cells: 40,666 LVT, 9 RVT) | `r3` |
| Outline | about 3:2, 52% at the start | 243.1 x 161.7 um core, die 41,049 um² (goal at most 41,100), 52.6% placed, 54.1% routed | `r3` |
| Strap share of M6 and M7 tracks | at most 30% | M6 15.59%, M7 24.32% (layout check) | `r3` |
| Layers | nothing on M8, M9 or their vias | none in the GDS, top metal M7 (layout check, 14 of 14) | `r3` |
| DRC, LVS, routing | clean | 0 router violations, `drc` passes (on the 85 of 425 windows that the command samples), `lvs` and `routing` pass; detailed route 39 min 44 s at 12 threads | `r3` |
| Static IR drop (est.) | at most 2.5% per rail | VDD 1.92% (13.4 mV), VSS 2.02% (14.2 mV) at 77.76 mW (est.) | `r3` |
| Port buffers | every digital port | met, `scan_out[7:0]` included | `r3` |
| Throughput, interleaved / one bank / with fills | 1, 0.5 and 1 per cycle | 1000, 500 and 500 + 500 per 1000 cycles, the same at `QUEUE_DEPTH` 8, 16 and 24 | bench `workload`, `make queue-depth` |
| Latency after acceptance, uncontended | at most 7 cycles | 7 at every depth | bench `workload` |

Figures marked (est.) rest on the SRAM macros' typical-only timing and power models: timing through the macros,
power and IR drop. The sign-off figures of run `r3` are recorded in `runs/signoff.csv`.

## What is closed and what is open

Closed: the specification and its review table (R1 to R36), the Murphi models (`make model`), the RTL at full size,
the self-checking bench (12 runs, 100% of lines and branches, every mutant caught, 24 of 24 gate-level runs), the
workload across the queue-depth range, the seven-layer platform and its check, constraints for `func` and `shift`,
and the flow from RTL to a DRC- and LVS-clean GDS with setup, hold, removal and clock slew met in both modes at every
corner, in one `make signoff` from a fresh clone (run `r3`). The scan shift flushes all eight chains of the final
netlist, and the four-state reset check and the layout check pass. The `scan_out` port buffers are in place. A full
run takes about 2.5 hours at 12 threads.

Open:
- The hold ECO's buffer repair is not part of a full `make signoff` run yet: run `r3` needed none, since the RVT swaps
  mended every miss. Its reroute, which swept the whole block before (review row R35), was tested on `r3`'s routed
  database with the swaps off: 18 buffers routed clean in 7 min 25 s at 12 threads (`runs/hold_eco_reroute.rst`).
  Its first routing session stopped on DRT-1231 at a pin where the flow's router had cut a wire (review row R36);
  with those nets routed again, the same test routed in one session in 7 min 36 s at 6 threads.
- The timing models' clock-to-output arcs: `make views-check` passes the 14 setup and hold arcs of the TT model and
  fails 10 of 14 clock-to-output arcs (run `r3`): all seven early arcs read late, by up to 11.3 ps (`reg_ack`), and
  three late arcs read early, by up to 9.1 ps (`cmd_set[0]`). `write_timing_model` leaves out the wire from each
  output's last cell to the port (up to 64.5 ps on `r3`, at `cmd_src[5]`) and has late arcs only.
  `doc/integration.rst` says how a parent level allows for it, and `runs/views_readback.rst` has the causes.
- An assertion that the internal resets change only at a clock edge was run once outside the bench and is not kept,
  since the bench may not name signals inside the design (review row R18).

## RTL freeze

The RTL is frozen at commit 6afbb2b. The work since then is in the flow, the grid, the clock tree, the scan
stitching and the hold ECO. Every later RTL change needs a reason from a report, a review finding or a failing test,
named in its commit message.

## Releases

Release 1.0 is tagged `v1.0`. It is **not signed off**: sign-off of run `r1`'s routed
database ended in SIGNOFF OPEN, with hold and removal in `shift` and clock slew at TT open, as its run record
lists. Its layout, netlist and views come from run `r1` (`runs/full_run_r1.rst`), which built every stage from a
fresh clone of f94f0a6 with 12 threads in 3 h 31 min to the routed GDS. Sign-off ran on that database at
6d4c586, and the project's checks and the views at e28be5a, whose changes since f94f0a6 do not touch the stages
that built it. `signoff run signoff/llc_tag.toml --release` was not run, since
items are open. Runs `r2` and `r3` (see Status) came after the release and are not part of it.

## Using it

The test command, which CI runs on a clean checkout:

    make ci

It runs `signoff run signoff/llc_tag.toml --only lock,design,bench,coverage,mutants`, the workload at each queue
depth (`make queue-depth`, `make queue-depth-bad`), the four-state reset check, the flow through placement with the
platform checks, `signoff run signoff/llc_tag.toml --early` on the placed database, the goals on the placed database
(`--only bench,placement,goals`, which measures the die area), the floorplan and scan chain check and a scan shift
through the placed netlist.

The full build:

    make signoff SIGNOFF_FLAGS=--record
    make views
    make views-check

`make signoff` builds every stage from RTL to GDS (`make synth`, `floorplan`, `place`, `cts`, `grt`, `route`,
`final`), runs the hold ECO on the routed database (`make eco`, flow variant `eco`: RVT swaps on hold misses, then
hold buffers where a miss is left unless `ECO_HOLD_BUFFERS=0`, then SLVT swaps on setup misses), the full sign-off on the ECO's
database and then the project's own checks: the scan shift through all eight chains of the final netlist, the
four-state reset check, the layout check (layers, threshold voltages, outline and strap share) and the hand-off views.
`SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`. `make views` writes the GDS, the LEF abstract, the netlist, a
Liberty model and a SPEF for each of SS, TT and FF, and the SDC of each mode to `build/views`, and `make views-check`
compares the TT model with the flat netlist. `make readme-picture` draws the picture above, `make model` runs the
Murphi models, and `make queue-depth-cells` synthesizes the design at each queue depth.

Results go under `build/`, which is never committed. Flow runs repeat exactly only at a fixed thread count, and
`FLOW_THREADS` is pinned at 12 (runs up to commit ed1d2dd used 8).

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
