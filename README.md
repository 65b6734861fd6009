# llc_tag

`llc_tag` is the tag and replacement pipeline of one 512 KB, 16-way slice of a last-level cache. It holds the tags,
coherence states and hit counts of the slice's 8192 lines in two set-interleaved banks, picks victims by expected
remaining hits, bypasses lines that a hit-count predictor expects never to reuse, and tells the neighbouring data
sequencer what to do with each line. It is built for 900 MHz on ASAP7 with M8 and M9 removed, as one flat block of
about 40,000 cells and ten SRAM macros.

![llc_tag layout](runs/llc_tag_layout.png)

The picture shows the final database of full run `r4` (`make readme-picture PICTURE_TITLE="run r4"`), the design
on main since release 1.1: the SRAM band along the south edge, the two compare channels between the tag macros, the
four predictor macros above them, the logic in light blue, the M7 VDD and VSS straps and their feed pins, the spare
cell clusters, and the pins on the west, east and north edges.

## Status

Release 1.1 is signed off. Its run, `rel11`, is one `make signoff SIGNOFF_FLAGS=--record` from a fresh clone of
commit a16fe59 with an empty `build/` at 12 threads, followed by `make views-check` and `signoff run
signoff/llc_tag.toml --release` on the same build (`runs/release_1_1.rst`). It built the block from RTL to a DRC- and
LVS-clean GDS in 1 h 12 min, its hold ECO swapped nine cells to RVT, and sign-off of the ECO's database ended in
**SIGNOFF PASS** (28 checks passed, the rest not applicable). The scan shift through all eight chains, the four-state
reset check and the layout check passed in the same run, and the views were written. `make signoff` took 2 h 0 min.
`--release` ended in SIGNOFF PASS (29 passed, the `record` check among them). The flow's figures, stage by stage, are
those of closing run `r3` at af86bd1 (`runs/full_run_r3.rst`). The commits between af86bd1 and a16fe59 change
comments, documents and records, and the routing script of the ECO's buffer repair, which neither run reached.

On release 1.1 the `rtl` check proves 24,250 of its 24,254 compare points. The other four (`compare_fill_apply`,
`compare_hit` and `compare_miss` in bank 0, `compare_parity_error` in bank 1) rest on 64 random runs of 20,000
cycles, which found no difference, and not on a proof. Their cones run past the proof's limit of 3,000 conflicts
(`runs/rtl_compare_points.rst`).

## Since release 1.1

Main holds the changes for release 1.2, which has not been released yet. Every output's port buffer now sits at its
pin, so that no output has more than 2 ps of wire from its last cell to the pin (64.5 ps on release 1.1). The timing
views are a late and an early Liberty model per corner with the block's derates built in, read back against flat
timing at SS, TT and FF, and the LEF, the six Liberty files and both SDCs are committed under `views/`, where
sign-off's `rebuilt` check compares each rebuild with them. The block carries 396 spare gates and flops in 36
clusters for fixes in metal alone (*llc_tag implementation plan*, section Spare cells). The hold ECO also repairs
slew misses after routing, and its routing no longer stops on wires that the flow's router cut on a pin (review row
R38).

Full run `r4` built this design from a fresh clone of 7762d29, and its ECO, views and sign-off ran again at 0572e9e
with the slew repair (`runs/full_run_r4.rst`). Its sign-off ended in SIGNOFF FAIL on the `rebuilt` check alone, which compared its views with placeholders
written from release run `rel11`'s database before the run. The other 28 checks passed, as did the scan shift, the
reset check, the layout check, the spare cell check and the read-back of the timing models at all three corners.
The views under `views/` come from this run.

Full run `r5` built the same design in one `make signoff` from a fresh clone of 338143a, on a machine without an
earlier build (`runs/full_run_r5.rst`). Its sign-off ended in **SIGNOFF PASS** (30 passed, the rest not applicable),
with `rebuilt` finding `r4`'s views again, and the project's checks passed. The ECO took the same path as `r4`'s
second pass in one run, its buffer repair included, and every figure equals `r4`'s. `signoff run
signoff/llc_tag.toml --release` on the same build also ended in SIGNOFF PASS (30 passed). Release 1.2 has not been
made: it needs its release run with `--record`, the `drc` check on further seeds of its GDS, and the tag.

| Target | Specification | Runs `r4` and `r5` |
|---|---|---|
| Core clock at SS | 1.111 ns | setup met in both modes at every corner, WNS +19.63 ps (`func`, SS), after 18 SLVT swaps in the ECO |
| Hold, every corner | met | met in both modes; worst +6.56 ps (`func`) and +5.12 ps (`shift`), both at FF |
| Signal slew | at most 320 ps | met at every corner, worst 318.1 ps at SS, after the ECO's slew buffer |
| Port wire, last cell to pin | at most 10 ps at TT | at most 2.0 ps (`resp_txn[7]`), port slew at most 25.4 ps |
| Timing models | never optimistic by over 1 ps, nor pessimistic by over 5% or 5 ps | 230 arcs a corner agree with flat timing at SS, TT and FF |
| Spare cells | about 1%, a spare of each kind within about 30 um | 396 gates and flops in 36 clusters, each kind within 27.7 um of every row point |
| SLVT share | at most 25% | 0.04% (41,072 cells: 41,048 LVT, 6 RVT, 18 SLVT) |
| Static IR drop (est.) | at most 2.5% per rail | VDD 1.92%, VSS 2.02% at 78.00 mW (est.) |
| DRC, LVS, routing | clean | 0 router violations, `drc` (85 of 425 windows), `lvs` and `routing` pass |

## Targets and results of release 1.1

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
power and IR drop. `runs/signoff.csv` holds the sign-off figures of run `r4`, written by its `--record`. Those of
release 1.1 are in its run record.

## What is closed and what is open

Closed: the specification and its review table (R1 to R39), the Murphi models (`make model`), the RTL at full size,
the self-checking bench (12 runs, 100% of lines and branches, every mutant caught, 24 of 24 gate-level runs), the
workload across the queue-depth range, the seven-layer platform and its check, constraints for `func` and `shift`,
and the flow from RTL to a DRC- and LVS-clean GDS with setup, hold, removal and clock slew met in both modes at every
corner, in one `make signoff` from a fresh clone (runs `r3` and `rel11`, release 1.1). The scan shift flushes all
eight chains of the final netlist, and the four-state reset check and the layout check pass. On main, run `r4` also
closed the port wires, the timing models at all three corners and the spare cells, and run `r5` signed off the same
design from a fresh clone with the ECO's buffer repair in one run (see Since release 1.1). A full run takes about 2
hours at 12 threads on the machine of runs `r3` to `r4`, and 3 h 14 min on that of run `r5`.

Open:
- Release 1.2 has not been made. It needs one `make signoff SIGNOFF_FLAGS=--record` from a fresh clone, then
  `signoff run --release`, the `drc` check on four more seeds on its GDS, and the tag. Run `r5` has shown the first
  two without `--record` (see Since release 1.1). On `r4`'s GDS four more seeds passed, 167 of the 425 windows in
  all with sign-off's own draw (`runs/full_run_r4.rst`).
- Release 1.1's timing models fail the read-back on 10 of 14 clock-to-output arcs at TT (run `rel11`, as on `r3`),
  a listed miss of that release: all seven early arcs read late, by up to 11.3 ps (`reg_ack`), and three late arcs
  read early, by up to 9.1 ps (`cmd_set[0]`). On main the models of run `r4` pass at every corner
  (`runs/views_readback.rst`).
- Four compare points of the `rtl` check on `rel11`, and five on `r4` and `r5`, rest on random cycles rather than a proof
  (see Status).
- The GDS and SPEF carry the time at which they were written, so their checksums differ between runs of the same
  layout (runs `r4` and `r5`); only the netlist's checksum repeats.
- Signal slew at SS is met on `r4` with 1.9 ps to spare (318.1 ps at `_40430_/A2`), and the slew miss that the ECO
  mended there had passed the flow's repair at global routing.
- The mesh stop's and sequencer's output registers sit 95 to 145 um from their pins (`runs/port_buffers.rst`). The
  wire now lies in front of the port buffers.
- The `drc` check samples 85 of the die's 425 windows a run.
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
`final`), runs the hold ECO on the routed database (`make eco`, flow variant `eco`: RVT swaps on hold misses, then,
where a hold miss or a pin over its slew limit is left, slew and hold buffers unless `ECO_HOLD_BUFFERS=0`, then SLVT
swaps on setup misses), writes the hand-off
views from the ECO's database (`make views`), runs the full sign-off on that database, which compares the views with
the committed ones, and then the project's own checks: the scan shift through all eight chains of the final netlist,
the four-state reset check, the layout check (layers, threshold voltages, outline and strap share), the spare cell
check (`make spare-check`) and the read-back of the timing models (`make views-check`). `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`, and `VIEWS_RUN` names
the run in the Liberty headers. `make views` writes the GDS, the LEF abstract, the netlist, late and early Liberty
models and a SPEF for each of SS, TT and FF, and the SDC of each mode to `build/views`, with the SHA-256 of the GDS,
netlist and SPEFs. `make views-check` compares every corner's models with flat timing of the netlist, and
`make views-update VIEWS_RUN=NAME` copies a release run's views into `views/`. `make readme-picture` draws the
picture above, `scripts/reset_paths.tcl` counts the timed endpoints of both reset pins in one mode and corner of a
routed database (run by hand, as its header shows), `make model` runs the Murphi models, and `make queue-depth-cells` synthesizes the design at each queue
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
