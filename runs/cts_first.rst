First clock trees
=================

Both runs start from the placement of ``place_ci`` (RTL ``28d586c``, frozen RTL ``5e4c822``) and
build the tree with the project's hooks: the macro clock pins are taken off before
``clock_tree_synthesis`` and hung on the register tree after it, and the SDC is read again with
the scan enable free before timing repair.

Stock tree with LVT buffers (``cts_first``)
-------------------------------------------

The tree builder put the 49 clock gates into a macro tree of their own and clustered them in
fours over up to 176 um::

    [INFO CTS-0011]  Clock net "clk" for macros has 49 sinks.
    [INFO CTS-0011]  Clock net "clk_regs" for registers has 2901 sinks.
    [INFO CTS-0029]  Macro  sinks will be clustered in groups of up to 4 and with maximum cluster diameter of 176.0 um.

The latency balancer then delayed some clock gates of one kind and not others. The eight feed
FIFO entries, which have equal subtrees, got their gate's clock at 151 ps or at 210 ps, and the
flops' clock arrival at SS ran from 306 to 399 ps (93 ps of skew and 49 ps over the insertion
cap). Hold repair after the tree met 8,201 failing endpoints, mostly scan shift paths between
flops under different gates::

    [INFO RSZ-0046] Found 8201 endpoints with hold violations.
         9740 |       0 |   12246 |            0 |    +4.9% | -39.111 | -1717.545 | u_feed.g_entry[2].data[27]$_DFF_P_/SI

The run was stopped there, with 12,246 hold buffers added and hold still 39 ps short.

Tree settings compared after the tree
-------------------------------------

Each setting was built from the same placement in a session of its own and measured with the
clock script's method at SS (placement parasitics, clock wires on M5), over 10,001 register and
macro clock pins of ``clk``.

.. list-table::
   :header-rows: 1

   * - Setting
     - Earliest (ps)
     - Latest (ps)
     - Skew (ps)
   * - LVT buffers (stock, as in ``cts_first``)
     - 305.8
     - 399.1
     - 93.3
   * - and ``-balance_levels``
     - 305.8
     - 399.1
     - 93.3
   * - SLVT buffers
     - 254.5
     - 348.6
     - 94.1
   * - SLVT, gate clusters of 1 within 10 um
     - crashed in ``writeClockNetsToDb``
     -
     -
   * - SLVT, gate clusters of 2 within 30 um
     - 160.0 (heap regfiles)
     - 347.0
     - 187.0
   * - SLVT, gate clusters within 30 um, 3 a cluster
     - 257.4
     - 344.1
     - 86.7
   * - SLVT, gate clusters within 50 um, 4 a cluster
     - 265.6
     - 343.2
     - 77.6
   * - as above, register clusters of 15 within 30 um
     - 237.2
     - 343.2
     - 106.0

The flow now uses SLVT ``BUFx12`` and gate clusters within 50 um (``CTS_ARGS``). The regfile
macros were first hung under a buffer that also fed clock gates, 160 ps early; the hook now
takes only buffers that drive flops alone.

These sessions loaded the slow and the fast corner together, and the arrivals they give are
about 50 ps later than those of one corner alone. The clock script loads one corner a session,
as sign-off does, and its figures are the ones that count.

Scan stitched by clock branch (``cts_stitch``)
----------------------------------------------

The chains now visit the flops of one clock net together within each 10 um band, the macro
clock pins were joined straight to the net that feeds the nearest leaf buffer, and the hold
margin was cut from 15 to 5 ps. Placement met the period with 18 ps to spare. After the tree::

    worst slack max -35.46
    worst slack min -67.75
    [INFO RSZ-0046] Found 1357 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 3724 hold buffers.
    worst slack max 12.08
    worst slack min -0.49

Hold repair took 3,724 buffers in place of more than 12,000. The clock script at SS
(placement parasitics) gave 333.9 ps of insertion and 136.3 ps of skew::

    clock_tree: branch u_issuer.u_snap_clock_gate.u_icg    420 sinks  228.1 to  231.0 ps, mean  229.3
    clock_tree: branch u_update.u_d_gate.u_icg             537 sinks  197.6 to  235.1 ps, mean  230.4
    clock_tree: branch clk                                2913 sinks  227.6 to  333.9 ps, mean  248.0
    clock_tree: branch u_control.u_requests.u_clock_gate.u_icg  32 sinks  270.4 to  271.8 ps, mean  271.1

The latest flops sat under the net that the regfile macros' clock pins had joined, 44 um away,
and that wire slowed every leaf buffer on the net. The run was stopped before global routing,
and the macro pins went back to buffers of their own, fed from that net.
