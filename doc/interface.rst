Gap-recovery block interface
============================

``gap_recovery`` sits between the A/B arbiter of one 100G port and the message decoder.
It receives the arbitrated feed, sends every channel on in sequence order, asks the rewinder
for missing packets, merges the retransmitted fills and escalates a channel to snapshot
recovery when it cannot recover it. This page gives what is seen at the ports and registers.
The behaviour behind them is in the plan (*Gap-recovery block plan*).

Ports
-----

All ports except the ring are synchronous to ``clk``. The ring ports are synchronous to
``ring_clk``. Resets are asynchronous inputs, each released through its own synchronizer.

.. list-table::
   :header-rows: 1
   :widths: 22 6 8 64

   * - Port
     - Dir
     - Edge
     - Description
   * - ``clk``
     - in
     - north
     - Core clock, 900 MHz (1,111 ps)
   * - ``rst_n``
     - in
     - north
     - Core reset, active low, asynchronous assertion
   * - ``feed_tdata[127:0]``, ``feed_tkeep[15:0]``, ``feed_tlast``, ``feed_tvalid``
     - in
     - west
     - Arbitrated feed, AXI4-Stream
   * - ``feed_tready``
     - out
     - west
     - Feed ready
   * - ``fill_tdata[127:0]``, ``fill_tkeep[15:0]``, ``fill_tlast``, ``fill_tvalid``
     - in
     - north
     - Retransmitted fills from the rewinder, AXI4-Stream
   * - ``fill_tready``
     - out
     - north
     - Fill ready
   * - ``out_tdata[127:0]``, ``out_tkeep[15:0]``, ``out_tlast``, ``out_tvalid``
     - out
     - east
     - Output stream to the message decoder, AXI4-Stream
   * - ``out_tready``
     - in
     - east
     - Output ready
   * - ``rewind_data[63:0]``, ``rewind_valid``
     - out
     - north
     - Rewinder request
   * - ``rewind_ready``
     - in
     - north
     - Rewinder ready
   * - ``snap_data[31:0]``, ``snap_valid``
     - out
     - north
     - Snapshot escalation message
   * - ``snap_ready``
     - in
     - north
     - Snapshot link ready
   * - ``ring_clk``
     - in
     - south
     - Register ring clock, 100 MHz, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - south
     - Ring reset, active low, asynchronous assertion
   * - ``ring_in_data[31:0]``, ``ring_in_valid``
     - in
     - south
     - Register ring input from the previous node
   * - ``ring_out_data[31:0]``, ``ring_out_valid``
     - out
     - south
     - Register ring output to the next node
   * - ``scan_en``
     - in
     - south
     - Scan shift enable, 0 in functional mode
   * - ``scan_mode``
     - in
     - south
     - Test mode, 0 in functional mode
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - in, out
     - south
     - Scan chains on ``clk``
   * - ``scan_ring_in``, ``scan_ring_out``
     - in, out
     - south
     - Scan chain on ``ring_clk``

Every data and valid input is registered at the pin, and every output leaves a register.
The ready inputs (``out_tready``, ``snap_ready``, ``rewind_ready``) drive only the two-entry
output buffer of their interface.

Transfers at the streams
------------------------

A transfer happens in a cycle in which both valid and ready are high. Valid never waits for
ready, and once valid is high the data holds until the transfer. ``tkeep`` is all ones on every
beat but the last, and contiguous from bit 0 on the last beat. A beat with ``tkeep`` zero is not
allowed.

Packet header
-------------

The first beat of every packet carries its header in the low 48 bits. The rest of that beat and
every later beat are payload and pass through unchanged.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Bits of beat 0
     - Field
     - Meaning
   * - ``[7:0]``
     - channel
     - Channel number, 0 to 255
   * - ``[15:8]``
     - length
     - Packet length in beats, 4 to 128
   * - ``[47:16]``
     - sequence
     - Packet sequence number of the channel, one per packet

Packets are at least four beats long, so a header arrives at most once every four cycles on
each stream. Each ingress enforces this: a shorter packet is accepted, and ``tready`` is then
held low until four cycles have passed since its header. A packet that ends before its length
is accepted as it is. A packet
whose ``tlast`` comes after its ``length`` beats is cut after beat ``length``; the remaining beats
up to ``tlast`` are dropped and counted in ``MALFORMED_BEATS``. A header with a length below 4 or
above 128 drops the whole packet and counts it in ``MALFORMED_BEATS``.

Sequence numbers are compared modulo 2\ :sup:`32`. A number is ahead of another when their
difference modulo 2\ :sup:`32` is below 2\ :sup:`31`.

Feed rate
---------

The feed is accepted at one beat per cycle (115 Gb/s) for in-order traffic. Fills and drained
packets use the output capacity that the feed leaves free, and a feed packet whose decision is
made always takes the output before any fill or drained packet that is waiting. A fill or
drained packet that has started on the output is finished first, so the feed can be held back
for up to one such packet (128 cycles) at a time. The arbiter ahead of this block must absorb
that stall. With a 100G line (0.87 beats per cycle) the average spare output capacity is about
13% of the cycles.

Rewinder request
----------------

``rewind_data`` carries one 64-bit request for a run of consecutive sequence numbers of one
channel. The rewinder answers with the packets on the fill stream, in any order.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Bits
     - Field
     - Meaning
   * - ``[7:0]``
     - channel
     - Channel number
   * - ``[11:8]``
     - tag
     - Request tag of the channel, incremented for each request
   * - ``[15:12]``
     - kind
     - 1 for the first request of a new gap, 2 for a retry. Every range that an ahead packet
       opens gets exactly one request of kind 1, oldest range first, unless a retry has
       covered it before
   * - ``[31:16]``
     - count
     - Number of packets requested, 1 to 65,535
   * - ``[63:32]``
     - first
     - First sequence number requested

A request never covers more than 32,767 packets, because a packet that far beyond the expected
value escalates its channel.

Snapshot message
----------------

``snap_data`` carries one message for each escalation.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Bits
     - Field
     - Meaning
   * - ``[7:0]``
     - channel
     - Channel number
   * - ``[11:8]``
     - reason
     - 1: a fifth range was needed, 2: no hold cell was free, 3: retries ran out, 4: a packet
       arrived 2\ :sup:`15` or more beyond the expected value. When both 1 and 4 apply, the
       reason is 1
   * - ``[15:12]``
     - retries
     - Retries made for range 0 before the escalation (``RETRY_LIMIT`` for reason 3). Up to
       two of them may still wait in the request output buffer and leave after the message
   * - ``[31:16]``
     - sequence
     - Low 16 bits of the expected sequence number at escalation

A channel sends at most one message for each escalation. If the snapshot link is held back,
up to 16 messages wait in the block. When that queue is full, further escalations still take
effect and are counted in ``ESCALATIONS``, but their messages are lost and counted in
``SNAP_LOST``.

Register ring
-------------

The ring is a daisy chain of nodes clocked by ``ring_clk``. A frame is two words on
consecutive valid cycles: a header and a data word. Every frame passes through the node with a
latency of two ``ring_clk`` cycles, and a node changes only a frame addressed to it. A node may
see frames on every cycle.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Bits of the header
     - Field
     - Meaning
   * - ``[15:0]``
     - address
     - Register address (word address)
   * - ``[21:16]``
     - reserved
     - Sent as 0, passed on unchanged
   * - ``[24:22]``
     - status
     - Written by the node that serves the frame
   * - ``[25]``
     - served
     - Set by the node that serves the frame
   * - ``[27:26]``
     - op
     - 0: probe, 1: read, 2: write, 3: fetch result
   * - ``[31:28]``
     - hop
     - Nodes still to pass; the node that sees 0 serves the frame

A node forwards a served frame unchanged. It forwards an unserved frame with a non-zero hop
count after subtracting one. It serves an unserved frame with a hop count of zero.

A register access takes two frames. A read or write frame starts the access and returns at once
with status PENDING. The core completes the access later, and a fetch frame then returns its
status and, for a read, the data in the data word. A write frame carries its data in the data
word. The node holds one access at a time.

.. list-table::
   :header-rows: 1
   :widths: 12 18 70

   * - Status
     - Name
     - Returned when
   * - 0
     - OK
     - Fetch: the last access completed. Probe: the core is ready
   * - 1
     - PENDING
     - Read or write: the access was started. Fetch: it has not completed
   * - 2
     - BUSY
     - Read or write: another access is still pending; this one was not started
   * - 3
     - NOT_READY
     - The core is in reset or initialising; no access was started, and one in flight was
       abandoned
   * - 4
     - ADDRESS_ERROR
     - Fetch: the last access named no register, or wrote a read-only one
   * - 5
     - ABORTED
     - Fetch: the last access was abandoned by a core reset
   * - 6
     - IDLE
     - Fetch: no access since the node's reset

The data word of a fetch returns the read data after a completed read and zero otherwise. The
data word of every other frame is passed on unchanged. A fetch always returns the state of the
last access, also while the core is not ready, and a repeated fetch returns the same.

The node's reset synchronizer releases it on the second rising edge of ``ring_clk`` after
``ring_rst_n`` rises. The node keeps splitting the incoming words into headers and data words
while it is in reset, so a frame keeps its framing across the reset. A frame whose header is
sampled in reset, up to and including the first edge after ``ring_rst_n`` rises, is dropped
whole, so that neither word is served or passed on, and the next valid word is a header. A frame
whose header is sampled on the second edge or later is served. Every node on the ring shares the
reset and leaves it on the same edge, so the ring is idle when ``ring_rst_n`` rises and the first
valid word after the rise is a header.

Registers
---------

Registers are 32 bits wide and sit on ``clk``. Unused bits read as zero and ignore writes.
Counters count up, wrap at 2\ :sup:`32` and are cleared only by the core reset.

.. list-table::
   :header-rows: 1
   :widths: 10 22 8 12 48

   * - Address
     - Name
     - Access
     - Reset
     - Description
   * - 0x000
     - ``BLOCK_ID``
     - RO
     - 0x47415001
     - Block identifier
   * - 0x001
     - ``CONTROL``
     - RW
     - 0x1
     - Bit 0: requests enabled. While it is 0, no request is sent and due requests wait
   * - 0x002
     - ``TIMEOUT``
     - RW
     - 1,000
     - Retry timeout in ticks, bits [17:0]. A value of 0 is taken as 1
   * - 0x003
     - ``PRESCALER``
     - RW
     - 900
     - Clock cycles per tick, bits [15:0]. A value of 0 is taken as 1. A new value takes
       effect from the next tick
   * - 0x004
     - ``RETRY_LIMIT``
     - RW
     - 3
     - Retries before escalation, bits [2:0]
   * - 0x005
     - ``TOKEN_INTERVAL``
     - RW
     - 0
     - Clock cycles per request token, bits [15:0]. 0 turns the rate limit off. While the
       limit is off, requests take no token and the bucket is kept full, so turning it on
       allows a burst of ``TOKEN_DEPTH`` requests
   * - 0x006
     - ``TOKEN_DEPTH``
     - RW
     - 16
     - Bucket depth in tokens, bits [7:0]. The bucket starts full. A bucket that holds more
       than a newly written depth is cut to it. A depth of 0 holds no token, and no request is
       sent while the limit is on
   * - 0x007
     - ``COALESCE_GAP``
     - RW
     - 4
     - Largest run of received packets between two ranges that one retry request still
       covers, bits [7:0]
   * - 0x010
     - ``REARM_CHANNEL``
     - WO
     -
     - Writing bits [7:0] re-arms that channel with the live edge in ``REARM_EDGE``. A read
       ends with ADDRESS_ERROR
   * - 0x011
     - ``REARM_EDGE``
     - RW
     - 0
     - Live edge for the next re-arm
   * - 0x012
     - ``STATE_CHANNEL``
     - RW
     - 0
     - Channel, bits [7:0], whose state word ``STATE_LOW`` and ``STATE_HIGH`` return
   * - 0x013
     - ``STATE_LOW``
     - RO
     -
     - Bits [31:0] of the state word of channel ``STATE_CHANNEL``, read through the update
       pipeline
   * - 0x014
     - ``STATE_HIGH``
     - RO
     -
     - Bits [63:32] of the same state word, read separately
   * - 0x020
     - ``FEED_PACKETS``
     - RO
     - 0
     - Feed headers accepted, without those dropped for a bad length. Beats dropped up to the
       first ``tlast`` after a core reset are not counted, even when the first of them is a
       header
   * - 0x021
     - ``FILL_PACKETS``
     - RO
     - 0
     - Fill headers accepted, counted as in ``FEED_PACKETS``
   * - 0x022
     - ``OUT_PACKETS``
     - RO
     - 0
     - Packets sent on the output stream
   * - 0x023
     - ``DUPLICATES``
     - RO
     - 0
     - Packets dropped as duplicates
   * - 0x024
     - ``RANGE_DROPS``
     - RO
     - 0
     - Packets dropped inside ranges 1 to 3, packets inside range 0 that would need a fifth
       range, feed packets inside range 0 while a drain is pending, and fills outside range 0
   * - 0x025
     - ``ESCALATIONS``
     - RO
     - 0
     - Escalations
   * - 0x026
     - ``ESCALATED_DROPS``
     - RO
     - 0
     - Packets dropped on escalated channels, and the packet whose arrival escalated its
       channel. Held packets freed by a release are not counted
   * - 0x027
     - ``REQUESTS``
     - RO
     - 0
     - Requests sent to the rewinder
   * - 0x028
     - ``RETRIES``
     - RO
     - 0
     - Requests sent as retries
   * - 0x029
     - ``RESET_BEATS``
     - RO
     - 0
     - Beats dropped by both ingresses up to the first ``tlast`` after a core reset
   * - 0x02A
     - ``MALFORMED_BEATS``
     - RO
     - 0
     - Beats dropped for a bad length
   * - 0x02B
     - ``SNAP_LOST``
     - RO
     - 0
     - Snapshot messages lost to a full queue
   * - 0x030
     - ``HOLD_FREE``
     - RO
     - 256
     - Hold cells neither in use nor reserved
   * - 0x031
     - ``HEAP_COUNT``
     - RO
     - 0
     - Timers in the deadline heap

An access to any other address ends with ADDRESS_ERROR, and so does a write to a read-only
register.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - Feed and fill headers for one channel in consecutive slots
     - The feed header takes the first slot. The fill's operation reads the state that the
       feed's operation wrote, through the bypass, so the two are handled in slot order.
   * - Feed and fill headers in the same cycle
     - The feed header wins the slot; the fill waits for the next free slot.
   * - Append by the writer and drain of the same list
     - The drain engine follows a link only after the writer has written it. When the drain
       reaches a cell that is still being written, its closing operation finds the cell is not
       the tail and continues the drain from it.
   * - Fill at or beyond the live edge, or for an unsynchronized channel
     - The fill is dropped and counted in ``RANGE_DROPS``. Only fills inside range 0 are taken.
   * - Late feed packet inside range 0, at its start included
     - It is put at the head of the held list and leaves with the drain when range 0 closes, so
       the feed never waits behind fills.
   * - Fill inside range 0 while a drain is pending on its channel
     - The fill waits on the fill stream until the drain ends. A feed packet in the same
       place is dropped and counted in ``RANGE_DROPS``.
   * - Escalation while a drain runs
     - The drain engine finishes the packet already on the output, then releases the rest of
       the list from its own pointer.
   * - Escalation while the writer stores a packet of the channel
     - The writer stops storing that packet, links its current cell to the sentinel, and the
       release frees every cell of the list once.
   * - Re-arm against traffic on the channel
     - The re-arm is an operation of the update pipeline and is ordered with the packets by
       slot. Packets before it are dropped as escalated; packets after it are classified
       against the new live edge.
   * - Re-arm while the release has not ended
     - The re-arm waits. Its register access completes when the re-arm has taken effect.
   * - Re-arm of a channel that is not escalated
     - The live edge is replaced only if the channel holds no list and has no range open;
       otherwise the re-arm waits, as above.
   * - Ranges opened on one channel while its new-gap request waits for a token, ``CONTROL``
       or the rewind buffer, or before the request has read the state
     - Each range gets its own kind-1 request, oldest first, and none is asked for twice.
   * - Drained packets of one channel and fills of another queued after them
     - The drain ends once its own last packet has been granted. Later entries of the
       recovery queue do not delay it.
   * - A decided straight-out feed packet behind a feed packet that is dropped or held
     - It still takes the output before any waiting fill or drained packet, so a channel's
       feed packet never leaves after its own later fill.
   * - Two requests due for one channel
     - A channel has at most one timer. A request sent while its timer runs marks the timer,
       and the timer is started again when it expires instead of counting a retry.
   * - Heap full
     - Requests that would insert a timer wait until an entry is free. No channel is escalated
       for it.
   * - Ring access during a core reset or the initialisation
     - The node answers NOT_READY and abandons an access in flight, whose fetch then returns
       ABORTED.
   * - Ring reset during an access
     - The core finishes the access it has taken without acknowledging it, and takes the next
       request only after that. The ring node forgets the access and returns IDLE at the next
       fetch.
   * - Register write and a counter event in the same cycle
     - Counters are read-only; the event is counted and the write ends with ADDRESS_ERROR.

Reset
-----

While ``rst_n`` is low, and for the 256 cycles of initialisation after it rises, the block
holds ``feed_tready``, ``fill_tready``, ``out_tvalid``, ``rewind_valid`` and ``snap_valid`` low.
They fall as soon as ``rst_n`` falls, so no transfer happens at any ``clk`` edge at which
``rst_n`` is low.
After the initialisation each ingress drops beats up to and including the first ``tlast`` that
it sees, because the reset may have started in mid-packet, and counts them in
``RESET_BEATS``. Every channel then starts unsynchronized and takes the sequence number of its
first packet as its live edge. The ring keeps running through a core reset and answers
NOT_READY.

While ``ring_rst_n`` is low the node drives ``ring_out_valid`` low, from the moment it falls,
and drops frames. A ring
reset alone leaves the core running, and every core port behaves as before.
