# llc_tag

`llc_tag` is the tag and replacement pipeline of one 512 KB, 16-way slice of a last-level cache. It holds the tags,
coherence states and hit counts of the slice's 8192 lines in two set-interleaved banks, picks victims by expected
remaining hits, bypasses lines that a hit-count predictor expects never to reuse, and tells the neighbouring data
sequencer what to do with each line. It is built for 900 MHz on ASAP7 with M8 and M9 removed, as one flat block of
about 40,000 cells and ten SRAM macros.

![llc_tag layout](runs/llc_tag_layout.png)

The picture shows the final database of run `r1` (`make readme-picture PICTURE_TITLE="run r1"`): the SRAM band along
the south edge, the two compare channels between the tag macros, the four predictor macros above them, the logic in
light blue, the M7 straps and their feed pins, and the pins on the west, east and north edges.

## Status

Release 1.0 is **not signed off**. Run `r1` built the block from a fresh clone of commit f94f0a6 to a DRC- and
LVS-clean GDS, and sign-off of its routed database ended in **SIGNOFF OPEN**: 26 checks pass, and `slack` and `clocks` are open (see `runs/full_run_r1.rst`).
Each miss is a row of `signoff/pending`:

- Hold in `shift` at the register port's inputs (`reg_wdata`, `reg_addr`, `reg_write` into the `hold_*` flops), up to
  -17.2 ps at FF on 20 endpoints, and removal in `shift` at the register-port reset synchronizer from `reg_rst_n`, up
  to -6.7 ps at FF. The shift repair had met shift hold at the clock tree (+5.0 ps at FF), and routing cost these
  paths about 21 ps. The hold ECO repaired them but its incremental detailed route diverged, so it was stopped, and sign-off
  judged the database without the ECO.
- Clock slew at TT: 85.2 ps against 60 ps at six clock pins, the worst at `g_bank[0].u_bank.decide_changed[0]`. The
  tree builder put their leaf buffer on bank 0's gated decide clock about 60 um away from them (15.4 fF of wire), and
  no later step moved the buffer or the flops.

Static IR drop is now within 2.5% on both rails (VDD 1.91%, VSS 2.03%), since rows stop 2 um from a macro, and
`scan_out[7:0]` have their port buffers. Both were misses of run `c1`.

## Targets and results

Figures are from run `r1` (sign-off and the project's checks on the routed database, flow variant `base`) unless the
row names another run.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, 5% OCV, 33 ps uncertainty | 1.111 ns | setup met in `func` and `shift` at SS, TT and FF, WNS +10.8 ps (`func`, SS) | `r1` |
| Hold, 8 ps uncertainty, every corner | met | met in `func` at SS, TT and FF; **open** in `shift`: -11.7 ps at SS, -11.1 ps at TT, -17.2 ps at FF | `r1` |
| Removal | met | met in `func`; **open** in `shift`: -2.0 ps at TT, -6.7 ps at FF | `r1` |
| Register-port clock | 250 MHz, asynchronous | crossings bounded by 1.0 ns, `crossings` and `exceptions` pass | `r1` |
| Clock slew | at most 60 ps | **open**: 85.2 ps at six pins (TT) | `r1` |
| Size | about 50,000 cells (estimate) | 34,645 synthesized, 40,566 placed and routed; the plan is corrected to about 35,000 at synthesis | `r1` |
| SLVT share | at most 25% | 0% (40,566 LVT cells) | `r1` |
| Outline | about 3:2, 52% at the start | 243.1 x 161.7 um core, die 41,049 um² (goal at most 41,100), 52.6% placed, 54.1% routed | `r1` |
| Strap share of M6 and M7 tracks | at most 30% | M6 15.59%, M7 24.32% (layout check) | `r1` |
| Layers | nothing on M8, M9 or their vias | none in the GDS, top metal M7 (layout check, 14 of 14) | `r1` |
| DRC, LVS, routing | clean | 0 router violations, `drc` passes (on the 85 of 425 windows that the command samples), `lvs` and `routing` pass | `r1` |
| Static IR drop (est.) | at most 2.5% per rail | VDD 1.91% (13.4 mV), VSS 2.03% (14.2 mV) at 77.75 mW (est.) | `r1` |
| Port buffers | every digital port | met, `scan_out[7:0]` included | `r1` |
| Throughput, interleaved / one bank / with fills | 1, 0.5 and 1 per cycle | 1000, 500 and 500 + 500 per 1000 cycles, the same at `QUEUE_DEPTH` 8, 16 and 24 | bench `workload`, `make queue-depth` |
| Latency after acceptance, uncontended | at most 7 cycles | 7 at every depth | bench `workload` |

Figures marked (est.) rest on the SRAM macros' typical-only timing and power models: timing through the macros,
power and IR drop. The sign-off figures of run `r1` are recorded in `runs/signoff.csv`.

## What is closed and what is open

Closed: the specification and its review table (R1 to R30), the Murphi models (`make model`), the RTL at full size,
the self-checking bench (12 runs, 100% of lines and branches, every mutant caught, 24 of 24 gate-level runs), the
workload across the queue-depth range, the seven-layer platform and its check, constraints for `func` and `shift`,
and the flow from RTL to a DRC- and LVS-clean GDS with setup met in both modes and hold met in `func` at every
corner. The scan shift flushes all eight chains of the final netlist, and the four-state reset check and the layout
check pass. The `scan_out` port buffers are in place.

Open:
- The sign-off misses above.
- The hold ECO's repair path: on runs `c1` and `r1` its incremental detailed route worked over the whole block and
  diverged (914 violations and rising on `r1`). A Vt swap to RVT needs no routing (`make eco-hold-swap`). On `r1` it met
  removal in `shift` and took hold at FF from -16.5 to -10.9 ps, with five endpoints left. It is not yet a step of
  the ECO stage.
- The timing models' clock-to-output arcs: `make views-check` passes the 14 setup and hold arcs of the TT model and
  fails 10 of 14 clock-to-output arcs. `write_timing_model` leaves out the wire from each output's last cell to the
  port (up to 59.5 ps on `r1`) and has late arcs only (the early arc up to 11.1 ps late). `doc/integration.rst` says
  how a parent level allows for it, and `runs/views_readback.rst` has the figures.
- Detailed routing took 2 h 39 min on `r1`, with a tail of 45 minutes after iteration 4 (6 minutes on `c1`).
- An assertion that the internal resets change only at a clock edge was run once outside the bench and is not kept,
  since the bench may not name signals inside the design (review row R18).

## RTL freeze

The RTL is frozen at commit 6afbb2b. The work since then is in the flow, the grid, the clock tree, the scan
stitching and the hold ECO. Every later RTL change needs a reason from a report, a review finding or a failing test,
named in its commit message.

## Releases

Release 1.0 is tagged `v1.0`. It is **not signed off**: sign-off of run `r1`'s routed
database ended in SIGNOFF OPEN, with hold and removal in `shift` and clock slew at TT open, as listed under
Status. Its layout, netlist and views come from run `r1` (`runs/full_run_r1.rst`), which built every stage from a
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
(`--only bench,placement,goals`, which measures the die area), the floorplan and scan chain check and a scan shift
through the placed netlist.

The full build:

    make signoff SIGNOFF_FLAGS=--record
    make views
    make views-check

`make signoff` builds every stage from RTL to GDS (`make synth`, `floorplan`, `place`, `cts`, `grt`, `route`,
`final`), runs the hold ECO on the routed database (`make eco`, flow variant `eco`), the full sign-off on the ECO's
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
