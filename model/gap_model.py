# Gap-recovery reference model

import heapq
from collections import deque
from dataclasses import dataclass, field, replace

CHANNELS = 256
CELLS = 256
RANGES = 4
SEQUENCE_MODULUS = 1 << 32
SEQUENCE_HALF = 1 << 31
TIME_MODULUS = 1 << 20
TIME_HALF = 1 << 19
SNAP_DEPTH = 16
REWIND_DEPTH = 2
COUNT_LIMIT = 65535
BLOCK_ID = 0x47415001

# Escalate an ahead packet this far beyond the expected value, because the drain compares
# only the low 16 bits of a held sequence number.
SPAN_LIMIT = 1 << 15

# State code in bits [63] and [57:55] for (range count, uncovered ranges); 0b1000 is unsynchronized
STATE_CODES = {(count, 0): count for count in range(RANGES + 1)}
STATE_CODES.update({
    (1, 1): 0b0101, (2, 1): 0b0110, (2, 2): 0b0111,
    (3, 1): 0b1001, (3, 2): 0b1010, (3, 3): 0b1011,
    (4, 1): 0b1100, (4, 2): 0b1101, (4, 3): 0b1110, (4, 4): 0b1111,
})

# name: (address, mask, reset value)
SETTINGS = {
    "CONTROL": (0x001, 0x1, 0x1),
    "TIMEOUT": (0x002, 0x3FFFF, 1000),
    "PRESCALER": (0x003, 0xFFFF, 900),
    "RETRY_LIMIT": (0x004, 0x7, 3),
    "TOKEN_INTERVAL": (0x005, 0xFFFF, 0),
    "TOKEN_DEPTH": (0x006, 0xFF, 16),
    "COALESCE_GAP": (0x007, 0xFF, 4),
    "REARM_EDGE": (0x011, 0xFFFFFFFF, 0),
    "STATE_CHANNEL": (0x012, 0xFF, 0),
}

COUNTERS = [
    "FEED_PACKETS",
    "FILL_PACKETS",
    "OUT_PACKETS",
    "DUPLICATES",
    "RANGE_DROPS",
    "ESCALATIONS",
    "ESCALATED_DROPS",
    "REQUESTS",
    "RETRIES",
    "RESET_BEATS",
    "MALFORMED_BEATS",
    "SNAP_LOST",
]

NEW_GAP = 1
RETRY = 2

FIFTH_RANGE = 1
NO_CELLS = 2
RETRIES_OUT = 3
TOO_FAR = 4


class ModelError(Exception):
    pass


def distance(later, earlier):
    return (later - earlier) % SEQUENCE_MODULUS


def is_ahead(later, earlier):
    return 0 < distance(later, earlier) < SEQUENCE_HALF


def cells_for(beats):
    return (beats + 3) // 4


# Events, in slot order


@dataclass(frozen=True)
class Feed:
    channel: int
    sequence: int
    length: int = 4
    beats: int | None = None


@dataclass(frozen=True)
class Fill:
    channel: int
    sequence: int
    length: int = 4
    beats: int | None = None


@dataclass(frozen=True)
class Advance:
    cycles: int


@dataclass(frozen=True)
class Write:
    register: str
    value: int


@dataclass(frozen=True)
class Read:
    register: str


@dataclass(frozen=True)
class Rearm:
    channel: int
    edge: int


@dataclass(frozen=True)
class ReadState:
    channel: int


@dataclass(frozen=True)
class OutputReady:
    ready: bool


@dataclass(frozen=True)
class RewindReady:
    ready: bool


@dataclass(frozen=True)
class SnapReady:
    ready: bool


@dataclass(frozen=True)
class Step:
    unit: str


@dataclass(frozen=True)
class Settle:
    pass


@dataclass(frozen=True)
class Reset:
    feed_beats: int = 0
    fill_beats: int = 0


# Results


@dataclass
class Packet:
    channel: int
    sequence: int
    length: int
    source: str
    epoch: int
    beats: int
    path: str = ""


@dataclass(frozen=True)
class Request:
    channel: int
    tag: int
    kind: int
    count: int
    first: int

    @property
    def word(self):
        return self.channel | self.tag << 8 | self.kind << 12 | self.count << 16 | self.first << 32


@dataclass(frozen=True)
class Snapshot:
    channel: int
    reason: int
    retries: int
    sequence: int

    @property
    def word(self):
        return self.channel | self.reason << 8 | self.retries << 12 | self.sequence << 16


@dataclass
class Result:
    output: list
    requests: list
    snapshots: list
    counters: dict
    accesses: list
    states: list


# Internal state


@dataclass
class Channel:
    live_edge: int = 0
    ranges: list = field(default_factory=list)
    head: int = 0
    tail: int = 0
    retry_count: int = 0
    tag: int = 0
    held: bool = False
    drain_pending: bool = False
    escalated: bool = False
    timer_armed: bool = False
    rerequested: bool = False
    unsynchronized: bool = True
    uncovered: int = 0
    epoch: int = 0
    epoch_start: int | None = None

    def expected(self):
        return self.ranges[0][0] if self.ranges else self.live_edge

    def word(self):
        code = STATE_CODES[(len(self.ranges), self.uncovered)] if not self.unsynchronized else 0b1000
        return (
            self.live_edge
            | self.head << 32
            | self.tail << 40
            | self.retry_count << 48
            | self.tag << 51
            | (code & 0b111) << 55
            | int(self.held) << 58
            | int(self.drain_pending) << 59
            | int(self.escalated) << 60
            | int(self.timer_armed) << 61
            | int(self.rerequested) << 62
            | (code >> 3) << 63
        )


@dataclass
class Link:
    next: int
    first: bool
    last: bool
    packet: Packet


@dataclass
class WriteJob:
    channel: int
    packet: Packet
    cells: list
    used: int
    target: int
    reserved: int
    written: int = 0


@dataclass
class DrainJob:
    channel: int
    pointer: int
    stop: int
    release: bool
    stopped: str | None = None
    stop_sequence: int | None = None
    expect_packet: bool = False
    sent: list = field(default_factory=list)
    earlier: list | None = None


class GapModel:
    def __init__(self, heap_flop_levels=6, range_start_appends=False):
        self.heap_capacity = (1 << (heap_flop_levels + 2)) - 1

        # Append a packet at range 0's start instead of sending it. Only the tests set this fault.
        self.range_start_appends = range_start_appends

        self.output = []
        self.requests = []
        self.snapshots = []
        self.accesses = []
        self.states = []
        self.epochs = [0] * CHANNELS
        self._reset()

    # Reset and initialisation

    def _reset(self):
        for channel in range(CHANNELS):
            self.epochs[channel] += 1
        self.channels = [Channel(epoch=self.epochs[c]) for c in range(CHANNELS)]
        self.registers = {name: reset for name, (_, _, reset) in SETTINGS.items()}
        self.counters = {name: 0 for name in COUNTERS}

        # clear the hold buffer
        self.free = list(range(CELLS))
        heapq.heapify(self.free)
        self.owner = [None] * CELLS
        self.written = [False] * CELLS
        self.links = [None] * CELLS
        self.reserved = 0
        self.allocations = [0] * CELLS
        self.releases = [0] * CELLS
        self.jobs = {"feed": None, "fill": None}
        self.engine = None
        self.drain_due = set()
        self.drain_pointer = 0

        # empty the output queues
        self.feed_queue = deque()
        self.recovery_queue = deque()
        self.output_ready = True

        # clear the issuer and the heap
        self.new_gap = set()
        self.retry_due = set()
        self.heap = {}
        self.now = 0
        self.cycle_phase = 0
        self.token_phase = 0
        self.tokens = self.registers["TOKEN_DEPTH"]
        self.issuer_turn = NEW_GAP
        self.new_gap_pointer = 0
        self.retry_pointer = 0
        self.rewind_buffer = deque()
        self.rewind_ready = True
        self.snap_queue = deque()
        self.snap_ready = True

        # empty the ingress and ring queues
        self.fill_queue = deque()
        self.access_queue = deque()

        # clear the packet ledger
        self.held_packets = 0
        self.released_packets = 0

    # Event entry

    def apply(self, event):
        if isinstance(event, Feed):
            self._feed(event)
        elif isinstance(event, Fill):
            self._fill(event)
        elif isinstance(event, Advance):
            self._advance(event.cycles)
        elif isinstance(event, (Write, Read, ReadState)):
            self.access_queue.append(event)
            self._serve_accesses()
        elif isinstance(event, Rearm):
            self.access_queue.append(Write("REARM_EDGE", event.edge))
            self.access_queue.append(Write("REARM_CHANNEL", event.channel))
            self._serve_accesses()
        elif isinstance(event, OutputReady):
            self.output_ready = event.ready
        elif isinstance(event, RewindReady):
            self.rewind_ready = event.ready
            self._flush_links()
        elif isinstance(event, SnapReady):
            self.snap_ready = event.ready
            self._flush_links()
        elif isinstance(event, Step):
            self.step(event.unit)
        elif isinstance(event, Settle):
            self.settle()
        elif isinstance(event, Reset):
            ready = self.output_ready, self.rewind_ready, self.snap_ready
            self._reset()
            self.output_ready, self.rewind_ready, self.snap_ready = ready
            self.counters["RESET_BEATS"] += event.feed_beats + event.fill_beats
        else:
            raise TypeError(f"unknown event {event!r}")

    def step(self, unit):
        if unit == "write":
            return self._write_step()
        if unit == "drain":
            return self._drain_step()
        if unit == "issue":
            return self._issue_step()
        if unit == "grant":
            return self._grant_step()
        if unit == "fill":
            return self._serve_fills()
        if unit == "register":
            return self._serve_accesses()
        raise ValueError(f"unknown unit {unit}")

    def settle(self, limit=1_000_000):
        for _ in range(limit):
            progress = self._serve_fills()
            while self._write_step():
                progress = True
            progress |= self._drain_step()
            progress |= self._issue_step()
            progress |= self._grant_step()
            progress |= self._serve_accesses()
            if not progress:
                return
        raise ModelError("model did not settle")

    def result(self):
        return Result(
            output=list(self.output),
            requests=list(self.requests),
            snapshots=list(self.snapshots),
            counters=self.read_counters(),
            accesses=list(self.accesses),
            states=list(self.states),
        )

    def read_counters(self):
        counters = dict(self.counters)
        counters["HOLD_FREE"] = self.hold_free()
        counters["HEAP_COUNT"] = len(self.heap)
        return counters

    def hold_free(self):
        return len(self.free) - self.reserved

    # Ingress

    def _accept(self, event, source):
        beats = event.length if event.beats is None else event.beats
        if beats < 1:
            raise ValueError("a packet has at least one beat")
        if event.length < 4 or event.length > 128:
            self.counters["MALFORMED_BEATS"] += beats
            return None

        # cut a long packet, keep a short one as it came
        self.counters["MALFORMED_BEATS"] += max(0, beats - event.length)
        beats = min(beats, event.length)
        channel = self.channels[event.channel]
        sequence = event.sequence % SEQUENCE_MODULUS
        return Packet(event.channel, sequence, event.length, source, channel.epoch, beats)

    def _feed(self, event):
        packet = self._accept(event, "feed")
        if packet is None:
            return
        self.counters["FEED_PACKETS"] += 1
        self._finish_job("feed")
        self._classify(packet)

    def _fill(self, event):
        packet = self._accept(event, "fill")
        if packet is None:
            return
        self.counters["FILL_PACKETS"] += 1
        self.fill_queue.append(packet)
        self._serve_fills()

    def _serve_fills(self):
        progress = False
        while self.fill_queue:
            self._finish_job("fill")
            packet = self.fill_queue[0]

            # Keep the epoch of the decision, not of the arrival.
            packet.epoch = self.channels[packet.channel].epoch
            if self._classify(packet) == "wait":
                break
            self.fill_queue.popleft()
            progress = True
        return progress

    # Classification

    def _classify(self, packet):
        channel = self.channels[packet.channel]
        sequence = packet.sequence

        # drop or synchronize
        if channel.escalated:
            self.counters["ESCALATED_DROPS"] += 1
            return "drop"
        if channel.unsynchronized and packet.source == "fill":
            self.counters["RANGE_DROPS"] += 1
            return "drop"
        if channel.unsynchronized:
            channel.unsynchronized = False
            channel.live_edge = (sequence + 1) % SEQUENCE_MODULUS
            channel.epoch_start = sequence
            self._send(packet, "feed")
            return "out"

        # apply the rules on range 0
        if channel.ranges:
            start, end = channel.ranges[0]
            if sequence == start and packet.source == "fill":
                return self._fill_at_range_start(channel, packet)
            if distance(sequence, start) <= distance(end, start):
                return self._inside_range_zero(channel, packet)
            for other_start, other_end in channel.ranges[1:]:
                if distance(sequence, other_start) <= distance(other_end, other_start):
                    self.counters["RANGE_DROPS"] += 1
                    return "drop"

        # take fills only inside range 0
        at_edge = sequence == channel.live_edge
        if packet.source == "fill" and (at_edge or is_ahead(sequence, channel.live_edge)):
            self.counters["RANGE_DROPS"] += 1
            return "drop"

        # apply the live edge and ahead rules
        if at_edge:
            outcome = "held" if channel.held else "out"
            if not channel.held:
                self._send(packet, "feed")
            elif not self._append(channel, packet):
                return "drop"
            channel.live_edge = (sequence + 1) % SEQUENCE_MODULUS
            return outcome
        if is_ahead(sequence, channel.live_edge):
            reason = None
            if len(channel.ranges) == RANGES:
                reason = FIFTH_RANGE
            elif distance(sequence, channel.expected()) >= SPAN_LIMIT:
                reason = TOO_FAR
            if reason is not None:
                self._escalate(packet.channel, reason)
                self.counters["ESCALATED_DROPS"] += 1
                return "drop"
            if not self._append(channel, packet):
                return "drop"
            channel.ranges.append([channel.live_edge, (sequence - 1) % SEQUENCE_MODULUS])
            channel.live_edge = (sequence + 1) % SEQUENCE_MODULUS
            channel.uncovered += 1
            self.new_gap.add(packet.channel)
            return "held"

        self.counters["DUPLICATES"] += 1
        return "drop"

    def _fill_at_range_start(self, channel, packet):
        if channel.drain_pending:
            return "wait"
        if self.range_start_appends and channel.held:
            if not self._append(channel, packet):
                return "drop"
        else:
            self._send(packet, "recovery")
        self._cut_range_zero(packet)
        return "out"

    def _inside_range_zero(self, channel, packet):
        if channel.drain_pending:
            return self._blocked(packet)
        start, end = channel.ranges[0]
        sequence = packet.sequence
        split = sequence not in (start, end)
        if split and len(channel.ranges) == RANGES:
            self.counters["RANGE_DROPS"] += 1
            return "drop"
        if not self._put_at_head(channel, packet):
            return "drop"
        self._cut_range_zero(packet)

        # Drain a packet put at range 0's start at once, or a later fill of range 0 would pass it.
        if sequence == start:
            self._queue_drain(packet.channel)
        return "held"

    def _cut_range_zero(self, packet):
        channel = self.channels[packet.channel]
        start, end = channel.ranges[0]
        sequence = packet.sequence

        # split, trim or close range 0, which stays uncovered in each piece if it was
        pieces = []
        if sequence != start:
            pieces.append([start, (sequence - 1) % SEQUENCE_MODULUS])
        if sequence != end:
            pieces.append([(sequence + 1) % SEQUENCE_MODULUS, end])
        if channel.uncovered == len(channel.ranges):
            channel.uncovered += len(pieces) - 1
            if len(pieces) == 2:
                self.new_gap.add(packet.channel)
        channel.ranges[0:1] = pieces
        if pieces:
            return

        # range 0 closed
        channel.retry_count = 0
        if channel.held:
            self._queue_drain(packet.channel)

    def _blocked(self, packet):
        if packet.source == "fill":
            return "wait"
        self.counters["RANGE_DROPS"] += 1
        return "drop"

    # Hold cells

    def _allocate(self, channel):
        if not self.free:
            raise ModelError("allocation from an empty free map")
        cell = heapq.heappop(self.free)
        self.owner[cell] = channel
        self.written[cell] = False
        self.links[cell] = None
        self.allocations[cell] += 1
        return cell

    def _release_cell(self, cell):
        if self.owner[cell] is None:
            raise ModelError(f"cell {cell} freed twice")
        self.owner[cell] = None
        self.releases[cell] += 1
        heapq.heappush(self.free, cell)

    def _append(self, channel, packet):
        count = cells_for(packet.length)
        number = packet.channel
        needed = count if channel.held else count + 1
        if self.hold_free() < needed:
            self._escalate(number, NO_CELLS)
            self.counters["ESCALATED_DROPS"] += 1
            return False

        # start a list or write from the sentinel
        if channel.held:
            first = channel.tail
        else:
            first = self._allocate(number)
            channel.head = first
            channel.held = True
        sentinel = self._allocate(number)
        channel.tail = sentinel
        self._start_job(packet, first, count, sentinel)
        return True

    def _put_at_head(self, channel, packet):
        if not channel.held:
            raise ModelError(f"channel {packet.channel} has a range open and no held list")
        count = cells_for(packet.length)
        if self.hold_free() < count:
            self._escalate(packet.channel, NO_CELLS)
            self.counters["ESCALATED_DROPS"] += 1
            return False
        first = self._allocate(packet.channel)
        target = channel.head
        channel.head = first
        self._start_job(packet, first, count, target)
        return True

    def _start_job(self, packet, first, count, target):
        ingress = packet.source
        if self.jobs[ingress] is not None:
            raise ModelError(f"{ingress} writer already busy")
        used = cells_for(packet.beats)
        self.jobs[ingress] = WriteJob(packet.channel, packet, [first], used, target, count - 1)
        self.reserved += count - 1
        self.held_packets += 1

    # Writer

    def _write_step(self):
        for ingress in ("feed", "fill"):
            if self.jobs[ingress] is not None:
                self._write_cell(ingress)
                return True
        return False

    def _finish_job(self, ingress):
        while self.jobs[ingress] is not None:
            self._write_cell(ingress)

    def _write_cell(self, ingress):
        job = self.jobs[ingress]
        index = job.written
        cell = job.cells[index]
        last = index == job.used - 1
        if last:
            following = job.target
        else:
            following = self._allocate(job.channel)
            job.reserved -= 1
            self.reserved -= 1
            job.cells.append(following)
        self.links[cell] = Link(following, index == 0, last, job.packet)
        self.written[cell] = True
        job.written += 1

        # return the cells of a short packet at its last beat
        if last:
            self.reserved -= job.reserved
            self.jobs[ingress] = None

    def _abandon_jobs(self, number):
        for ingress, job in self.jobs.items():
            if job is None or job.channel != number:
                continue

            # Link the current cell to the packet's target so that the release can walk past it.
            cell = job.cells[job.written]
            self.links[cell] = Link(job.target, job.written == 0, True, job.packet)
            self.written[cell] = True
            self.reserved -= job.reserved
            self.jobs[ingress] = None

    # Drain engine

    def _queue_drain(self, number):
        channel = self.channels[number]
        if channel.drain_pending:
            return
        channel.drain_pending = True
        self.drain_due.add(number)

    def _drain_step(self):
        job = self.engine
        if job is None:
            return self._drain_start()
        channel = self.channels[job.channel]
        if job.release:
            return self._release_step(job, channel)
        if job.stopped is not None:
            return self._drain_end(job, channel)

        # stop at an unwritten cell or at the stop point
        pointer = job.pointer
        if not self.written[pointer]:

            # After a continue the cell at P belongs to a packet still being written, so wait for it.
            if job.expect_packet:
                return False
            job.stopped = "unwritten"
            return True
        link = self.links[pointer]
        if not link.first:
            raise ModelError(f"drain pointer {pointer} is inside a packet")
        if not self._below_stop(link.packet.sequence, job.stop):
            job.stopped = "stop point"
            job.stop_sequence = link.packet.sequence
            return True

        # wait for every cell of the packet
        cells = [pointer]
        while not self.links[cells[-1]].last:
            following = self.links[cells[-1]].next
            if not self.written[following]:
                return False
            cells.append(following)

        # read, free and send the packet
        job.pointer = self.links[cells[-1]].next
        job.expect_packet = False
        for cell in cells:
            self._release_cell(cell)
        self.held_packets -= 1
        packet = link.packet
        packet.path = "drain"
        self.recovery_queue.append(packet)
        job.sent.append(packet)
        return True

    def _drain_start(self):
        if not self.drain_due:
            return False
        number = self._round_robin(self.drain_due, self.drain_pointer)
        self.drain_pointer = (number + 1) % CHANNELS
        self.drain_due.discard(number)
        channel = self.channels[number]
        self.engine = DrainJob(number, channel.head, self._stop_point(channel), channel.escalated)
        return True

    @staticmethod
    def _stop_point(channel):
        return channel.expected()

    def _drain_end(self, job, channel):
        if any(packet.path != "granted" for packet in job.sent):
            return False
        pointer = job.pointer

        # list empty
        if pointer == channel.tail:
            self._release_cell(pointer)
            self._clear_list(channel)
            self.engine = None
            return True

        # Judge P as the engine saw it, unwritten even if the append has finished since.
        channel.head = pointer
        stop = self._stop_point(channel)
        unwritten = job.stopped == "unwritten"
        if unwritten or self._below_stop(job.stop_sequence, stop):
            job.stop = stop
            job.stopped = None
            job.stop_sequence = None
            job.expect_packet = unwritten
            job.sent = []
            return True

        # packet at or beyond the new stop point
        channel.drain_pending = False
        self.engine = None
        return True

    def _release_step(self, job, channel):
        pointer = job.pointer
        if pointer == channel.tail:

            # End only when every recovery packet decided so far has been granted.
            if job.earlier is None:
                job.earlier = list(self.recovery_queue)
            if any(packet.path != "granted" for packet in job.earlier):
                return False
            self._release_cell(pointer)
            self._clear_list(channel)
            self.engine = None
            return True
        if not self.written[pointer]:
            return False
        link = self.links[pointer]
        if link.first:
            self.held_packets -= 1
            self.released_packets += 1
        job.pointer = link.next
        self._release_cell(pointer)
        return True

    def _clear_list(self, channel):
        channel.held = False
        channel.drain_pending = False
        channel.head = 0
        channel.tail = 0

    @staticmethod
    def _below_stop(sequence, stop):
        gap = (stop - sequence) & 0xFFFF
        return 0 < gap < 0x8000

    # Escalation

    def _escalate(self, number, reason):
        channel = self.channels[number]
        channel.escalated = True
        self.counters["ESCALATIONS"] += 1
        message = Snapshot(number, reason, channel.retry_count, channel.expected() & 0xFFFF)
        if len(self.snap_queue) < SNAP_DEPTH:
            self.snap_queue.append(message)
        else:
            self.counters["SNAP_LOST"] += 1
        self._flush_links()

        # hand the list to the drain engine for release
        self._abandon_jobs(number)
        if not channel.held:
            return
        if self.engine is not None and self.engine.channel == number:
            self.engine.release = True
        else:
            self._queue_drain(number)

    # Request issuer and deadline heap

    def _advance(self, cycles):
        interval = self.registers["TOKEN_INTERVAL"]
        if interval:
            self.token_phase += cycles
            self.tokens = min(self.registers["TOKEN_DEPTH"], self.tokens + self.token_phase // interval)
            self.token_phase %= interval
        prescaler = max(1, self.registers["PRESCALER"])
        ticks, self.cycle_phase = divmod(self.cycle_phase + cycles, prescaler)

        # Pop in steps of 2^17 ticks so that no deadline is skipped past its due window.
        while True:
            self._pop_due()
            if ticks == 0:
                break
            stride = min(ticks, 1 << 17)
            self.now = (self.now + stride) % TIME_MODULUS
            ticks -= stride

    def _pop_due(self):
        for number, deadline in list(self.heap.items()):
            if (self.now - deadline) % TIME_MODULUS < TIME_HALF:
                del self.heap[number]
                self.retry_due.add(number)

    def _start_timer(self, number):
        if number in self.heap or number in self.retry_due:
            raise ModelError(f"second timer for channel {number}")
        timeout = max(1, self.registers["TIMEOUT"])
        self.heap[number] = (self.now + timeout) % TIME_MODULUS
        self.channels[number].timer_armed = True

    def _issue_step(self):
        if not self.registers["CONTROL"] & 1:
            return False

        # Issue only when a timer could be inserted, because the operation decides that later.
        if len(self.rewind_buffer) >= REWIND_DEPTH or len(self.heap) >= self.heap_capacity:
            return False
        if self.registers["TOKEN_INTERVAL"] and self.tokens < 1:
            return False
        if not self.new_gap and not self.retry_due:
            return False

        # alternate between the two vectors
        kind = self.issuer_turn
        if kind == NEW_GAP and not self.new_gap:
            kind = RETRY
        if kind == RETRY and not self.retry_due:
            kind = NEW_GAP
        self.issuer_turn = RETRY if kind == NEW_GAP else NEW_GAP

        if kind == NEW_GAP:
            number = self._round_robin(self.new_gap, self.new_gap_pointer)
            self.new_gap_pointer = (number + 1) % CHANNELS
            self.new_gap.discard(number)
            self._new_gap_request(number)
        else:
            number = self._round_robin(self.retry_due, self.retry_pointer)
            self.retry_pointer = (number + 1) % CHANNELS
            self.retry_due.discard(number)
            self._retry_request(number)
        return True

    def _new_gap_request(self, number):
        channel = self.channels[number]
        if channel.escalated or not channel.ranges or not channel.uncovered:
            return

        # ask for the oldest range that no request has covered
        start, end = channel.ranges[-channel.uncovered]
        channel.uncovered -= 1
        if channel.uncovered:
            self.new_gap.add(number)
        self._send_request(number, NEW_GAP, start, end)
        if channel.timer_armed:
            channel.rerequested = True
        else:
            self._start_timer(number)

    def _retry_request(self, number):
        channel = self.channels[number]
        if channel.escalated or not channel.ranges:
            channel.timer_armed = False
            channel.rerequested = False
            return
        if channel.rerequested:
            channel.rerequested = False
            self._start_timer(number)
            return
        if channel.retry_count >= self.registers["RETRY_LIMIT"]:
            channel.timer_armed = False
            self._escalate(number, RETRIES_OUT)
            return
        channel.retry_count += 1

        # coalesce the following ranges
        first, end = channel.ranges[0]
        covered = 1
        for start, following_end in channel.ranges[1:]:
            if distance(start, end) - 1 > self.registers["COALESCE_GAP"]:
                break
            end = following_end
            covered += 1
        channel.uncovered = min(channel.uncovered, len(channel.ranges) - covered)
        self._send_request(number, RETRY, first, end)
        self.counters["RETRIES"] += 1
        self._start_timer(number)

    def _send_request(self, number, kind, first, end):
        channel = self.channels[number]
        channel.tag = (channel.tag + 1) & 0xF
        count = min(distance(end, first) + 1, COUNT_LIMIT)
        self.rewind_buffer.append(Request(number, channel.tag, kind, count, first))
        self.counters["REQUESTS"] += 1
        if self.registers["TOKEN_INTERVAL"]:
            self.tokens -= 1
        self._flush_links()

    def _flush_links(self):
        while self.rewind_ready and self.rewind_buffer:
            self.requests.append(self.rewind_buffer.popleft())
        while self.snap_ready and self.snap_queue:
            self.snapshots.append(self.snap_queue.popleft())

    @staticmethod
    def _round_robin(vector, pointer):
        after = [number for number in vector if number >= pointer]
        return min(after) if after else min(vector)

    # Output merge

    def _send(self, packet, queue):
        packet.path = queue
        if queue == "feed":
            self.feed_queue.append(packet)
        else:
            self.recovery_queue.append(packet)

    def _grant_step(self):
        if not self.output_ready:
            return False
        if self.feed_queue:
            packet = self.feed_queue.popleft()
        elif self.recovery_queue:
            packet = self.recovery_queue.popleft()
        else:
            return False
        self.output.append(replace(packet))
        packet.path = "granted"
        self.counters["OUT_PACKETS"] += 1
        return True

    # Register accesses

    def _serve_accesses(self):
        progress = False
        while self.access_queue:
            access = self.access_queue[0]
            if isinstance(access, Write) and access.register == "REARM_CHANNEL":
                if not self._rearm(access.value & 0xFF, self.registers["REARM_EDGE"]):
                    break
                self.accesses.append((access, "OK", None))
            elif isinstance(access, Write):
                self._write_register(access)
            elif isinstance(access, Read):
                self._read_register(access)
            else:
                self.states.append((access.channel, self.channels[access.channel].word()))
            self.access_queue.popleft()
            progress = True
        return progress

    def _write_register(self, access):
        if access.register not in SETTINGS:
            self.accesses.append((access, "ADDRESS_ERROR", None))
            return
        _, mask, _ = SETTINGS[access.register]
        self.registers[access.register] = access.value & mask
        if access.register == "TOKEN_DEPTH":
            self.tokens = min(self.tokens, self.registers["TOKEN_DEPTH"])
        self.accesses.append((access, "OK", None))

    def _read_register(self, access):
        name = access.register
        word = self.channels[self.registers["STATE_CHANNEL"]].word()
        if name in SETTINGS:
            value = self.registers[name]
        elif name in self.counters:
            value = self.counters[name] & 0xFFFFFFFF
        elif name == "BLOCK_ID":
            value = BLOCK_ID
        elif name == "HOLD_FREE":
            value = self.hold_free()
        elif name == "HEAP_COUNT":
            value = len(self.heap)
        elif name == "STATE_LOW":
            value = word & 0xFFFFFFFF
        elif name == "STATE_HIGH":
            value = word >> 32
        else:
            self.accesses.append((access, "ADDRESS_ERROR", None))
            return
        self.accesses.append((access, "OK", value))

    def _rearm(self, number, edge):
        channel = self.channels[number]
        if channel.escalated:
            ready = not channel.held and not channel.drain_pending
        else:
            ready = not channel.held and not channel.ranges
        if not ready:
            return False

        # Mark a timer left from before the re-arm, so that it restarts instead of counting a retry.
        channel.rerequested = channel.timer_armed
        channel.live_edge = edge % SEQUENCE_MODULUS
        channel.ranges = []
        channel.uncovered = 0
        channel.retry_count = 0
        channel.escalated = False
        channel.unsynchronized = False

        # start a new epoch for the order check
        self.epochs[number] += 1
        channel.epoch = self.epochs[number]
        channel.epoch_start = channel.live_edge
        return True

    # Consistency

    def check(self, quiet=False):
        owned = [cell for cell in range(CELLS) if self.owner[cell] is not None]
        free = set(self.free)
        if len(free) != len(self.free):
            raise ModelError("a cell is twice in the free map")
        if free & set(owned) or len(free) + len(owned) != CELLS:
            raise ModelError("cells are not conserved")
        reserved = sum(job.reserved for job in self.jobs.values() if job is not None)
        if reserved != self.reserved or self.hold_free() < 0:
            raise ModelError("reservations do not add up")
        if len(self.heap) > self.heap_capacity:
            raise ModelError("heap over capacity")

        for number, channel in enumerate(self.channels):
            armed = number in self.heap or number in self.retry_due
            if channel.timer_armed != armed:
                raise ModelError(f"channel {number} timer flag disagrees with the heap")
            if channel.drain_pending and not channel.held:
                raise ModelError(f"channel {number} drain pending without a list")
            if len(channel.ranges) > RANGES:
                raise ModelError(f"channel {number} has more than four ranges")
            if channel.uncovered > len(channel.ranges):
                raise ModelError(f"channel {number} counts more uncovered ranges than it has")
            if channel.escalated:
                continue
            if channel.ranges and not channel.held:
                raise ModelError(f"channel {number} has a range open and no list")

            # check ranges sorted, packed and below the live edge
            below = []
            for start, end in channel.ranges:
                below.append((distance(channel.live_edge, start), distance(channel.live_edge, end)))
            for index, (start, end) in enumerate(below):
                following = below[index + 1][0] if index + 1 < len(below) else 0
                if not SEQUENCE_HALF > start >= end >= following + 2:
                    raise ModelError(f"channel {number} ranges out of order {channel.ranges}")

        if quiet:
            self._check_lists()

    def _check_lists(self):
        if self.engine is not None or any(self.jobs.values()):
            raise ModelError("engine or writer busy in a quiet check")
        seen = set()
        for number, channel in enumerate(self.channels):
            if not channel.held:
                continue
            cell = channel.head
            previous = None
            while True:
                if cell in seen or self.owner[cell] != number:
                    raise ModelError(f"channel {number} list broken at cell {cell}")
                seen.add(cell)
                if cell == channel.tail:
                    break
                link = self.links[cell]
                if not self.written[cell] or link is None:
                    raise ModelError(f"channel {number} list has an unwritten cell {cell}")
                if link.first:
                    sequence = link.packet.sequence
                    if previous is not None and not is_ahead(sequence, previous):
                        raise ModelError(f"channel {number} list out of order")
                    previous = sequence
                cell = link.next
        owned = {cell for cell in range(CELLS) if self.owner[cell] is not None}
        if owned != seen:
            raise ModelError(f"cells owned outside every list: {sorted(owned - seen)}")


def run(events, autorun=True, **options):
    model = GapModel(**options)
    for event in events:
        model.apply(event)
        if autorun and not isinstance(event, (Step, Settle)):
            model.settle()
    return model.result()
