# llc_tag

`llc_tag` is the tag and replacement pipeline of one 512 KB, 16-way slice of a last-level cache. It holds the tags,
coherence states and hit counts of the slice's 8192 lines in two set-interleaved banks, picks victims by expected
remaining hits, bypasses lines that a hit-count predictor expects never to reuse, and tells the neighbouring data
sequencer what to do with each line. It is built for 900 MHz on ASAP7 with M8 and M9 removed, as one flat block of
about 40,000 cells and ten SRAM macros.

![llc_tag layout](runs/llc_tag_layout.png)

The picture shows the final database of run `r2` (`make readme-picture PICTURE_TITLE="run r2"`): the SRAM band along
the south edge, the two compare channels between the tag macros, the four predictor macros above them, the logic in
light blue, the M7 straps and their feed pins, and the pins on the west, east and north edges.

## Status

Run `r2` built the block from a fresh clone of commit 7a54ab6 to a DRC- and LVS-clean GDS, and its hold ECO swapped
five cells to RVT. Sign-off of the ECO's database at commit 09c18ff ended in **SIGNOFF PASS** (28 checks passed, the rest not applicable)
(`runs/full_run_r2.rst`), and no item is pending (`signoff/pending` is removed). The scan shift through all eight chains, the four-state
reset check and the layout check pass on the same database.

Run `r2` fixed the three misses of run `r1` at their causes (review rows R31 to R33):
- Hold and removal in `shift` at the register port: the shift repair had read the SDC before the parasitics, and so
  timed the register port's inputs from a wrong mean clock arrival. It now reads them in sign-off's order, with 11 ps
  more margin on those inputs. Hold in `shift` is +6.2 / +4.5 / +0.26 ps at SS / TT / FF (-11.7 / -11.1 / -17.2 ps on
  `r1`), and removal +13.4 ps at FF.
- Clock slew: registers more than 25 um from their clock driver get a leaf buffer after the tree. The worst clock slew
  at TT is 39.2 ps (85.2 ps on `r1`).
- The hold ECO swaps LVT cells on failing hold paths to RVT before any buffer repair, which needs no rerouting.

The worst hold slack at sign-off is thin: +0.26 ps at FF in `shift` (+0.43 ps in `func`), on `req_addr[3]` into
`u_req_ingress.addr_q[3]`. The ECO of run `r2` meant to swap paths below 2 ps, but a unit fault limited it to paths
below 0 ps. The fault is fixed (c9eb379). The fixed ECO reached +2.2 ps on the same routed database, but that
database was not signed off.

## Targets and results

Figures are from run `r2` (sign-off at 09c18ff and the project's checks on the ECO's database) unless the row names
another run.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, 5% OCV, 33 ps uncertainty | 1.111 ns | setup met in `func` and `shift` at SS, TT and FF, WNS +13.75 ps (`func`, SS) | `r2` |
| Hold, 8 ps uncertainty, every corner | met | met in both modes at SS, TT and FF; worst +0.43 ps (`func`) and +0.26 ps (`shift`), both at FF | `r2` |
| Removal and recovery | met | met in both modes at every corner; worst removal +13.4 ps (`shift`, FF) | `r2` |
| Register-port clock | 250 MHz, asynchronous | crossings bounded by 1.0 ns, `crossings` and `exceptions` pass | `r2` |
| Clock slew | at most 60 ps | 39.2 ps at worst (TT), no pin over | `r2` |
| Size | about 50,000 cells (estimate) | 34,645 synthesized, 40,630 placed and routed; the plan is corrected to about 35,000 at synthesis | `r2` |
| SLVT share | at most 25% | 0% (40,630 cells: 40,625 LVT, 5 RVT) | `r2` |
| Outline | about 3:2, 52% at the start | 243.1 x 161.7 um core, die 41,049 um² (goal at most 41,100), 52.6% placed, 54.1% routed | `r2` |
| Strap share of M6 and M7 tracks | at most 30% | M6 15.59%, M7 24.32% (layout check) | `r2` |
| Layers | nothing on M8, M9 or their vias | none in the GDS, top metal M7 (layout check, 14 of 14) | `r2` |
| DRC, LVS, routing | clean | 0 router violations, `drc` passes (on the 85 of 425 windows that the command samples), `lvs` and `routing` pass | `r2` |
| Static IR drop (est.) | at most 2.5% per rail | VDD 1.92% (13.4 mV), VSS 2.02% (14.2 mV) at 77.76 mW (est.) | `r2` |
| Port buffers | every digital port | met, `scan_out[7:0]` included | `r2` |
| Throughput, interleaved / one bank / with fills | 1, 0.5 and 1 per cycle | 1000, 500 and 500 + 500 per 1000 cycles, the same at `QUEUE_DEPTH` 8, 16 and 24 | bench `workload`, `make queue-depth` |
| Latency after acceptance, uncontended | at most 7 cycles | 7 at every depth | bench `workload` |

Figures marked (est.) rest on the SRAM macros' typical-only timing and power models: timing through the macros,
power and IR drop. The sign-off figures of run `r2` are recorded in `runs/signoff.csv`.

## What is closed and what is open

Closed: the specification and its review table (R1 to R33), the Murphi models (`make model`), the RTL at full size,
the self-checking bench (12 runs, 100% of lines and branches, every mutant caught, 24 of 24 gate-level runs), the
workload across the queue-depth range, the seven-layer platform and its check, constraints for `func` and `shift`,
and the flow from RTL to a DRC- and LVS-clean GDS with setup, hold, removal and clock slew met in both modes at every
corner (run `r2`). The scan shift flushes all eight chains of the final netlist, and the four-state reset check and the
layout check pass. The `scan_out` port buffers are in place.

Open:
- Hold margin: the worst hold slack at sign-off is +0.26 ps at FF. The ECO that signed-off run `r2` used swapped only
  paths below 0 ps because of a unit fault, fixed since. A run of the fixed ECO on the same routed database
  reached +2.2 ps in the flow's timing, but it has not been signed off.
- The hold ECO's buffer repair: its detailed route reroutes the whole block. On run `r1`'s database, with 21 buffers,
  it had 1,228 violations after its first pass and 1,144 after its second, 35 minutes each at 4 threads.
  `make signoff ECO_HOLD_BUFFERS=0` leaves misses after the RVT swaps to sign-off, as run `r2` did.
- The timing models' clock-to-output arcs: `make views-check` passes the 14 setup and hold arcs of the TT model and
  fails 10 of 14 clock-to-output arcs (run `r1`). `write_timing_model` leaves out the wire from each output's last
  cell to the port (up to 59.5 ps on `r1`) and has late arcs only (the early arc up to 11.1 ps late).
  `doc/integration.rst` says how a parent level allows for it, and `runs/views_readback.rst` has the figures. It was
  not run on `r2`.
- Detailed routing took 3 h 10 min on `r2` (2 h 39 min on `r1`). In both runs the last violations lay among the root
  nets of bank 1's predictor row clocks, and the tail from iteration 5 took 80 minutes on `r2`.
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
items are open. Run `r2` (see Status) came after the release and is not part of it.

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
