Runs
====

One row for each run that reached a stage. Slack is setup slack in ``func`` mode at the slow
corner (SS, 0.63 V, 100 C) with scan flops, clock gates, 5% OCV, 10% on the typical-only macros
and 33 ps of uncertainty; before the clock tree the clocks are ideal. Up to global routing the
figures are the flow's own, on estimated parasitics, and the hold figure is the flow's worst
hold slack over the slow and fast corners. Every figure rests on the macros' typical-only
views, so each is an estimate. The RTL was frozen at ``5e4c822``; two changes with a reason
from a report or a test followed (``675cde8``, ``8e1ae74``), and the closure runs carry the RTL
of ``8e1ae74``. The defect mends of release 1.3 (``a1fe3d1`` to ``b538c99``, each with the bench
check that fails without it) give the RTL of ``b538c99``.

.. list-table::
   :header-rows: 1
   :widths: 16 12 12 9 9 8 8 8 18

   * - Run
     - RTL
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Area
   * - ``synth_heap6``
     - ``4da7d69``
     - synthesis
     -
     -
     -
     -
     -
     - 64,145 cells, 17,904 um\ :sup:`2` with macros
   * - ``synth_heap5``
     - ``4da7d69``, 5 levels
     - synthesis
     -
     -
     -
     -
     -
     - 55,917 cells, 16,963 um\ :sup:`2` with macros
   * - ``place_first``
     - ``4da7d69``
     - global placement
     - -42.4
     - -2,585.4
     - not run
     - not run
     - not run
     - 53% utilization
   * - ``place_heap5``
     - ``cb1df26``
     - global placement
     - +38.0
     - 0.0
     - not run
     - not run
     - not run
     - 54,213 cells, 52.6% utilization

   * - ``place_ci``
     - ``28d586c``
     - global placement
     - +57.2
     - 0.0
     - not run
     - not run
     - not run
     - 54,451 cells, 52.7% utilization

   * - ``cts_first``
     - ``28d586c``
     - clock tree, stopped in hold repair
     - +15.9
     - 0.0
     - -39.1 after 12,246 buffers
     - not run
     - not run
     - +4.9% cell area in hold buffers
   * - ``cts_stitch``
     - ``4bfac29``
     - clock tree, stopped before global routing
     - +12.1
     - 0.0
     - -0.5 after 3,724 buffers
     - not run
     - not run
     - clock skew 136.3 ps at SS
   * - ``signoff_first``
     - ``1056baf``
     - GDS and full sign-off (extracted, one corner a session)
     - -10.3
     - -28.5
     - -3.1 at FF
     - 0 at global routing
     - 1 router marker; deck clean in 77 of 384 windows
     - 59,596 cells, 54.8% utilization
   * - ``shift_gate``
     - ``4bfac29``
     - global placement, placement gate in both modes
     - +18.0
     - 0.0
     - not run
     - not run
     - not run
     - 0 of 8,704 ``shift`` endpoints left untimed (``shift_gate.rst``)

   * - ``ir_grid``
     - ``8e1ae74``
     - grid rebuilt on the routed database of ``signoff_first`` and of ``closure_e1``, drop
       estimated
     -
     -
     -
     -
     -
     - VDD 1.64%, VSS 1.40% estimated with the chosen bump map (``ir_grid.rst``)
   * - ``closure_e1``
     - ``8e1ae74``
     - GDS and sign-off, stopped before ``rtl`` ended
     - met
     - 0.0
     - met at FF
     - 0 at global routing
     - 25,920 markers from the first ECO's write
     - clock pin slew 89.5 ps on 50 pins; VSS drop 2.62%
   * - ``closure_release``
     - ``8e1ae74``
     - GDS and full sign-off (``6c835cd``)
     - +27.0
     - 0.0
     - -2.4 at FF on 3 endpoints
     - 0 at global routing
     - 0 router markers; deck clean in 77 of 384 windows
     - 67,160 cells, 54.9% utilization; clock pin slew 73.6 ps on 52 pins; die 35,831 um\ :sup:`2` over the frozen 35,700
   * - ``release_1_0``
     - ``8e1ae74``
     - GDS and full sign-off (``44879ce``, one clean ``make signoff``)
     - +13.4
     - 0.0
     - -1.3 at FF on 1 endpoint
     - 0 at global routing
     - 0 router markers; deck clean in 77 of 384 windows
     - 69,223 instances, 55.7% utilization; die 35,665 um\ :sup:`2`; clock skew 104.4 ps at SS;
       clock pin slew 116.5 ps on 23 pins; data slew 0.380 ns on 102 pins
   * - ``closure_leaf``
     - ``8e1ae74``
     - clock tree to GDS from the placement of ``release_1_0`` (``6379c16``, ECO at
       ``3d65ed3``), sign-off of ``clocks``, ``slack`` and ``electrical``
     - +20.5
     - 0.0
     - -6.3 at FF on 4 endpoints
     - 0 at global routing
     - 0 router markers
     - clock skew 88.4 ps at SS; clock pin slew 91.4 ps on 12 pins; data slew 0.333 ns on
       13 pins; ECO repair stopped at DRT-1231

   * - ``tree_trials``
     - ``8e1ae74``
     - placement repair and clock tree from the global placement of ``release_1_0`` (three
       trials, ``7a4165d`` with the fanout cap and a leaf move, not committed)
     - +30.2
     - 0.0
     - -1.1 to +5.3 after repair (flow)
     -
     -
     - estimated clock skew 84.4 ps at SS in each; regrouping and gate balancing tried on the
       database of trial b: 53.3 ps
   * - ``closure_regroup``
     - ``8e1ae74``
     - GDS and full sign-off (``e68dd7b``, one clean ``make signoff``, brought forward to
       ``3126499`` during global placement)
     - +26.1
     - 0.0
     - -0.889 at FF on 1 endpoint
     - 0 at global routing
     - 0 router markers; deck clean in 77 of 384 windows
     - clock skew 64.6 ps at SS; data slew and clock pin slew met
   * - ``closure_regroup_eco``
     - ``8e1ae74``
     - ECO to full sign-off on the routed database of ``closure_regroup`` (``ff65335``,
       sign-off at ``eb7a7db``): ``SIGNOFF PASS``
     - +26.1
     - 0.0
     - +1.8 at FF
     - 0 at global routing
     - 0 router markers; deck clean in 77 of 384 windows
     - 71,680 instances, 56.2% utilization; clock skew 64.6 ps at SS; clock pin slew 47.6 ps;
       IR drop 1.99% / 1.35%
   * - ``scan_branch_place``
     - ``8e1ae74``
     - global placement and clock tree from the floorplan of ``closure_regroup``, chains
       stitched by clock branch (``b11914b``)
     - +28.7
     - 0.0
     - +10.8 after repair (flow); 7,306 hold buffers
     - not run
     - not run
     - 49 lockup latches; 49 links between branches against 564
   * - ``eco_probe``
     - ``8e1ae74``
     - detailed routing on the routed database of ``closure_regroup`` after the swaps, unchanged
       and with one hold buffer (two sessions, not committed)
     - +26.1
     - 0.0
     - +1.8 at FF
     -
     - DRT-1231 on ``u_fill.g_entry[0].data[98]/SE`` in the first pass of both
     - one buffer in the second
   * - ``eco_planted``
     - ``8e1ae74``
     - ``make eco-planted`` on the routed database of ``closure_regroup`` with one planted hold
       miss (``ef87a88``); stopped in detailed routing
     - +26.1
     - 0.0
     - -10.1 at FF after the swap, planted
     -
     - 5,919 router markers after the first pass, 894 after the second; DRT-1231 in the third
     - 23 cells added (6 slew, 17 hold buffers); 1,096 nets routed again
   * - ``release_1_2``
     - ``8e1ae74``
     - GDS and full sign-off (a clean clone of ``36c31ba`` to routing, brought forward to
       ``00f5f88`` for the ECO and after): ``SIGNOFF PASS``
     - +12.0
     - 0.0
     - +3.8 at FF
     - 0 at global routing
     - 0 router markers; deck clean in 77 of 384 windows
     - 65,644 instances, 3,035 hold buffers, 54.9% utilization; clock skew 44.5 ps at SS; IR
       drop 1.95% / 1.35%
   * - ``eco_planted_full_1_1``
     - ``8e1ae74``
     - ``make eco-planted`` at ``00f5f88`` on the routed database of ``closure_regroup`` (the
       block routed again after the repair); ended with its session in detailed routing
     - +26.1
     - 0.0
     - -10.1 at FF after the swap, planted
     -
     - 27,010 router markers after the first pass, 4,599 after the second
     - 22 cells added; 66,123 nets routed again
   * - ``release_1_2_clean``
     - ``8e1ae74``
     - GDS and full sign-off, one clean ``make signoff`` of ``386746a`` (11 threads, 2 h 3 min):
       ``SIGNOFF PASS``, and ``--release`` passes
     - +12.0
     - 0.0
     - +3.8 at FF
     - 0 at global routing
     - 0 router markers after 10 passes (17 min 25 s), the ECO's after 9 (17 min 17 s); deck
       clean in 77 of 384 windows
     - 65,644 instances, 3,035 hold buffers, 54.9% utilization; clock skew 44.5 ps at SS; IR
       drop 1.95% / 1.35%; every figure equal to ``release_1_2``
   * - ``eco_planted_full``
     - ``8e1ae74``
     - ``make eco-planted`` at ``386746a`` on the routed database of ``release_1_2_clean`` with
       one planted hold miss: ``eco-planted: PASS``
     - +15.6 after the ECO
     - 0.0
     - -10.1 at FF after the swap, planted; +3.5 after the ECO
     -
     - 0 router markers after 9 passes (2,505 s on 4 threads)
     - 102 cells added (95 hold buffers); 59,993 nets routed again
   * - ``fix_dev_1``
     - ``191005c``, uncovered count in flops
     - ``make signoff`` of ``49d13c4`` on 8 threads, stopped in the clock tree stage
     - -11.8 at the placement gate
     - -11.8
     -
     -
     -
     - 58,224 cells, 17,302 um\ :sup:`2` with macros; floorplan check failed, 51.6% starting
       utilization
   * - ``release_1_3``
     - ``b538c99``
     - GDS and full sign-off, one clean ``make signoff`` of ``77e3ad8`` (12 threads, 2 h 24 min):
       ``SIGNOFF PASS``, and ``--release`` passes
     - +7.2
     - 0.0
     - +4.3 at FF
     - 0 at global routing
     - 0 router markers after 9 passes (19 min 24 s), the ECO's after 6 (1,349 s); deck clean
       in 77 of 384 windows
     - 53,626 cells synthesized (53,616 without the macros); 65,133 instances, 3,823 hold
       buffers, 54.9% utilization; clock skew 58.7 ps at SS; IR drop 1.97% / 1.35%

Records: ``synth_heap_levels.rst`` (the synthesis rows), ``place_first.rst`` (the placement
rows), ``cts_first.rst`` (the clock tree rows), ``signoff_first.rst`` (the first sign-off run),
``ir_grid.rst`` (the grid and bump map), ``closure.rst`` (the closure runs, the release
runs, the clock tree trials and the ECO trials), ``scan_branch.rst`` (run
``scan_branch_place``), ``eco_repair.rst`` (the ECO repair rows), ``hold_recovery.rst``
(the hold buffers of release 1.1 and the runs of release 1.2) and ``defect_mends.rst`` (the
runs of release 1.3).
