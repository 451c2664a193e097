Hold repair recovery
====================

Release 1.1 met hold with 9,065 hold buffers, 12.6% of the block's instances. This record
measures where they sit, why the flow placed them, and what release 1.2 changed at each cause.
Every count in this record is from ``make hold-buffers`` (``scripts/hold_buffers.py``), and the
correlation figures are from ``make hold-endpoints`` and ``scripts/hold_correlation.py``.

Hold buffers of release 1.1
---------------------------

The database is the final one of run ``closure_regroup_eco``, the layout that release 1.1
signed off (a clean ``make signoff`` of ``e641ef5`` gives the same figures). A hold buffer is a
cell whose name starts with ``hold``, the prefix that the flow's hold repair gives. Each one is
put in a class by the path that it sits on. The script walks back through the chain of hold
buffers, and through plain buffers and inverters, to the pin that launches the path, and
forward through the chain to the pins that it ends on:

- a scan link, when every end is a scan input (``SI``) and the launch is a register. The link
  is within one branch when both registers hang below the same clock gate (or both on the
  ungated clock), found by walking up each clock pin through the tree to its first clock gate,
- a scan link with functional loads, when the ends mix scan inputs and other pins,
- an input port, when the launch is a port,
- a functional path to a macro input, or to a register or output port, for the rest.

Power is each instance's total power in sign-off's power check of that run (TT, the workload's
activity). Area is the cell outline.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15

   * - Class
     - Buffers
     - Area (um\ :sup:`2`)
     - Power (mW)
   * - Scan link, same branch
     - 3,176
     - 231.5
     - 0.057
   * - Scan link, other branch
     - 823
     - 60.0
     - 0.021
   * - Scan link with functional loads
     - 493
     - 35.9
     - 0.018
   * - Input port
     - 1,317
     - 96.0
     - 0.243
   * - Functional, macro input
     - 1,231
     - 89.7
     - 0.029
   * - Functional, register or output port
     - 2,025
     - 147.6
     - 0.053
   * - Total
     - 9,065
     - 660.8 (7.4% of the cell area)
     - 0.421 (0.7% of 58.6 mW)

The flow's log gives 6,195 hold buffers at the clock tree and 506 at global routing, 6,701 in
all. The databases hold 8,559 after the tree (``4_1_cts.odb``) and 9,065 after global routing,
numbered without a gap (``hold9146`` to ``hold17704`` after the tree). No later stage adds or
removes one, so the 2,364 that the log misses were all placed at the tree. The repair's progress
table in that log falls twice, from 1,819 buffers to 10 at iteration 780 and from 537 to 12 at
iteration 1,170. ``RepairHold::repairEndHold`` in the installed OpenROAD sets its buffer count
to zero whenever it takes back an insertion that broke the setup margin, so the closing
``RSZ-0032`` line counts only what was inserted after the last such take-back
(1,819 + 537 + 6,195 + 8 between progress lines = 8,559). 5,838 of the 9,065 buffers are the
first of their chain, so a repaired path carries 1.55 buffers on average.

Flow and sign-off hold at FF
----------------------------

The ECO session times the extracted routed database with both corners loaded. On the final
database of ``closure_regroup_eco`` its hold slack at FF equals sign-off's on every endpoint to
0.01 ps (the worse of ``func`` and ``shift``, 21,482 endpoints), with one exception. Every input
port of ``clk`` reads 19.2 ps worse in the flow than in sign-off: 15 ps is the margin that the
flow's constraints gave those ports, and 4.2 ps comes from the port budget's reference pin,
which the flow picks over both corners and sign-off at FF alone. The extracted reading is
therefore not where the flow and sign-off part. They part between the estimate on which the
flow repairs hold (placement wires at the tree, global routes at global routing) and the routed,
extracted wires.

To measure that, global routing was run again on the database that global routing saved, and
the flow's hold slack at FF read on its estimate, endpoint by endpoint, against sign-off's on the
final layout. The population that matters is the set of endpoints that the repair left near its
margin, here those that the flow read under 18 ps:

.. list-table::
   :header-rows: 1
   :widths: 34 10 8 8 8 8 8

   * - Class (flow under 18 ps)
     - Endpoints
     - > 0 ps lower
     - > 2 ps
     - > 4 ps
     - > 6 ps
     - > 8 ps
   * - Scan link, same branch
     - 1,845
     - 1,422
     - 22
     - 0
     - 0
     - 0
   * - Scan link, other branch
     - 100
     - 27
     - 13
     - 5
     - 2
     - 2
   * - Functional, register
     - 184
     - 2
     - 1
     - 0
     - 0
     - 0
   * - Functional, macro input
     - 80
     - 35
     - 26
     - 10
     - 3
     - 1
   * - Input port (with the 15 ps margin)
     - 68
     - 9
     - 4
     - 3
     - 1
     - 0

Routing costs a scan link within one branch about 1.5 ps (at most 2.2 ps near the margin).
Links between branches move by up to 15 ps near the margin, as their clocks part at a clock
gate and the two branches are routed apart. Macro data pins lose up to 9 ps near the margin
(38 ps at worst over every macro pin); that cause was not traced. On input ports the flow's
reading with the 15 ps margin was at worst 7 ps too good, so the ports need about 11 ps of their
own beside the flow's margin. The blanket 15 ps margin of release 1.1 therefore paid, on the
9,600 same-branch scan links, for the spread of the other classes.

Changes
-------

Three changes act on the causes above, and a fourth lets the ECO add cells.

- Scan order by clock branch (*Scan chains by clock branch*). The ``clk`` chains are stitched
  by clock gate and then by location, cut into eight chains of equal length, with a ``DLLx1``
  lockup latch clocked from the launching branch on each of the 49 links between branches. A
  link through a lockup latch hands its bit over half a cycle later, so a capture branch that
  is late on the launch branch no longer needs hold buffers.
- Hold margins by path class (``constraints/flow.sdc``, ``flow/config.mk``). The flow repairs
  register inputs to 4 ps, input ports to 12 ps and macro data pins to 8 ps beyond the 10 ps
  hold uncertainty, from the table above. The ECO times the routed database without these
  margins, as sign-off does.
- The ECO's buffer repair is on, with a hold margin of 5 ps on extracted wires, and takes the
  last picoseconds that routing leaves (*ECO buffer repair on the routed database*).

Release run ``release_1_2``
---------------------------

One ``make signoff FLOW_CORES=11 SIGNOFF_JOBS=11`` on a clean clone of ``36c31ba`` with an empty
``HOME`` ran synthesis, placement, the clock tree, global routing and detailed routing. Its ECO
would have routed the touched nets and the nets at risk incrementally, which run
``eco_planted`` had seen stop with DRT-1231 in its third pass, so the run was stopped once the
routed database was written. The clone was brought forward to ``00f5f88``, whose ECO routes the
block again from its guides (*ECO buffer repair on the routed database*, last section), and
``make eco`` and ``make signoff`` ran from the routed database on 15 threads. Between the two
commits only the ECO's own script, a comment in ``flow/config.mk``, the planted ECO check and
documents differ, so every stage before the ECO ran on the files of ``00f5f88``. No single clean
``make signoff`` of ``00f5f88`` has been run.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Stage
     - ``release_1_2``
   * - Synthesis
     - 55,065 cells, 3 min 31 s
   * - Placement
     - 10,011 ``clk`` flops on 50 branches, 49 lockup latches, chains of 1,251 and 1,252
       flops; the placement gate passed in both modes with no unconstrained endpoint
   * - Clock tree and repair
     - 2,784 hold buffers; setup +28.7 ps, hold +0.26 ps (flow, after detailed placement)
   * - Global routing and repair
     - no overflow (M2 34.9%, M7 0.3%); 163 hold buffers more (2,947)
   * - Detailed routing
     - 25,852 markers after the first pass, 0 after the tenth; 39 min 42 s on 11 threads
   * - ECO
     - extracted setup +21.0 ps, hold -3.35 ps; two clock leaf swaps (-1.13 ps); 88 hold
       buffers at a 5 ps margin; the block routed again, 0 markers after 9 passes, 28 min 35 s
   * - Final stage
     - setup +12.0 ps, hold +0.74 ps (flow's report on extracted wires)

``signoff run`` in full, with the locked limits beside the clone, ended::

   PASS  slack        42 of 42 items passed, 252 s
   PASS  rtl          6 of 6 items passed, 3120 s
   figures: ... cell_area_um2=8527.8 wire_length_um=4.8772e+05 power_mw=58.424 period_ns=1.111 setup_slack_ns=0.012027 hold_slack_ns=0.003829 ...
   SIGNOFF PASS gap_recovery: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``signoff run --release`` then ran on the same build, after the recording run, and ended
``SIGNOFF PASS gap_recovery: 29 passed`` (``record`` among them).

The project's own checks all passed on the same layout (13 of 13: floorplan, scan and Vt mix,
their bad inputs, GDS layers, clock tree, scan shift through all nine chains, four-state
simulation, views and their read-back), and so did the hold buffer count and its bad input.

Against release 1.1, on the final databases and sign-off's figures:

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Item
     - ``closure_regroup_eco`` (1.1)
     - ``release_1_2``
   * - Hold buffers, scan link within one branch
     - 3,176
     - 60
   * - Hold buffers, scan link between branches
     - 823
     - 0 (49 lockup latches)
   * - Hold buffers, scan link with functional loads
     - 493
     - 2
   * - Hold buffers, input port
     - 1,317
     - 496
   * - Hold buffers, macro data pin
     - 1,231
     - 694
   * - Hold buffers, register or output port
     - 2,025
     - 1,783
   * - Hold buffers in all
     - 9,065 (660.8 um\ :sup:`2`)
     - 3,035 (221.3 um\ :sup:`2`)
   * - Instances without fill and decap
     - 71,680
     - 65,644
   * - Cell area
     - 8,962.4 um\ :sup:`2`
     - 8,527.8 um\ :sup:`2`
   * - Power at TT on the workload
     - 58.6 mW (hold buffers 0.421 mW)
     - 58.4 mW (hold buffers 0.123 mW)
   * - Hold at FF, both modes
     - +1.8 ps
     - +3.8 ps
   * - Hold at SS and TT
     - +29.8 ps, +16.5 ps
     - +18.0 ps, +11.5 ps
   * - Setup, ``func`` at SS
     - +26.1 ps
     - +12.0 ps
   * - Clock skew at SS, TT, FF
     - 64.6, 57.1, 53.3 ps
     - 44.5, 39.1, 37.9 ps
   * - Static IR drop, VDD / VSS
     - 1.99% / 1.35%
     - 1.95% / 1.35%
   * - Detailed routing
     - 0 markers after 7 passes, 51 min on 8 threads
     - 0 markers after 10 passes, 39 min 42 s on 11 threads; the ECO's 9 passes, 28 min 35 s
       on 15 threads

The hold buffers fell to a third, and the area that they free (439.5 um\ :sup:`2`) is 4.9% of
the cell area of release 1.1. Setup at SS fell from +26.1 to +12.0 ps. The ECO's session read
+21.0 ps after its repair, on the wires of the route stage, and the route from scratch took it
to +12.0 ps (worst endpoint ``u_hold.link_cell[1]``). Setup is still met, but the ECO's route
spends margin that a later change may need.

Clean release run ``release_1_2_clean``
---------------------------------------

One ``make signoff FLOW_CORES=11 SIGNOFF_JOBS=11`` on a clean clone of ``386746a`` (the release
commit, whose flow, constraint and sign-off files are those of ``00f5f88``), with an empty
``HOME``, an empty ``build/`` and the locked limits beside the clone, ran from 09:45 to 11:49 on
2026-12-22 (2 h 3 min) and ended with every step passed. For its last 23 minutes run
``eco_planted_full`` (4 threads) ran beside it.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Stage
     - ``release_1_2_clean``
   * - Synthesis to the clock tree
     - 2,784 hold buffers at the tree, 163 at global routing, as in ``release_1_2``
   * - Detailed routing
     - 25,852 markers after the first pass, 0 after the tenth; 17 min 25 s on 11 threads
   * - ECO
     - extracted setup +21.0 ps, hold -3.4 ps; two clock leaf swaps (-1.1 ps); 88 hold
       buffers; the block routed again, 25,800 markers after the first pass, 0 after the
       ninth, 1,037 s
   * - Own checks
     - 15 of 15 passed: floorplan, scan and Vt mix, their bad inputs, GDS layers, clock tree,
       scan shift through all nine chains, four-state simulation, views and their read-back,
       and the hold buffer count with its bad input (the run's closing line, ``17 passed, 0
       failed``, counts the two ``signoff run`` steps too)

``signoff run`` in full ended::

   PASS  slack        42 of 42 items passed, 126 s
   PASS  rtl          6 of 6 items passed, 1716 s
   figures: ... cell_area_um2=8527.8 wire_length_um=4.8772e+05 power_mw=58.424 period_ns=1.111 setup_slack_ns=0.012027 hold_slack_ns=0.003829 ...
   SIGNOFF PASS gap_recovery: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

and ``signoff run --release`` on the same build ended::

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS gap_recovery: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The ``runs/signoff.csv`` that it wrote is byte for byte the one of ``release_1_2``, the hold
buffer count gives the same 3,035 by class as the table above, and ``make layout-picture`` on
its final database gives the same picture. The flow repeats exactly at 11 threads, so every
figure of ``release_1_2`` above is also this run's, and the release's figures name this run.
Detailed routing took 17 min 25 s here against 39 min 42 s in ``release_1_2``, which shared the
machine with other runs.
