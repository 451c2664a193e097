# gap_recovery

`gap_recovery` is the gap-recovery request scheduler and fill merger of one 100G port of a
market-data feed-handler NIC. It checks the sequence number of every packet of the arbitrated
feed against its channel (256 channels), holds packets that arrive behind a gap, asks the
rewinder for the missing packets with retries and a rate limit, merges the retransmitted fills
back into sequence and sends every channel out in order. A channel that cannot be recovered is
escalated to snapshot recovery. The block is one flat level on ASAP7 with a seven-metal stack,
clocked at 900 MHz, with ten SRAM macros and 55,065 synthesized cells.

![Floorplan of gap_recovery](runs/layout.png)

The picture (`make layout-picture`, run `release_1_0`) shows the routed block from above:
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

The block is **not signed off**. One `make signoff FLOW_CORES=8 SIGNOFF_JOBS=8` on a clean
clone of the release commit `44879ce` (run `release_1_0`, empty `HOME`, no file brought
forward between stages) ran the flow to GDS, the project's own checks, the hand-off views and
`signoff run` in full. `signoff run` ended `SIGNOFF FAIL`: 24 checks pass (`goals` among them:
the die is now the frozen 35,665 um²), and three fail. One own check fails too:

- Data slew: 0.380 ns at SS against 0.32 ns on 102 pins (91 at TT, 106 at FF), on three nets
  of 59 to 99 sinks that one placement buffer each drives. Routed on M2 and M3, the wire takes
  the slew at the far sinks from about 0.10 to 0.38 ns; the estimate at global routing stayed
  under the limit (met in `closure_release`).
- Hold at FF: -1.3 ps on 1 of 21,482 endpoints, a scan shift path between two feed FIFO
  entries, in both modes. The input pin registers that missed in `closure_release` met; hold
  was met in `closure_e1` (15 ps margin), whose routed database its first ECO had damaged.
- Clock pin slew at TT: 116.5 ps against 60 ps on 23 of 10,177 clock pins, under the feed
  FIFO's entry 0 gate (best so far: 73.6 ps on 52 pins in `closure_release`).
- Clock skew (`make check-clock-tree`): 104.4 ps at SS and 80.2 ps at TT against 80 ps (61.3 ps
  at SS in `closure_release`).

The last two have one cause: the leaf split after the tree also split 36 nets inside the tree,
so that three split buffers stand in a row under the feed FIFO's entry 0 gate. Each failing
item stands in `signoff/pending` with its figure and cause, and `runs/closure.rst` gives the
tool's lines and every attempt.

After the release the split takes leaf nets only (`a1c209c`). Run `closure_leaf` (clock tree
to GDS again from the placement of `release_1_0`; `clocks`, `slack` and `electrical` only)
brought the clock skew to 88.4 ps at SS and 77.5 ps at TT, clock pin slew at TT to 91.4 ps on
12 pins and data slew to 0.333 ns on 13 pins, but hold at FF to -6.3 ps on 4 shift paths. The
ECO stage gained a buffer repair on the extracted routed database (`6379c16` to `5dbc15e`): it
cleared the 106 slew misses of `release_1_0` with 8 buffers, but its incremental detailed
routing stopped with DRT-1231 in all three trials, so it is off by default (`GAP_ECO_REPAIR`).

Attempts per item (`runs/closure.rst`): hold at FF with flow margins of 5 ps (`signoff_first`),
15 ps (`closure_e1`, met), 10 ps (`closure_release`) and 10 ps with 15 ps on the inputs
(`release_1_0`), and the ECO repair; clock pin slew with no split, the estimate split, the
spread rule on every clock net and on leaf nets only; data slew with the flow's default margin
(`signoff_first`, 2 pins over), a 10% margin at global routing (`closure_release` met it,
`release_1_0` and `closure_leaf` did not) and the ECO repair. None of them met every item in
one run.

## Targets and results

Every figure is from run `release_1_0` (commit `44879ce`) unless another run is named. The
block is one flat level, so the timing that sign-off reports is the flat timing of the block.
Figures that rest on the fakeram macros use their typical-only Liberty views and are
estimates.

| Target | Specification | Measured |
|---|---|---|
| Core clock, setup | 1,111 ps at SS, 0 or more slack | +13.4 ps in `func` at SS (extracted), +483 ps in `shift`; TT and FF met |
| Hold | 0 or more slack at SS and FF | SS met (+27.6 ps); **-1.3 ps at FF** on 1 scan shift path, both modes |
| Ring clock | 10 ns, asynchronous | met in both modes at every corner |
| Feed rate | 115 Gb/s | 115.21 Gb/s (bench `test=workload`) |
| Idle in-order latency | at most 7 cycles | 6 cycles (bench `test=latency`) |
| Drain rate | the 100 Gb/s rate at the benchmark frame sizes (*Gap-recovery block plan*, "Drain rate") | 1.000 beats a cycle at 64 to 1,518 bytes; 0.714 for 65 to 80 byte frames, below 0.817 (bench `test=hold`) |
| Cells | about 48,000 (estimate) | 55,065 synthesized; 69,223 instances after routing without fill and decap (6,872 hold buffers) |
| Outline | frozen die at most 35,700 um², about 1.6:1 | die 237.589 x 150.113 um (35,665 um²), core 233.2 x 145.5 um (1.60:1); 55.7% utilization after routing |
| Clock tree | insertion at most 350 ps, skew at most 80 ps, every corner | SS 325.7 / **104.4 ps**, TT 255.0 / **80.2 ps**, FF 216.8 / 71.4 ps (`make check-clock-tree`, written SPEF) |
| Clock pin slew | sign-off's 60 ps at TT | **116.5 ps** on 23 of 10,177 clock pins |
| Data slew | Liberty's limit at SS | **0.380 ns on 102 pins** against 0.32 ns |
| SLVT share | at most 32% of instances | 7.8% (fill and decap left out) |
| Signal layers | M1 to M7 | routed on M2 to M7; no M8, M9, V7, V8 or V9 shape in the GDS |
| Routing | no marker, open or short | none (detailed routing reached 0 markers in 6 passes, 66 minutes) |
| Strap share | at most 30% of M6 and M7 tracks | M6 20.5%, M7 26.6% |
| Static IR drop | at most 2% per rail | VDD 1.96%, VSS 1.35%, at 58.7 mW with the bumps of `doc/integration.rst` |
| Power | (figure only) | 58.7 mW at TT on the workload (estimate: the macros' Liberty power and the statement's macro power) |
| Function levels | bench, mutants, coverage | bench (16 items), mutants and coverage pass in `signoff run` |
| Equivalence | final netlist against synthesis and RTL | `equiv` and `rtl` pass |
| DRC and LVS | no class of error beyond a stock block's | `drc` passes on the 77 windows it draws; `lvs` passes (no ASAP7 LVS deck: metal traced to the cell pins) |

Runs are recorded in `runs/runs.rst`, with a record for each (`runs/closure.rst` for the
closure and release runs, `runs/ir_grid.rst` for the grid and bump map). `runs/signoff.csv`
holds the figures that `signoff run --record` wrote in run `release_1_0`.

## Release 1.0

Version 1.0 is tagged `v1.0` on commit `44879ce`, the commit of run `release_1_0`. It contains
the RTL and testbench, the constraints by mode, the flow and its hook scripts (synthesis,
scan, floorplan at the frozen outline, power grid, placement, clock tree, routing and a
Vt-swap ECO), the seven-metal set-up script, the sign-off configuration, the documents and the
run records. `make signoff` builds the netlist, GDS and hand-off views (`make views`: GDS, LEF
abstract, Liberty for `func` at SS, TT and FF, netlists with and without supply pins, SPEF per
corner and SDC per mode, in `build/views/`, read back by `make views-check`). The figures above
are those of run `release_1_0`. **The block is not signed off**: the release goes on from the
routed database of that run, with the four items under Status open. The commits after
`44879ce` record the run, list the open items, and change the flow (leaf split, ECO repair)
for the next run; they are not part of 1.0.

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
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `eco`, `final` | The flow, each stage from the saved database of the one before; `eco` repairs setup on the extracted routed database by Vt swaps, and with `GAP_ECO_REPAIR=1` also slew, capacitance and hold with buffers, routing only the touched nets again (off: that routing stopped with DRT-1231); `final` also streams the GDS |
| `make views`, `make views-check` | The hand-off views from the final database, and their read-back in OpenROAD and OpenSTA |
| `make layout-picture`, `make size-by-unit` | The README's picture from the final database, and the cells and area of each unit |
| `make check-floorplan` | Holds a database and the flow settings to the floorplan, scan, strap share, Vt mix and utilization targets (`FLOORPLAN_ODB=` names the database) |
| `make check-clock-tree` | Clock insertion delay and skew over every register and macro clock pin, one corner a session |
| `make check-gds` | No shape on M8, M9, V7, V8 or V9 in the final GDS |
| `make scan-sim`, `make four-state` | Scan shift through every chain (`SCAN_ODB=` names the database) and the four-state reset simulation |
| `make signoff-function`, `make signoff-early` | `signoff run` on the function levels, and early on the placed database |

`bash .ci/run` from a clean clone with an empty `HOME` took 18 minutes 4 seconds on all 15
threads of a quiet machine (14 of 14 steps passed, commit `b689906`), within its 20-minute aim,
and 22 minutes 9 seconds with `CI_THREADS=7` beside a layout run.

Each of the project's own checks has a target ending in `-bad` that runs it on a bad input
(a cut scan chain, an unreset register, extra straps, SLVT swaps, unplaced cells, an M8 box,
a late macro clock, M9 routing) and passes only when the check fails on it.


## Open items and weak points

Besides the four open items under Status:

- The ECO stage of release 1.0 repairs setup by Vt swaps only. The first ECO that added cells
  on the routed database made guides for every net and restarted detailed routing over the
  whole block (`runs/closure.rst`). The ECO after the release can add buffers on the extracted
  routed database and route only the touched nets again (`GAP_ECO_REPAIR=1`), but in three
  trials its detailed routing stopped with DRT-1231 on the scan pins of flops on repaired nets,
  for a cause not found, so it is off and the routed database goes on unrepaired.
- IR drop at VDD is 1.96% against 2% in `release_1_0` (1.64% in `closure_release`), at the
  macro clock buffers by the north edge between the heap regfiles: the margin is thin. The
  bump map in `doc/integration.rst` is offset toward the heap regfiles, and the chip must
  provide it.
- The drain engine sustains 0.714 beats a cycle for packets of 5 beats (65 to 80 bytes), below
  the 0.817 that a 100 Gb/s port can deliver for 65-byte frames; every benchmark frame size
  drains at 1.000. The bench checks the benchmark sizes only (review finding 25).
- The specification does not say whether an idle ring cycle ends a frame; the node ends it,
  and the bench follows the node (review finding 24).
- The shift-mode placement gate reads copies of the sequential libraries without one
  conditional clock gate arc, because the installed OpenSTA drops the rising edge of an ICG
  whose enable is held (`runs/shift_gate.rst`). Other OpenSTA sessions that time `shift` with
  the stock libraries still leave the gated registers untimed.
- The flow's IR estimate matched sign-off on the closure databases but read about twice
  sign-off's drop on the database of `signoff_first`, for a reason not found.
- The Murphi message model runs in about 200 s against its five-minute limit, and core reset
  is only partly modelled (`model/murphi/results.rst`).
- feed_ingress and fill_ingress repeat about 70 lines that one shared module could hold.
