# gap_recovery

`gap_recovery` is the gap-recovery request scheduler and fill merger of one 100G port of a
market-data feed-handler NIC. It checks the sequence number of every packet of the arbitrated
feed against its channel (256 channels), holds packets that arrive behind a gap, asks the
rewinder for the missing packets with retries and a rate limit, merges the retransmitted fills
back into sequence and sends every channel out in order. A channel that cannot be recovered is
escalated to snapshot recovery. The block is one flat level on ASAP7 with a seven-metal stack,
clocked at 900 MHz, with ten SRAM macros.

![Routed layout of gap_recovery](runs/final_layout.png)

The specification is in `doc/plan.rst` (behaviour, floorplan and clocking) and
`doc/interface.rst` (ports, formats and registers). `doc/design_review.rst` keeps the review
findings with the test or run that covers each.

## RTL freeze

The RTL is frozen at commit `5e4c822`. Its synthesized netlist has 54,451 cells with
7,056 um² of standard cells, and with the macros' 9,948 um² at 50% starting utilization and
1.6:1 it sets the core at 233.2 x 145.5 um inside a die of 237.6 x 150.1 um. The outline is
fixed. The planned size is now the measured one. The current RTL (commit `8e1ae74`)
synthesizes to 55,065 cells, ten of them macros, with 7,137 um² of standard cells, and
*Gap-recovery block plan*, section "Sizes and margins", breaks the count down by unit. A
later RTL change needs a reason from a report, a review finding or a failing test.

## Targets and results

The design is **not signed off**. Every level, mode and check of `signoff run` has run on the
routed layout of a clean checkout (run `signoff_first`, `runs/signoff_first.rst`), and ten items
miss. Each miss stands in `signoff/pending` with its figure and cause. The table gives each
target of the specification with its measured figure. The block is one flat level, so the
timing that sign-off reports is the flat timing of the block.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup | 1,111 ps at SS, 0 or more slack | **-10.3 ps** on 6 of 21,437 endpoints (TNS -28.5 ps) in `func` at SS, extracted; TT, FF and `shift` met | `signoff_first` |
| Hold | 0 or more slack at FF and SS | **-3.1 ps** at FF on 10 endpoints: 6 input pin registers, 3 scan shift paths and one macro input (both modes); everything else met | `signoff_first` |
| Ring clock | 10 ns, asynchronous | met in both modes at every corner | `signoff_first` |
| Modes | `func` and `shift` at SS, TT and FF | all six timed with extracted parasitics; 39 of 42 slack items pass | `signoff_first` |
| Feed rate | 115 Gb/s | 115.21 Gb/s (`FIGURE feed_gbps`) | bench `test=workload` |
| Idle in-order latency | at most 7 cycles | 6 cycles (`FIGURE idle_latency_cycles`) | bench `test=latency` |
| Cells | about 48,000 | 54,451 synthesized; 59,596 after routing without fill and taps (3,660 hold buffers, 2,153 clock buffers and inverters) | `signoff_first` |
| Outline | about 1.6:1, 50% starting utilization | core 233.2 x 145.5 um (1.60:1), fixed at RTL freeze; 54.8% utilization after routing | `signoff_first` |
| Clock tree | insertion at most 350 ps, skew at most 80 ps, every corner | SS 203.9 / 75.8 ps, TT 157.1 / 59.0 ps, FF 130.9 / 49.5 ps (extracted) | `signoff_first`, `make check-clock-tree` |
| Clock pin slew | sign-off's 60 ps at TT | **144.4 ps** on 429 of 10,152 clock pins | `signoff_first` |
| SLVT share | at most 32% of instances | 6.4% (fill and decap left out) | `signoff_first` |
| Signal layers | M1 to M7 | routed on M2 to M7; no M8, M9, V7, V8 or V9 shape in the GDS | `signoff_first`, `make check-gds` |
| Routing | no marker, open or short | **1 M4 spacing marker** at the state macro's `rd_out[0]` pin; no open or short | `signoff_first` |
| Strap share | at most 30% of M6 and M7 tracks | M6 15.7%, M7 26.6% | `signoff_first` |
| Static IR drop | at most 2% per rail | **VDD 5.0%, VSS 6.0%** with the bumps at a 50 um pitch on M7 | `signoff_first` |
| Power | (figure only) | 58.4 mW at TT on the workload (estimate: macro power as the statement gives it) | `signoff_first` |
| Function levels | bench, 26 of 30 and 14 of 20 mutants, 90% of lines and branches | 12 of 12 runs pass on RTL and on both netlists; every mutant check and coverage passes | `signoff_first`, CI |
| Equivalence | final netlist against synthesis and RTL | `equiv` and `rtl` pass (compared with `scan_en` at 0) | `signoff_first` |
| DRC and LVS | no class of error beyond a stock block's | `drc` passes on 77 of the 384 windows that it draws (38,496 markers in 17 rules that stock blocks also break are not judged); `lvs` passes (no ASAP7 LVS deck: metal traced to the cell pins) | `signoff_first` |
| Sign-off | SIGNOFF PASS | **SIGNOFF OPEN**: 23 checks pass, and routing, ir, slack, clocks and electrical fail only on the ten items in `signoff/pending` (the clean checkout's run said FAIL, because its list of open items was still empty) | `signoff_first` |

Every figure that rests on the fakeram macros uses their typical-only Liberty views and is an
estimate. Runs are recorded in `runs/runs.rst`.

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

The ten misses of `signoff/pending`, with the change that the next layout run takes for each:

- Static IR drop is 5.0% on VDD and 6.0% on VSS against 2%, worst at the heap regfiles on
  the north edge. The mean drop alone is 1.7%. Each bump is modelled as one point on one M7
  strap, and the M5 to M7 straps within the 30% track share are too thin for 2% at a 50 um
  bump pitch. The grid needs wider M6 straps (M6 uses 15.7% of its tracks), feed points for
  the whole bump pad, and bumps near the north edge.
- Clock pin slew reaches 144 ps at TT on 429 flops under the eight feed FIFO entry gates and
  the hold buffer's store gate, against sign-off's 60 ps. The tree builder works to Liberty's
  limit: the flow SDC needs a clock transition limit of 60 ps and those gates' branches need
  leaf buffers.
- Setup misses by 10.3 ps at SS on 6 endpoints, from the feed FIFO's read pointer (fanout 75)
  to the output register and in the hold buffer's free pool, and hold by 3.1 ps at FF on 10
  endpoints, mostly input pin registers and scan shift paths. Repair needs more setup margin at global routing and
  hold repair with one corner a session.
- Two nets exceed the 0.32 ns slew limit at SS by up to 9 ps.
- One M4 spacing marker remains where the state macro stands flush on interval macro 0. The
  macro placement needs a gap of one M4 pitch or more between them.

Other weak points:

- `make signoff` ran on a clone that was brought forward from `4bfac29` to `1056baf` before
  its clock tree stage and restarted there, because the first tree runs needed flow fixes; the
  stages before the tree take no file that changed (see `runs/signoff_first.rst`).
- The clock skew margin is thin: 75.8 ps at SS against 80 ps.
- In `shift` mode OpenSTA passes no clock edge through a clock gate whose test enable is held
  at 1, so the flow's placement gate leaves the 8,718 endpoints behind the 49 clock gates to
  sign-off and counts them instead of failing. Sign-off times them.
- The synthesized count is 13% above the planned 48,000 cells. No cell was added for size.
- The drain engine reads about four cycles per cell, where the plan allows two; the bench's
  hold stress run passes, but the drain rate under sustained recovery has not been measured.
- The Murphi message model drops a late feed packet at range 0's start, where the
  specification holds it at the head; that rule is checked only by the Python reference model
  and the bench. Core reset is only partly covered by the message model (see
  `model/murphi/results.rst`).
- feed_ingress and fill_ingress repeat about 70 lines that one shared module could hold. The
  RTL is frozen, so they stay as they are.
- The CI run takes about 40 minutes, over the 20-minute aim, mostly in synthesis and
  placement.
