Grid and bump model: run ``ir_grid``
====================================

Run ``signoff_first`` missed the 2% static drop on both rails (VDD 5.0%, VSS 6.0%), worst at
the heap regfiles on the north edge, with a mean drop of 1.7%. Each bump was fed at one point
on one M7 strap, and each regfile's 6 mW passed through one or two M5 straps.

The grid was changed on the routed database of that run, without placing or routing again,
and judged with the flow's own analysis (``flow/scripts/ir_estimate.tcl``). It reads the
power of every instance from that run's workload (``power/instances.tsv`` of sign-off, 41.9 mW
from the views) and adds the statement's macro power (16.5 mW for the ten macros), so that it
analyses the same 58.4 mW as sign-off. With ``IR_PDN`` it rips up the grid and builds it again
from ``flow/scripts/pdn.tcl``. The script was run with OpenROAD 26Q2, one thread, one rail a
session where the table says so.

On sign-off's own database and bumps, the estimate reads about twice sign-off's drop (VDD
9.65% against 5.01%, VSS 10.02% against 6.0%), from the same power and the same feed points.
The cause of that difference was not found, so the estimate serves to rank grids only.

.. list-table::
   :header-rows: 1
   :widths: 40 30 15 15

   * - Grid
     - Feed points
     - VDD
     - VSS
   * - ``signoff_first``: M5 0.12 um, M6 0.288 um, M7 0.544 um, all every 5.4 um
     - one point a bump
     - 9.65%
     - 10.02%
   * - the same grid
     - every M7 strap under a 16 um pad, at 1 um steps
     - 2.69%
     - 3.64%
   * - M6 0.416 um, and M5 straps every 1.08 um across each macro
     - every M7 strap under a 16 um pad
     - 2.06%
     - 2.00%

Most of the miss came from feeding the mesh at one point a bump: the spreading resistance
from a point is about five times that from a pad. The rest came from the regfiles, whose 8.5 mA
passed through about 30 M4 to M5 cuts. The new grid takes M6 from 15.7% to 20.4% of its tracks
(M7 stays at 26.6%), and the macro grid uses M5 only over the macros, where global routing of
run ``signoff_first`` had M5 at 9.6% of its capacity. Scaled by the estimate's factor of about
two, the new grid should read near 1.1% at sign-off; the closure run gives sign-off's figure.

Bump map
--------

Run ``closure_e1`` laid out the new grid from the floorplan. Sign-off read VDD 1.71% and VSS
2.62%, the worst at the top of the 10 um channel between the heap regfiles on the north edge
(``gap_macro_clkbuf_3`` at 168.3, 145.8 um), 20 to 30 um from the nearest VSS bumps of the
row at 125 um. Only 17 pins were over 14 mV. On that database and that run's power, the
estimate gave exactly sign-off's figures, so it was used to place the bump grid.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - First row (um)
     - Column shift (um)
     - Pad (um)
     - VDD
     - VSS
   * - 25
     - 0
     - 16
     - 1.71%
     - 2.62%
   * - 25
     - 3
     - 16
     - 1.91%
     - 2.27%
   * - 30
     - 0
     - 16
     - 1.62%
     - 2.49%
   * - 25
     - 0
     - 20
     - 1.66%
     - 2.15%
   * - 30
     - 3
     - 20
     - 1.79%
     - 2.02%
   * - 30
     - 6
     - 20
     - 1.64%
     - 1.57%
   * - 30
     - 9
     - 20
     - 2.10%
     - 1.58%
   * - 33
     - 3
     - 20
     - 1.79%
     - 1.91%
   * - 33
     - 6
     - 20
     - 1.64%
     - 1.40%

The last row is the map that the project now states (``scripts/bump_sources.py``): rows at 33,
83 and 133 um, VDD columns from 31 um, VSS from 56 um, 20 um pads. The offsets are a choice of
where the chip's bump grid lands on the block, and the integration notes give them as a
requirement. The channel between the regfiles stays the weakest spot: the M5 straps of the
core grid that reach its rows are few, and a stronger grid there needs a new layout run.

Not checked here: the grid's effect on routing and timing, which only a full run shows, and
current density, which sign-off does not judge.
