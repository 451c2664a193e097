Gap-recovery block plan
=======================

``gap_recovery`` checks the sequence number of every packet of the arbitrated feed against its
channel, holds packets that arrive behind a gap, asks the rewinder for the missing packets,
merges the fills back into sequence and sends each of its 256 channels out in order. It is one
flat level on ASAP7 with a seven-metal stack, clocked at 900 MHz (1,111 ps), with ten SRAM
macros. The ports, formats and registers are given in *Gap-recovery block interface*.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 20 50 30

   * - Unit
     - Function
     - Storage
   * - ``feed_ingress``
     - Pin registers, header extraction, length check, beat FIFO that holds the beats until
       their decision
     - flops (8 beats)
   * - ``fill_ingress``
     - The same for the fill stream
     - flops (8 beats)
   * - ``channel_update``
     - Sequence check and interval-set update, one read-modify-write pipeline over the
       channel state, with the slot arbiter
     - ``sram_256x64`` (state), two ``sram_256x128`` (ranges)
   * - ``deadline_heap``
     - Request timers, one insert or pop every two cycles
     - flops for the top ``HEAP_FLOP_LEVELS`` levels, two ``regfile_64x64``
   * - ``request_issuer``
     - Time base, new-gap and retry-due vectors, token bucket, request format, snapshot queue
     - flops
   * - ``hold_buffer``
     - Free map and allocator, writer, drain engine and release
     - four ``sram_256x128`` (data), one ``sram_256x32`` (links), free map in flops
   * - ``output_merge``
     - Grant queues and the output register
     - flops
   * - ``ring_node``
     - Register ring node on ``ring_clk``
     - flops
   * - ``ring_bridge``
     - Four-phase handshake between ``ring_clk`` and ``clk``
     - flops
   * - ``control_registers``
     - Configuration, counters, re-arm and state read commands
     - flops

The memories are used behind the wrappers ``sram_256x64``, ``sram_256x128``, ``sram_256x32``
and ``regfile_64x64``. Clock gates are used through ``clock_gate`` and synchronizers through
``sync_2ff`` and ``reset_sync``.

Channel state
-------------

Each channel has one 64-bit state word in the state macro and four ranges in the two interval
macros. The expected value of a channel is the start of range 0 when a range is open, and the
live edge otherwise.

.. list-table::
   :header-rows: 1
   :widths: 15 25 60

   * - Bits
     - Field
     - Meaning
   * - ``[31:0]``
     - ``live_edge``
     - Next sequence number expected from the feed
   * - ``[39:32]``
     - ``head``
     - First cell of the held list
   * - ``[47:40]``
     - ``tail``
     - Sentinel cell at the end of the held list
   * - ``[50:48]``
     - ``retry_count``
     - Retries sent for range 0
   * - ``[54:51]``
     - ``tag``
     - Tag of the last request
   * - ``[57:55]``
     - ``state_code[2:0]``
     - With bit [63], the range count, the uncovered ranges and ``unsynchronized`` (table below)
   * - ``[58]``
     - ``held``
     - The channel owns a held list (at least its sentinel)
   * - ``[59]``
     - ``drain_pending``
     - A drain of the list is queued or running
   * - ``[60]``
     - ``escalated``
     - The channel is in snapshot recovery
   * - ``[61]``
     - ``timer_armed``
     - The channel has a timer in the heap or in the retry-due vector
   * - ``[62]``
     - ``rerequested``
     - A request was sent after the timer started
   * - ``[63]``
     - ``state_code[3]``
     - See bits [57:55]

Interval macro 0 holds ranges 0 and 1 and interval macro 1 holds ranges 2 and 3, each range as
start in the low and end in the high 32 bits of its half (range 0 in bits [63:0] of macro 0).
Ranges are inclusive, sorted and packed: range ``i`` is open when ``i < range_count``, and every
range lies below the live edge. The initialisation writes the state word of every channel
as ``unsynchronized`` alone. The interval macros need no initialisation.

The four bits of ``state_code`` ([63] and [57:55]) hold three fields: ``range_count``,
``uncovered`` (the number of the last ranges that no request has covered yet) and
``unsynchronized`` (no feed packet seen since the core reset). An unsynchronized channel has no
range, and ``uncovered`` never exceeds ``range_count``, so the 16 codes hold every case. A code
with nothing uncovered reads as the range count, as in a plain count field.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - ``state_code``
     - ``range_count``
     - ``uncovered``
     - Note
   * - 0000 to 0100
     - 0 to 4
     - 0
     -
   * - 0101, 0110, 0111
     - 1, 2, 2
     - 1, 1, 2
     -
   * - 1000
     - 0
     - 0
     - ``unsynchronized``
   * - 1001, 1010, 1011
     - 3, 3, 3
     - 1, 2, 3
     -
   * - 1100, 1101, 1110, 1111
     - 4, 4, 4, 4
     - 1, 2, 3, 4
     -

An opened range adds one to ``uncovered``, and so does a split of range 0 while range 0 is
uncovered. Closing an uncovered range 0 and sending a new-gap request take one off. A retry
leaves at most the ranges beyond those that it asked for, and a re-arm clears it.

Update pipeline
---------------

One operation enters every two cycles. Reads fall on even cycles and writes on odd cycles, so
the single-port macros never see both in one cycle.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Stage
     - Work
   * - R
     - The slot arbiter picks an operation and presents its channel to the state macro and both
       interval macros.
   * - D
     - Takes the 320 bits read, or the W-stage register when the operation two cycles ahead
       was on the same channel, splits the state code, makes the eight 32-bit range compares,
       classifies and registers the decision.
   * - S
     - Selects split, trim, close, new range or no change, allocates the hold cells, forms the
       new state word (with its state code) and ranges, and sends the results to the other
       units.
   * - W
     - Writes the state word and both range words back.

A feed header has first priority on the next read slot, so it waits at most one cycle. The
other slots go round robin to the internal sources (request issuer, drain engine, control
registers) and then to fill headers. The fill stream is held back while it loses.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Operation
     - Source
     - Effect
   * - feed header
     - ``feed_ingress``
     - Classifies the packet (below)
   * - fill header
     - ``fill_ingress``
     - Classifies the packet, or returns *wait* when it lies in range 0 and a drain is pending
   * - request
     - ``request_issuer``
     - New gap or retry (see *Requests and retries*)
   * - drain start
     - ``hold_buffer``
     - Returns head, tail, ``escalated``, and the start of range 0 as the stop point
   * - drain end
     - ``hold_buffer``
     - Ends or continues a drain (see *Drain*)
   * - release end
     - ``hold_buffer``
     - Clears ``held``, ``drain_pending`` and the list after a release
   * - re-arm
     - ``control_registers``
     - Re-arms an escalated channel, or returns *wait*
   * - state read
     - ``control_registers``
     - Returns the state word

Classification
--------------

A header of an escalated channel is dropped and counted in ``ESCALATED_DROPS``. A feed header
of an unsynchronized channel goes straight to the output, its sequence number plus one becomes
the live edge, and the channel is synchronized. A fill of an unsynchronized channel is dropped
and counted in ``RANGE_DROPS``. Otherwise the rules below are applied in order, with S the
sequence number and L the live edge.

#. *At range 0's start, fill* (a range is open and S equals its start). Without a drain
   pending, the fill goes to the output through the recovery queue even when the held list is
   not empty, because every held packet follows it and every earlier fill of the channel is in
   that queue. Range 0 is trimmed by one. With a drain pending, the fill returns *wait*.
#. *Inside range 0* (start <= S <= end for a feed packet, start < S <= end for a fill).
   Without a drain pending, the packet is put at the head of the list and range 0 is split
   around it, or trimmed when S is its start or its end. A split that would need a fifth range
   drops the packet and counts it in ``RANGE_DROPS``. With a drain pending, a fill returns
   *wait* and a feed packet is dropped and counted. A late feed packet is held rather than sent
   out, so that the feed never waits behind the recovery queue.
#. *Inside range 1, 2 or 3*. The packet is dropped and counted in ``RANGE_DROPS``. The range
   stays open for the next retry.
#. *At or beyond the live edge, fill*. A fill is only taken inside range 0, so it is dropped
   and counted in ``RANGE_DROPS``. The feed will bring the packet, or a range will be opened
   for it.
#. *At the live edge, feed* (S = L). With no held list, the packet goes straight to the output
   through the feed queue. With a held list, it is appended. L becomes S + 1.
#. *Ahead, feed* (S after L). The range [L, S - 1] is opened as the last range, the packet is
   appended, L becomes S + 1 and the channel is marked in the new-gap vector. A fifth range
   escalates the channel (reason 1) and drops the packet. So does a packet 2\ :sup:`15` or more
   beyond the expected value (reason 4), because the drain compares only the low 16 bits of a
   held packet's sequence number with its stop point.
#. *Duplicate* (anything else). The packet is dropped and counted in ``DUPLICATES``.

Whenever range 0 closes, the ranges move down by one and ``retry_count`` is cleared. If the
channel then holds a list, ``drain_pending`` is set and the channel is queued for the drain
engine. A head insert that trims range 0 at its start also sets ``drain_pending`` and queues the
drain, because the packet at the head now lies below the expected value and must leave before
any later fill. A packet dropped because its channel escalates is counted in ``ESCALATED_DROPS``.

Appending and putting at the head take hold cells. A packet of N beats takes ceil(N/4) cells,
with N from its length field. An append into a channel with no list takes one more, for the
list's first cell apart from the sentinel: the packet's first cell becomes the head and the new
sentinel the tail. An append to an existing list writes the packet from the current sentinel on
and allocates a new sentinel. A packet put at the head is written into new cells, and its last
cell links to the old head. When the cells are not free, the channel escalates (reason 2) and
the packet is dropped. A packet that ends before its length returns the cells it did not use.

Because only feed packets at or beyond the live edge are appended and only packets inside
range 0 are put at the head, a held list is always in sequence order. Feed packets reach the
recovery queue only through a drain.

Hold buffer
-----------

The hold buffer has 256 cells of 64 bytes. Beat k of a cell is stored in data macro k at the
cell's address, and a cell holds beats of one packet only. The link macro holds one entry per
cell, written once, when the next cell is known.

.. list-table::
   :header-rows: 1
   :widths: 15 25 60

   * - Bits
     - Field
     - Meaning
   * - ``[7:0]``
     - ``next``
     - Next cell of the list
   * - ``[9:8]``
     - ``beats``
     - Beats used in this cell, minus one
   * - ``[13:10]``
     - ``last_bytes``
     - Valid bytes of the packet's last beat, minus one
   * - ``[14]``
     - ``first``
     - The cell holds the packet's first beat
   * - ``[15]``
     - ``last``
     - The cell holds the packet's last beat
   * - ``[31:16]``
     - ``sequence``
     - Low 16 bits of the packet's sequence number, in a first cell

The free map is 256 bits of flops with a find-first allocator. S allocates the sentinel and
the head cell and reserves the rest of the packet's cells, so a packet in progress never runs
out of cells. A written bit per cell, cleared at allocation and set with the link entry, tells
the drain engine that the entry may be used.

The writer stores one beat a cycle. It keeps one packet in progress from each ingress and
serves the feed first. Its writes have priority on every data macro and on the link macro.

Drain
-----

The drain engine serves the drain-due vector round robin, one channel at a time. Its drain
start operation returns the head, the tail and the stop point, which is the start of range 0
when a range is open and the live edge otherwise. From its pointer P the engine waits for P's
written bit (a cell before the returned tail is always written in the end), reads the link entry and compares the packet's sequence number with the stop point modulo
2\ :sup:`16`. A packet below the stop point is read from the data macros that the writer leaves
free, over at most two cycles for each cell, into one of two four-beat buffers, and sent to
``output_merge`` through the recovery queue. Each cell is freed once it has been read. At a
packet at or beyond the stop point, or on reaching the returned tail, the engine issues its
drain end operation with P and, when P was written, the packet's sequence number. The operation
takes the stop point again from the current state and decides:

- P equals the tail: the list is empty, the sentinel is freed, and ``held`` and
  ``drain_pending`` are cleared.
- P is not the tail any more, or its packet lies below the new stop point: packets were
  appended or a range was opened while the drain ran, so the head becomes P,
  ``drain_pending`` stays set, and the engine goes on from P with the new tail and stop point.
- Otherwise the head becomes P and ``drain_pending`` is cleared.

On an escalated channel the drain end operation changes nothing and returns ``escalated``,
and the engine releases the list from P. The engine asks for its drain end operation only after
its last packet has been granted the output, which is when ``output_merge`` starts it, whether
or not ``out_tready`` is high. When it queues a packet it counts the recovery-queue entries up to
and including that packet, a fill queued in the same cycle going ahead, and counts them down
with each grant, so entries queued after its last packet never delay the drain end. A feed
packet of the channel can then never pass a drained one.

Drain rate
~~~~~~~~~~

With the output otherwise idle, the drain must sustain at least the rate at which a 100 Gb/s
port delivers packets of the same size into the block, so that the held backlog of a channel
shrinks. A frame of B bytes carries ceil(B/16) payload beats and takes (B + 20) x 8 bits on the
line, with 20 bytes of preamble and inter-frame gap, so the required rate is
ceil(B/16) x 1.111 / ((B + 20) x 0.08) beats a cycle. The sizes are the frame sizes that
line-rate benchmarks use (RFC 2544).

The hold run (``test=hold``, seed 0x12345678) measures the rate at its end. A channel holds a
list of packets of one size behind a lost packet, and the fill of that packet starts the drain.
The rate is counted from the first beat of the third drained packet to the first beat of the
last, so that the engine's start is left out and every packet counted pays its own walk. The
run is repeated under in-order feed, where 4-beat packets on 32 other channels arrive every 8
cycles and take the output first. That figure is drained beats per output cycle left free by
the feed. The run checks that every feed packet came out and that ``DUPLICATES`` did not
change, so no feed packet was taken for a duplicate.

.. list-table::
   :header-rows: 1
   :widths: 12 10 16 18 22 22

   * - Frame (bytes)
     - Beats
     - Required (beats a cycle)
     - Idle output (beats a cycle)
     - Under feed (beats a free cycle)
     - Checked
   * - 64
     - 4
     - 0.661
     - 1.000
     - 1.000
     - yes
   * - 128
     - 8
     - 0.751
     - 1.000
     - 1.000
     - yes
   * - 256
     - 16
     - 0.805
     - 1.000
     - 1.000
     - yes
   * - 512
     - 32
     - 0.835
     - 1.000
     - 1.000
     - yes
   * - 1024
     - 64
     - 0.851
     - 1.000
     - 1.000
     - yes
   * - 1280
     - 80
     - 0.855
     - 1.000
     - 1.000
     - yes
   * - 1518
     - 95
     - 0.858
     - 1.000
     - 1.000
     - yes
   * - 65
     - 5
     - 0.817
     - 0.714
     - 1.000
     - no
   * - 129
     - 9
     - 0.839
     - 0.900
     - 1.000
     - no
   * - 193
     - 13
     - 0.848
     - 0.929
     - 1.000
     - no

The hold run fails when any of the seven benchmark sizes drains below its required rate with
the output idle. A packet whose last cell holds a single beat is slower, because the idle
output cannot hide the engine's walk to the next packet behind one beat. It costs two cycles a
packet at 5 beats and one at 9 and 13 beats. The 5-beat packet falls below the 100 Gb/s rate
of its shortest frame (0.714 against 0.817 beats a cycle), and of the 5-beat frames only those
of 78 to 80 bytes are met. The 9- and 13-beat packets meet the rate of their shortest frames.
These lengths are a known weakness of the drain engine, so they are measured and listed but
are not part of the check. Under feed the engine walks while a feed packet holds the output,
and every free cycle is used at every size.

The check bounds the rate at the requirement, not at the 1.000 beats a cycle that the engine
reaches. The bad input ``tests/cases/drain_one_buffer.patch`` lets the engine read a cell only
when both drain buffers are empty. It brings every size to about 0.667 beats a cycle and fails
six of the seven sizes, and 64-byte frames pass at 0.667 against 0.661. A single extra engine
cycle for every cell slows 64-byte frames to 0.800 beats a cycle and is not caught.

Escalation and re-arm
---------------------

A channel escalates when it needs a fifth range for an ahead packet, when an ahead packet lies
too far beyond the expected value, when its cells are not free, or when its retries run out. Escalation sets ``escalated`` and ``drain_pending``, sends one
snapshot message and queues the channel for the drain engine, even when it holds no list, so
that a re-arm can never overtake a queued drain start. Only the drain engine releases a list. It finishes the
packet already on the output, the writer stops storing any packet of the channel and links its
current cell to that packet's sentinel, and the engine then frees every remaining cell once,
from its own pointer up to and including the tail. The release frees about one cell every two
cycles, fewer while the writer takes the link macro, and ``HOLD_FREE`` rises at that rate. For a
channel that the engine is not serving, the release starts only when the engine has finished
its current drain and reaches the channel in the drain-due round robin, because the engine
serves one channel at a time. Its release end operation clears ``held``
and ``drain_pending``, and is issued only after the recovery queue has granted every entry that it held when the
engine reached the tail, so that no packet of the old sequence leaves after a re-arm. A writer that
abandons a packet put at the head links its current cell to the old head. The channel drops its packets until a re-arm. A re-arm waits until the
channel holds no list and has no drain pending. It then sets the live edge, clears the ranges,
``retry_count``, ``escalated`` and ``unsynchronized``, keeps ``tag`` and ``timer_armed``, and
sets ``rerequested`` to ``timer_armed``, so that a timer left in the heap from before the re-arm
restarts instead of counting a retry. Its register access then completes. ``head`` and ``tail``
have no meaning while ``held`` is clear.

Requests and retries
--------------------

The request issuer serves the new-gap vector and the retry-due vector round robin, as
``rewind_ready``, the token bucket and ``CONTROL`` allow, and issues a request operation for the
channel:

- New gap: asks for the oldest range that no request has covered yet, and sends nothing when
  there is none. The timer is started when none is armed, else ``rerequested`` is set. When
  uncovered ranges remain, the operation marks the channel in the new-gap vector again, so every
  range that an ahead packet opens gets one request of its own.
- Retry: when ``rerequested`` is set, it is cleared and the timer is started again without a
  request. Otherwise ``retry_count`` counts up, and when it passes ``RETRY_LIMIT`` the channel
  escalates (reason 3) and its timer is disarmed; else range 0 is asked for, together with every following range that
  lies at most ``COALESCE_GAP`` packets beyond the previous one, and the timer is started again.
- A retry for a channel with no range open, or escalated, sends nothing and disarms the
  timer. A new gap for such a channel sends nothing and leaves the timer alone, because the
  timer may still be in the heap or the retry-due vector.

Each request increments ``tag`` and takes one token. The issuer issues a request operation only
when its output buffer and the heap can take the result. A full heap therefore delays requests
and never escalates a channel.

Deadline heap and time base
---------------------------

The time base counts ticks of ``PRESCALER`` cycles in 20 bits. A timer is started with the
deadline ``now + TIMEOUT`` and is due when ``now - deadline`` modulo 2\ :sup:`20` is below
2\ :sup:`19`, so ``TIMEOUT`` must stay below 2\ :sup:`18` ticks. An entry holds a valid bit, the
deadline and the channel. The heap keeps one level per pipeline stage: levels 0 to
``HEAP_FLOP_LEVELS - 1`` in flops, each doing three 20-bit compares and a select in one cycle,
the next level in the first ``regfile_64x64`` and the last in the second, with sibling pairs in
one word. A due root pops whatever the issuer is doing, into the retry-due vector, and pops have
priority over inserts. When many timers fall due together, the heap pops them all first, one
every two cycles, and the issuer makes at most two retries meanwhile because their restarted
timers wait for an insert. The retries then leave round robin by channel number, about one every
four cycles when the update slots, the token bucket and the rewinder allow. A hundred timers
due at once are therefore served in about 600 cycles. With at most one timer per channel the
heap holds at most 2\ :sup:`HEAP_FLOP_LEVELS+2` - 1 timers (255 or 127).

Output order
------------

``output_merge`` grants whole packets from two queues, each in decision order. The feed queue
holds feed packets at the live edge of a channel with no held list. The recovery queue holds
fills sent out at range 0's start and drained packets. A waiting feed-queue
packet always wins, and a packet that has started is finished. ``feed_ingress`` counts the
decided straight-out packets that have not started, and while one waits the merge starts no
recovery packet, even while the head of the feed FIFO is a packet being dropped or written to
the hold buffer. Order within a channel holds because a feed-queue packet's channel has no
list, no range and no drain pending when it is decided, so nothing of that channel is waiting in
the recovery queue, a recovery packet of the channel queued after that decision waits for it,
and the drain engine ends a drain only after its last packet was granted.

Resets and initialisation
-------------------------

``rst_n`` and ``ring_rst_n`` are synchronized by their own ``reset_sync`` and used as
synchronous resets, except by the six registers behind ``feed_tready``, ``fill_tready``,
``out_tvalid``, ``rewind_valid``, ``snap_valid`` and ``ring_out_valid``. Those take the
synchronizer's output as an asynchronous clear, so the outputs fall as soon as the reset is
asserted and no port takes or offers a transfer at the next edge. Datapath registers have no
reset. During the 256 cycles after ``rst_n``
rises the state macro is written for every channel and the heap macros are cleared, and no core
port accepts or offers a transfer. A core-ready flag is set at the end, synchronized into
``ring_clk`` and read by the ring node. The ring crossing is a four-phase handshake: the core
half drops its acknowledge whenever its synchronized request is low, and the ring half raises
no request after its own reset until it sees the acknowledge low. The core half captures the
command when it takes it. If the request falls before the command completes, the core finishes
the command without acknowledging and only then takes a new request.

Scan and clock gating
---------------------

Every flop is a scan flop except the ten with an asynchronous clear: the four reset-synchronizer
flops and the six port registers of "Resets and initialisation", for which the kit has no scan
flop. Eight chains run on ``clk``
(``scan_in[7:0]`` to ``scan_out[7:0]``) and one on ``ring_clk``, stitched after global
placement. The ``clk`` flops are ordered by the clock gate that clocks them and then by location,
so that most shift paths stay within one branch of the clock tree. A lockup latch, open while the
launching flop's clock is low and clocked from that flop's branch, sits on each link from one
branch to another, because the branches' clock latencies differ and those links would otherwise
need hold buffers. ``scan_mode`` passes the reset pins straight to the synchronized resets and
holds the clock gates open through their test enable, which is ``scan_en``. Clock gates serve
the heap levels, the drain buffers, the configuration and counter registers and the wide
pipeline registers.

Sizes and margins
-----------------

.. list-table::
   :header-rows: 1
   :widths: 25 20 55

   * - Item
     - Value
     - Derivation
   * - Update slots
     - one every 2 cycles
     - Feed and fill headers come at most once every 4 cycles each, so a feed header needs
       one slot in two and waits at most one cycle. The other slot in two is shared by the
       fill stream and the internal sources.
   * - Idle in-order latency
     - 6 cycles, 7 at most
     - Pin register (1), at most one cycle of slot wait (1), R (1), D with the decision
       registered (1), grant in the output register's cycle (1), output register (1). A second
       wire stage would make 7. The bench measures 6 at every slot phase.
   * - Beat FIFO of each ingress
     - 8 beats
     - A header's decision is registered 3 to 4 cycles after its beat is taken, so 4 beats are
       in flight at line rate; the other 4 cover the output register's two entries and the
       grant.
   * - Feed stall behind recovery
     - at most 128 cycles a packet
     - A started fill or drained packet is finished, and packets are at most 128 beats.
   * - Hold cells
     - 256 of 64 bytes
     - A held packet of N beats takes ceil(N/4) cells, and a list takes one more for its
       sentinel, so at most 128 channels can hold a packet at once.
   * - Link macro accesses
     - 0.8 a cycle at most
     - One write and one read per cell; with 5-beat packets held and drained at once, 2 cells
       are written and read every 5 cycles.
   * - Heap capacity
     - 127 timers
     - ``HEAP_FLOP_LEVELS`` = 5: 31 entries in flops, 32 in the first regfile and 64 in the
       second. With one timer per channel a full heap only delays requests. Five levels were
       chosen from the trial synthesis (55,917 cells against 64,145 with six).
   * - Sequence span of a held list
     - below 2\ :sup:`15`
     - The drain compares 16 bits of sequence, so a packet 2\ :sup:`15` or more beyond the
       expected value escalates the channel. Requests then never exceed 32,767 packets.
   * - Timeout
     - below 2\ :sup:`18` ticks
     - Deadlines are compared modulo 2\ :sup:`20` with a window of 2\ :sup:`19`, and a due
       timer pops within a few cycles, so half the window is left as margin.
   * - Snapshot queue
     - 16 messages
     - 14 queued and 2 in the output buffer.
   * - Cells
     - 53,626
     - The flow's flat synthesis of commit ``b538c99`` with ``HEAP_FLOP_LEVELS`` = 5, the lowest
       of its range: 53,616 standard cells with 7,057 um\ :sup:`2` and the ten macros. The
       statement of work estimated about 48,000 before the RTL was written. In the fixed core
       the current RTL starts at 50.1% utilization. The count is broken down by unit below.
   * - Core outline
     - 233.2 x 145.5 um
     - 7,056 um\ :sup:`2` of standard cells in the frozen RTL's synthesized netlist and
       9,948 um\ :sup:`2` of macros at 50% utilization give 34,009 um\ :sup:`2`. The core is
       33,941 um\ :sup:`2` at 1.60:1, inside a die of 237.6 x 150.1 um.


Cells by unit
~~~~~~~~~~~~~

The count by unit comes from a second synthesis with the flow's settings that keeps the module
of each unit as a level of its own and flattens every module below it into its unit. The
optimizer then stops at the unit boundaries, so this count is 2,262 cells (4.2%) above the flat
one, and the flat count stands as the size of the block. ``scripts/size_by_unit.py`` prints the
table from the two synthesis reports. Both runs are of commit ``b538c99`` (run ``release_1_3``). Cells are standard
cells, and areas are Liberty areas at SS without the macros.

.. list-table::
   :header-rows: 1
   :widths: 27 29 9 7 8 11 9

   * - Unit
     - Modules
     - Cells
     - Share
     - Flops
     - Area (um\ :sup:`2`)
     - Macros
   * - Sequence check, channel state and interval set
     - ``channel_update``
     - 8,058
     - 14.4%
     - 1,076
     - 995.1
     - 3
   * - Deadline heap
     - ``deadline_heap``, ``heap_level``
     - 10,252
     - 18.3%
     - 1,384
     - 1,277.3
     - 2
   * - Request issuer
     - ``request_issuer``, ``issuer_buffer``
     - 9,018
     - 16.1%
     - 1,359
     - 1,100.0
     - 0
   * - Hold buffer and fill merger
     - ``hold_buffer``
     - 14,030
     - 25.1%
     - 2,662
     - 1,826.0
     - 5
   * - Ingress units
     - ``feed_ingress``, ``fill_ingress``
     - 8,707
     - 15.6%
     - 2,616
     - 1,290.5
     - 0
   * - Output merge
     - ``output_merge``
     - 1,834
     - 3.3%
     - 312
     - 251.6
     - 0
   * - Ring and control registers
     - ``ring_node``, ``ring_bridge``, ``control_registers``, ``event_counter``
     - 3,957
     - 7.1%
     - 810
     - 534.6
     - 0
   * - Reset synchronizers and top level
     - ``reset_sync``, ``gap_recovery``
     - 22
     - 0.0%
     - 4
     - 2.8
     - 0
   * - Total with the units kept
     -
     - 55,878
     - 100%
     - 10,223
     - 7,277.9
     - 10
   * - Flat synthesis of the flow
     -
     - 53,616
     -
     - 10,187
     - 7,056.5
     - 10

Flops are counted before the flow swaps them for scan flops, and every unit's count includes its
clock gates and the wrappers of its macros. The mapper's result also moves with unrelated RTL
changes. Commit ``675cde8`` gave 54,410 cells flat, and ``8e1ae74``, which changes only the ring
node and leaves that unit's count at 3,966, gave 55,065. Counts within about 1% of each other
should therefore be taken as equal. The flow's report counts the ten macros among its cells,
and sign-off's ``synth_cells`` does not, so the two differ by ten.

RTL freeze
----------

The RTL is frozen at commit ``5e4c822``, whose synthesized netlist has 54,451 cells and
7,056 um\ :sup:`2` of standard-cell area besides the macros. The core outline above follows
from it and is fixed. A later RTL change needs a reason from a report, a review finding or a
failing test, and is listed with that reason in ``runs/runs.rst``. It must also fit the frozen
core: ``make check-floorplan`` holds the synthesized cells and macros to 50% of the core within
2%.

The flow takes the frozen outline as fixed figures: a die of 237.589 x 150.113 um
(35,665 um\ :sup:`2`) and a core 2.16 um (eight rows) inside it on each side, in which the
floorplan lays 539 rows of 4,319 sites (233.2 x 145.5 um, 33,941 um\ :sup:`2`). Until run
``closure_release`` the flow sized the core from the synthesized area at 50% utilization, so
that the later RTL changes (55,065 cells) grew the die to 238.1 x 150.5 um, over the outline
that the specification freezes. ``make check-floorplan`` fails when the settings name a
utilization in place of the frozen figures, or when the die is over 35,700 um\ :sup:`2`.

Floorplan and clocking
----------------------

The macros take 9,950 um\ :sup:`2` (six 16.7 x 84 um, one 16.7 x 42 um, one 8.4 x 42 um and two
8.4 x 28 um). The 84 um macros take more than half of the height, so two of them never share a
column. All tall macros stand along the south edge in two clusters with their pins facing a
channel. The update cluster holds the two interval macros facing each other across a 25 um
channel with the D and S logic, and the state macro on the west interval macro. The hold
cluster holds the four data macros in two facing pairs with a 15 um drain channel each and the
link macro at its east end. The logic runs in a band along the north edge, where the feed data
runs from west to east. The heap macros sit flush with the north edge beside the heap levels and
the issuer, under the rewinder and snapshot pins.

The clock enters at the middle of the north edge. One tree serves ``clk``, with the macro clock
pins on the register tree, within 350 ps of insertion delay and 80 ps of skew at every corner.
The tree is built from SLVT ``BUFx12`` buffers, with clock wires estimated on M5. The tree
builder treats the 49 clock gates like macros and balances them in clusters, which are kept
within 50 um. The macro clock pins are taken off the net before the tree is built, and each is
then driven by a buffer of its own that is fed from the same net as the nearest leaf buffer of
the register tree, so the macros are clocked at the depth of the flops around them.
``ring_clk`` has a small tree of its own.

For a net of fewer than 200 sinks the tree builder clusters no sinks: it ends its H-tree at tap
points and gives each tap the sinks nearest it, which can lie far from the tap and from each
other. Each feed and fill FIFO entry gate drives 133 flops spread along the beat data lanes, and
in run ``closure_leaf`` a leaf buffer of the feed FIFO's entry 0 stood 50 um from its twelve
flops, whose clock pin edge was 91.4 ps at TT. After the tree, the sinks of sibling leaf nets
(leaf buffers fed from the same net) are therefore grouped again by location, into as many
groups as there are buffers and of at most one sink more than an even share each, and each
leaf buffer moves to the middle of its group. The tree above the leaves stays as it is.

The tree builder also sizes its leaf nets to Liberty's slew limit, far above the 60 ps that
sign-off allows at a clock pin at TT. After the regrouping, every leaf net whose slowest clock
pin edge is over 70 ps (estimated at SS, about 54 ps at TT) is split between its buffer and a
copy of that buffer fed from the same net, each driving the sinks on its side and standing in
their middle. A leaf net of five sinks or more whose sinks spread over more than 45 um (half
perimeter of their box) is split once in the same way, whatever its estimate. A copy at the same
depth changes the insertion delay little, where a buffer below the leaf would add to it.

The tree builder balances the branches under the clock gates only coarsely: in run
``closure_leaf`` the mean arrival of a branch at SS ranged from 218 ps (the update engine's
data gate) to 285 ps (the statistics counters, behind three of the tree builder's delay
buffers), and the skew over all registers of ``clk`` was 88.4 ps. Last, each clock gate whose
earliest sink comes more than 55 ps before the latest sink of ``clk`` (at SS, estimated) gets a
``BUFx2`` delay buffer in front of its clock pin, so long as its own latest sink stays a
buffer's delay before that latest sink; this repeats on the new estimate. The 25 ps between the
aim and the 80 ps limit is for routing, which read 88.4 ps where the estimate after the tree
read 86.6 ps in ``closure_leaf``.

The spread rule comes from run ``closure_release``, which split on the estimate alone. Its
routed clock pin slew at TT (sign-off's extraction) against the spread of each of its 1,079
leaf nets (half perimeter of the box around the net's pins, driver included):

.. list-table::
   :header-rows: 1

   * - Sink spread
     - Leaf nets
     - Worst slew at TT
     - Nets over 50 ps
   * - under 20 um
     - 832
     - 21.5 ps
     - 0
   * - 20 to 30 um
     - 105
     - 36.7 ps
     - 0
   * - 30 to 40 um
     - 43
     - 44.0 ps
     - 0
   * - 40 to 50 um
     - 44
     - 53.0 ps
     - 1
   * - 50 to 60 um
     - 21
     - 73.6 ps
     - 2
   * - 60 um and more
     - 34
     - 73.0 ps
     - 15

The estimate after the tree put the worst of them, 73.6 ps routed at TT on a 58 um leaf of the
store gate, at 48.6 ps at SS: on long leaf nets the estimate reads about 1.5 times short, so
the spread, not the estimate, decides there. No leaf net of four sinks or fewer was over 43 ps
however far it spread. A first rule that split every leaf spread over 35 um, again in each
round, split 434 nets down to single sinks at the clock tree stage of a trial on the
``closure_release`` placement; the nets above the leaves then stretched to reach them and the
latest estimated clock arrival rose from 292 to 413 ps, over the 350 ps cap, so the rule was
narrowed to five sinks, 45 um and one split before any run went on.

Both rules take leaf nets only: nets that drive no clock buffer, clock inverter or clock gate.
In run ``release_1_0`` they took every net that a buffer drove, and 36 of the 90 nets that they
split lay inside the tree, trunks of up to 142 um among them; copies were split again by the
slew rule in later rounds. Three split buffers then stood in a row under the feed FIFO's entry
0 gate, whose branch arrived from 274 to 326 ps at SS, so that the clock skew rose from 61.3 to
104.4 ps and the clock pin slew at TT reached 116.5 ps on 23 pins of that branch.

Placement repair and the repairs after it hold every data net to 40 sinks. Run
``release_1_0`` left three nets of 59 to 99 sinks behind placement buffers, since their slew at
global routing was estimated under the limit; routed on M2 and M3 they reached 0.380 ns at SS
against Liberty's 0.32 ns. The cap is the flow's own: sign-off's constraints set no fanout limit.

Hold is repaired by the flow after the tree and again at global routing, to a margin that
follows the path class, and the ECO on the routed database repairs what routing takes further.
Register inputs get 4 ps beyond the 10 ps hold uncertainty (``HOLD_SLACK_MARGIN``). Input ports
get 8 ps more through a minimum input delay of -8 ps in the flow's constraints, and macro data
pins 4 ps more through the hold uncertainty of the macro clock pins. In run
``closure_regroup_eco``, of the endpoints that global routing's estimate left near its margin,
sign-off read scan links within one branch at most 2.2 ps lower and other register inputs at
most 2.6 ps lower, macro data pins up to 9 ps and input ports up to 11 ps lower. On the
extracted routed database the flow's timer and sign-off agree to 0.01 ps, so the ECO times it
without these margins, repairs hold to 5 ps (``GAP_ECO_HOLD_MARGIN``) and then routes the
block again from its guides, since incremental detailed routing stops on this block with
DRT-1231 where a kept wire ends on a scan flop's long pin bar. A single margin of
15 ps for every class took 8,559 hold buffers at the tree in that run, most of them on scan links
within one branch.

The block is one flat level, so the timing that sign-off reports on it is the flat timing of the
block. No partition or timing model stands between the registers and the ports.

Power grid
----------

The grid is sized for a static drop of 2% of the supply on each rail, which is 14 mV at the
typical corner (0.7 V) that sign-off uses for power. At the workload's 58.4 mW (run
``signoff_first``: 11.5 mW of standard cells, 30.4 mW of macro power from the macro views and
the 16.5 mW that the statement assumes for the ten macros on top of it) each rail carries
83 mA. The macros draw 80% of it on 30% of the core, and the two heap regfiles alone draw 6 mW
each on 8.4 x 28 um.

.. list-table::
   :header-rows: 1
   :widths: 22 33 45

   * - Level
     - Structure
     - Share of the 14 mV
   * - Rails
     - M1 and M2 followpins every 0.54 um per net, stacked to M5 every 5.4 um
     - Under 1 mV. A stack serves 2.9 um\ :sup:`2` of standard cells, about 2 uA.
   * - M5
     - 0.12 um straps every 5.4 um per net over the rows
     - Under 1 mV between M6 crossings.
   * - Macro grid
     - 0.12 um M5 straps every 1.08 um across each macro's M4 supply pins
     - About 2 mV at a regfile. The 5.4 um pitch gave a regfile one or two straps, so its
       8.5 mA passed through about 30 M4 to M5 cuts at 11.8 ohm each; the macro grid gives
       it about 140.
   * - M6 and M7 mesh
     - 0.416 um M6 and 0.544 um M7 straps every 5.4 um per net, 20.4% and 26.6% of their tracks
     - About 3 mV of spreading from a bump. The mesh has a sheet resistance of about
       4.4 ohm a square. Fed at one point per bump (5.9 mA), the spreading to the next bump
       is about 16 mV, which was the miss of run ``signoff_first``. Fed over a 20 um pad, it is
       about 2 mV.
   * - Bumps
     - 20 um pads at a 50 um pitch per rail, VDD and VSS alternating 25 um apart in rows
       50 um apart, offset toward the heap regfiles
     - The pad meets every M7 strap of its rail under its footprint. The chip must provide
       this bump map (see the integration notes).

The straps on M6 and M7 stay under the 30% limit of the statement. The flow's own estimate
(``flow/scripts/ir_estimate.tcl``, the power analysis of OpenROAD on the last run's power per
instance) matched sign-off's figures on the database of run ``closure_e1`` (VDD 1.71%, VSS
2.62%), and chose the bump offsets; on the older database of run ``signoff_first`` it read
about twice sign-off's drop, for a reason that was not found.
