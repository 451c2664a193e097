First placements
================

Both runs take the full design through synthesis, the floorplan of the plan, the power grid,
scan replacement and stitching, and global placement (``make place``), on 8 threads. The
figures come from the placement gate that ``make place`` runs in each mode.

Six heap flop levels
--------------------

The first placement (RTL ``4da7d69``, ``HEAP_FLOP_LEVELS`` = 6) missed by 42 ps, in the
heap's flop levels::

    worst slack max -42.4
    tns max -2585.4
    worst slack min -11.9
    Startpoint: u_heap.u_level_3.next_position[1]$_DFF_P_
    Endpoint: u_heap.u_level_4.node_deadline[71]$_DFFE_PP_

The D stage of the update pipeline was the other near path. The next run took two changes
from the reports: the heap was set to five flop levels (from the cell count, see
``synth_heap_levels.rst``), which removes the level with 32 nodes, and the D stage's eight range
compares were rewritten as tree compares of 4-bit groups.

Five heap flop levels
---------------------

With RTL ``cb1df26`` the placed design meets the period with 38 ps to spare::

    max_delay/setup group clk
    u_update.w_ranges[138]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1055.07 1017.07   38.00 (MET)
    tns max 0.0
    check_place: func mode passed
    check_place: shift mode, 59098 instances
    check_place: 8718 endpoints behind clock gates are left to sign-off in shift mode
    check_place: shift mode passed

.. list-table::
   :header-rows: 1

   * - Figure
     - Six levels
     - Five levels
   * - Synthesized cells
     - 64,145
     - 54,213
   * - Core (um)
     - 240.7 x 150.4
     - 233.1 x 145.5 (1.60:1)
   * - Placed utilization
     - 52.8%
     - 52.6%
   * - WNS / TNS (ps)
     - -42.4 / -2,585.4
     - +38.0 / 0.0
   * - SLVT instances
     -
     - 5.1%
   * - M6 / M7 strap share of tracks
     -
     - 15.7% / 26.4%

The scan chains are eight on ``clk`` of 1,250 or 1,251 flops and one on ``ring_clk`` of 161.
Every flop but the four reset-synchronizer flops is a scan flop.

Final RTL from a clean checkout
-------------------------------

The same flow, run by ``.ci/run`` from a fresh clone of ``28d586c`` (arrays in the heap
levels and the snapshot queue, the output's last flag reset), gave::

    54451 1.68E+04 cells
    u_update.s_gap_small[3]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1049.47  992.24   57.22 (MET)
    tns max 0.0
    check_floorplan: ok   core 233.2 x 145.5 um, 1.60:1 (about 1.6:1)
    check_floorplan: ok   placed utilization 52.7% (7937 um2 of cells, at most 70%)
    check_floorplan: ok   M7: 87 straps block 968 of 3644 tracks (26.6%, at most 30%)

2,430 of 59,425 placed instances (4.1%) are SLVT. The chains hold 1,248 or 1,249 flops on
``clk`` and 161 on ``ring_clk``, 10,148 scan flops in all.

What was not checked: timing in shift mode behind the 49 clock gates (OpenSTA passes no edge
through a gate whose test enable is held at 1, so the 8,718 endpoints behind them are left to
sign-off), hold, the clock tree, routing and IR drop. The picture ``place_first.png`` is of
the final run from a clean checkout (``place_ci``).
