# gap_recovery

`gap_recovery` is the gap-recovery request scheduler and fill merger of one 100G port of a
market-data feed-handler NIC. It checks the sequence number of every packet of the arbitrated
feed against its channel (256 channels), holds packets that arrive behind a gap, asks the
rewinder for the missing packets with retries and a rate limit, merges the retransmitted fills
back into sequence and sends every channel out in order. A channel that cannot be recovered is
escalated to snapshot recovery. The block is one flat level on ASAP7 with a seven-metal stack,
clocked at 900 MHz, with ten SRAM macros and 53,616 synthesized standard cells.

![Floorplan of gap_recovery](runs/layout.png)

The picture (`make layout-picture`, run `release_1_3`) shows the routed block from above:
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

Release 1.3 is **signed off:** one `make signoff FLOW_CORES=12 SIGNOFF_JOBS=12` from a clean
clone of the release commit `77e3ad8`, with an empty `HOME` and the locked limits beside it,
ran the whole flow, the project's own checks and `signoff run` (run `release_1_3`, 2 h 24 min).
`signoff run` in full (both modes, every corner) ended `SIGNOFF PASS` (28 checks passed, `lock`
among them; not applicable: frozen, antenna, rebuilt, levels, faults and record), and
`signoff run --release` (the release bars, in a run of its own after the recording run) ended
`SIGNOFF PASS` too, with 29 checks passed, `record` among them. The project's own checks on that layout all pass (15 of 15), the clock tree check
among them (skew 58.7 ps at SS, 43.1 ps at TT and 37.0 ps at FF against 80 ps).

Release 1.3 mends four faults of release 1.2 against the specification, each with a bench
check that fails on release 1.2's RTL and passes on the mended RTL (`runs/defect_mends.rst`):

- A drain end no longer waits for recovery packets of other channels queued behind its own
  last packet, which could make the channel's next in-order packet escalate it for cells.
- The ready and valid outputs fall as soon as `rst_n` or `ring_rst_n` falls, so no port takes
  or offers a transfer at an edge while its reset is low.
- A decided feed packet takes the output before any waiting recovery packet even behind a feed
  packet that is dropped or held, so the feed is held back for at most one recovery packet and
  every channel leaves in order.
- Every range that an ahead packet opens gets one new-gap request of its own, oldest first, and
  none is asked for twice; the count of uncovered ranges lives in spare codes of the state word.

The specification documents also state seven points that they had left open or misstated
(the ABORTED status, the snapshot `retries` field, the token bucket, `ESCALATED_DROPS`, the
packet counters, the release rate after an escalation and the retry order under many due
timers), with no change of design.

## Targets and results

Every figure is from run `release_1_3` unless another run is named. The block is one flat
level, so the timing that sign-off reports is the flat timing of the block. Figures that rest
on the fakeram macros use their typical-only Liberty views and are estimates.

| Target | Specification | Measured |
|---|---|---|
| Core clock, setup | 1,111 ps at SS, 0 or more slack | +7.2 ps in `func` at SS (extracted), +124.9 ps in `shift`; TT and FF met |
| Hold | 0 or more slack at SS and FF | +4.3 ps at FF, both modes; +24.6 ps at SS, +11.7 ps at TT; recovery and removal of the asynchronous clears met at every corner |
| Ring clock | 10 ns, asynchronous | met in both modes at every corner |
| Feed rate | 115 Gb/s | 115.21 Gb/s (bench `test=workload`) |
| Idle in-order latency | at most 7 cycles | 6 cycles (bench `test=latency`) |
| Drain rate | the 100 Gb/s rate at the benchmark frame sizes (*Gap-recovery block plan*, "Drain rate") | 1.000 beats a cycle at 64 to 1,518 bytes; 0.714 for 65 to 80 byte frames, below 0.817 (bench `test=hold`) |
| Cells | about 48,000 (estimate) | 53,616 synthesized standard cells (sign-off's `synth_cells`; the flow's synthesis report counts the ten macros too, 53,626); 65,133 instances after routing without fill and decap, 3,823 of them hold buffers (`make hold-buffers`) |
| Outline | frozen die at most 35,700 um², about 1.6:1 | die 237.589 x 150.113 um (35,665 um²), core 233.2 x 145.5 um (1.60:1); 54.9% utilization after routing |
| Clock tree | insertion at most 350 ps, skew at most 80 ps, every corner | SS 306.3 / 58.7 ps, TT 237.0 / 43.1 ps, FF 198.6 / 37.0 ps (`make check-clock-tree`, written SPEF) |
| Clock pin slew | sign-off's 60 ps at TT | met: 35.1 ps worst |
| Data slew | Liberty's limit at SS | met at every corner, both modes |
| SLVT share | at most 32% of instances | 6.5% (fill and decap left out) |
| Signal layers | M1 to M7 | routed on M2 to M7; no M8, M9, V7, V8 or V9 shape in the GDS |
| Routing | no marker, open or short | none (the ECO's routing reached 0 markers in 6 passes) |
| Strap share | at most 30% of M6 and M7 tracks | M6 20.5%, M7 26.6% |
| Static IR drop | at most 2% per rail | VDD 1.97%, VSS 1.35%, at 58.3 mW with the bumps of `doc/integration.rst` |
| Power | (figure only) | 58.3 mW at TT on the workload (estimate: the macros' Liberty power and the statement's macro power) |
| Function levels | bench, mutants, coverage | bench (16 items), mutants (29 of 30 and 20 of 20 caught; the survivor cannot be told apart, `runs/defect_mends.rst`) and coverage (99.9% of lines, 99.7% of branches) pass in `signoff run` |
| Equivalence | final netlist against synthesis and RTL | `equiv` and `rtl` pass (compared with `scan_en` at 0; the 48 lockup latches are listed under `[[allow]]`) |
| DRC and LVS | no class of error beyond a stock block's | `drc` passes on the 77 windows it draws; `lvs` passes (no ASAP7 LVS deck: metal traced to the cell pins) |

Runs are recorded in `runs/runs.rst`, with a record for each (`runs/defect_mends.rst` for
release 1.3, `runs/hold_recovery.rst` for release 1.2, `runs/closure.rst` for the closure and earlier release runs, `runs/ir_grid.rst`
for the grid and bump map). `runs/signoff.csv` holds the figures that `signoff run --record`
wrote in run `release_1_3`.

## Release 1.3

Release 1.3 is commit `77e3ad8` (tagged `v1.3` where tags were fetched), the commit of the
clean run `release_1_3`; the RTL is that of `b538c99`. It mends the four faults above in the RTL
(the drain end's own grant count in `hold_buffer`, the asynchronous clear of the six port
registers, the feed's hold on the recovery queue in `feed_ingress` and `output_merge`, and the
uncovered-range count in `channel_update`), adds their bench checks as second parts of the
`retries`, `core_reset`, `races` and `hold` runs, brings the reference model and the Murphi
message model to the new new-gap rule, and states the mends and the seven open points in the
plan and the interface. The layout is a new run of the whole flow, the same flow and constraints
as release 1.2; its closure ECO (`flow/scripts/eco*.tcl`) is part of that flow and runs in
every `make signoff`, so no ECO script or patch is left over. The six port registers take an
asynchronous clear, for which the kit has no scan flop, so they stay off the scan chains with
the four reset synchronizer flops.

| Item | Release 1.2 | Release 1.3 |
|---|---|---|
| Synthesized standard cells (`synth_cells`) | 55,055 | 53,616 |
| Scan flops, lockup latches | 10,173, 49 | 10,177, 48 |
| Hold buffers (`make hold-buffers`) | 3,035 | 3,823 |
| Instances without fill and decap | 65,644 | 65,133 |
| Cell area | 8,527.8 um² | 8,518.9 um² |
| Power at TT on the workload | 58.4 mW | 58.3 mW |
| Setup, `func` at SS | +12.0 ps | +7.2 ps |
| Hold at FF, both modes | +3.8 ps | +4.3 ps |
| Clock skew at SS, TT, FF | 44.5, 39.1, 37.9 ps | 58.7, 43.1, 37.0 ps |
| Static IR drop, VDD / VSS | 1.95% / 1.35% | 1.97% / 1.35% |
| Detailed routing | 0 markers after 10 passes, 17.4 minutes on 11 threads; the ECO's, 0 after 9 passes, 17.3 minutes | 0 markers after 9 passes, 19.4 minutes on 12 threads; the ECO's, 0 after 6 passes, 22.5 minutes |
| `make signoff` from a clean clone | 2 h 3 min on 11 threads | 2 h 24 min on 12 threads |

## Release 1.2

Release 1.2 is commit `386746a` (tagged `v1.2` where tags were fetched), the commit of the
clean run `release_1_2_clean`. Its flow, constraint and sign-off files are those of `00f5f88`,
with which run `release_1_2` was first made. Against 1.1 it stitches the scan chains by clock
branch with lockup latches, sets the flow's hold margins by path class, and turns on the ECO's
buffer repair with the block routed again after it. It adds the hold buffer count by path class
(`make hold-buffers`), the hold correlation (`make hold-endpoints`), the scan order for the
pattern generator (`make scan-order`) and the planted ECO check (`make eco-planted`).

| Item | Release 1.1 | Release 1.2 |
|---|---|---|
| Hold buffers (`make hold-buffers`) | 9,065 | 3,035 |
| Hold buffer area | 660.8 um² | 221.3 um² |
| Instances without fill and decap | 71,680 | 65,644 |
| Cell area | 8,962.4 um² | 8,527.8 um² |
| Power at TT on the workload | 58.6 mW | 58.4 mW |
| Hold at FF, both modes | +1.8 ps | +3.8 ps |
| Setup, `func` at SS | +26.1 ps | +12.0 ps |
| Static IR drop, VDD / VSS | 1.99% / 1.35% | 1.95% / 1.35% |
| Detailed routing | 0 markers after 7 passes, 51 minutes on 8 threads | 0 markers after 10 passes, 17.4 minutes on 11 threads; the ECO's, 0 after 9 passes, 17.3 minutes |
| `make signoff` from a clean clone | not timed here | 2 h 3 min on 11 threads (`release_1_2_clean`) |

## Release 1.1

Release 1.1 is commit `e641ef5` (tagged `v1.1` where tags were fetched). Its flow, constraint
and sign-off files are those of `eb7a7db`, with which run `closure_regroup_eco` was made and
signed off. Against 1.0 it adds the fanout cap, the leaf regrouping and clock gate balancing
after the tree, the 15 ps hold margin and the ECO's hold swaps, and empties the list of open
items. A clean `make signoff` of `e641ef5` gives the same figures.

| Item | Release 1.1 (run `closure_regroup_eco`) |
|---|---|
| Sign-off | `SIGNOFF PASS`, 27 checks passed |
| Setup, `func` at SS | +26.1 ps |
| Hold at FF, both modes | +1.8 ps |
| Clock tree, insertion / skew | SS 304.8 / 64.6 ps, TT 244.1 / 57.1 ps, FF 210.8 / 53.3 ps |
| Clock pin slew at TT | 47.6 ps |
| Instances without fill and decap | 71,680, of them 9,065 hold buffers (`make hold-buffers`) |
| Cell area, utilization after routing | 8,962.4 um², 56.2% |
| SLVT share, strap share | 7.4%; M6 20.5%, M7 26.6% |
| Static IR drop, VDD / VSS | 1.99% / 1.35% |
| Power at TT on the workload | 58.6 mW |
| Detailed routing | 0 markers after 7 passes, 51 minutes |

## Release 1.0

Release 1.0 is commit `44879ce` (tagged `v1.0` where tags were fetched), the commit of run
`release_1_0`. It contains the RTL and testbench, the constraints by mode, the flow and its
hook scripts (synthesis, scan, floorplan at the frozen outline, power grid, placement, clock
tree, routing and a Vt-swap ECO), the seven-metal set-up script, the sign-off configuration,
the documents and the run records. `make signoff` builds the netlist, GDS and hand-off views
(`make views`: GDS, LEF abstract, Liberty for `func` at SS, TT and FF, netlists with and
without supply pins, SPEF per corner and SDC per mode, in `build/views/`, read back by
`make views-check`). **Release 1.0 is not signed off**: its sign-off failed on data slew, hold
at FF and clock pin slew, and its own clock tree check failed on skew.

| Item | Release 1.0 (run `release_1_0`) |
|---|---|
| Sign-off | `SIGNOFF FAIL`, 24 checks passed; failed: slack, clocks, electrical |
| Setup, `func` at SS | +13.4 ps |
| Hold at FF | -1.3 ps on 1 scan shift path |
| Clock tree at SS, insertion / skew | 325.7 / 104.4 ps (own check failed) |
| Clock pin slew at TT | 116.5 ps on 23 pins |
| Data slew at SS | 0.380 ns on 102 pins |
| Instances without fill and decap | 69,223 |
| Cell area, utilization after routing | 8,790.2 um², 55.7% |
| SLVT share | 7.8% |
| Static IR drop, VDD / VSS | 1.96% / 1.35% |
| Power at TT on the workload | 58.7 mW |
| Detailed routing | 0 markers after 6 passes, 66 minutes |

## Building

The project needs the machine's `signoff` command (its sign-off), OpenROAD-flow-scripts in
`$FLOW_HOME` with its ASAP7 platform, Yosys with `read_slang`, OpenROAD, Verilator, Python 3
with pytest, and for `make model` the Debian package `rumur`. `build/` holds every result and
can be a link to another disk.

| Command | What it does |
|---|---|
| `bash .ci/run` | The test command: reference model, platform check, sign-off of the function levels (lock, design, bench, mutants, coverage), the flow through global placement with the placement gate in both modes, the gate's bad input, the floorplan check and its bad input, the scan chain order, the strap, Vt, utilization, lockup latch and GDS layer checks on bad inputs, the early sign-off, and the scan shift and four-state simulations with their bad inputs, run side by side within the machine's threads (`CI_THREADS` lowers the budget) |
| `make signoff` | The whole flow from the sources to GDS through the ECO stage, the project's own checks on the final layout, the hand-off views and their read-back, then `signoff run` in full (both modes, every corner), which also writes `runs/signoff.csv` |
| `make model-test` | Python reference model tests |
| `make model` | Murphi models with rumur (outside CI, about 7 minutes) |
| `make sim` | Every bench run on Verilator |
| `make unit` | Unit tests of the heap, issuer and register ring |
| `make platform` | Builds the seven-metal platform under `build/platform` |
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `eco`, `final` | The flow, each stage from the saved database of the one before; `eco` repairs setup on the extracted routed database by Vt swaps, hold by LVT swaps of clock leaf buffers, and then slew, capacitance and hold with buffers, routing the touched nets again to no marker (`GAP_ECO_REPAIR=0` leaves the buffers out); `final` also streams the GDS |
| `make views`, `make views-check` | The hand-off views from the final database, and their read-back in OpenROAD and OpenSTA |
| `make layout-picture`, `make size-by-unit` | The README's picture from the final database, and the cells and area of each unit |
| `make check-floorplan` | Holds a database and the flow settings to the floorplan, scan, strap share, Vt mix and utilization targets (`FLOORPLAN_ODB=` names the database) |
| `make check-clock-tree` | Clock insertion delay and skew over every register and macro clock pin, one corner a session |
| `make check-gds` | No shape on M8, M9, V7, V8 or V9 in the final GDS |
| `make scan-sim`, `make four-state` | Scan shift through every chain (`SCAN_ODB=` names the database) and the four-state reset simulation |
| `make scan-order` | Every scan chain's cells in shift order, with their polarity and lockup latches, into `build/scan/order.txt` for the pattern generator (`SCAN_ODB=` names the database) |
| `make hold-buffers` | Hold buffers of a database by the path that each sits on (scan link within or between clock branches, input port, macro input, other functional path), with their area and, after a full sign-off run, their power (`HOLD_ODB=` names the database) |
| `make hold-endpoints` | The flow's hold slack at FF of every endpoint at a stage (`HOLD_STAGE=`, on global routing run again or on `HOLD_SPEF=`), which `scripts/hold_correlation.py` compares with sign-off's by path class |
| `make eco-planted` | The ECO on a copy of the routed database in which one scan link misses hold; passes only when the repaired copy meets hold with no routing marker and the same check fails on the copy before the repair |
| `make signoff-function`, `make signoff-early` | `signoff run` on the function levels, and early on the placed database |

`bash .ci/run` from a clean clone of `abe8a93` with an empty `HOME`, on all 15 threads of a
quiet machine, took 8 minutes 58 seconds (15 of 15 steps passed; pytest was already installed,
so its install step was skipped). Beside a sign-off run with `CI_THREADS=6` it took 29 minutes
(commit `48f1378`).

Each of the project's own checks has a target ending in `-bad` that runs it on a bad input
(a cut scan chain, an unreset register, extra straps, SLVT swaps, unplaced cells, a bypassed
lockup latch, an M8 box, a late macro clock, M9 routing, a hold buffer cut from its path) and passes only when the check fails on it.


## Open items and weak points

No sign-off item is open, and `signoff/pending` is empty. Weak points:

- The ECO routes the whole block again after its repair, because incremental detailed routing
  on this block stops with DRT-1231 on kept wire ends (`runs/eco_repair.rst`). That costs
  more than the route stage (22.5 minutes against 19.4 on 12 threads in `release_1_3`), and it
  moves every wire: setup at SS went from +14.9 ps before the ECO to +7.2 ps after it, and the
  ECO does not time the database again after routing. The planted ECO check (`make eco-planted`) passed with this ECO
  on the routed database of `release_1_2_clean` (run `eco_planted_full`, `runs/eco_repair.rst`),
  but its routing took 41.8 minutes on 4 threads.
- Hold buffers on functional paths stay (2,102 on register and output paths, 1,014 on macro
  data pins and 618 on input ports in `release_1_3`, against 1,783, 694 and 496 in
  `release_1_2_clean`); the fakeram macros ask for 50 ps of hold on every data pin. The rise of
  788 buffers in all came with the new clock tree of release 1.3 (skew at SS up from 44.5 to
  58.7 ps), and its cause path by path was not traced.
- The branch walk from a clock pin to its clock gate is written three times (the floorplan
  check, the scan order and the hold buffer count), and a fourth time in Tcl in the stitch.
- Neither the regrouping nor the balancing is in the tree builder: both edit its tree after the
  fact, and their aims (55 ps estimated skew, one split for spread leaves) were set from the
  runs of this block only.
- IR drop at VDD is 1.97% against 2% in `release_1_3` (1.95% in `release_1_2_clean`): the
  margin is thin. The bump map in `doc/integration.rst` is offset toward the heap regfiles,
  and the chip must provide it.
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
- The Murphi message model runs in about 170 to 180 s against its five-minute limit, and core
  reset is only partly modelled (`model/murphi/results.rst`).
- The six port registers with an asynchronous clear are off the scan chains, so the logic that
  feeds only them is not observed by scan test.
- One mutant survives in `signoff run`: `feed_valid` stuck at 0 in `feed_valid || feed_waiting`
  of `output_merge`. At a packet boundary `feed_valid` implies `feed_waiting`, so no input tells
  the mutant apart and no test can catch it (`runs/defect_mends.rst`).
- The bench checks of the four mends leave cases out: the drain end is seen only through the
  escalation that a late one causes, feed priority takes the first output beat for the grant,
  the reset check is a zero-delay level check, and the new-gap check does not cover a range
  covered first by a retry, a split of an uncovered range or a re-arm (`runs/defect_mends.rst`).
- Clock skew at SS rose from 44.5 ps in release 1.2 to 58.7 ps, within the 80 ps limit: the
  fill FIFO's entry 3 gate branch ends latest (306.3 ps), 21 ps after the ungated branch.
- feed_ingress and fill_ingress repeat about 70 lines that one shared module could hold.
- `issuer_buffer` writes its valid register in two branches of six lines, one with the
  asynchronous clear for the buffers that drive a port and one without for the heap's insert
  buffer.
