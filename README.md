# gap_recovery

`gap_recovery` is the gap-recovery request scheduler and fill merger of one 100G port of a
market-data feed-handler NIC. It checks the sequence number of every packet of the arbitrated
feed against its channel (256 channels), holds packets that arrive behind a gap, asks the
rewinder for the missing packets with retries and a rate limit, merges the retransmitted fills
back into sequence and sends every channel out in order. A channel that cannot be recovered is
escalated to snapshot recovery. The block is one flat level on ASAP7 with a seven-metal stack,
clocked at 900 MHz, with ten SRAM macros.

![Placement of gap_recovery](runs/place_first.png)

The specification is in `doc/plan.rst` (behaviour, floorplan and clocking) and
`doc/interface.rst` (ports, formats and registers). `doc/design_review.rst` keeps the review
findings with the test or run that covers each.

## Targets and results

The design is **not signed off**. The table gives each target of the specification with the
latest measured figure and the run that produced it.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS | 1,111 ps | WNS +57.2 ps, TNS 0 after global placement, ideal clocks (estimate) | `place_ci` |
| Hold at SS and FF | met | not run (no clock tree yet) | |
| Ring clock | 10 ns, asynchronous | ring paths met with 5.7 ns to spare after placement | `place_heap5` |
| Modes | `func` and `shift` | both SDCs read and checked after placement; early sign-off passes `sdc`, `constrained` and `exceptions` | `place_heap5`, CI |
| Feed rate | 115 Gb/s | 115.21 Gb/s (`FIGURE feed_gbps`) | bench `test=workload` |
| Idle in-order latency | at most 7 cycles | 6 cycles (`FIGURE idle_latency_cycles`) | bench `test=latency` |
| Cells | about 48,000 | 54,451 synthesized with `HEAP_FLOP_LEVELS` = 5 | `place_ci` |
| Outline | about 1.6:1, 50% starting utilization | core 233.2 x 145.5 um (1.60:1), 52.7% after placement | `place_ci` |
| Clock tree | insertion at most 350 ps, skew at most 80 ps | not built | |
| SLVT share | at most 32% of instances | 4.1% after placement | `place_ci` |
| Signal layers | M1 to M7 | platform built without M8, M9, V7 and V8; routing limited to M7 | `make test-platform` |
| Strap share | at most 30% of M6 and M7 tracks | M6 15.7%, M7 26.6% | `place_ci` |
| Static IR drop | at most 2% per rail | not run | |
| No M8, M9, V7 or V8 shapes in the GDS | none | no GDS yet | |
| Bench, mutants and coverage | every run passes; 26 of 30 and 14 of 20 mutants caught; 90% of lines and branches | 12 of 12 runs pass; 30 of 30 and 20 of 20 caught; 99.7% of lines, 99.5% of branches | CI (`signoff run --only lock,design,bench,mutants,coverage`) |
| Sign-off | SIGNOFF PASS | SIGNOFF PARTIAL: lock, design, bench, mutants and coverage pass; early checks pass on the placed database | CI |

Runs are recorded in `runs/runs.rst`. Figures that rest on the fakeram macros use their
typical-only Liberty views and are estimates.

## Building

The project needs the machine's `signoff` command (its sign-off), OpenROAD-flow-scripts in
`$FLOW_HOME` with its ASAP7 platform, Yosys with `read_slang`, OpenROAD, Verilator, Python 3
with pytest, and for `make model` the Debian package `rumur`. `build/` holds every result and
can be a link to another disk.

| Command | What it does |
|---|---|
| `bash .ci/run` | The test command: reference model, platform check, sign-off of the function levels (lock, design, bench, mutants, coverage), the flow through global placement, the floorplan check and its bad input, the strap, Vt, utilization and GDS layer checks on bad inputs, the early sign-off, and the scan shift and four-state simulations with their bad inputs |
| `make signoff` | The whole flow from the sources to GDS, the project's own checks on the final layout, then `signoff run` in full (both modes, every corner), which also writes `runs/signoff.csv` |
| `make model-test` | Python reference model tests |
| `make model` | Murphi models with rumur (outside CI, about 7 minutes) |
| `make sim` | Every bench run on Verilator |
| `make unit` | Unit tests of the heap, issuer and register ring |
| `make platform` | Builds the seven-metal platform under `build/platform` |
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `final` | The flow, each stage from the saved database of the one before; `final` also streams the GDS |
| `make check-floorplan` | Holds a database and the flow settings to the floorplan, scan, strap share, Vt mix and utilization targets (`FLOORPLAN_ODB=` names the database) |
| `make check-clock-tree` | Clock insertion delay and skew over every register and macro clock pin, one corner a session |
| `make check-gds` | No shape on M8, M9, V7, V8 or V9 in the final GDS |
| `make scan-sim`, `make four-state` | Scan shift through every chain (`SCAN_ODB=` names the database) and the four-state reset simulation |
| `make signoff-function`, `make signoff-early` | `signoff run` on the function levels, and early on the placed database |

Each of the project's own checks has a target ending in `-bad` that runs it on a bad input
(a cut scan chain, an unreset register, extra straps, SLVT swaps, unplaced cells, an M8 box,
a late macro clock, M9 routing) and passes only when the check fails on it.

## Open items

- The layout has not been taken past global placement: the clock tree, routing, GDS, the full
  `signoff run` in both modes at every corner, power and IR drop have not run.
- `signoff/pending` lists nothing yet, because no check that the CI run makes is failing.
  The checks that have not run are listed above.
- In `shift` mode OpenSTA passes no clock edge through a clock gate whose test enable is held
  at 1, so the flow's placement gate leaves the 8,718 endpoints behind the 49 clock gates to
  sign-off and counts them instead of failing.
- The synthesized count is 13% above the planned 48,000 cells. No cell was added for size.
- The drain engine reads about four cycles per cell, where the plan allows two; the bench's
  hold stress run passes, but the drain rate under sustained recovery has not been measured.
- The Murphi message model drops a late feed packet at range 0's start, where the
  specification holds it at the head; that rule is checked only by the Python reference model
  and the bench. Core reset is only partly covered by the message model (see
  `model/murphi/results.rst`).
