# llc_tag

`llc_tag` is the tag and replacement pipeline of one 512 KB, 16-way slice of a last-level cache. It holds the tags,
coherence states and hit counts of the slice's 8192 lines in two set-interleaved banks, picks victims by expected
remaining hits, bypasses lines that a hit-count predictor expects never to reuse, and tells the neighbouring data
sequencer what to do with each line. It is built for 900 MHz on ASAP7 with M8 and M9 removed, as one flat block of
about 40,000 cells and ten SRAM macros.

![llc_tag layout](runs/llc_tag_layout.png)

The picture shows the final database of run `r3` (`make readme-picture PICTURE_TITLE="run r3"`), whose layout the
release run `rel11` built again unchanged: the SRAM band along the south edge, the two compare channels between the
tag macros, the four predictor macros above them, the logic in light blue, the M7 straps and their feed pins, and
the pins on the west, east and north edges.

## Status

Release 1.1 is signed off. Its run, `rel11`, is one `make signoff SIGNOFF_FLAGS=--record` from a fresh clone of
commit a16fe59 with an empty `build/` at 12 threads, followed by `make views-check` and
`signoff run signoff/llc_tag.toml --release` on the same build (`runs/release_1_1.rst`). It built the block from RTL
to a DRC- and LVS-clean GDS in 1 h 12 min, its hold ECO swapped nine cells to RVT, and sign-off of the ECO's database
ended in **SIGNOFF PASS** (28 checks passed, the rest not applicable). The scan shift through all eight chains, the
four-state reset check and the layout check passed in the same run, and the views were written. `make signoff` took
2 h 0 min. `--release` ended in SIGNOFF PASS (29 passed, the `record` check among them). The flow's figures, stage by stage, are those of closing run
`r3` at af86bd1 (`runs/full_run_r3.rst`). The commits between af86bd1 and a16fe59 change comments, documents and
records, and the routing script of the ECO's buffer repair, which neither run reached.

The `rtl` check proves 24,250 of its 24,254 compare points. The other four (`compare_fill_apply`, `compare_hit` and
`compare_miss` in bank 0, `compare_parity_error` in bank 1) rest on 64 random runs of 20,000 cycles, which found no
difference, and not on a proof. Their cones run past the proof's limit of 3,000 conflicts
(`runs/rtl_compare_points.rst`).

## Targets and results

Figures are from release run `rel11` at a16fe59 (sign-off and the project's checks on the ECO's database) unless the
row names another run. They equal run `r3`'s.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, 5% OCV, 33 ps uncertainty | 1.111 ns | setup met in `func` and `shift` at SS, TT and FF, WNS +14.62 ps (`func`, SS) | `rel11` |
| Hold, 8 ps uncertainty, every corner | met | met in both modes at SS, TT and FF; worst +2.04 ps (`func`) and +2.60 ps (`shift`), both at FF | `rel11` |
| Removal and recovery | met | met in both modes at every corner; worst removal +15.1 ps (`shift`, FF) | `rel11` |
| Register-port clock | 250 MHz, asynchronous | crossings bounded by 1.0 ns, `crossings` and `exceptions` pass | `rel11` |
| Clock slew | at most 60 ps | 37.1 ps at worst (TT), no pin over | `rel11` |
| Size | about 50,000 cells (estimate) | 34,645 synthesized, 40,675 placed and routed; the plan is corrected to about 35,000 at synthesis | `rel11` |
| SLVT share | at most 25% | 0% (40,675 cells: 40,666 LVT, 9 RVT) | `rel11` |
| Outline | about 3:2, 52% at the start | 243.1 x 161.7 um core, die 41,049 um² (goal at most 41,100), 52.6% placed, 54.1% routed | `rel11` |
| Strap share of M6 and M7 tracks | at most 30% | M6 15.59%, M7 24.32% (layout check) | `rel11` |
| Layers | nothing on M8, M9 or their vias | none in the GDS, top metal M7 (layout check, 14 of 14) | `rel11` |
| DRC, LVS, routing | clean | 0 router violations, `drc` passes (on the 85 of 425 windows that the command samples), `lvs` and `routing` pass; detailed route 32 min 32 s at 12 threads | `rel11` |
| Static IR drop (est.) | at most 2.5% per rail | VDD 1.92% (13.4 mV), VSS 2.02% (14.2 mV) at 77.76 mW (est.) | `rel11` |
| Port buffers | every digital port | met, `scan_out[7:0]` included | `rel11` |
| Throughput, interleaved / one bank / with fills | 1, 0.5 and 1 per cycle | 1000, 500 and 500 + 500 per 1000 cycles, the same at `QUEUE_DEPTH` 8, 16 and 24 | bench `workload`, `make queue-depth` |
| Latency after acceptance, uncontended | at most 7 cycles | 7 at every depth | bench `workload` |

Figures marked (est.) rest on the SRAM macros' typical-only timing and power models: timing through the macros,
power and IR drop. The sign-off figures are recorded in `runs/signoff.csv`, which `--record` in run `rel11` wrote
again unchanged from run `r3`'s.

## What is closed and what is open

Closed: the specification and its review table (R1 to R37), the Murphi models (`make model`), the RTL at full size,
the self-checking bench (12 runs, 100% of lines and branches, every mutant caught, 24 of 24 gate-level runs), the
workload across the queue-depth range, the seven-layer platform and its check, constraints for `func` and `shift`,
and the flow from RTL to a DRC- and LVS-clean GDS with setup, hold, removal and clock slew met in both modes at every
corner, in one `make signoff` from a fresh clone (runs `r3` and `rel11`). The scan shift flushes all eight chains of
the final netlist, and the four-state reset check and the layout check pass. A full run takes about 2 hours at 12
threads.

Open:
- The timing models' clock-to-output arcs, a listed miss of release 1.1: `make views-check` passes the 14 setup and
  hold arcs of the TT model and fails 10 of 14 clock-to-output arcs (run `rel11`, as on `r3`). All seven early arcs
  read late, by up to 11.3 ps (`reg_ack`), and three late arcs read early, by up to 9.1 ps (`cmd_set[0]`).
  `write_timing_model` leaves out the wire from each output's last cell to the port (up to 64.5 ps, at
  `cmd_src[5]`) and has late arcs only. `doc/integration.rst` says how a parent level allows for it, and
  `runs/views_readback.rst` has the causes. Only the TT model is compared.
- Four compare points of the `rtl` check rest on random cycles rather than a proof (see Status).
- The hold ECO's buffer repair is not part of a full `make signoff` run yet: runs `r3` and `rel11` needed none, since
  the RVT swaps mended every miss. Its reroute, which swept the whole block before (review row R35), was tested on
  `r3`'s routed database with the swaps off: 18 buffers routed clean in 7 min 25 s at 12 threads
  (`runs/hold_eco_reroute.rst`). Its first routing session stopped there on DRT-1231 at pins of nets that the ECO had
  not touched, and the session that followed from the same checkpoint routed clean.
- The `drc` check samples 85 of the die's 425 windows.
- An assertion that the internal resets change only at a clock edge was run once outside the bench and is not kept,
  since the bench may not name signals inside the design (review row R18).

## RTL freeze

The RTL is frozen at commit 6afbb2b. The work since then is in the flow, the grid, the clock tree, the scan
stitching and the hold ECO. Every later RTL change needs a reason from a report, a review finding or a failing test,
named in its commit message.

## Releases

Release 1.1 is tagged `v1.1` and is **signed off**. It is the design of run `r3`, built from a fresh clone of commit
a16fe59 by release run `rel11` (`runs/release_1_1.rst`), whose `make signoff` ended in SIGNOFF PASS with the
project's checks passing and whose `signoff run signoff/llc_tag.toml --release` ended in:

    SIGNOFF PASS llc_tag: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its timing models' clock-to-output arcs fail the read-back (10 of 14), a listed miss of this release (see Open).
No flow, constraint or RTL change went into it after run `r3`.

Release 1.0 is tagged `v1.0`. It is **not signed off**: sign-off of run `r1`'s routed
database ended in SIGNOFF OPEN, with hold and removal in `shift` and clock slew at TT open, as its run record
lists. Its layout, netlist and views come from run `r1` (`runs/full_run_r1.rst`), which built every stage from a
fresh clone of f94f0a6 with 12 threads in 3 h 31 min to the routed GDS. Sign-off ran on that database at
6d4c586, and the project's checks and the views at e28be5a, whose changes since f94f0a6 do not touch the stages
that built it. `signoff run signoff/llc_tag.toml --release` was not run, since
items are open.

## Using it

The test command, which CI runs on a clean checkout:

    make ci

It runs `signoff run signoff/llc_tag.toml --only lock,design,bench,coverage,mutants`, the workload at each queue
depth (`make queue-depth`, `make queue-depth-bad`), the four-state reset check, the flow through placement with the
platform checks, `signoff run signoff/llc_tag.toml --early` on the placed database, the goals on the placed database
(`--only bench,placement,goals`, which measures the die area), the floorplan and scan chain check, the spare cell
check and a scan shift through the placed netlist.

The full build:

    make signoff SIGNOFF_FLAGS=--record VIEWS_RUN=NAME

`make signoff` builds every stage from RTL to GDS (`make synth`, `floorplan`, `place`, `cts`, `grt`, `route`,
`final`), runs the hold ECO on the routed database (`make eco`, flow variant `eco`: RVT swaps on hold misses, then
hold buffers where a miss is left unless `ECO_HOLD_BUFFERS=0`, then SLVT swaps on setup misses), writes the hand-off
views from the ECO's database (`make views`), runs the full sign-off on that database, which compares the views with
the committed ones, and then the project's own checks: the scan shift through all eight chains of the final netlist,
the four-state reset check, the layout check (layers, threshold voltages, outline and strap share) and the read-back
of the timing models (`make views-check`). `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`, and `VIEWS_RUN` names
the run in the Liberty headers. `make views` writes the GDS, the LEF abstract, the netlist, late and early Liberty
models and a SPEF for each of SS, TT and FF, and the SDC of each mode to `build/views`, with the SHA-256 of the GDS,
netlist and SPEFs. `make views-check` compares every corner's models with flat timing of the netlist, and
`make views-update VIEWS_RUN=NAME` copies a release run's views into `views/`. `make readme-picture` draws the
picture above, `make model` runs the Murphi models, and `make queue-depth-cells` synthesizes the design at each queue
depth.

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
