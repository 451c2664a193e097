ECO buffer repair on the routed database
========================================

The ECO stage of ``gap_recovery`` has a buffer repair for the routed database
(``flow/scripts/eco_repair.tcl``): it inserts slew, capacitance and hold buffers, legalises only
the new cells, routes the touched nets again and writes ``6_1_fill.odb`` once detailed routing
ends with no marker. Six trials of that repair had stopped with DRT-1231 (*Closure runs*, "ECO
trials on the routed database"). The work below was done on the routed database of release 1.1 (run
``closure_regroup``, 71,680 instances) with the installed OpenROAD (``26Q2``) on 4 threads. The
cause is found, and routing only the nets at risk again got past the point where every trial
stopped, but that ECO run stopped again with DRT-1231 in its third pass. The release run of 1.2
therefore routes the whole block again from its guides in the ECO (last section).

Cause
-----

The routed database alone reproduces the stop. With nothing changed but the fillers removed,
``detailed_route`` stopped three minutes into its first pass::

    [INFO DRT-0195] Start 0th optimization iteration.
        Completing 10% with 0 violations.
    [ERROR DRT-1231] Pin u_fill.g_entry\[0\].data\[98\]$_DFF_P_/SE does not have access point

One hold buffer in front of ``u_fill.decision_count[2]/SI`` (placed 1.35 um to its right, the
scan input moved to a new net, incremental global routing) stopped at the same pin at the same
point. The access point that the database keeps for that scan input was the same before and
after the move (``(495, 117)`` on M2, relative to the cell), the new net's M2 guide covered its
gcell, and the pin the router named was on a net the change had not touched.

In an incremental run the router keeps every routed net and takes each kept wire end that lies
on a pin of its net as a contact with that pin. It then requires one of the pin's access points
inside the worker (the DRT-1231 check in the worker's net set-up). Workers are whole gcells
(0.57 um), seven of them wide in the first passes. The scan flops' SI and SE pins are M2 bars
up to 1 um long, longer than a gcell, and their access points sit on the short M1 parts of
the pin. Where a kept wire
ends on such a bar and a gcell line runs between that end and every access point, a worker
whose border is on that line holds the end but no access point, and the router stops. The
stopping pin depended on the wires, not on the change:

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Pin
     - ``u_fill.g_entry[0].data[98]/SE`` (net ``net8827``)
     - ``u_fill.decision_count[2]/SI``
   * - M2 pin bar (x, um)
     - 179.545 to 180.563
     - 159.497 to 159.620
   * - Access point kept in the database
     - 180.549, 90.225 (gcell 316)
     - 159.525, 101.637 (gcell 279)
   * - Worker border across the bar
     - x = 179.550 (gcell 315, a seventh line)
     - x = 159.600 (gcell 280, a seventh line)
   * - Kept wire end on the bar
     - M2 at 179.550, 90.225, on the border
     - none past the border (its net's via on the bar is at 159.597)

The second pin is the one that stopped the trials on the release 1.0 database. Its bar crosses
a first-pass worker border in the same way, which fits those trials, where it stopped the
router whatever was unrouted around the flop. Whether a wire end on the bar or the new net's
pin location from global routing brought it into a worker without an access point was not
traced, because that database was not examined again.

A scan of the 1.1 database finds 1,054 routed nets with a wire end on a pin of their own net
where a gcell line lies between the end and every access point that the database keeps for the
pin. ``u_fill.g_entry[0].data[98]`` is among them. In an earlier listing, which only counted
the gcell lines of the first three passes (609 nets), the first fifteen were all SI pins of
scan flops.

Fix
---

After the repair and the incremental global routing, ``eco_repair.tcl`` unroutes every net
that the scan above finds, besides the nets of the new and changed cells. Those nets keep their
global route guides and are routed from them in the first pass, so that each of their pins is
reached again at an access point. Should the router still stop on DRT-1231, the nets of the
named pin's cell are unrouted and routing runs again (at most three attempts). The session
fails unless detailed routing ends with no marker, and then places the fillers, connects the
supplies, checks the placement and writes ``6_1_fill.odb`` and ``6_1_fill.sdc``. This fix is
the one that run ``eco_planted`` tried; the ECO now takes every wire off instead (last section).

The session reads the parasitics that ``eco.tcl`` extracted before the swaps and extracts
nothing itself, so the slack it reports after the repair rests on estimates for the nets it
routed again. The figures below come from a separate session that extracts the written
database (``flow/scripts/eco_check.tcl``).

``make eco-planted`` runs the ECO on a copy of the routed database in ``build/eco_planted``
with one constraint added (``tests/cases/eco_hold_miss.sdc``): 40 ps more hold uncertainty at
the clock pin of ``u_fill.decision_count[2]``, which makes the scan link into its SI pin miss
hold by 11.6 ps at FF. The target then checks the written database (hold at both corners on
extracted wires, and no marker in the router's report) and requires the same check to fail with
a hold miss on the database before the repair.

Runs
----

Two short reproductions (run ``eco_probe``) each loaded ``5_5_eco_apply.odb``, removed the
fillers and ran ``detailed_route``. Pin access took 9.5 minutes in each.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Reproduction
     - Result
   * - No change
     - DRT-1231 on ``u_fill.g_entry[0].data[98]/SE``, 20% into the first pass
   * - One ``BUFx2_ASAP7_75t_L`` in front of ``u_fill.decision_count[2]/SI``, its old and new
       net unrouted, incremental global routing
     - the same, at the same point; the SI pin's kept access point and its gcell (279, 178) were
       unchanged by the move and covered by the new net's M2 guide (gcells 279 to 281)

Run ``eco_planted`` is ``make eco-planted`` at ``ef87a88`` (``FLOW_CORES=4``). The Vt-swap ECO
swapped the launching leaf buffer (``clkbuf_leaf_150_clk_regs`` to LVT), which took the planted
miss from -11.6 to -10.1 ps, and stopped there. The buffer repair then ran:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - Before the repair
     - Attempt 1
   * - Slew and capacitance misses at the 10% margins
     - 3 slew
     - 0 (6 buffers on 3 nets)
   * - Hold at FF, 5 ps margin (session's own parasitics)
     - -10.1 ps, 16 endpoints under the margin
     - 17 hold buffers
   * - Cells added
     -
     - 23
   * - Nets routed again
     -
     - 42 touched, 1,054 with a stranded wire end
   * - Pin access
     -
     - 9.5 minutes
   * - Detailed routing
     -
     - 5,919 markers after the first pass (17.7 minutes), 894 after the second (17.0
       minutes); DRT-1231 on ``u_issuer.snap_queue[10][21]/SI`` halfway through the third

The first two passes ran past the point where both reproductions stopped. The third stopped on
a scan input whose net the scan had not flagged::

    [INFO DRT-0195] Start 2nd optimization iteration.
        Completing 50% with 725 violations.
    [ERROR DRT-1231] Pin u_issuer.snap_queue\[10\]\[21\]$_DFFE_PP_/SI does not have access point
    eco_repair: attempt 1 stopped on u_issuer.snap_queue\[10\]\[21\]$_DFFE_PP_/SI without an
    access point; the nets of its cell are unrouted and routing runs again

The second attempt repeats pin access and every pass (about 50 minutes), and was stopped in its
first pass to keep within the time given to this work. No database was written, so hold and
setup after the repair and the passing half of ``make eco-planted`` were not reached. The ECO
on the release 1.1 database itself (``eco_release_1_1``) was not run.

The check was run by hand on two databases, with the same settings as the target:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Database
     - Extracted hold / setup
     - Result
   * - ``eco_planted``, before the repair (``5_5_eco_apply.odb``)
     - -10.1 / +26.1 ps
     - ``FAIL hold misses by 10.1 ps`` (and no marker report)
   * - release 1.1 (``6_1_fill.odb`` of ``closure_regroup_eco``, its route's marker report)
     - +1.8 / +26.1 ps
     - ``PASS``, 0 markers

What failed or was not checked
------------------------------

- The third pass of ``eco_planted`` stopped on ``u_issuer.snap_queue[10][21]/SI``. Its wire
  was not traced. The first three passes on a routed block run in the router's incremental mode, and
  each pass shifts its workers, so a wire end that an earlier pass left on an SI bar can meet
  a worker border in a later one. The scan only looks at the
  wires in the database before routing.
- A likely way round, not tried: more access points per pin (``detailed_route
  -min_access_points``), so that every gcell of a long pin bar holds one and no worker border
  can cut a wire end off from all of them. The retry, which repeats pin access and every pass,
  costs about 50 minutes an attempt and should give way to it.
- The scan compares wire ends with the access points that the database keeps for each pin,
  not with every access point the router computes, and uses the pin's bounding box, so it
  unroutes more nets than strictly needed (965 with the exact pin shapes against 1,054).
- Rerouting about a thousand kept nets made 5,919 markers in the first pass, where the router
  otherwise meets only the touched nets. The routing time of a full ECO is therefore about
  that of the block's own detailed routing.
- The cause on the release 1.0 database was not traced (see the table above).
- Hold and setup after the repair, the written database and ``make final`` were not reached.

Release run: the block routed again from its guides
---------------------------------------------------

The retry above costs a whole pass set each time and may stop again, so the ECO of release 1.2
(``00f5f88``) takes every signal wire off after the repair and incremental global routing, and
routes the block again from its guides with the route stage's settings (``-droute_end_iter
64``). The guides of the untouched nets are those of the route stage, so the router meets the
same problem as there, plus the new cells. Kept wires no longer exist, so no kept wire end can
meet a worker border.

On the routed database of run ``release_1_2`` (15 threads):

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Step
     - Result
   * - Extracted, before the ECO
     - setup +21.0 ps, hold -3.35 ps (FF), no slew or capacitance miss
   * - Vt swaps of clock leaf buffers
     - 2, hold -3.35 to -1.13 ps
   * - Buffer repair at 5 ps
     - 90 endpoints under the margin, 88 hold buffers (95 cells added), 183 nets touched
   * - Nets routed again
     - 59,999
   * - Pin access
     - 2 min 34 s
   * - Detailed routing
     - 25,800 markers after the first pass, 0 after the ninth; 1,715 s in all
   * - After the ECO (final stage's extraction)
     - setup +12.0 ps, hold +0.74 ps on a macro data pin (flow's report, both corners)

The final stage's report read the worst hold, on data pin ``wd_in[11]`` of
``u_update.u_range_mem_0``, at +0.74 ps. That report reads one SPEF for both corners; sign-off,
one corner a session, read +4.3 ps on the same pin and +3.8 ps at worst at FF. The route from
scratch took setup from +21.0 to +12.0 ps. The ECO does not time the database again after
routing, so the final stage and sign-off are the first to see these figures.

``make eco-planted`` was started with this ECO on the routed database of release 1.1 (run
``eco_planted_full_1_1``, 3 threads, beside the release run's sign-off). The Vt swap took the
planted miss from -11.6 to -10.1 ps, the repair added 22 cells, 66,123 nets were taken off, and
detailed routing read 27,010 markers after its first pass and 4,599 after the second. The run
ended with its session before routing finished, so it has no result.

Planted hold miss on the release database
-----------------------------------------

Run ``eco_planted_full``: ``make eco-planted FLOW_CORES=4`` at ``386746a``, on a copy of the
build of run ``release_1_2_clean`` (its routed database ``5_route.odb``, the route stage's
output before any ECO), with the one planted hold miss of ``tests/cases/eco_hold_miss.sdc``. It
ran beside that run's sign-off, and ended ``eco-planted: PASS``.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Step
     - Result
   * - Extracted, before the ECO
     - setup +21.0 ps, hold -11.7 ps at FF on the planted link (from
       ``u_hold.context_sequence[1][13]``)
   * - Vt swap of a clock leaf buffer
     - 1 (``clkbuf_leaf_89_clk_regs``), hold -11.7 to -10.1 ps
   * - Buffer repair
     - 7 buffers on 4 nets for slew, 95 hold buffers (102 cells added), 196 nets touched
   * - Nets routed again
     - 59,993
   * - Detailed routing
     - 25,970 markers after the first pass, 0 after the ninth; 2,505 s on 4 threads
   * - ``eco_check`` on the repaired database (``6_1_fill.odb``)
     - worst hold +3.5 ps, worst setup +15.6 ps, 0 markers: ``eco_check: PASS``
   * - ``eco_check`` on the database before the repair (``5_5_eco_apply.odb``)
     - worst hold -10.1 ps: ``eco_check: FAIL hold misses by 10.1 ps``, as the target requires

The whole target took 47 minutes on 4 threads, 42 of them in detailed routing. The ECO of the
release run itself, on the same routed database without the planted miss, is the table above
as repeated in run ``release_1_2_clean``: 2 leaf swaps, 88 hold buffers, 0 markers after 9
passes in 1,037 s on 11 threads.
