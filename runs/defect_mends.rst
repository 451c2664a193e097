Defect mends of release 1.3
===========================

Release 1.2 broke four rules of the specification on legal traffic. This record gives each
fault, its cause in the RTL and the mend, the bench checks that show it, the one mend that had
to be made twice for area, and the layout run that signed the mended block off.

Faults and mends
----------------

.. list-table::
   :header-rows: 1
   :widths: 18 41 41

   * - Fault
     - Cause in release 1.2
     - Mend
   * - A drain end waits for recovery packets of other channels queued behind its own last
       packet (*Gap-recovery block plan*, "Drain")
     - ``hold_buffer`` loaded the drain end's wait count with the whole recovery queue when the
       engine reached the tail. A fill of another channel queued after the engine's last packet
       waits behind the feed, so the channel kept its list, its next in-order packet was
       appended and the channel could escalate for cells.
     - The engine counts, when it queues a packet, the entries up to and including it (a fill
       queued in the same cycle goes ahead) and counts them down with each grant. The release
       end keeps the wait for the whole queue.
   * - Ready and valid outputs still high at the first ``clk`` edge after ``rst_n`` falls
       (*Gap-recovery block interface*, "Reset")
     - Every register took ``reset_sync``'s output as a synchronous reset, so the port registers
       kept their values until the first edge. A feed beat was taken there and lost, and an
       output beat left during the reset. The ring node's ``out_valid_q`` did the same on
       ``ring_clk``.
     - The six port registers behind ``feed_tready``, ``fill_tready``, ``out_tvalid``,
       ``rewind_valid``, ``snap_valid`` and ``ring_out_valid`` take the synchronizer's output as
       an asynchronous clear.
   * - A decided feed packet loses its priority, and a channel leaves out of order, behind a
       feed packet that does not go out (*Gap-recovery block plan*, "Output order")
     - ``output_merge`` chose its source from ``feed_valid``, which is high only while the head
       of the feed FIFO belongs to a decided straight-out packet. Behind a duplicate or a held
       packet it started the next recovery packet.
     - ``feed_ingress`` counts the decided straight-out packets that have not started, and the
       merge starts no recovery packet while one waits.
   * - A range opened before the new-gap request reads the state gets no request, and the last
       range is asked for twice (*Gap-recovery block plan*, "Requests and retries")
     - ``request_issuer`` keeps one new-gap bit a channel and the request asked for the last
       range when it read the state. Ranges opened while the bit was set merged into it, and a
       bit set again before the first request had read the state asked for the last range again.
     - The state word counts the channel's last ranges that no request has covered, and a
       new-gap request asks for the oldest of them and marks the channel again while any remain.

The reference model (``model/gap_model.py``) already waited only for the drain job's own
packets and put decided feed packets first. It now keeps the uncovered count too, with two
tests that fail on the earlier model. The Murphi message model has the same change as decision
11 (``model/murphi/results.rst``), with an invariant that fails after 606 states when the old
rule is replayed.

Bench checks
------------

Sign-off allows twelve bench runs, so each check is the second part of an existing run, after a
core reset: ``new_gaps`` in ``retries``, ``reset_edge`` in ``core_reset``, ``feed_priority`` in
``races`` and ``drain_end`` in ``hold`` (``tb/rule_tests.sv``). Run on the RTL of release 1.2
they fail, and on the mended RTL all twelve runs pass.

.. list-table::
   :header-rows: 1
   :widths: 16 44 16 24

   * - Check
     - Cases
     - Release 1.2
     - Mended RTL
   * - ``new_gaps``
     - two ranges with headers 4 to 16 cycles apart, three ranges on back-to-back headers,
       ``TOKEN_DEPTH`` 1 at ``TOKEN_INTERVAL`` 1,500, ``CONTROL`` bit 0 cleared for 300 cycles
     - 8 errors
     - pass
   * - ``reset_edge``
     - ``rst_n`` falling 100 to 940 ps after a ``clk`` edge (8 phases) and ``ring_rst_n`` at 8
       phases of ``ring_clk``, all outputs busy
     - 32 errors
     - pass
   * - ``feed_priority``
     - 12 priority cases (a duplicate or a held packet of 3 or 1 beats, 2 to 86 cycles into a
       drained packet) and 16 order cases
     - 72 errors
     - pass
   * - ``drain_end``
     - another channel's fill queued behind the last drained packet, held back by
       ``out_tready`` (3 cases) or by the feed (7 cases), packet 104 70 to 120 cycles later
     - 9 errors
     - pass

Lines from the runs on the RTL of release 1.2::

    new gaps with headers 4 cycles apart: channel 60 sent kind-1 requests [13, 13] at cycle 935 [13, 13] at cycle 939; every range opened needs exactly one, oldest first: [11, 11] [13, 13]
    reset edge, rst_n falling 100 ps after a clk edge: clk edge 1 with rst_n low has feed_tready 1, fill_tready 1, out_tvalid 1, rewind_valid 1, snap_valid 1; all must be low while rst_n is low
    feed priority 2 cycles into the drained packet, behind a duplicate of 3 beats: channel 180 packet 1, header taken at cycle 926, left at 1175 after drained packet 3 of channel 100 left at 1047
    drain end with out_tready low from the last grant, packet 104 70 cycles later: channel 40 escalated on its in-order packet 104 taken at cycle 1800, 71 cycles after its last drained packet 103 reached the output

What the checks leave out:

- ``drain_end`` sees a late drain end only through the escalation that it causes when cells
  are short. Its sweep with the output always ready reaches the fault only for feed pauses of
  12 to 15 cycles, which follows the present pipeline timing, and the run fails (rather than
  passing unseen) when no case of the sweep reaches it.
- ``feed_priority`` takes the first output beat for the grant, so a recovery packet that starts
  within 8 cycles of a feed header is not judged. Four of its 16 order cases cannot reach the
  fault, because the feed FIFO is full and the second packet is not decided yet. Only
  duplicates and held packets are tried as the packet that does not go out.
- ``reset_edge`` checks levels at the edges in zero-delay RTL simulation, not the asynchronous
  timing. No fill beat is in flight at the reset edge, and ``ring_out_data`` is not checked.
- ``new_gaps`` does not cover a range covered by a retry first, a split of an uncovered range 0
  or a re-arm clearing the count. The ``channel_update`` unit test (``tests/unit/run_unit.sh``,
  outside CI) checks the split and the retry.

Mutants and coverage
--------------------

``make signoff-function`` on the mended RTL and the new bench passed ``lock``, ``design``,
``bench``, ``coverage`` and ``mutants``. The bench caught 49 of the 50 mutants drawn. The one
survivor is ``feed_valid`` stuck at 0 in ``feed_valid || feed_waiting`` of ``output_merge``. At
a packet boundary a decided straight-out packet at the FIFO head has not popped its header, so
``feed_ingress`` still counts it and ``feed_waiting`` is high whenever ``feed_valid`` is. No
input tells the two apart, so no test can catch this mutant, and it stays listed as a survivor.

The uncovered count, first in flops
-----------------------------------

The first mend kept the uncovered count in flops beside the state macro, three bits a channel.
Run ``fix_dev_1`` (a ``make signoff`` of ``49d13c4`` on 8 threads, stopped in the clock tree
stage) synthesized 58,224 cells, 17,301.6 um\ :sup:`2` with the macros, and the floorplan check
failed on the frozen core::

    check_floorplan: FAIL core 33941 um2 for 7555 um2 of synthesized cells and 9948 um2 of macros at 50% (35007 um2)

The range count field used five of its eight codes, and ``unsynchronized`` is set only while no
range is open, so the four bits [63] and [57:55] hold every case of range count, uncovered
count and ``unsynchronized`` (*Gap-recovery block plan*, "Channel state"). A code with nothing
uncovered reads as before. The state-code version synthesized 53,626 cells, 16,802.8
um\ :sup:`2` with the macros, 4,598 cells and 768 flops fewer than the flop version. Its
placement gate ended at +25.4 ps on ``u_update.u_range_mem_0.u_ram/addr_in[1]``, where
``fix_dev_1`` had -11.8 ps on ``u_update.s_gap_small[3]``.

Scan
----

The kit has no scan flop with an asynchronous clear, so the six port registers stay off the
chains with the four reset synchronizer flops. The floorplan check names the ten and fails on
any other flop left out. Each port register's data input is therefore not observed by the scan
chains.

Release run release_1_3
-----------------------

One ``make signoff FLOW_CORES=12 SIGNOFF_JOBS=12`` of ``77e3ad8`` from a clean clone, with an
empty ``HOME`` and the locked limits beside it, ran the whole flow, the project's own checks, the
hand-off views and ``signoff run`` (2 h 24 min, 17 of 17 steps passed, the two sign-off runs
among them). ``signoff run`` ended ``SIGNOFF PASS`` with 28 checks passed, and ``signoff run
--release`` ended ``SIGNOFF PASS`` with 29, ``record`` among them.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Stage
     - Release 1.2 (``release_1_2_clean``)
     - Release 1.3 (``release_1_3``)
   * - Synthesis
     - 55,065 cells
     - 53,626 cells
   * - Placement gate, ``func`` at SS
     - passed
     - +25.4 ps, passed in both modes
   * - Clock tree stage, after repair
     - not recorded here
     - setup +28.5 ps, hold -3.7 ps (flow estimate)
   * - Global routing, after repair
     - 0 overflow
     - 0 overflow, setup +30.8 ps, hold +4.0 ps (flow estimate)
   * - Detailed routing
     - 0 markers after 10 passes, 17 min 25 s on 11 threads
     - 0 markers after 9 passes, 19 min 24 s on 12 threads (24,441 markers after the first)
   * - ECO
     - 2 leaf swaps, 88 hold buffers, 0 markers after 9 passes
     - no swap, 273 cells added, 538 nets touched and 59,144 routed again, 0 markers after 6
       passes in 1,349 s
   * - Sign-off, setup and hold
     - +12.0 ps at SS, +3.8 ps at FF
     - +7.2 ps at SS (``u_feed.pin_data[9]`` to the state macro's address), +4.3 ps at FF

The ECO found setup at +14.9 ps and hold at -11.0 ps at ``scan_in[7]`` on the extracted routed
database, repaired hold with buffers and routed the block again, after which sign-off read
+7.2 ps. The recovery and removal checks of the new asynchronous clears pass at every corner
(removal +29.1 ps at FF, on ``u_ring.ring_out_valid``). The hold buffers rose from 3,035 to 3,823
(``make hold-buffers`` on the final database):

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Class
     - ``release_1_2_clean``
     - ``release_1_3``
   * - Scan link within one branch
     - 60
     - 81
   * - Scan link between branches
     - 0 (49 lockup latches)
     - 0 (48 lockup latches)
   * - Scan link with functional loads
     - 2
     - 8
   * - Input port
     - 496
     - 618
   * - Macro data pin
     - 694
     - 1,014
   * - Register or output port
     - 1,783
     - 2,102
   * - In all
     - 3,035 (221.3 um\ :sup:`2`, 0.123 mW)
     - 3,823 (278.7 um\ :sup:`2`, 0.144 mW)

The clock tree of this run ends later on the fill FIFO's entry 3 branch (306.3 ps at SS) and its
skew at SS is 58.7 ps against 44.5 ps, which is where the extra functional buffers are most
likely to come from. Their cause was not traced path by path, and the count stays a weak point.
