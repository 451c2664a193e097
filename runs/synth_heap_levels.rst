Trial synthesis and the heap size
=================================

The first synthesis of the full RTL (commit ``4da7d69``) was run at the slow corner with
``HEAP_FLOP_LEVELS`` = 6, as planned, and again with 5, each with ``make synth`` settings
(ORFS Yosys, LVT and SLVT, no adder map, ``-noabc``, ``DFFHQx4`` excluded).

.. list-table::
   :header-rows: 1

   * - ``HEAP_FLOP_LEVELS``
     - Cells
     - Flops
     - Buffers and inverters
     - SLVT cells
     - Cell area (um\ :sup:`2`, macros included)
   * - 6
     - 64,145
     - 11,265
     - 11,077
     - 7,342
     - 17,904
   * - 5
     - 55,917
     - 10,171
     - about 9,300
     - 6,092
     - 16,963

The macros account for 9,751 um\ :sup:`2` of each area figure (Liberty areas), so the standard
cells come to 8,153 and 7,212 um\ :sup:`2`. The tool's own line for the five-level run::

    55917  1.7E+04 cells
    Chip area for module '\gap_recovery': 16963.014660

The sixth flop level costs 8,228 cells, with 1,094 more flops. Five levels come nearest the planned 48,000 cells, so the parameter is set to
5 and the heap holds 127 timers. Because a channel has at most one timer and a full heap delays
requests instead of escalating, the smaller heap delays requests only when more than 127
channels have a timer at once. Line throughput does not depend on the choice. The count is still
16% above the plan's estimate, and no cell was added to reach a size. The count was not broken
down by unit.

Not checked here: timing of either netlist (see the placement record).
