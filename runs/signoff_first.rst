First sign-off run
==================

``make signoff`` on a clean clone, on 8 threads, with an empty ``HOME``: synthesis to GDS,
the project's own checks on the final layout, and ``signoff run`` in full with ``--record``.
The clone was taken at ``4bfac29``. Its tree stage was stopped twice, first for the macro
clock buffers (``e006b4c``) and then because repair at global routing stalled on the
unbuffered scan enable (``1056baf``, see below), and the clone was brought forward and run
again from the tree stage. Synthesis, floorplan and placement take no file that changed
between those commits. The own checks and sign-off ran on ``4e90fd9``, whose later changes
touch only the sign-off script and documents.

Scan enable at global routing
-----------------------------

Repair at global routing spent more than ten minutes on the last nets without finishing::

    59000 |     +0.0% |       0 |      11 |             7 |      1132

The largest net was ``scan_en`` with 10,197 pins. Case analysis holds it in the placement SDC,
so placement repair had left it alone, and the flow SDC frees it after the tree. The tree
stage now frees and repairs it before the tree is built, which took 384 buffers.

Flow
----

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - synthesis
     - 3 min 20 s
     - 54,451 cells
   * - global placement
     - 7 min 22 s
     - setup +18.0 ps (ideal clocks), 52.7% utilization
   * - clock tree and repair
     - 9 min 28 s
     - 1,411 hold endpoints, 3,267 hold buffers; setup +13.8 ps, hold -1.1 ps
   * - global routing and repair
     - 17 min 34 s
     - no overflow (21.5% of resources used); setup -48.9 ps repaired to +11.0 ps; 393 hold buffers
   * - detailed routing
     - 67 min 13 s
     - 24,888 markers after the first pass, 1 left after 64 iterations
   * - fill, reports and GDS
     - 9 min 8 s
     - 54.8% utilization without fill, 158,468 instances with fill

The last marker lies where the state macro stands flush on interval macro 0::

    violation type: Metal Spacing
        srcs: inst:u_update.u_range_mem_0.u_ram net:u_update.state_read\[0\]
        bbox = (33.8680, 86.1600) - (33.8920, 86.2080) on Layer M4

The state macro's ``rd_out[0]`` pin is 48 nm above its bottom edge, so a wire on the pin
is within the spacing of the macro below. The macro placement needs a gap.

Own checks
----------

All ten passed: the floorplan, scan, strap share (M6 15.7%, M7 26.6%), Vt mix (6.4% SLVT) and
utilization (54.8%) on the final database, the GDS layer check (no M8, M9, V7, V8 or V9
shape), the scan shift through all nine chains of the final netlist, the four-state reset
run, and each check's bad input. The clock script on the routed, extracted tree::

    clock_tree: clk at SS: 10001 sinks, earliest 128.2 ps (u_update.s_channel[6]$_DFF_P_/CLK), latest 203.9 ps (u_control.u_retries.count[31]$_SDFF_PN0_/CLK), mean 178.8 ps
    clock_tree: clk at TT: 10001 sinks, earliest 98.1 ps, latest 157.1 ps, mean 137.7 ps
    clock_tree: clk at FF: 10001 sinks, earliest 81.4 ps, latest 130.9 ps, mean 114.7 ps
    clock_tree: ring_clk at SS: 163 sinks, earliest 62.7 ps, latest 65.1 ps, mean 64.0 ps

Sign-off
--------

The first three lines below sum up the passing checks; the rest are the tool's own lines::

    PASS  lock, placement, size, grid, structure, design, crossings, equiv, parasitics, corners,
          lvs, coverage, power, constrained, exceptions, sdc, macros, bench, gatesim, drc, mutants,
          rtl (4,715 s), goals
    FAIL  electrical   11 of 13 items passed
            fail slew/func/SS: 2 pins over; worst place8717/A 0.3287 ns (at most 0.32), _53850_/A 0.3209 ns (at most 0.32)
    FAIL  slack        39 of 42 items passed
            fail setup/func/SS: -0.01027 ns (at least 0), u_feed.read_pointer[0]$_SDFFE_PN0P_/QN to u_merge.out_tdata[101]$_DFFE_PP_/D; 6 of 21437 endpoints miss, by 0.02845 ns in all
            fail hold/func/FF: -0.003116 ns (at least 0), fill_tdata[102] to u_fill.pin_data[102]$_DFF_P_/D; 10 of 21432 endpoints miss, by 0.01233 ns in all
    FAIL  clocks       14 of 16 items passed
            fail slew/func/TT: 144.44 ps (at most 60), u_feed.g_entry[7].data[72]$_DFF_P_/CLK; 429 of 10152 pins over
    FAIL  ir           0 of 2 items passed
            fail drop/VDD: 5.0061 % (at most 2), 35 mV at u_heap.u_level_mem_0.u_ram (156.244, 133.584)
            fail drop/VSS: 6.0494 % (at most 2), 42.3 mV at u_heap.u_level_mem_1.u_ram (174.604, 133.584)
    FAIL  routing      6 of 7 items passed
            fail rules/Metal_Spacing/M4: 1 in build/signoff/full/routing/violations.txt: inst:u_update.u_range_mem_0.u_ram and u_update.state_read[0] at 33.880 86.184 um
    figures: power_mw=58.426 setup_slack_ns=-0.01027 hold_slack_ns=-0.003116 cell_area_um2=8482.2 wire_length_um=5.0869e+05
    SIGNOFF FAIL gap_recovery (not signed off): 23 passed; failed: routing, ir, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

The whole sign-off run took 63 minutes beside the own checks, most of it in ``rtl``. The list
of open items was still empty in that checkout, so the verdict is FAIL. The ten failing items
are now in ``signoff/pending``, each with its figure and cause. ``signoff run`` was then run
again on the same synthesized netlist, database and GDS with that list in place (6 cores,
``--record``), and every figure came out the same::

    SIGNOFF OPEN gap_recovery (not signed off): 23 passed; open: routing, ir, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

Power on the workload is 58.4 mW at TT, with the macro power that the statement gives (an
estimate).

The IR drop figures model each bump as one feed point on one M7 strap. The clock slew misses
all lie under the feed FIFO entry gates and the hold buffer's store gate, whose branches end
in buffers that drive spread-out flops with no leaf buffer.
