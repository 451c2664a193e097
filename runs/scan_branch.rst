Scan chains by clock branch
===========================

Run ``scan_branch_place`` stitches the ``clk`` chains by clock branch, with a lockup latch on
each link from one branch to another, and takes the layout on through the clock tree to count
the hold buffers. It started from the synthesis and floorplan databases of run
``closure_regroup`` (RTL of ``8e1ae74``), the layout of release 1.1, and ran global placement,
the placement gate in both modes and the clock tree stage with the flow files of ``b11914b``, on
4 threads, with the hold margin of release 1.1 (15 ps). The figures before the change are from
``closure_regroup``, whose chains are in strips of equal count from west to east.

Stitching
---------

The ``clk`` flops sit under 50 branches: 49 clock gates and the clock port. The stitch groups
them by branch, orders each group in bands of 10 um, and chains the groups from the south-west
corner, each time taking the group that starts nearest the end of the last. The order is cut
into eight chains, and every link between branches gets a ``DLLx1`` latch clocked from the
launching branch. The ``ring_clk`` flops have one branch, so their chain has no lockup latch.

.. code-block:: text

   scan_stitch: 10011 flops on 50 clock branches
   scan_stitch: scan_in[0] -> scan_out[0], 1251 flops, 6 lockup latches, ends at u_fill.g_entry\[1\].data\[0\]$_DFF_P_
   scan_stitch: scan_in[5] -> scan_out[5], 1252 flops, 13 lockup latches, ends at u_heap.u_level_4.node_deadline\[4\]\[15\]$_DFFE_PP_
   scan_stitch: 162 flops on 1 clock branches
   scan_stitch: 49 lockup latches

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - ``closure_regroup``
     - ``scan_branch_place``
   * - Chain lengths, ``clk``
     - 1,251 to 1,252 flops
     - 1,251 to 1,252 flops
   * - Chain length, ``ring_clk``
     - 162 flops
     - 162 flops
   * - Links between flops on different branches
     - 564 of 10,164
     - 49 of 10,164
   * - Lockup latches
     - 0
     - 49
   * - Length of the scan links after global placement (Manhattan, cell centres)
     - 44,171 um
     - 41,189 um
   * - Setup slack at the placement gate, ``func`` at SS
     - +71.6 ps
     - +22.0 ps
   * - Hold buffers after the clock tree (``make hold-buffers`` on ``4_1_cts.odb``)
     - 8,559
     - 7,306
   * - Buffers on scan input paths after the clock tree, links within a branch
     - 3,849 on 9,600 links
     - 4,020 on 10,115 links
   * - Buffers on scan input paths after the clock tree, links between branches
     - 879 on 564 links
     - 8 on 49 links (through the latches)
   * - Worst hold and setup slack after the clock tree (flow)
     - +1.46 ps, +30.37 ps
     - +10.82 ps, +28.66 ps
   * - Clock skew of ``clk``, estimated at SS after the tree
     - not measured
     - 43.3 ps (latest sink ``scan_lockup_24/CLK``, 280.5 ps)

The lockup latches remove the hold buffers on links between branches, and the clock tree stage
inserted 1,253 fewer hold buffers. (The flow's log reads 6,195 and 4,940, because its count
restarts whenever the repair takes an insertion back; *Hold repair recovery*, first section.) Most buffers on scan paths stay, because they are on links
within one branch, where the 15 ps hold margin (``HOLD_SLACK_MARGIN``) is more than a short
link's delay less the skew between leaf nets of the same branch. The setup slack at the
placement gate is worse than before, on a functional path (``u_update.s_gap_small[3]``), and
the clock tree stage's repair brought it to +28.7 ps.

Global placement moved the lockup latches from their launching flops by 5.5 um on average and by
39.3 um at most (``scan_lockup_14``). A latch placed far from its launching flop can sit on
another leaf net of the launching branch.

Checks
------

The placement gate passed in both modes, with no unconstrained endpoint. ``make
check-floorplan``, ``make scan-sim`` (nine chains passed), ``make scan-order`` and the early
sign-off (``SIGNOFF PARTIAL``, with ``placement``, ``exceptions``, ``constrained`` and ``sdc``
passed) ran on the placed database. ``make layout-check-bad-lockup`` removes the first lockup
latch and joins its link, and the floorplan check fails on it::

    check_floorplan: FAIL 1 of 49 links between clock branches without a lockup latch u_update.packet_reserve\[0\]$_DFF_P_ -> u_fill.g_entry\[7\].data\[6\]$_DFF_P_

Unchecked
---------

Routing, sign-off timing and the ``structure``, ``equiv`` and ``rtl`` checks need a final
netlist, which this run does not have. The lockup latches are listed under ``[[allow]]`` as
latches. They only feed scan inputs, which ``scan_en`` held low (``[[inserted]]``) leaves
unused, so the equivalence checks are expected to need no other entry.
