# gap_recovery

`gap_recovery` is the gap-recovery request scheduler and fill merger of one 100G port of a
market-data feed-handler NIC. It checks the sequence number of every packet of the arbitrated
feed against its channel (256 channels), holds packets that arrive behind a gap, asks the
rewinder for the missing packets with retries and a rate limit, merges the retransmitted fills
back into sequence and sends every channel out in order. A channel that cannot be recovered is
escalated to snapshot recovery. The block is one flat level on ASAP7 with a seven-metal stack,
clocked at 900 MHz, with ten SRAM macros and 55,065 synthesized cells.

![Floorplan of gap_recovery](runs/layout.png)

The picture (`make layout-picture`, run `closure_release`) shows the routed block from above:
the ten macros in dark grey, the standard cells colored by unit (orange: sequence check and
interval set, light blue: deadline heap, green: request issuer, pink: hold buffer, red: feed
ingress, yellow: fill ingress, dark blue: output merge, grey: ring, control, clock and repair
buffers), the M7 power straps (red VDD, blue VSS) and the bump pads that the IR drop figure
assumes.

The specification is in `doc/plan.rst` (behaviour, sizes, floorplan, clocking and power grid)
and `doc/interface.rst` (ports, formats, registers and resets). `doc/integration.rst` tells
chip integration how to place the block and use its views, and `doc/design_review.rst` keeps
the review findings with the test or run that covers each. The machine's `signoff` command
is the project's sign-off: only its `SIGNOFF PASS` signs the block off.

## Status

The block is **not signed off**. One `make signoff` of commit `6c835cd` (run
`closure_release`, see below for how its clone was taken) ran the flow to GDS, the project's
own checks and `signoff run` in full. Every own check passed. `signoff run` ended
`SIGNOFF FAIL`: 24 checks pass, `goals` fails on the die area, and two classes stay open,
each in `signoff/pending` with its figure and cause:

- Hold at FF misses by 2.4 ps on 3 of 21,482 endpoints, input pin registers of `fill_tdata`
  and `feed_tdata`, in both modes. Their clock arrives about 27 ps after the mean arrival that
  the port budgets count from, and the flow's repair timed them with both corners in one
  session, where the reference latency is mixed and the same paths read +0.02 ps. A hold
  margin of 15 ps in place of 10 ps met hold at sign-off in run `closure_e1`.
- Clock pin slew at TT reaches 73.6 ps against 60 ps on 52 of 10,177 clock pins, under the
  hold buffer's store gate and the feed FIFO's entry gates. The flow splits leaf nets whose
  pin edge is over 70 ps at SS on estimated wires after the tree (14 nets), which is not enough
  once the clock is routed. It was 144.4 ps on 429 pins in run `signoff_first`.
- The die is 238.1 x 150.5 um (35,831 um²) against the 35,700 um² of the outline frozen at
  RTL freeze (237.6 x 150.1 um). The floorplan sizes the die from the synthesized area at 50%
  utilization, and the two RTL changes after freeze added 614 cells. The flow must give the
  frozen die and core as fixed figures; this is now listed in `signoff/pending` too.

All three need a new layout run: the outline from the floorplan, hold and clock slew from the
clock tree stage (hold margin 15 ps, and leaf splitting on routed or stricter estimates).

## Targets and results

Every figure is from run `closure_release` (commit `6c835cd`) unless another run is named.
The block is one flat level, so the timing that sign-off reports is the flat timing of the
block. Figures that rest on the fakeram macros use their typical-only Liberty views and are
estimates.

| Target | Specification | Measured |
|---|---|---|
| Core clock, setup | 1,111 ps at SS, 0 or more slack | +27.0 ps in `func` at SS (extracted), +509 ps in `shift`; TT and FF met |
| Hold | 0 or more slack at SS and FF | SS met (+4.1 ps); **-2.4 ps at FF** on 3 input pin registers, both modes |
| Ring clock | 10 ns, asynchronous | met in both modes at every corner |
| Feed rate | 115 Gb/s | 115.21 Gb/s (bench `test=workload`) |
| Idle in-order latency | at most 7 cycles | 6 cycles (bench `test=latency`) |
| Drain rate | the 100 Gb/s rate at the benchmark frame sizes (*Gap-recovery block plan*, "Drain rate") | 1.000 beats a cycle at 64 to 1,518 bytes; 0.714 for 65 to 80 byte frames, below 0.817 (bench `test=hold`) |
| Cells | about 48,000 (estimate) | 55,065 synthesized; 67,160 after routing without fill and decap (4,908 hold buffers) |
| Outline | about 1.6:1, 50% starting utilization; frozen die at most 35,700 um² | **die 238.1 x 150.5 um (35,831 um²)**, core 1.60:1 at 50% of the synthesized area; 54.9% after routing |
| Clock tree | insertion at most 350 ps, skew at most 80 ps, every corner | SS 262.8 / 61.3 ps, TT 209.3 / 52.0 ps, FF 180.0 / 47.4 ps (`make check-clock-tree`, written SPEF) |
| Clock pin slew | sign-off's 60 ps at TT | **73.6 ps** on 52 of 10,177 clock pins |
| Data slew | Liberty's limit at SS | met |
| SLVT share | at most 32% of instances | 7.9% (fill and decap left out) |
| Signal layers | M1 to M7 | routed on M2 to M7; no M8, M9, V7, V8 or V9 shape in the GDS |
| Routing | no marker, open or short | none (detailed routing reached 0 markers in 6 passes) |
| Strap share | at most 30% of M6 and M7 tracks | M6 20.4%, M7 26.6% |
| Static IR drop | at most 2% per rail | VDD 1.64%, VSS 1.39%, at 58.4 mW with the bumps of `doc/integration.rst` |
| Power | (figure only) | 58.4 mW at TT on the workload (estimate: the macros' Liberty power and the statement's macro power) |
| Function levels | bench, mutants, coverage | 12 of 12 bench runs pass on RTL and both netlists; mutants and coverage pass |
| Equivalence | final netlist against synthesis and RTL | `equiv` and `rtl` pass |
| DRC and LVS | no class of error beyond a stock block's | `drc` passes on the 77 windows it draws; `lvs` passes (no ASAP7 LVS deck: metal traced to the cell pins) |

Runs are recorded in `runs/runs.rst`, with a record for each (`runs/closure.rst` for the two
closure runs, `runs/ir_grid.rst` for the grid and bump map). `runs/signoff.csv` holds the
figures of `closure_release`.

The clone of `closure_release` was taken at `3e7b6a4` and run with plain `make signoff`. Its
first ECO wrote the routed database after extraction, which drops the router's patches, so the
clone was brought forward to `a6411d5` and then to `6c835cd` before the ECO stage, and the ECO,
final stage, views and sign-off ran again. The stages before the ECO take no file that changed
between those commits. Commits after `6c835cd` change documents, run records and the README's
picture script only.

## Release 1.0

Version 1.0 is tagged `v1.0`. It contains the RTL and testbench, the constraints by mode, the
flow and its hook scripts (synthesis, scan, floorplan, power grid, placement, clock tree,
routing and ECO), the seven-metal set-up script, the sign-off configuration with the three open
items above, the documents and the run records. `make signoff` builds the netlist, GDS and
hand-off views (`make views`: GDS, LEF abstract, Liberty for `func` at SS, TT and FF, netlists
with and without supply pins, SPEF per corner and SDC per mode, in `build/views/`, read back by
`make views-check`). The figures above are those of run `closure_release`; the tagged commit
carries the same RTL, flow, constraints and sign-off inputs as `6c835cd`, except the text of
the open items and the die area row added after the run. The block is not signed off: the
release goes on from the routed database of that run.

## Building

The project needs the machine's `signoff` command (its sign-off), OpenROAD-flow-scripts in
`$FLOW_HOME` with its ASAP7 platform, Yosys with `read_slang`, OpenROAD, Verilator, Python 3
with pytest, and for `make model` the Debian package `rumur`. `build/` holds every result and
can be a link to another disk.

| Command | What it does |
|---|---|
| `bash .ci/run` | The test command: reference model, platform check, sign-off of the function levels (lock, design, bench, mutants, coverage), the flow through global placement with the placement gate in both modes, the gate's bad input, the floorplan check and its bad input, the strap, Vt, utilization and GDS layer checks on bad inputs, the early sign-off, and the scan shift and four-state simulations with their bad inputs, run side by side within the machine's threads (`CI_THREADS` lowers the budget) |
| `make signoff` | The whole flow from the sources to GDS through the ECO stage, the project's own checks on the final layout, the hand-off views and their read-back, then `signoff run` in full (both modes, every corner), which also writes `runs/signoff.csv` |
| `make model-test` | Python reference model tests |
| `make model` | Murphi models with rumur (outside CI, about 7 minutes) |
| `make sim` | Every bench run on Verilator |
| `make unit` | Unit tests of the heap, issuer and register ring |
| `make platform` | Builds the seven-metal platform under `build/platform` |
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `eco`, `final` | The flow, each stage from the saved database of the one before; `eco` repairs setup on the extracted routed database by Vt swaps; `final` also streams the GDS |
| `make views`, `make views-check` | The hand-off views from the final database, and their read-back in OpenROAD and OpenSTA |
| `make layout-picture`, `make size-by-unit` | The README's picture from the final database, and the cells and area of each unit |
| `make check-floorplan` | Holds a database and the flow settings to the floorplan, scan, strap share, Vt mix and utilization targets (`FLOORPLAN_ODB=` names the database) |
| `make check-clock-tree` | Clock insertion delay and skew over every register and macro clock pin, one corner a session |
| `make check-gds` | No shape on M8, M9, V7, V8 or V9 in the final GDS |
| `make scan-sim`, `make four-state` | Scan shift through every chain (`SCAN_ODB=` names the database) and the four-state reset simulation |
| `make signoff-function`, `make signoff-early` | `signoff run` on the function levels, and early on the placed database |

Each of the project's own checks has a target ending in `-bad` that runs it on a bad input
(a cut scan chain, an unreset register, extra straps, SLVT swaps, unplaced cells, an M8 box,
a late macro clock, M9 routing) and passes only when the check fails on it.


## Open items and weak points

Besides the three open items under Status:

- The ECO stage repairs setup by Vt swaps only. Cells added on the routed database could not
  be routed in a reasonable time: incremental global routing made guides for every net, and
  detailed routing then started over the whole block (2.3 million markers after its first
  pass). Slew, capacitance and hold must therefore be met before the ECO, as the margins of
  the tree and global routing stages do (`runs/closure.rst`).
- The drain engine sustains 0.714 beats a cycle for packets of 5 beats (65 to 80 bytes), below
  the 0.817 that a 100 Gb/s port can deliver for 65-byte frames; every benchmark frame size
  drains at 1.000. The bench checks the benchmark sizes only (review finding 25).
- The specification does not say whether an idle ring cycle ends a frame; the node ends it,
  and the bench follows the node (review finding 24).
- The shift-mode placement gate reads copies of the sequential libraries without one
  conditional clock gate arc, because the installed OpenSTA drops the rising edge of an ICG
  whose enable is held (`runs/shift_gate.rst`). Other OpenSTA sessions that time `shift` with
  the stock libraries still leave the gated registers untimed.
- The bump map in `doc/integration.rst` is offset toward the heap regfiles, and the chip must
  provide it; the channel between the regfiles stays the weakest spot of the grid.
- The flow's IR estimate matched sign-off on the closure databases but read about twice
  sign-off's drop on the database of `signoff_first`, for a reason not found.
- CI measured 29 minutes on a shared machine (`CI_THREADS=7`), over the 20-minute aim.
- The Murphi message model runs in about 200 s against its five-minute limit, and core reset
  is only partly modelled (`model/murphi/results.rst`).
- feed_ingress and fill_ingress repeat about 70 lines that one shared module could hold.
