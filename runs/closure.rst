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
