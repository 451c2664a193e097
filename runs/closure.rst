Closure runs
============

Two layout runs took the ten misses of run ``signoff_first`` apart, each from synthesis on a
clean clone, with an empty ``HOME``. Run ``closure_e1`` started at ``dea2458`` on 7 threads
and ran the flow's stages at low priority beside the other. Run ``closure_release`` started at
``3e7b6a4`` with plain ``make signoff`` (8 threads). Both carry the RTL of ``8e1ae74``: the
ingress read pointer in one copy per 32-bit lane, and the ring node's framing through its
reset. The changes against ``signoff_first``, each from a report of that run:

- Grid: M6 straps of 0.416 um in place of 0.288 um, and a macro grid of M5 straps every
  1.08 um across each macro's M4 supply pins (see *Grid and bump model*).
- Bumps: each bump lands on a pad that meets every M7 strap of its rail under it.
- Clock: after the tree, leaf nets whose clock pin edge is over 70 ps (estimated at SS) are
  split between the leaf buffer and a copy fed from the same net; the flow SDC limits clock
  paths to 70 ps.
- Margins: setup 30 ps at the tree and global routing, hold 15 ps (``closure_e1``) or 10 ps
  (``closure_release``), slew and capacitance 10%.
- Floorplan: the state macro stands both halos (3.98 um) above interval macro 0.
- ECO: a stage on the routed database (``flow/scripts/eco.tcl``, ``eco_apply.tcl``).

Flow
----

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Stage
     - ``closure_e1``
     - ``closure_release``
   * - Synthesis
     - 55,065 cells, 4 min 21 s
     - 55,065 cells, 4 min 26 s
   * - Placement
     - setup +18.0 ps class (ideal clocks), both gates pass
     - both gates pass, 0 untimed endpoints in ``shift``
   * - Clock tree and repair
     - 14 leaf nets split; 8,347 hold buffers; setup +31.7 ps, hold +12.3 ps
     - 14 leaf nets split; 4,554 hold buffers; setup +31.6 ps, hold +8.8 ps
   * - Global routing and repair
     - no overflow; setup +31.7 ps, hold +15.0 ps, 375 hold buffers
     - no overflow (M2 35.5%, M7 0.4%); setup +30.9 ps, hold +10.0 ps, 354 hold buffers;
       19 min 47 s
   * - Detailed routing
     - 26,298 markers after the first pass, 0 after the eighth; 92 min at low priority
     - 26,063 markers after the first pass, 0 after the sixth; 72 min 47 s
   * - Routed, extracted (ECO session, SS and FF together)
     - setup +22.9 ps, hold +6.0 ps
     - setup +27.0 ps, hold +0.02 ps

Detailed routing now ends in six to eight passes. In ``signoff_first`` the passes after the
fifth worked on fewer than ten markers, and the last one, at the state macro's pin flush on
interval macro 0, kept the router going for 64 passes (67 minutes); the gap between the
macros removed it.

ECO stage
---------

The first ECO inserted cells (two slew buffers for a 10% margin in ``closure_e1``), routed the
touched nets incrementally and wrote the database. Two faults showed:

- Incremental global routing on the routed database made guides for every net (65,753), so
  detailed routing started again over the whole block: 2.3 million markers after its first
  pass. Clearing the guides of untouched nets did not shorten the pass (stopped after
  12 minutes of the first pass).
- The database was written after ``extract_parasitics``, which drops the router's patches.
  Sign-off of ``closure_e1`` then found 25,920 minimum-area markers (22,351 on M2), 18,069
  V1 enclosure errors in the deck and 12 wires missing from the GDS.

The ECO now repairs setup by Vt swaps only, writes the swaps to a list, and a second session
applies them to the routed database as the router left it. Slew, capacitance and hold at the
Liberty limits are reported, but cells are no longer added on the routed database, so the
last hold misses must be met by the margins of the earlier stages. ``closure_release`` ran
the ECO twice: at ``3e7b6a4`` it wrote a database without patches, and its clone was brought
forward to ``a6411d5`` (ECO in two sessions, ring monitor) and then to ``6c835cd`` (bump map,
open items) before the ECO and sign-off ran again. Stages before the ECO take no file that
changed between those commits. On ``closure_release`` the ECO found nothing to swap.

Sign-off of ``closure_e1``
--------------------------

Sign-off ran on ``closure_e1`` with its first ECO database and was stopped before ``rtl`` and
the goals had ended. It showed what the closure changes gained and what the ECO broke:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Item
     - ``signoff_first``
     - ``closure_e1``
   * - Setup, ``func`` at SS
     - -10.3 ps
     - met
   * - Hold at FF, both modes
     - -3.1 ps
     - met
   * - Data slew at SS
     - 2 pins over 0.32 ns
     - met
   * - Clock pin slew at TT
     - 144.4 ps on 429 pins
     - 89.5 ps on 50 pins
   * - Static IR drop
     - VDD 5.0%, VSS 6.0%
     - VDD 1.71%, VSS 2.62% (16 um pads, rows at 25 um)
   * - Clock tree at SS (written SPEF)
     - 268.3 ps insertion, 76.4 ps skew
     - 257.9 ps insertion, 53.6 ps skew
   * - Routing
     - 1 marker
     - 25,920 minimum-area and 107 corner markers, from the ECO's write
   * - Netlist simulation
     - passed
     - failed: the ring monitor took the output register's power-up content for a word

The clock tree figures of ``signoff_first`` were first given as 203.9 ps and 75.8 ps, timed on
the extraction held in the session; timed on the written SPEF, as sign-off times, the same
database reads 268.3 ps and 76.4 ps at SS.

Not checked on ``closure_e1``: ``rtl``, ``goals`` and the record of figures, which were still
running when the run was stopped.

Sign-off of ``closure_release``
-------------------------------

``signoff run`` in full with ``--record`` on the final database of ``closure_release``
(commit ``6c835cd``), beside the project's own checks, which all passed: floorplan, straps
(M6 20.4%, M7 26.6%), SLVT (7.9%), utilization (54.9%), GDS layers, the clock tree at three
corners, scan shift through all nine chains, the four-state simulation, the hand-off views and
their read-back, and each check's bad input.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Item
     - ``signoff_first``
     - ``closure_release``
   * - Setup, ``func`` at SS
     - -10.3 ps on 6 endpoints
     - +27.0 ps
   * - Hold at FF, both modes
     - -3.1 ps on 10 endpoints
     - -2.4 ps on 3 endpoints
   * - Data slew at SS
     - 2 pins over 0.32 ns
     - met
   * - Clock pin slew at TT
     - 144.4 ps on 429 pins
     - 73.6 ps on 52 pins
   * - Static IR drop
     - VDD 5.0%, VSS 6.0%
     - VDD 1.64%, VSS 1.39%
   * - Clock tree at SS (written SPEF)
     - 268.3 ps insertion, 76.4 ps skew
     - 262.8 ps insertion, 61.3 ps skew
   * - Routing
     - 1 marker
     - none
   * - Detailed routing
     - 64 passes, 67 minutes
     - 6 passes, 73 minutes

The three hold endpoints are input pin registers of ``fill_tdata`` and ``feed_tdata``
(``fill_tdata[94]`` worst), as in ``signoff_first``. Their clock arrives about 27 ps after the
mean arrival that the port budget counts from. The flow's repair at the tree and global
routing read them with both corners in one session, where the reference latency mixes the
corners, and the ECO session read +0.02 ps; a session with the fast corner alone reads -4 ps,
as sign-off does within 2 ps. A hold margin of 15 ps met them in ``closure_e1``, and 10 ps did
not. The clock pins over 60 ps lie under the hold buffer's store gate (``store_data[22]``
worst) and the feed FIFO entry gates; the leaf split worked on estimated wires at SS and
routed wires read slower.

The verdict was ``SIGNOFF FAIL``: 24 checks passed, ``slack`` and ``clocks`` were open on the
rows above, and ``goals`` failed on the die area, 35,831 um\ :sup:`2` against the 35,700 of
the outline frozen at RTL freeze. The floorplan sized the die from the synthesized area at 50%
utilization (``CORE_UTILIZATION``), and the two RTL changes after freeze grew the synthesized
netlist from 54,451 to 55,065 cells, so the die grew from 237.6 x 150.1 um to 238.1 x 150.5 um.
That was not seen before the run. The next run must give the frozen die and core as fixed
figures; the item now stands in ``signoff/pending``. ``rtl`` took 73 minutes of the 86.

Release run ``release_1_0``
---------------------------

One ``make signoff FLOW_CORES=8 SIGNOFF_JOBS=8`` on a clean clone of ``44879ce``, with an empty
``HOME``, from synthesis to ``signoff run --record``; no file was brought forward between
stages. Against ``closure_release`` it carries three changes, each from a report of that run:
the frozen die and core as fixed figures (``DIE_AREA``, ``CORE_AREA``), an input delay of
-15 ps (``-min``) on the data and ready inputs in the flow SDC, so that the flow's hold repair
keeps a margin for the input pin registers whose clock arrives after the mean, and the spread
rule of the leaf split (nets of five sinks or more over 45 um split once, whatever their
estimate).

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Stage
     - ``release_1_0``
   * - Synthesis
     - 55,065 cells, 2 min 41 s
   * - Clock tree and repair
     - 90 clock nets split; 6,398 hold buffers; setup +29.6 ps, hold -0.5 ps; 9 min 35 s
   * - Global routing and repair
     - no overflow (M2 36.2%, M7 0.7%); setup +30.4 ps; 474 hold buffers; 14 min 1 s
   * - Detailed routing
     - 26,671 markers after the first pass, 0 after the sixth; 65 min 43 s
   * - ECO (extracted, SS and FF together)
     - setup +13.4 ps, hold -1.3 ps, no Vt swap; 106 slew misses reported, none repaired
   * - Own checks
     - floorplan (die 237.589 x 150.113 um, 35,665 um\ :sup:`2`), straps (M6 20.5%, M7 26.6%),
       SLVT 7.8%, utilization 55.7%, GDS layers, scan shift through all nine chains, the
       four-state simulation, the views and their read-back, and every bad input: passed.
       Clock tree at SS: **failed**, skew 104.4 ps (insertion 325.7 ps); the make target
       stopped there, and TT and FF were run after it on the same database (below)

``signoff run`` ended ``SIGNOFF FAIL``: 24 checks passed (``goals`` among them: the die is
35,665 um\ :sup:`2`), and three failed:

.. code-block:: text

   FAIL  electrical   7 of 13 items passed, 247 s
           fail slew/func/SS: 102 pins over; worst _67698_/A 0.38 ns (at most 0.32), _67699_/A1 0.3798 ns (at most 0.32)
   FAIL  slack        40 of 42 items passed, 249 s
           fail hold/func/FF: -0.001282 ns (at least 0), u_feed.g_entry[0].data[56]$_DFF_P_/QN to u_feed.g_entry[1].data[47]$_DFF_P_/SI; 1 of 21482 endpoints miss, by 0.001282 ns in all
   FAIL  clocks       14 of 16 items passed, 922 s
           fail slew/func/TT: 116.53 ps (at most 60), u_feed.g_entry[0].data[59]$_DFF_P_/CLK; 23 of 10177 pins over
   SIGNOFF FAIL gap_recovery (not signed off): 24 passed; failed: slack, clocks, electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

(``lock`` is not applicable in a clone outside the project's folder; each failure is the same
in ``shift``, and data slew fails at TT and FF too.)

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Item
     - ``closure_release``
     - ``release_1_0``
   * - Setup, ``func`` at SS
     - +27.0 ps
     - +13.4 ps
   * - Hold at FF, both modes
     - -2.4 ps on 3 input pin registers
     - -1.3 ps on 1 scan shift path; the input pin registers met
   * - Data slew at SS
     - met
     - **0.380 ns on 102 pins**
   * - Clock pin slew at TT
     - 73.6 ps on 52 pins
     - **116.5 ps on 23 pins**
   * - Clock tree at SS (written SPEF)
     - 262.8 ps insertion, 61.3 ps skew
     - 325.7 ps insertion, **104.4 ps skew**
   * - Die area
     - **35,831 um**\ :sup:`2`
     - 35,665 um\ :sup:`2`
   * - Static IR drop
     - VDD 1.64%, VSS 1.39%
     - passed (``ir``)
   * - Power, TT workload
     - 58.4 mW
     - 58.7 mW
   * - Detailed routing
     - 6 passes, 73 minutes
     - 6 passes, 66 minutes

Causes, read from the reports:

- Clock skew and clock pin slew. The spread rule split every clock net driven by a buffer, not
  only leaf nets: 36 of the 90 nets that it split drove buffers, trunks of up to 142 um among
  them, and copies were split again by the slew rule in later rounds. Under the feed FIFO's
  entry 0 gate the clock passes three split buffers in a row (``gap_leaf_split_89``, ``_88``,
  ``_84``), and that branch arrives from 274 to 326 ps at SS against a mean of 253 ps. The
  split now takes leaf nets only (``a1c209c``).
- Hold. The one miss is a shift path between two feed FIFO entries whose capture clock arrives
  40 ps after the launch clock, 43 ps of it through one split leaf buffer
  (``gap_leaf_split_79``). The flow's repair met it on estimated wires.
- Data slew. Pins on three nets of 59 to 99 sinks (``net8246``, ``net6508``, ``net6611``), each
  driven by one placement buffer: the BUFx10 of ``net8246`` puts out 104 ps, and the route on
  M2 and M3 (about 87 um of wire with 309 vias for 96 sinks) takes it to 0.40 ns at the far
  sinks. Global routing's estimate stayed under the limit with the 10% margin. The ECO stage
  now repairs slew, capacitance and hold on the extracted routed database (``6379c16``,
  ``68c385d``).

The flow's ECO session timed the same database with both corners loaded and read hold
-1.28 ps, as sign-off did at FF alone.

ECO trials on the routed database
---------------------------------

After ``release_1_0`` the ECO stage gained a repair session (``flow/scripts/eco_repair.tcl``):
on the extracted routed database it runs ``repair_design`` at the flow's 10% slew and
capacitance margins and ``repair_timing -hold`` at 5 ps, legalises only the new cells, unroutes
the touched nets and routes them again. It was tried three times, each on 4 to 7 threads:

.. list-table::
   :header-rows: 1
   :widths: 22 26 52

   * - Trial
     - Repair
     - Detailed routing
   * - ``release_1_0`` database, nets of new cells and of their row neighbours unrouted
       (147 nets)
     - 106 slew misses to 0 with 8 buffers on 7 nets; 12 hold buffers
     - stopped with DRT-1231 on ``u_fill.decision_count[2]/SI`` 40% into the first pass;
       after unrouting that flop's nets it ran again and stopped on
       ``u_issuer.new_gap[16]/SI``, 90% into the first pass (about 20 minutes an attempt)
   * - the same, with every net of every cell on a touched net unrouted (828 nets)
     - the same 20 cells
     - stopped with DRT-1231 on ``u_fill.decision_count[2]/SI`` again
   * - ``closure_leaf`` database (below), 1,174 nets
     - 43 slew misses to 17 with 40 cells
     - stopped with DRT-1231 on ``u_fill.g_entry[6].data[105]/SE``
   * - ``release_1_0`` database as in the first row, with the access points of every pin
       computed again (``pin_access``, 937 s on 3 threads) before detailed routing
     - the same 20 cells
     - stopped with DRT-1231 on ``u_fill.decision_count[2]/SI`` again, 40% into the first pass
   * - ``release_1_0`` database with only the scan input net of ``u_fill.decision_count[2]``
       unrouted, no repair
     - none
     - past 80% of the first pass without DRT-1231 (stopped there)
   * - ``release_1_0`` database, repair as in the first row, and the nets of every cell within
       2 um across and 1 um up or down of each new cell and of each of the 218 cells with a pin
       moved to another net unrouted (5,378 nets)
     - the same 20 cells
     - stopped with DRT-1231 on ``u_fill.decision_count[2]/SI`` again, 40% into the first pass

Each failing pin is a scan input or scan enable of a flop on a repaired net. The last two
trials narrow it down: routing that flop's scan input again ends past the failing point when
only its wire is gone, and stops on it when the repair has moved the pin to a new hold buffer's
net, however many wires around the flop are gone. Wires in the way of its access points are
therefore not the cause; what in the move to a new net leaves the pin without one is not found. The new cells of
the first trial, placed again in a session of their own, lie at least 5 um from
``u_fill.decision_count[2]``; the other flops were not looked at. The trials also showed that the session did not apply the flow's
dont-use list, so the repair used ``HB1xp67`` and ``HB4xp67`` cells that the flow bars; it now
applies it. The cause of DRT-1231 is not found. The repair is therefore off
(``GAP_ECO_REPAIR = 0``): the ECO stage reports the misses and passes the routed database on
unchanged, as in release 1.0.

Run ``closure_leaf``
--------------------

The clock tree, global routing and detailed routing of ``release_1_0`` again, with the split
after the tree on leaf nets only (``a1c209c``), from that run's placement (the stages before
the tree take no file that changed), on a clone of ``6379c16`` brought forward to ``3d65ed3``
before its ECO (only the ECO script changed), on 7 threads beside other runs. Its ECO repair was stopped
at DRT-1231 (above), so its final stage ran on the database of the Vt-swap ECO, which swapped
nothing. Sign-off ran ``clocks``, ``slack`` and ``electrical`` only, with the items of
``signoff/pending`` then open, and ``make check-clock-tree`` ran at three corners.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Item
     - ``release_1_0``
     - ``closure_leaf``
   * - Clock nets split after the tree
     - 90 (36 inside the tree)
     - 50 leaf nets
   * - Clock tree and repair
     - 6,398 hold buffers; setup +29.6 ps, hold -0.5 ps
     - 5,815 hold buffers; setup +31.0 ps, hold -6.8 ps
   * - Global routing
     - no overflow; 474 hold buffers
     - no overflow (M2 35.6%); 341 hold buffers; setup +30.9 ps
   * - Detailed routing
     - 26,671 markers after the first pass, 0 after the sixth
     - 25,896 markers after the first pass, 0 after the sixth
   * - Routed, extracted (ECO session)
     - setup +13.4 ps, hold -1.3 ps, 106 slew misses
     - setup +20.5 ps, hold -6.3 ps, 43 slew misses
   * - Clock tree at SS (``make check-clock-tree``)
     - 325.7 ps insertion, 104.4 ps skew
     - 289.3 ps insertion, **88.4 ps skew**
   * - Clock tree at TT
     - 255.0 ps insertion, 80.2 ps skew
     - 233.6 ps insertion, 77.5 ps skew
   * - Clock tree at FF
     - 216.8 ps insertion, 71.4 ps skew
     - 203.8 ps insertion, 72.4 ps skew
   * - Data slew at SS (sign-off)
     - 0.380 ns on 102 pins
     - 0.333 ns on 13 pins (34 pins at FF, 0.341 ns)
   * - Hold at FF (sign-off)
     - -1.3 ps on 1 endpoint
     - -6.3 ps on 4 endpoints (-13.1 ps in all)
   * - Clock pin slew at TT (sign-off)
     - 116.5 ps on 23 pins
     - 91.4 ps on 12 pins, under the feed FIFO's entry 0 gate

The leaf-only split took the clock skew at SS from 104.4 to 88.4 ps, still over 80 ps and
above the 61.3 ps of ``closure_release``, which split on the estimate alone (14 nets). The
latest sink is ``u_heap.memory0_held[9]`` at SS and ``u_feed.g_entry[6].data[52]`` at TT and
FF; whether they hang on split leaves was not traced. The worst hold path,
``u_hold.g_buffer[0].g_beat[1].beat_word[127]`` to ``u_feed.g_entry[5].data[60]/SI``, is a
scan shift path again. Against ``closure_release`` (73.6 ps on 52 pins), both runs with the spread rule
had fewer clock pins over 60 ps (23 and 12) but a higher worst (116.5 and 91.4 ps), and both
lost skew and hold. The next attempt should build the tree to the clock transition limit in
the tree builder itself rather than split it afterwards.

Clock tree trials
-----------------

Three runs of the placement repair and clock tree stage (``make cts``, 4 threads each, side by
side) on the global placement of ``release_1_0``, from ``7a4165d`` with changes that were not
committed in this form: a 40-sink fanout cap in placement repair, each leaf buffer moved to the
middle of its sinks, and then: the split rules as in
``closure_leaf`` (trial a), no spread rule (trial b), and trial a with ``-balance_levels`` for
the tree builder (trial c). The clock tree check ran on each database at SS and TT on wires
estimated on M5 (no routing). On the database of ``closure_leaf`` the same check read 86.6 ps
of skew at SS against 88.4 ps routed, so the estimate after the tree tracks the routed skew at
SS within a few ps.

Reading the tree of ``closure_leaf`` first: the worst clock pin,
``u_feed.g_entry[0].data[59]`` (91.4 ps at TT), hung on a leaf net of twelve flops spread over
9 x 4 um whose buffer stood 50 um away, at a tap of the entry gate's H-tree. The tree builder's
log shows why: ``Total number of sinks after clustering`` is missing for every net of fewer than
200 sinks, such as the 133 flops of each feed FIFO entry gate, so their taps take sinks by
nearness alone. The skew came from the branches: the latest sinks, the statistics counters, sat
behind three of the tree builder's delay buffers (``delaybuf_13``, ``_12``, ``_11``) and a
gated tree of two levels, and the earliest, the update engine's data gate, had its gate one
buffer below the root.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - After the tree (estimated)
     - Trial a
     - Trial b
     - Trial c
   * - Leaf buffers moved (more than 5 um)
     - 222 (median 11.3 um, at most 76.1 um)
     - 222
     - 222
   * - Leaf nets split
     - 46 (spread rule)
     - 0
     - 46
   * - Clock skew at SS / TT
     - 84.4 / 61.5 ps
     - 84.4 / 61.5 ps
     - 84.4 / 61.5 ps
   * - Worst setup / hold after repair
     - +30.2 / -1.1 ps
     - +30.3 / +5.3 ps
     - +30.2 / -1.1 ps

``-balance_levels`` changed nothing, and neither the move nor the splits changed the skew: the
earliest sink (``u_update.s_ranges[94]``, 212.3 ps) and the latest (``u_control.u_out_packets``,
296.7 ps) stayed. Moving the buffers left 22 leaf nets whose own sinks spread over 60 um or more
(half perimeter, buffer included; 46 over 45 um), up to 109 um under the hold buffer's store
gate and 90 um under the feed FIFO's entry gates: the taps had taken sinks far from each other,
not only far from the tap.

Two steps went into the flow from this (``e68dd7b``, ``3126499``), both tried first on the
database of trial b:

- Regrouping (``flow/scripts/cts_regroup.tcl``): the sinks of sibling leaf nets are grouped
  again by location into as many groups as there are buffers, at most one sink above an even
  share each, and each buffer moves to the middle of its group. Leaf nets over 60 um fell from
  22 to 6 and over 45 um from 46 to 14 (156 groups, 2,471 sinks moved to another leaf, 3 s).
- Clock gate balancing (``flow/scripts/cts_balance.tcl``): a ``BUFx2_ASAP7_75t_L`` in front of
  each clock gate whose earliest sink comes more than 55 ps before the latest sink, while its own
  latest sink stays a buffer's delay (18 to 23 ps here) before it. Three rounds put 18 buffers
  before 16 gates (the eight feed and four fill FIFO entry gates among them) and took the
  estimated skew at SS from 88.7 to 53.3 ps in the flow's own reading; the clock tree check read
  51.2 ps at SS and 40.4 ps at TT, earliest 245.5 ps.

A fourth trial with the committed steps was stopped once run ``closure_regroup`` (below) had
reached the same point: from the same placement its tree stage printed the same figures, round
for round.

Run ``closure_regroup``
-----------------------

One ``make signoff FLOW_CORES=8 SIGNOFF_JOBS=8`` from a clean clone of ``e68dd7b`` with an empty
``HOME``, started from nothing (synthesis onward). During global placement the clone was brought
forward to ``3126499`` (the balance cell kept in a global, after the tree trial had stopped on
it); no stage before the tree reads that file. Its ECO stage ran the Vt-swap ECO of that commit,
which swapped nothing, and ``signoff run`` then read the items of ``signoff/pending`` as open.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Item
     - ``release_1_0``
     - ``closure_regroup``
   * - Placement repair
     - no buffer
     - 315 buffers on 211 nets over the 40-sink cap
   * - After the tree
     - 90 nets split; 6,398 hold buffers
     - 986 leaf buffers regrouped, 14 leaf nets split, 18 delay buffers before 16 clock gates;
       6,195 hold buffers; setup +30.4 ps, hold +1.5 ps (15 ps margin)
   * - Clock tree check after the tree (estimated)
     - not run
     - skew 50.7 ps at SS, 39.7 ps at TT
   * - Global routing
     - no overflow; 474 hold buffers
     - no overflow (M2 35.8%); 506 hold buffers; setup +30.3 ps
   * - Detailed routing
     - 26,671 markers after the first pass, 0 after the sixth (66 min)
     - 26,959 markers after the first pass, 0 after the seventh (51 min)
   * - Routed, extracted (ECO session)
     - setup +13.4 ps, hold -1.3 ps, 106 slew misses
     - setup +26.1 ps, hold -0.9 ps, no slew or capacitance miss
   * - Clock tree at SS / TT / FF (``make check-clock-tree``)
     - 325.7 / 255.0 / 216.8 ps insertion; 104.4 / 80.2 / 71.4 ps skew
     - 304.8 / 244.1 / 210.8 ps insertion; **64.6 / 57.1 / 53.3 ps skew**
   * - Data slew (sign-off)
     - 0.380 ns at SS on 102 pins
     - met at every corner, both modes
   * - Clock pin slew at TT (sign-off)
     - 116.5 ps on 23 pins
     - met
   * - Hold at FF (sign-off)
     - -1.3 ps on 1 endpoint
     - -0.889 ps on 1 endpoint, both modes

The one hold miss is the path of ``release_1_0`` again, from ``u_feed.g_entry[0].data[56]`` to
the scan input of ``u_feed.g_entry[1].data[47]``: its launch clock arrives at 173.3 ps and its
capture clock at 224.3 ps at FF, the entry 1 gate's branch coming later than entry 0's, and
three hold buffers already stand on it. The flow's extracted reading in the ECO session gave the
same -0.9 ps as sign-off.

Run ``closure_regroup_eco``
---------------------------

The ECO, final stage, own checks, hand-off views and ``signoff run`` on the routed database of
``closure_regroup``: a clone of ``ff65335`` (the ECO's hold swaps) took that run's results up to
``5_route`` and ran ``make signoff FLOW_CORES=8 SIGNOFF_JOBS=8`` with an empty ``HOME``. Its
``signoff run`` started before the clone was brought forward to ``eb7a7db`` (the emptied list
of open items), so it read the old rows, and every row read "nothing fails under the pending
row"; it was stopped, and ``signoff run`` ran again in full on the same build with the list
empty.

The ECO session, on the extracted routed database:

.. code-block:: text

   eco: routed database, extracted
   worst slack max 26.12
   worst slack min -0.89
   eco: clkbuf_4_10_0_u_feed.g_entry[0].entry_clock to LVT (hold path from u_feed.g_entry[0].data[56]$_DFF_P_/QN): hold -0.9 to 0.2 ps, setup 26.1 ps
   eco: clkbuf_4_11_0_u_hold.g_buffer[0].g_beat[1].beat_clock to LVT (hold path from u_hold.g_buffer[0].g_beat[1].beat_word[127]$_DFF_P_/QN): hold 0.2 to 0.3 ps, setup 26.1 ps
   eco: clkbuf_4_10_0_u_feed.g_entry[2].entry_clock to LVT (hold path from u_feed.g_entry[2].data[56]$_DFF_P_/QN): hold 0.3 to 1.8 ps, setup 26.1 ps
   eco: worst hold 1.8 ps starts at u_feed.g_entry[0].data[56]$_DFF_P_/QN, whose clock comes from clkbuf_4_10_0_u_feed.g_entry[0].entry_clock (BUFx12_ASAP7_75t_L); no swap
   eco: 3 clock leaf buffers swapped to LVT for hold

The swaps moved neither the earliest nor the latest clock pin: the clock tree check read the
same insertion delay and skew as before them at all three corners.

``signoff run`` in full on that build (started 22:38, 59 minutes, most of it the ``rtl``
check), with ``signoff/pending`` empty:

.. code-block:: text

   PASS  electrical   13 of 13 items passed
   PASS  slack        42 of 42 items passed
   PASS  clocks       16 of 16 items passed
   figures: bench_feed_gbps=115.21 bench_idle_latency_cycles=6 synth_cells=55055 die_area_um2=35665 core_area_um2=33941 cell_area_um2=8962.4 wire_length_um=5.0903e+05 power_mw=58.571 period_ns=1.111 setup_slack_ns=0.026124 hold_slack_ns=0.001783 timed_endpoints=43546 exceptions=16 excepted_endpoints=4504 max_delays_ns=1.111
   SIGNOFF PASS gap_recovery: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Figures of that run against ``release_1_0``:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - ``release_1_0``
     - ``closure_regroup_eco``
   * - Setup, ``func`` at SS
     - +13.4 ps
     - +26.1 ps
   * - Hold at FF, both modes
     - -1.3 ps on 1 endpoint
     - +1.8 ps
   * - Clock pin slew at TT (sign-off)
     - 116.5 ps on 23 pins over 60 ps
     - 47.6 ps worst
   * - Clock skew, sign-off's reading
     - not recorded
     - 63.0 ps; port registers within 16.0 ps of their mean
   * - Data slew
     - 0.380 ns at SS on 102 pins
     - met
   * - Static IR drop, VDD / VSS
     - 1.96% / 1.35%
     - 1.99% / 1.35%
   * - Power at TT on the workload
     - 58.7 mW
     - 58.6 mW
   * - Cell area; utilization after routing
     - 8,790.2 um\ :sup:`2`; 55.7%
     - 8,962.4 um\ :sup:`2`; 56.2%
   * - Instances without fill and decap; SLVT share
     - 69,223; 7.8%
     - 71,680; 7.4%

``lock`` is not applicable in a clone that has no locked limits beside it; in the project's
checkout ``signoff run --only lock`` passes. ``make signoff`` has not been run once, from
nothing, on the flow files of ``eb7a7db``: the layout signed off comes from two clones as
above, and each stage ran on files of that content.
