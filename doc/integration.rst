Gap-recovery block integration
==============================

``gap_recovery`` is placed once for each 100G port, between the A/B arbiter and the message
decoder of that port. It is a hard block on ASAP7 with a seven-metal stack, clocked at 900 MHz
(1,111 ps), with ten SRAM macros and about 54,000 standard cells. The ports, formats and
registers are given in *Gap-recovery block interface*, and the behaviour behind them in
*Gap-recovery block plan*.

The release figures come from run ``release_1_3`` (*Defect mends of release 1.3*, and the table
in *Runs*), one clean ``make signoff`` of release 1.3 (commit ``77e3ad8``, RTL of
``b538c99``). The outline, pins, clock tree, port arrivals, scan chains and power below are
from that run unless another run is named. Figures that rest on the macros'
typical-only Liberty views are marked as estimates.

Outline
-------

The outline was frozen at RTL freeze, and the flow gives the die and core as fixed figures
(``DIE_AREA`` and ``CORE_AREA`` in ``flow/config.mk``), so every layout run has the same
outline; ``make check-floorplan`` fails if the flow sizes the core from the netlist instead.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Item
     - Value
     - Source
   * - Die
     - 237.589 x 150.113 um (35,665 um\ :sup:`2`), the outline frozen at RTL freeze
     - ``release_1_3`` database
   * - Core
     - 233.226 x 145.530 um, 2.16 um inside the die on the west and south, 2.20 um on the east
       and 2.42 um on the north (the rows end on the site grid)
     - ``release_1_3`` database
   * - Aspect ratio
     - 1.60:1, wider than tall
     -
   * - Utilization
     - 54.9% after routing, without fill and decap
     - ``release_1_3``
   * - Macros
     - ten, inside the core
     - ``release_1_3`` database
   * - Metal
     - M1 to M7, nothing on M8, M9, V7, V8 or V9
     - ``release_1_3``, ``make check-gds``

The block is a rectangle. Signals are routed on M2 to M7 and the power grid
uses M5, M6 and M7 across the whole core, so you should not plan chip-level routes over the
block.

Pins
----

Pin regions are set by ``flow/scripts/io_pins.tcl``, which finds the macros along the south
edge and places the test pins in the gap between the update and hold clusters. The placer then
chooses the exact positions inside each region, so positions can move between layout runs while
the regions and layers stay. Pins on the west and east edges are on M4, and pins on the north
and south edges are on M5. Every signal pin is 0.024 x 0.084 um, with its long side
perpendicular to the edge.

.. list-table::
   :header-rows: 1
   :widths: 10 34 8 24 24

   * - Edge
     - Ports
     - Layer
     - Region (um along the edge)
     - Placed in ``release_1_3`` (um)
   * - west
     - ``feed_*`` (147 pins)
     - M4
     - y 88.160 to 148.113
     - y 88.24 to 148.04
   * - east
     - ``out_*`` (147 pins)
     - M4
     - y 88.160 to 148.113
     - y 88.24 to 102.25
   * - north
     - ``clk``, ``rst_n``
     - M5
     - x 116.794 to 120.794
     - ``clk`` at x 120.68, ``rst_n`` at x 120.78
   * - north
     - ``fill_*`` (147 pins)
     - M5
     - x 15.000 to 114.794
     - x 89.96 to 114.73
   * - north
     - ``rewind_*``, ``snap_*`` (100 pins)
     - M5
     - x 122.794 to 227.589
     - x 122.80 to 132.30
   * - south
     - ``scan_en``, ``scan_mode``, ``scan_in[7:0]``, ``scan_out[7:0]`` (18 pins)
     - M5
     - x 77.580 to 84.184
     - x 77.58 to 84.11
   * - south
     - ``ring_*``, ``scan_ring_in``, ``scan_ring_out`` (70 pins)
     - M5
     - x 201.412 to 235.589
     - x 201.42 to 208.04

The supply pins are the M7 straps of the core grid: 43 ``VDD`` and 44 ``VSS`` straps, each
0.544 um wide and running the full height of the core at a pitch of 5.4 um.

Clocks
------

``clk`` enters at the middle of the north edge and drives one tree, which also clocks the
macros at the depth of the flops around them. ``ring_clk`` enters in the east part of the south edge and
drives a small tree of its own. The trees are built from SLVT buffers. The insertion delay is
measured by ``make check-clock-tree`` on the routed and extracted database, one corner a session,
from an ideal edge at the clock pin to every register and macro clock pin.

.. list-table::
   :header-rows: 1
   :widths: 14 10 10 14 14 14 14

   * - Clock
     - Corner
     - Sinks
     - Earliest (ps)
     - Mean (ps)
     - Latest (ps)
     - Skew (ps)
   * - ``clk``
     - SS
     - 10,083
     - 247.6
     - 268.4
     - 306.3
     - 58.7
   * - ``clk``
     - TT
     - 10,083
     - 193.9
     - 208.8
     - 237.0
     - 43.1
   * - ``clk``
     - FF
     - 10,083
     - 161.6
     - 175.7
     - 198.6
     - 37.0
   * - ``ring_clk``
     - SS
     - 164
     - 72.9
     - 77.8
     - 82.4
     - 9.5
   * - ``ring_clk``
     - TT
     - 164
     - 58.2
     - 62.3
     - 66.2
     - 8.0
   * - ``ring_clk``
     - FF
     - 164
     - 50.0
     - 53.8
     - 57.4
     - 7.4

These figures are from run ``release_1_3``, timed on the written SPEF of each corner.
The specification allows at most 350 ps of insertion delay and 80 ps of skew on ``clk`` at
every corner. The earliest sinks are registers of the hold buffer's write context at SS and TT
and of the update pipeline at FF, and the latest lie under the fill FIFO's entry 3 gate at every
corner. The sink count includes the 48 lockup latches. After the tree the flow groups the sinks of sibling leaf nets again and puts
delay buffers before the clock gates whose branches come early (*Gap-recovery block plan*,
section "Floorplan and clocking"); run ``release_1_0``, without them, read 325.7 ps and
104.4 ps at SS.

The port budgets below count from the mean clock arrival at the registers next to the ports,
not from the clock pin. Sign-off measures that arrival with the SDC's driving cell
(``BUFx4_ASAP7_75t_L``) on the clock pin, over the 793 port registers of ``clk`` and the 68 of
``ring_clk``.

.. list-table::
   :header-rows: 1
   :widths: 14 10 26 26 24

   * - Clock
     - Corner
     - Mean arrival at port registers (ps)
     - Largest distance from the mean (ps)
     - Allowed (ps)
   * - ``clk``
     - SS
     - 286.8
     - 31.6
     - 55.6
   * - ``clk``
     - TT
     - 219.5
     - 22.9
     - 55.6
   * - ``clk``
     - FF
     - 182.2
     - 17.9
     - 55.6
   * - ``ring_clk``
     - SS
     - 89.0
     - 4.6
     - 500
   * - ``ring_clk``
     - TT
     - 69.3
     - 3.9
     - 500
   * - ``ring_clk``
     - FF
     - 58.4
     - 3.6
     - 500

All figures are from ``release_1_3``. To keep the port budgets, the registers of the A/B
arbiter, the message decoder and the rewinder link that face this block must see ``clk`` at the
same time as the block's port registers do, which is the mean arrival in this table after the
edge at the block's ``clk`` pin.

Port budgets
------------

Every data and valid input is registered at the pin, and every output leaves a register. A
budget is the time that the logic and wires outside the block may take, counted from the clock
edge at the mean arrival above, so the block keeps the rest of the period less 33 ps of setup
uncertainty. The minimum external delay is 0 ps for every port (hold is checked with 10 ps of
uncertainty). Each input is driven by a ``BUFx4_ASAP7_75t_L`` and each output drives 5 fF.

.. list-table::
   :header-rows: 1
   :widths: 10 38 12 20 20

   * - Edge
     - Ports
     - Clock
     - ``func`` (ps)
     - ``shift`` (ps)
   * - west
     - ``feed_tdata``, ``feed_tkeep``, ``feed_tlast``, ``feed_tvalid`` (in), ``feed_tready`` (out)
     - ``clk``
     - 500
     - 5,000
   * - east
     - ``out_tdata``, ``out_tkeep``, ``out_tlast``, ``out_tvalid`` (out), ``out_tready`` (in)
     - ``clk``
     - 445
     - 5,000
   * - north
     - ``fill_tdata``, ``fill_tkeep``, ``fill_tlast``, ``fill_tvalid`` (in), ``fill_tready``
       (out)
     - ``clk``
     - 555
     - 5,000
   * - north
     - ``snap_data``, ``snap_valid`` (out), ``snap_ready`` (in)
     - ``clk``
     - 555
     - 5,000
   * - north
     - ``rewind_data``, ``rewind_valid`` (out), ``rewind_ready`` (in)
     - ``clk``
     - 610
     - 5,000
   * - south
     - ``scan_in[7:0]`` (in), ``scan_out[7:0]`` (out)
     - ``clk``
     - 555
     - 5,000
   * - south
     - ``ring_in_data``, ``ring_in_valid`` (in), ``ring_out_data``, ``ring_out_valid`` (out)
     - ``ring_clk``
     - 4,000
     - 5,000
   * - south
     - ``scan_ring_in`` (in), ``scan_ring_out`` (out)
     - ``ring_clk``
     - 555
     - 5,000
   * - north, south
     - ``rst_n``, ``ring_rst_n``
     - none
     - 1,111 from the pin to every flop
     - 1,111

The ``func`` budgets are those of the statement of work. In ``shift`` both clocks run at
10 ns and every port has half the period. Note that the ready inputs (``out_tready``,
``snap_ready``, ``rewind_ready``) drive only the two-entry output buffer of their interface, so
they load the pin with a few gates only.

The resets are asynchronous and carry no clock budget. The SDC bounds each one to one core
period from the pin and drops hold on them, because no clock launches them.

Resets
------

``rst_n`` and ``ring_rst_n`` are active low. Each is asserted at once and released through its
own two-flop ``reset_sync`` on its own clock, so you can drive them from any domain. The
registers behind ``feed_tready``, ``fill_tready``, ``out_tvalid``, ``rewind_valid``,
``snap_valid`` and ``ring_out_valid`` are cleared asynchronously by the synchronizer's output,
so these outputs fall one reset-tree delay after the pin (within the one-period bound of the
SDC) and no transfer happens at an edge while the reset is low. Datapath registers have no
reset. The two resets are independent, and each can be asserted alone in mid-traffic.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Reset
     - Effect when it is asserted alone
   * - ``rst_n``
     - The core stops. While it is low, and for 256 cycles of initialisation after it rises,
       ``feed_tready``, ``fill_tready``, ``out_tvalid``, ``rewind_valid`` and ``snap_valid``
       are held low. The state macro is then written for every channel and the heap macros are
       cleared. After the initialisation each ingress drops beats up to and including the
       first ``tlast`` that it sees and counts them in ``RESET_BEATS``. Every channel restarts
       unsynchronized, and the counters are cleared. The ring keeps running and answers
       NOT_READY, and an access in flight is abandoned and fetched as ABORTED.
   * - ``ring_rst_n``
     - The ring node stops. While it is low the node drives ``ring_out_valid`` low and drops
       frames. The core keeps running and every core port behaves as before. An access that
       the core has taken is finished without an acknowledge, and the node returns IDLE at the
       next fetch. The node leaves reset on the second rising edge of ``ring_clk`` after
       ``ring_rst_n`` rises, and a frame whose header is sampled on the first edge is dropped
       whole.

The ring assumes that every node on it leaves reset on the same edge, so you should release
``ring_rst_n`` to all the nodes of one ring together. The full rules, and what each port does in
the first cycle after each reset, are in *Gap-recovery block interface*, sections "Register
ring" and "Reset". In test mode (``scan_mode`` high) both reset
pins reach the flops directly, without their synchronizers.

Ring clock and its crossing
---------------------------

``ring_clk`` runs at 100 MHz and is asynchronous to ``clk``. The ring node, its ports and the
ring half of ``ring_bridge`` run on it. Commands cross to the core through a four-phase
handshake. The request, the acknowledge and the core-ready flag each pass a two-flop
synchronizer, and the command and its result are held stable while the handshake that
qualifies them is in flight. Sign-off found 122 crossing paths in ``func`` (3 through the
synchronizers, 115 of qualified data and 4 of the core reset), each of them covered by one of
these schemes (run ``signoff_first``).

Each direction of the crossing is bounded to one core period (1,111 ps, without clock latency)
so that the data settles before its request is seen, and hold is left to the handshake. Keep
the same bound on these paths in the chip's constraints. The ring ports
themselves are timed only against ``ring_clk``, with 4 ns budgets, so the previous and next
ring nodes must run on the same ``ring_clk``.

Test mode and scan chains
-------------------------

Every flop is a scan flop, 10,177 in all, except ten with an asynchronous clear, for which the
kit has no scan flop: the four reset-synchronizer flops and the six port registers behind
``feed_tready``, ``fill_tready``, ``out_tvalid``, ``rewind_valid``, ``snap_valid`` and
``ring_out_valid``. A stuck-at fault in the logic that feeds only those six is therefore not
observed through the chains. The flow swaps
the flops for scan flops after synthesis and stitches the chains after global placement
(``flow/scripts/scan_stitch.tcl``), so the synthesized netlist has no chains. The ``clk`` flops
are grouped by the branch of the clock tree that clocks them, which is the clock gate above
their clock pin or, for ungated flops, the clock port. Each group is ordered by location, each
next group is the one that starts nearest the end of the last, and the whole order is cut into
eight chains of equal count. The ``ring_clk`` flops have one branch and form one chain. The
chain lengths and ending flops can change with each layout run.

The clock tree gives each branch its own latency, so a shift path from one branch to another
would need hold buffers. Where a chain passes from one branch to the next, a lockup latch
(``DLLx1``, named ``scan_lockup_*``) is placed beside the launching flop. Its D pin takes the
launching flop's output and its Q pin drives the next flop's scan input. It is clocked from the
launching flop's branch and is open while that clock is low, so the shifted bit is held for half
a cycle after the launching edge. A lockup latch adds no shift cycle and does not invert.

.. list-table::
   :header-rows: 1
   :widths: 28 12 12 12 18 18

   * - Chain
     - Clock
     - Flops
     - Lockup latches
     - ``scan_out`` polarity
     - Shift test
   * - ``scan_in[0]`` to ``scan_out[0]``
     - ``clk``
     - 1,252
     - 11
     - as shifted in
     - passed
   * - ``scan_in[1]`` to ``scan_out[1]``
     - ``clk``
     - 1,252
     - 1
     - as shifted in
     - passed
   * - ``scan_in[2]`` to ``scan_out[2]``
     - ``clk``
     - 1,252
     - 0
     - as shifted in
     - passed
   * - ``scan_in[3]`` to ``scan_out[3]``
     - ``clk``
     - 1,252
     - 3
     - as shifted in
     - passed
   * - ``scan_in[4]`` to ``scan_out[4]``
     - ``clk``
     - 1,252
     - 12
     - as shifted in
     - passed
   * - ``scan_in[5]`` to ``scan_out[5]``
     - ``clk``
     - 1,252
     - 9
     - as shifted in
     - passed
   * - ``scan_in[6]`` to ``scan_out[6]``
     - ``clk``
     - 1,252
     - 4
     - as shifted in
     - passed
   * - ``scan_in[7]`` to ``scan_out[7]``
     - ``clk``
     - 1,252
     - 8
     - as shifted in
     - passed
   * - ``scan_ring_in`` to ``scan_ring_out``
     - ``ring_clk``
     - 161
     - 0
     - inverted
     - passed

The chain lengths and lockup latches are those of run ``release_1_3``, and its shift test on
the final database passed on every chain. In the global placement of run ``scan_branch_place``,
which stitched the chains of release 1.2's RTL in the same way, 49 of the 10,164 links between flops pass from one branch to
another, each through a lockup latch, and the links add up to 41,189 um. The global placement of run
``closure_regroup`` (release 1.1), which stitched the chains in strips of equal count from west to east, had 564 such
links without lockup latches and 44,171 um of links (*Scan chains by clock branch*). The shift
test is ``scripts/scan_shift_sim.py`` (``make scan-sim``), which writes the netlist of a
database, shifts a pattern through every chain and compares what comes out.

Your test pattern generator should read the chain order and polarity from the order file of the
layout that you receive, not from this table. ``make scan-order`` writes it for the placed
database into ``build/scan/order.txt``, and ``make views`` writes it for the final database
(``gap_recovery_scan_order.txt``). Each chain begins with a ``chain`` line (scan input, scan
output, flops, lockup latches and the polarity at ``scan_out``) and a ``scan_in`` line, lists
its cells from the scan input to the scan output, one a line, and ends with a ``scan_out`` line.
Instance names are given as the netlist spells them.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Column
     - Content
   * - Position
     - Shift position of a flop, from 1 at the scan input. Lockup latch lines have none.
   * - Kind
     - ``flop`` or ``lockup``
   * - Inversion
     - ``invert`` for a flop, which passes on its bit from QN, and ``keep`` for a lockup latch
   * - Instance
     - Instance name
   * - Held value
     - ``true`` or ``inverted``, the value that the cell holds against the bit shifted in at
       the scan input

The test pins work as follows.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Pin
     - Function
   * - ``scan_mode``
     - Test mode. High passes ``rst_n`` and ``ring_rst_n`` straight to the flops. Tie it low in
       functional use.
   * - ``scan_en``
     - Shift enable. High selects the scan input of every flop and holds every clock gate
       open through its test enable. Tie it low in functional use.
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - The eight chains on ``clk``
   * - ``scan_ring_in``, ``scan_ring_out``
     - The chain on ``ring_clk``

Shift runs both clocks at 100 MHz (mode ``shift``). Capture with ``scan_en`` low and
``scan_mode`` high is not timed as a mode of its own. The macros are not on any chain and have no
test port, so they need a memory test of your own or the functional path.

Power
-----

Power is measured by sign-off at TT on the ``test=workload`` run of the testbench (37.0 us at
line rate, 115.21 Gb/s), with the activity of a run without cell delays, so glitch power is left
out.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Group
     - Power (mW)
     - Note
   * - Clock network
     - 4.97
     -
   * - Registers
     - 4.19
     -
   * - Combinational logic
     - 2.30
     -
   * - Macros
     - 46.86
     - estimate
   * - Total
     - 58.33
     - estimate, 1.48 mW of it leakage
   * - Energy over the workload
     - 2,158 nJ
     - estimate

All figures are from ``release_1_3``. The macro figure is the sum of the macros' typical-only
Liberty views (30.4 mW) and the macro power that the statement of work assumes (2 mW for each
256x128 macro, 1.5 mW for the 256x64 macro and 1 mW for each other macro, 16.5 mW in all). It
is therefore an estimate, and so are the total and the IR drop that rests on it. No figure is
given at SS or FF.

Power grid and bumps
--------------------

The block's supply pins are its M7 straps, 0.544 um wide every 5.4 um per net, with VDD and
VSS 2.7 um apart, over the whole core. The chip must feed them from bumps as sign-off assumes:
a bump at a 50 um pitch per rail, landing on a 20 um square pad that meets every M7 strap of
its rail under its footprint. The bumps lie in rows 50 um apart, the first 33 um above the
die's lower edge. In each row VDD and VSS alternate 25 um apart, and the next row swaps them.
The offsets put the top row and a bump of each rail close to the heap regfiles on the north
edge, which draw the most current for their area. The pads at x = 231 um reach past the east
edge, and only the straps of the block under them are counted.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Row (y, um)
     - VDD bump centres (x, um)
     - VSS bump centres (x, um)
   * - 33
     - 31, 81, 131, 181, 231
     - 56, 106, 156, 206
   * - 83
     - 56, 106, 156, 206
     - 31, 81, 131, 181, 231
   * - 133
     - 31, 81, 131, 181, 231
     - 56, 106, 156, 206

``scripts/bump_sources.py`` writes the feed points of every pad (each M7 strap of the rail
under the pad, at 1 um steps) into ``signoff/gap_recovery.bumps.toml`` from the floorplan. If
the chip's bumps land elsewhere, run it with the chip's map, and run the drop analysis again.
The drop inside the block adds to the chip's own drop, so the chip's budget must leave the
block's share (see the open items for the figure of the last run).

Seven-metal platform
--------------------

The block is built on a seven-metal variant of the kit's ASAP7 platform. ``make platform``
runs ``scripts/make_platform.py``, which copies the installed platform under
``build/platform/asap7_m7`` and removes M8, M9 and the vias that land on them (V7, V8, V9 and
the pad layer above V9) from the technology LEF, the RC data and the router's layer set. It
changes nothing else, so the kit's DRC and LVS decks apply unchanged. The rules that make it are
in ``flow/platform.mk``. ``make test-platform`` checks the result and must fail on the kit's
nine-metal LEF.

You should read this block's views with the same seven-metal technology LEF and RC rules. The
chip's own grid has no layer above M7 to reach the block's supply straps from.

Views
-----

The hand-off views are built from the final database by ``make views`` into ``build/views/``
(in ``gds/``, ``lef/``, ``lib/``, ``verilog/``, ``spef/``, ``sdc/`` and ``scan/``), and ``make views-check``
reads every one of them back: the LEF and Liberty into OpenROAD and OpenSTA under a small top
that instantiates the block, and the netlist with each corner's SPEF and each mode's SDC into
OpenSTA with every loaded net annotated and no unmatched object. ``make signoff`` builds and
checks them, and ``make views-check-bad`` shows the read-back failing on a LEF without a pin and
a SPEF without a net. None of the views is committed. Each timing model was written in an
OpenROAD session of its own corner, from an SDC without driving cells on the clock, and the
boundary SDC needs no sign-off helper.

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - View
     - File
     - Note
   * - Layout
     - ``gap_recovery.gds``
     - The fakeram macros have no layout, so their cells are empty
   * - Abstract
     - ``gap_recovery.lef``
     - Outline, pins and obstructions on M1 to M7
   * - Timing model, ``func``
     - ``gap_recovery_func_SS.lib``, ``gap_recovery_func_TT.lib``,
       ``gap_recovery_func_FF.lib``
     - Estimates, because the macro timing is typical only
   * - Netlist
     - ``gap_recovery.v``
     - Without supply pins, for timing and simulation
   * - Netlist with supplies
     - ``gap_recovery_pg.v``
     - With ``VDD`` and ``VSS`` on every cell, for LVS and power
   * - Parasitics
     - ``gap_recovery_SS.spef``, ``gap_recovery_TT.spef``, ``gap_recovery_FF.spef``
     - Extracted with the seven-metal rules
   * - Constraints
     - ``gap_recovery_func.sdc``, ``gap_recovery_shift.sdc``
     - One for each mode, with the port budgets above
   * - Scan chain order
     - ``gap_recovery_scan_order.txt``
     - Every chain's cells in shift order, as described in "Test mode and scan chains"

Open items
----------

No sign-off item is open: ``signoff run`` passed on run ``release_1_3`` with an empty
``signoff/pending``, and the project's own checks passed on the same layout. Points for chip integration:

- Hold at FF is +4.3 ps inside the block (both modes), and setup at SS is +7.2 ps. The ports
  are not on those paths; the port registers are within 31.6 ps of their mean clock
  arrival at SS.
- IR drop at VDD is 1.97% against 2% in ``release_1_3`` (1.95% in ``release_1_2_clean``): the
  bump map above must be provided by the chip, and the chip's budget must leave that share to
  the block.
- The drain engine sustains 0.714 beats a cycle for 5-beat packets (65 to 80 bytes), below
  the 100 Gb/s rate for 65-byte frames. The benchmark frame sizes drain at one beat a cycle.
- ``feed_ingress`` and ``fill_ingress`` repeat about 70 lines that one shared module could
  hold. They stay as they are.
- The synthesized cell count (53,616 standard cells at commit ``b538c99``, flat, sign-off's
  ``synth_cells``; the flow's synthesis report counts the ten macros too, 53,626) is about 12%
  above the statement of work's estimate of 48,000 cells. No cell was added for size, and the plan gives
  the measured count by unit in its section "Sizes and margins".
- Every timing, power and IR figure that involves the macros rests on their typical-only views
  and is an estimate.
- DRC was judged on 77 of the 384 windows that the deck draws, and the markers of the rules that
  stock blocks also break were not judged (17 rules in ``release_1_3``). ASAP7 has no LVS deck, so LVS traced the metal to
  the cell pins and extracted no device.
