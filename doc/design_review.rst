Design review
=============

The plan was reviewed before design work, with only the statement of work and the plan at
hand, by working concrete cases through it. A second reading of the plan against the
requirements added cases 14 to 19. Each row gives the failing case, its severity, the fix
now in the specification (or why there is none) and the test or run that covers it. Bench runs
are named by their plusargs (``test=gaps`` is the run ``+test=gaps``).

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Range [100,102] with 103 to 105 held: fill 102 closes the range, the expected value
       becomes the live edge, and feed 106 leaves ahead of the held 104 and 105. Fills for the
       next range put in front of undrained packets, and per-source arbitration letting a
       drained packet pass its own fill, lose order the same way.
     - high
     - A packet goes straight out at the live edge only with no held list. A drain-pending
       flag makes fills inside range 0 wait. The output grants whole packets from queues kept
       in decision order.
     - ``test=gaps`` (gap of three with in-order feed during the drain, two ranges with their
       fills); channel message model
   * - 2
     - A long fill or drain (94 beats for 1,500 bytes) holds the output while in-order feed
       arrives, and the feed beat FIFO overflows.
     - medium
     - The feed waits in its FIFO and is then held back. The interface states the stall that
       the arbiter must absorb, and the workload measures line rate on its in-order phase.
     - ``test=workload`` (both phases); ``test=backpressure``
   * - 3
     - Idle-output latency came to 8 to 10 cycles against 7: up to three cycles of slot wait,
       a separate decision stage and two wire stages.
     - high
     - Feed headers have first priority on the next read slot, D registers the decision and
       the output is granted in the output register's cycle.
     - ``test=latency`` at all four slot phases (``FIGURE idle_latency_cycles``); sign-off
       setup in run ``signoff_first``, whose worst path (-10.3 ps at SS, listed as a miss)
       runs from the feed FIFO's read pointer to the output register
   * - 4
     - A packet of several cells breaks the held list: only its first cells are known at W,
       and the next append cuts the packet.
     - high
     - Every list ends in a sentinel cell allocated at S, and each link entry is written once,
       when its next cell is known.
     - ``test=gaps`` (long and odd-length packets behind gaps); update pipeline model
   * - 5
     - The link macro would carry allocation, link write, tail write, drain read and free,
       1.6 accesses a cycle with 5-beat packets held and drained at once.
     - high
     - Free map in flops with a find-first allocator. The link macro carries one write and one
       read per cell, 0.8 a cycle at worst.
     - ``test=hold`` (5-beat packets held and drained at once with full-rate feed)
   * - 6
     - Whole-cell drain reads one cycle apart block the writer twice and a one-beat write skid
       overflows.
     - high
     - The writer has priority on every macro. The drain reads the used beats from free macros
       over at most two cycles into one of two four-beat buffers.
     - ``test=hold``
   * - 7
     - A fill cursor in the state word misplaces fills: ranges [10,12] and [14,15], fill 14 is
       placed after 12 and ahead of the held 13.
     - high
     - No fill cursor. A fill inside range 0 goes to the head, fills inside ranges 1 to 3 are
       dropped and counted, and requests ask for range 0 first.
     - ``test=gaps`` (out-of-order and partial fills); channel message model
   * - 8
     - A retry-exhaust escalation during a drain frees the head; the cell is reused by another
       channel and freed twice.
     - high
     - Only the drain engine releases a list. Escalation sets a flag, the writer abandons its
       packet, and a re-arm waits for the release.
     - ``test=retries`` (escalation during a drain and during a write); update pipeline model
   * - 9
     - With ``rewind_ready`` low for long, the heap either stops popping until the modulo
       compare wraps, or loses popped timers.
     - high
     - Due timers pop into a retry-due vector that the issuer serves later. The timeout stays
       below 2\ :sup:`18` ticks.
     - ``test=stall`` (longer than 2\ :sup:`19` ticks at prescaler 1)
   * - 10
     - After a ring reset the core still holds its acknowledge and the first access completes
       at once with stale data. During a core reset the ring node waits with no answer.
     - high
     - Four-phase handshake, the ring half waits for acknowledge low after its reset, and a
       synchronized core-ready flag makes the node answer NOT_READY.
     - ``test=ring_reset``, ``test=core_reset``
   * - 11
     - After a core reset in mid-packet the next beat is parsed as a header, and the first
       live edge is undefined.
     - high
     - Each ingress drops beats up to the first ``tlast`` after reset and counts them. Every
       channel starts unsynchronized.
     - ``test=core_reset`` (mid-packet on feed and fill)
   * - 12
     - Ready inputs registered at the pin halve the output rate.
     - medium
     - Each ready input drives only a two-entry output buffer, with its port path in the SDC.
     - sign-off timing of ``out_tready``, ``snap_ready`` and ``rewind_ready`` in run
       ``signoff_first``, met in both modes at every corner
   * - 13
     - The first floorplan did not fit: 84 um macros flush with both edges overlap, and the
       clock root fell inside a macro row.
     - medium
     - All tall macros along the south edge in two clusters, logic band along the north, clock
       at the middle of the north edge.
     - floorplan check in CI; first placement's picture and congestion
   * - 14
     - Range 0 is 10 to 12 with 13 held. Fills 10, 11 and 12 each go to the head, so the drain
       sends 12, 11, 10, 13. A late feed 10 is appended behind 13.
     - high
     - A packet at range 0's start goes straight out when no drain is pending, even with a
       held list. Only packets at or beyond the live edge are appended.
     - ``test=gaps`` case (a) and the late feed cases; reference model tests
   * - 15
     - An escalation while a packet is written leaves its first cell's link entry stale, and
       the release follows it into another channel's cells.
     - high
     - The writer links its current cell to the packet's sentinel when it abandons it, and a
       written bit per cell makes the drain engine wait before using a link entry.
     - ``test=retries`` (escalation during a long write, HOLD_FREE before and after);
       ``test=races`` (escalation for cells as the drain ends)
   * - 16
     - A feed header appended into the sentinel just as the drain's closing operation runs is
       left in a list with no range and no drain pending, and the channel stops.
     - high
     - The drain end operation compares the engine's pointer with the tail and continues the
       drain when packets were appended and no range is open.
     - ``test=gaps`` case (b), feed header swept across the drain's end; ``test=races``
       (drain end while its packet waits, drain reaching a head still being written, range
       opened while a drain runs)
   * - 17
     - Timers of closed gaps stay in the heap until they expire, so the heap fills and
       healthy channels escalate.
     - high
     - At most one timer per channel, restarted when it expires after a newer request. A full
       heap delays requests and never escalates.
     - ``test=heap``; reference model test
   * - 18
     - Drained packets alternate with feed packets at the output and the feed falls 12 KB
       behind.
     - high
     - A waiting feed packet always takes the output first. Order within a channel holds by
       the rules of *Output order* in the plan. Feed stalls are measured in the recovery phase.
     - ``test=workload`` (recovery phase: longest ``feed_tready`` low stretch and feed
       rate), ``test=hold``, ``test=races`` (feed decisions queued behind a drained packet)
   * - 19
     - After a ring reset, a new access is acknowledged by the core's old re-arm and returns
       its result.
     - high
     - The core half captures the command when it takes it and finishes a command whose
       request fell without acknowledging it.
     - ``test=ring_reset`` (re-arm held by ``out_tready`` low, then a read that must return
       its own data)
   * - 20
     - Feed and fill headers at full rate would use every update slot.
     - low
     - The fill stream yields to the internal sources and is held back while it loses.
     - ``test=workload``
   * - 21
     - A 4-bit request tag can wrap while a stale timer waits.
     - low
     - Decisions no longer use the tag: a channel has one timer and a ``rerequested`` flag.
       The tag only marks requests for the rewinder.
     - ``test=heap``
   * - 22
     - Hold at the fast corner on the 1,228 macro input pins needs buffers beside the pins.
     - medium
     - Halos beside the macro pin edges leave room for hold buffers.
     - sign-off hold at FF in run ``signoff_first``: one macro input (``wd_in[67]`` of
       interval macro 0) misses by 0.5 ps and is listed; 3,660 hold buffers in the block
   * - 23
     - A frame whose header is sampled on the last edge in ring reset has its data word on the
       first edge after the rise. Taking that word as a header, as the specification first
       said, would serve whatever the ring master meant as data.
     - medium
     - The node keeps its framing through the reset and drops the cut frame whole. The
       specification now says so in *Register ring*.
     - ``test=ring_reset`` (frame cut by the rise of ``ring_rst_n``)
   * - 24
     - A header followed by an idle cycle. The specification says that a frame is two words on
       consecutive valid cycles, which does not settle whether an idle cycle ends the frame.
       The node ends it, serves the header alone and takes the next valid word as a header.
     - low
     - None in the specification yet. The bench follows the node, and the ring master never
       sends such a frame outside the ring reset cases.
     - ``test=ring_reset`` (frame cut by the rise of ``ring_rst_n``, whose last header has no
       data word)
   * - 25
     - With the output idle, a packet whose last cell holds one beat leaves the engine's walk to
       the next packet uncovered. 5-beat packets drain at 0.714 beats a cycle, below the 0.817
       at which a 100 Gb/s port delivers 65-byte frames, so a backlog of them can grow.
     - low
     - None. The plan lists the rate of 5-, 9- and 13-beat packets in *Drain rate* and keeps
       them out of the check, which covers the benchmark frame sizes.
     - ``test=hold`` (drain rate, measured and listed)
