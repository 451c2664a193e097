Shift-mode placement gate
=========================

The placement gate reads the placed database in each mode and fails on every unconstrained
endpoint. In ``shift`` mode it used to set apart the endpoints behind the 49 clock gates and
pass them, because OpenSTA timed none of them. Run ``shift_gate`` finds the cause, times those
endpoints and removes the exception. It ran on the global placement of ``signoff_first`` (clone
at ``4bfac29``, 59,321 instances), with the installed OpenROAD (``26Q2``).

Cause
-----

The ASAP7 clock gate (``ICGx*``) has three CLK to GCLK arcs in its Liberty view: an
unconditional arc with both edges, and two arcs of the ``combinational_fall`` type with only a
falling edge, one when ``(ENA) + (!ENA * SE)`` holds and one when ``(!ENA * !SE)`` holds.
OpenSTA turns off an unconditional arc as soon as the condition of another arc between the same
pins evaluates to 1. It evaluates the condition as a function, so ``ENA + !ENA * SE`` is 1 once
``SE`` is 1, whatever ``ENA`` is. The test enable is held at 1 in ``shift`` mode, so the
unconditional arc is turned off, rising edge included, and only the falling arc is left. The
clock still reaches GCLK, but only with its falling edge, and the rising-edge registers behind
the gate are never clocked. The tool's own report of the edges at one gate
(``u_control.u_duplicates.u_clock_gate.u_icg``) in ``shift`` mode::

    CLK -> GCLK combinational
      Disabled by constant
      ^ -> ^ 177.55:225.87:40.00:47.33
      v -> v 312.62:403.87:175.41:211.39
    CLK -> GCLK combinational
      Disabled by constant
      Condition: !ENA*!SE
      v -> v 271.01:343.56:153.70:182.34
    CLK -> GCLK combinational
      Condition: ENA+(!ENA*SE)
      v -> v 312.62:403.87:175.41:211.39

In ``func`` mode the first arc is enabled. Note that the scan enable plays no part of its own:
with ``func.sdc`` and ``set_case_analysis 1`` on that one gate's ``ENA``, the first arc is
turned off in the same way, and its 32 registers become unconstrained endpoints. The
``check_setup -unconstrained_endpoints`` report in ``shift`` mode began::

    Warning: There are 8704 unconstrained endpoints.
      scan_out[0]
      scan_out[1]

A register behind the gate showed only its reset bound (``report_checks -to`` on
``u_control.u_duplicates.count[9]$_SDFF_PN0_/D``), with no clock group.

Fix
---

The gate now reads the libraries itself. Before it reads a sequential library, it writes a copy
under the flow's objects folder in which the ``when`` and ``sdf_cond`` lines of the clock gates'
``(ENA) + (!ENA * SE)`` timing arcs are left out (30 lines in each of the four libraries). That
falling arc then stands beside the unconditional arc, with the same delays, and the
unconditional arc keeps its rising edge. The SDC and its case analysis are read unchanged, so
each mode means what it did. The arc with ``(!ENA * !SE)`` keeps its condition and is still
turned off in ``shift`` mode. The same edges after the change::

    CLK -> GCLK combinational
      ^ -> ^ 177.55:225.87:40.00:47.33
      v -> v 312.62:403.87:175.41:211.39
    CLK -> GCLK combinational
      Disabled by constant
      Condition: !ENA*!SE
      v -> v 271.01:343.56:153.70:182.34
    CLK -> GCLK combinational
      v -> v 312.62:403.87:175.41:211.39

The register behind the gate is now timed in ``shift`` mode::

    max_delay/setup group clk
    u_control.u_duplicates.count[9]$_SDFF_PN0_/D (SDFHx1_ASAP7_75t_L) 9938.90  291.94 9646.96 (MET)
    min_delay/hold group clk
    u_control.u_duplicates.count[9]$_SDFF_PN0_/D (SDFHx1_ASAP7_75t_L)   12.72   59.77   47.05 (MET)

The exception for endpoints behind clock gates is gone. Every unconstrained endpoint fails the
gate in either mode, the first 20 by name, and the gate reports how many of them are on
instance pins. The gate also fails when a sequential library has no such condition to drop.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure (``shift`` mode)
     - Before
     - After
   * - Unconstrained endpoints
     - 8,704 (passed as behind clock gates)
     - 0
   * - of them register ``SI`` pins
     - 7,080
     - 0
   * - of them register ``D`` pins
     - 709
     - 0
   * - of them macro input pins
     - 907
     - 0
   * - of them output ports (``scan_out``)
     - 8
     - 0
   * - Worst hold slack, ideal clocks
     - -17.4 ps
     - -21.0 ps
   * - Gate time, both modes
     - about 3 minutes
     - 86 s

The ``func`` mode figures did not change (worst setup slack +18.0 ps, TNS 0.0). The worse hold
slack in ``shift`` mode comes from the scan paths now timed behind the gates; before the clock
tree it is not a criterion of the gate, and hold is repaired after the tree.

Bad input
---------

``make check-place-bad`` runs the gate on ``shift.sdc`` with the ring clock created on no port
(the case ``shift_ring_clock_removed.sed``). The gate fails, and the target passes only when
unconstrained endpoints on instance pins are among the failures::

    check_place: FAIL There are 163 unclocked register/latch pins.
    check_place: 358 unconstrained endpoints in shift_ring_clock_removed mode, 324 on instance pins
    check_place: FAIL input ring_clk has neither an input delay nor a bound
    check_place: 360 problems
    check-place-bad: the unclocked ring was caught

Unchecked
---------

The copy of the libraries is used by the gate alone, and the later stages of the flow read the
libraries unchanged. Any ``shift`` mode report that another OpenSTA session makes with the
unchanged libraries still leaves the endpoints behind the gates untimed.
