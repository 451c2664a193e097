# Gap-recovery reference model tests

import json
import random
import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "model"))

from gap_model import (  # noqa: E402
    CELLS,
    CHANNELS,
    SEQUENCE_MODULUS,
    Advance,
    Feed,
    Fill,
    GapModel,
    OutputReady,
    Packet,
    Read,
    ReadState,
    Rearm,
    Request,
    Reset,
    RewindReady,
    Settle,
    SnapReady,
    Snapshot,
    Step,
    Write,
    distance,
    is_ahead,
    run,
)

FAST = [Write("PRESCALER", 1), Write("TIMEOUT", 100)]
CASES = Path(__file__).resolve().parent / "cases"
EVENT_KINDS = (Feed, Fill, Advance, Write, Read, Rearm, ReadState, Step, Settle, Reset)
EVENT_KINDS += (OutputReady, RewindReady, SnapReady)


def drive(model, *events):
    for event in events:
        model.apply(event)
        if not isinstance(event, (Step, Settle)):
            model.settle()


def sequences(output, channel=0):
    return [packet.sequence for packet in output if packet.channel == channel]


def order_faults(output):
    last = {}
    epochs = {}
    seen = set()
    faults = []
    for packet in output:
        key = packet.channel, packet.epoch

        # A re-arm or reset starts a new epoch, and no packet of an older one may follow it.
        newest = epochs.setdefault(packet.channel, packet.epoch)
        if packet.epoch < newest:
            stale = f"{packet.sequence} of epoch {packet.epoch} after epoch {newest}"
            faults.append(f"channel {packet.channel} sent {stale}")
        elif (key, packet.sequence) in seen:
            faults.append(f"channel {packet.channel} sent {packet.sequence} twice")
        elif key in last and not is_ahead(packet.sequence, last[key]):
            faults.append(f"channel {packet.channel} sent {packet.sequence} after {last[key]}")
        epochs[packet.channel] = max(newest, packet.epoch)
        seen.add((key, packet.sequence))
        last[key] = packet.sequence
    return faults


def cells_returned(model):
    return all(model.allocations[cell] == model.releases[cell] for cell in range(CELLS))


# Review cases


def test_range_start_fills_then_late_duplicate():
    events = [
        Feed(0, 9),
        Feed(0, 13),
        Fill(0, 10),
        Fill(0, 11),
        Fill(0, 12),
        Feed(0, 10),
    ]
    result = run(events)
    print("output", sequences(result.output))
    assert sequences(result.output) == [9, 10, 11, 12, 13]
    assert [packet.path for packet in result.output[1:]] == ["recovery"] * 3 + ["drain"]
    assert result.counters["DUPLICATES"] == 1
    assert result.counters["HOLD_FREE"] == CELLS
    assert order_faults(result.output) == []


def test_order_check_fails_on_broken_model():
    events = [Feed(0, 9), Feed(0, 13), Fill(0, 10), Fill(0, 11), Fill(0, 12)]
    result = run(events, range_start_appends=True)
    faults = order_faults(result.output)
    print("broken model output", sequences(result.output), faults)
    assert faults


def load_events(path):
    record = json.loads(path.read_text())
    kinds = {kind.__name__: kind for kind in EVENT_KINDS}
    events = []
    for entry in record["events"]:
        fields = dict(entry)
        events.append(kinds[fields.pop("event")](**fields))
    return record, events


def test_review_case_file_fails_order_check():
    record, events = load_events(CASES / "review_case1_events.json")
    print("case", record["description"])

    # the bad input must trip the order check
    broken = run(events, **record["options"])
    faults = order_faults(broken.output)
    print("broken model output", sequences(broken.output), faults)
    assert faults

    # the same events are clean on the model as specified
    result = run(events)
    print("output", sequences(result.output))
    assert order_faults(result.output) == []
    assert sequences(result.output) == [9, 10, 11, 12, 13]


def test_order_check_fails_on_old_epoch_after_rearm():
    output = [Packet(0, 0, 4, "feed", 1, 4), Packet(0, 100, 4, "feed", 2, 4)]
    output.append(Packet(0, 1, 4, "fill", 1, 4))
    faults = order_faults(output)
    print("faults", faults)
    assert faults == ["channel 0 sent 1 of epoch 1 after epoch 2"]


def test_escalation_during_long_write_returns_every_cell_once():
    model = GapModel()
    drive(model, *FAST, Write("RETRY_LIMIT", 0), Feed(0, 0), Feed(0, 2))
    model.apply(Feed(0, 3, length=128))
    for _ in range(10):
        model.apply(Step("write"))
    assert model.jobs["feed"].written == 10
    assert model.hold_free() == CELLS - 3 - 31

    # time out the gap so that the retry escalates mid-packet
    model.apply(Advance(100))
    model.apply(Step("issue"))
    assert model.channels[0].escalated
    assert model.jobs["feed"] is None
    model.check()
    model.settle()

    print("allocated", sum(model.allocations), "freed", sum(model.releases))
    assert sum(model.allocations) == 13
    assert cells_returned(model)
    assert model.hold_free() == CELLS
    assert model.snapshots == [Snapshot(0, 3, 0, 1)]
    assert not model.channels[0].held and not model.channels[0].drain_pending
    model.check(quiet=True)


def test_append_as_drain_ends_is_drained():
    model = GapModel()
    drive(model, Feed(0, 0), Feed(0, 2))
    model.apply(Fill(0, 1))
    assert model.channels[0].drain_pending

    # drain start, packet 2, then stop at the sentinel
    model.apply(Step("drain"))
    model.apply(Step("drain"))
    model.apply(Step("drain"))
    assert model.engine.stopped == "unwritten"
    model.apply(Step("grant"))
    model.apply(Step("grant"))

    # append lands before the drain end operation
    model.apply(Feed(0, 3, length=128))
    model.apply(Step("drain"))
    channel = model.channels[0]
    assert channel.drain_pending and model.engine is not None

    # the engine waits for the first cell, then for the rest of the packet
    assert not model.step("drain")
    model.apply(Step("write"))
    assert not model.step("drain")
    model.settle()
    assert not channel.held and not channel.drain_pending

    drive(model, Feed(0, 4))
    print("output", sequences(model.output))
    assert sequences(model.output) == [0, 1, 2, 3, 4]
    assert model.output[-1].path == "feed"
    assert model.hold_free() == CELLS
    model.check(quiet=True)


@pytest.mark.parametrize("levels, capacity", [(6, 255), (5, 127)])
def test_stale_timers_fill_heap_without_escalation(levels, capacity):
    model = GapModel(heap_flop_levels=levels)
    drive(model, *FAST)

    # close each gap at once so that only its timer stays behind
    for channel in range(capacity):
        drive(model, Feed(channel, 0), Feed(channel, 2), Fill(channel, 1))
    assert model.read_counters()["HEAP_COUNT"] == capacity
    assert all(not model.channels[channel].ranges for channel in range(capacity))

    # a new gap waits for a free entry
    drive(model, Feed(255, 0), Feed(255, 2))
    assert len(model.requests) == capacity
    assert 255 in model.new_gap

    drive(model, Advance(100))
    counters = model.read_counters()
    print("requests", counters["REQUESTS"], "heap", counters["HEAP_COUNT"])
    assert model.requests[-1] == Request(255, 1, 1, 1, 1)
    assert counters["REQUESTS"] == capacity + 1
    assert counters["RETRIES"] == 0
    assert counters["ESCALATIONS"] == 0
    assert counters["HEAP_COUNT"] == 1
    model.check(quiet=True)


def test_feed_first_and_decision_order():
    model = GapModel()
    drive(model, Feed(0, 0), Feed(0, 2), OutputReady(False))
    drive(model, Fill(0, 1), Feed(1, 0), Feed(1, 1), Feed(0, 3))
    assert model.output[-1].sequence == 0
    drive(model, OutputReady(True))
    order = [(packet.channel, packet.sequence, packet.path) for packet in model.output[1:]]
    print("order", order)
    assert order == [
        (1, 0, "feed"),
        (1, 1, "feed"),
        (0, 1, "recovery"),
        (0, 2, "drain"),
        (0, 3, "drain"),
    ]
    model.check(quiet=True)


# Order cases found against the earlier rules


def test_feed_at_range_start_behind_queued_fill():
    events = [Feed(0, 0), Feed(0, 3), OutputReady(False), Fill(0, 1), Feed(0, 2), OutputReady(True)]
    result = run(events)
    print("output", sequences(result.output))
    assert order_faults(result.output) == []
    assert sequences(result.output) == [0, 1, 2, 3]
    assert [packet.path for packet in result.output] == ["feed", "recovery", "drain", "drain"]


def test_feed_at_range_start_never_waits_behind_recovery():
    model = GapModel()
    drive(model, Feed(0, 0), Feed(0, 3), OutputReady(False), Fill(0, 1), Feed(0, 2), Feed(1, 7))

    # channel 1 is decided at once and goes out ahead of channel 0's recovery
    assert [packet.sequence for packet in model.feed_queue] == [7]
    assert [packet.path for packet in model.recovery_queue] == ["recovery", "drain", "drain"]
    drive(model, OutputReady(True))
    order = [(packet.channel, packet.sequence, packet.path) for packet in model.output]
    print("order", order)
    assert order == [
        (0, 0, "feed"),
        (1, 7, "feed"),
        (0, 1, "recovery"),
        (0, 2, "drain"),
        (0, 3, "drain"),
    ]
    model.check(quiet=True)


def test_fill_at_live_edge_behind_feed():
    events = [Feed(0, 4), OutputReady(False), Fill(0, 5), Feed(0, 6), OutputReady(True)]
    result = run(events)
    print("output", sequences(result.output), "requests", result.requests)
    assert order_faults(result.output) == []
    assert sequences(result.output) == [4]
    assert result.counters["RANGE_DROPS"] == 1
    assert result.requests == [Request(0, 1, 1, 1, 5)]

    # the requested fill is taken inside range 0
    result = run(events + [Fill(0, 5)])
    assert sequences(result.output) == [4, 5, 6]
    assert order_faults(result.output) == []


def test_fills_outside_range_zero_dropped():
    model = GapModel()
    drive(model, Fill(3, 10), Feed(3, 10), Fill(3, 11), Fill(3, 12), Fill(3, 10))
    counters = model.read_counters()
    print("output", sequences(model.output, 3), "range drops", counters["RANGE_DROPS"])
    assert sequences(model.output, 3) == [10]
    assert counters["RANGE_DROPS"] == 3 and counters["DUPLICATES"] == 1
    assert model.channels[3].live_edge == 11 and not model.channels[3].held


def test_range_opened_during_drain():
    model = GapModel()
    drive(model, Feed(0, 0), Feed(0, 2))
    model.apply(Fill(0, 1))
    model.apply(Step("drain"))
    assert model.engine.stop == 3

    # 3 meets the old stop point, and the drain end finds it below the new one
    model.apply(Feed(0, 3))
    model.apply(Feed(0, 5))
    model.settle()
    channel = model.channels[0]
    assert sequences(model.output) == [0, 1, 2, 3]
    assert channel.ranges == [[4, 4]] and not channel.drain_pending

    drive(model, Fill(0, 4))
    print("output", sequences(model.output))
    assert order_faults(model.output) == []
    assert sequences(model.output) == [0, 1, 2, 3, 4, 5]
    model.check(quiet=True)


def test_range_opened_while_drain_waits_at_sentinel():
    model = GapModel()
    drive(model, Feed(0, 0), Feed(0, 2))
    model.apply(Fill(0, 1))

    # drain start, packet 2, then stop at the unwritten sentinel
    for _ in range(3):
        model.apply(Step("drain"))
    assert model.engine.stopped == "unwritten" and model.engine.stop == 3

    # append 3 and open [4, 4] before the drain end operation
    model.apply(Feed(0, 3))
    model.apply(Feed(0, 5))
    assert model.written[model.engine.pointer]
    model.settle()
    channel = model.channels[0]
    assert channel.ranges == [[4, 4]] and not channel.drain_pending
    assert sequences(model.output) == [0, 1, 2, 3]

    drive(model, Fill(0, 4))
    print("output", sequences(model.output))
    assert sequences(model.output) == [0, 1, 2, 3, 4, 5]
    assert order_faults(model.output) == []
    model.check(quiet=True)


def test_feed_inside_range_zero_is_held():
    model = GapModel()
    drive(model, Feed(0, 0), Feed(0, 10), Feed(0, 5), Feed(0, 4))
    assert model.channels[0].ranges == [[1, 3], [6, 9]]
    assert sequences(model.output) == [0] and not model.recovery_queue

    for sequence in (1, 2, 3, 6, 7, 8, 9):
        drive(model, Fill(0, sequence))
    print("output", [(packet.sequence, packet.path) for packet in model.output])
    assert sequences(model.output) == list(range(11))
    assert [packet.sequence for packet in model.output if packet.path == "drain"] == [4, 5, 10]
    model.check(quiet=True)


@pytest.mark.parametrize(
    "events, paths",
    [
        (
            [Feed(0, 0), Feed(0, 3), Feed(0, 1), Fill(0, 2)],
            ["feed", "drain", "recovery", "drain"],
        ),
        (
            [Feed(0, 0), Feed(0, 4), Feed(0, 1), Fill(0, 3), Fill(0, 2)],
            ["feed", "drain", "recovery", "drain", "drain"],
        ),
    ],
)
def test_feed_trimming_range_start_then_fill(events, paths):
    model = GapModel()
    drive(model, *events)
    print("output", [(packet.sequence, packet.path) for packet in model.output])
    assert order_faults(model.output) == []
    assert sequences(model.output) == list(range(len(paths)))
    assert [packet.path for packet in model.output] == paths
    assert not model.channels[0].held and model.hold_free() == CELLS
    model.check(quiet=True)


def test_feed_trimming_range_start_queues_drain():
    model = GapModel()
    drive(model, Feed(0, 0), Feed(0, 4))
    model.apply(Feed(0, 1))
    channel = model.channels[0]
    assert channel.ranges == [[2, 3]] and channel.drain_pending

    # the fill at the new start waits until 1 has been drained
    model.apply(Fill(0, 2))
    assert len(model.fill_queue) == 1
    model.settle()
    print("output", [(packet.sequence, packet.path) for packet in model.output])
    assert sequences(model.output) == [0, 1, 2]
    assert channel.ranges == [[3, 3]] and not channel.drain_pending
    model.check(quiet=True)


def test_release_waits_for_queued_fill_before_rearm():
    model = GapModel()
    drive(model, Feed(0, 0), Feed(0, 3), OutputReady(False), Fill(0, 1))
    drive(model, *[Feed(0, sequence) for sequence in (5, 7, 9, 11)])
    channel = model.channels[0]
    assert channel.escalated and model.snapshots == [Snapshot(0, 1, 0, 2)]

    # the release reached the tail and waits for fill 1
    assert model.engine.release and model.engine.pointer == channel.tail
    drive(model, Rearm(0, 100), Feed(0, 100))
    assert channel.held and model.access_queue
    assert model.read_counters()["ESCALATED_DROPS"] == 2

    drive(model, OutputReady(True), Feed(0, 100))
    print("output", [(packet.sequence, packet.epoch) for packet in model.output])
    assert sequences(model.output) == [0, 1, 100]
    assert order_faults(model.output) == []
    assert model.read_counters()["HOLD_FREE"] == CELLS
    model.check(quiet=True)


# Ranges


def test_split_trim_and_close():
    model = GapModel()
    drive(model, Feed(0, 0), Feed(0, 10))
    ranges = model.channels[0].ranges
    assert ranges == [[1, 9]]

    steps = [
        (5, [[1, 4], [6, 9]]),
        (4, [[1, 3], [6, 9]]),
        (1, [[2, 3], [6, 9]]),
        (3, [[2, 2], [6, 9]]),
        (2, [[6, 9]]),
    ]
    for sequence, expected in steps:
        drive(model, Fill(0, sequence))
        assert model.channels[0].ranges == expected, sequence
    assert sequences(model.output) == [0, 1, 2, 3, 4, 5]
    assert model.channels[0].head != model.channels[0].tail

    for sequence in range(6, 10):
        drive(model, Fill(0, sequence))
    print("output", sequences(model.output))
    assert sequences(model.output) == list(range(11))
    assert model.hold_free() == CELLS
    assert model.read_counters()["RANGE_DROPS"] == 0
    model.check(quiet=True)


def test_fifth_range_escalates_ahead_packet():
    events = [Feed(0, sequence) for sequence in (0, 2, 4, 6, 8, 10, 11)]
    result = run(events)
    counters = result.counters
    print("snapshots", result.snapshots)
    assert result.snapshots == [Snapshot(0, 1, 0, 1)]
    assert counters["ESCALATIONS"] == 1
    assert counters["ESCALATED_DROPS"] == 2
    assert counters["HOLD_FREE"] == CELLS
    assert sequences(result.output) == [0]


def test_far_ahead_feed_escalates():
    result = run([Feed(0, 0), Feed(0, 2), Feed(0, 40002), Fill(0, 1), Fill(0, 3)])
    counters = result.counters
    print("output", sequences(result.output), "snapshots", result.snapshots)
    assert result.snapshots == [Snapshot(0, 4, 0, 1)]
    assert result.requests == [Request(0, 1, 1, 1, 1)]
    assert counters["ESCALATIONS"] == 1 and counters["ESCALATED_DROPS"] == 3
    assert counters["HOLD_FREE"] == CELLS
    assert sequences(result.output) == [0]


@pytest.mark.parametrize("sequence, escalates", [(32768, False), (32769, True)])
def test_span_measured_from_range_zero(sequence, escalates):
    model = GapModel()
    drive(model, Feed(0, 0), Feed(0, 2), Feed(0, sequence), Fill(0, 1), Fill(0, 3))
    channel = model.channels[0]
    print("output", sequences(model.output), "snapshots", model.snapshots)
    if escalates:
        assert model.snapshots == [Snapshot(0, 4, 0, 1)]
        assert model.read_counters()["ESCALATED_DROPS"] == 3
        assert sequences(model.output) == [0] and not channel.held
    else:
        assert model.snapshots == [] and not channel.escalated
        assert model.requests == [Request(0, 1, 1, 1, 1), Request(0, 2, 1, sequence - 3, 3)]
        assert sequences(model.output) == [0, 1, 2, 3]
        assert channel.ranges == [[4, sequence - 1]]
    model.check(quiet=True)


def test_split_needing_fifth_range_drops_fill():
    model = GapModel()
    drive(model, *[Feed(0, sequence) for sequence in (0, 4, 6, 8, 10)])
    assert len(model.channels[0].ranges) == 4
    drive(model, Fill(0, 2))
    assert model.channels[0].ranges[0] == [1, 3]
    assert model.read_counters()["RANGE_DROPS"] == 1
    assert not model.channels[0].escalated

    # a fill at range 0's end still trims
    drive(model, Fill(0, 3))
    assert model.channels[0].ranges[0] == [1, 2]
    model.check(quiet=True)


def test_fills_in_ranges_one_to_three_dropped():
    model = GapModel()
    drive(model, Feed(0, 0), Feed(0, 2), Feed(0, 5), Feed(0, 7))
    drive(model, Fill(0, 3), Fill(0, 4), Feed(0, 6))
    channel = model.channels[0]
    assert channel.ranges == [[1, 1], [3, 4], [6, 6]]
    assert model.read_counters()["RANGE_DROPS"] == 3
    drive(model, Fill(0, 1))
    assert sequences(model.output) == [0, 1, 2]
    assert channel.ranges == [[3, 4], [6, 6]]
    model.check(quiet=True)


def test_duplicates_and_wrap():
    top = SEQUENCE_MODULUS - 1
    events = [
        Feed(0, top - 1),
        Feed(0, top),
        Feed(0, 0),
        Feed(0, top),
        Fill(0, top - 1),
        Feed(0, 1 + SEQUENCE_MODULUS // 2),
        Feed(0, 2),
    ]
    result = run(events)
    print("output", sequences(result.output))
    assert sequences(result.output) == [top - 1, top, 0]
    assert result.counters["DUPLICATES"] == 3
    assert result.requests == [Request(0, 1, 1, 1, 1)]


def test_feed_inside_range_zero_during_drain_dropped_and_fill_waits():
    model = GapModel()
    drive(model, Feed(0, 0), Feed(0, 2), Feed(0, 5))
    model.apply(Fill(0, 1))
    model.apply(Feed(0, 3))
    assert model.read_counters()["RANGE_DROPS"] == 1
    model.apply(Fill(0, 3))
    model.apply(Fill(0, 4))
    assert len(model.fill_queue) == 2

    model.settle()
    print("output", sequences(model.output))
    assert sequences(model.output) == [0, 1, 2, 3, 4, 5]
    assert model.read_counters()["FILL_PACKETS"] == 3
    model.check(quiet=True)


# Hold buffer


def test_hold_full_escalates_and_releases():
    events = [Feed(0, 0), Feed(0, 2, length=128)]
    events += [Feed(0, sequence, length=128) for sequence in range(3, 9)]
    model = GapModel()
    drive(model, *events)
    assert model.hold_free() == CELLS - 33 - 6 * 32
    drive(model, Feed(1, 40), Feed(0, 9, length=128), Feed(0, 10), Feed(1, 41))
    counters = model.read_counters()
    print("snapshots", model.snapshots, "hold free", counters["HOLD_FREE"])
    assert model.snapshots == [Snapshot(0, 2, 0, 1)]
    assert counters["ESCALATED_DROPS"] == 2
    assert counters["HOLD_FREE"] == CELLS
    assert sequences(model.output, 1) == [40, 41]
    assert cells_returned(model)
    model.check(quiet=True)


def test_head_insert_without_cells_escalates():
    events = [Feed(0, 0), Feed(0, 10, length=128)]
    events += [Feed(0, sequence, length=128) for sequence in range(11, 17)]
    model = GapModel()
    drive(model, *events)
    assert model.hold_free() == 31
    drive(model, Fill(0, 5, length=128))
    counters = model.read_counters()
    print("snapshots", model.snapshots, "escalated drops", counters["ESCALATED_DROPS"])
    assert model.snapshots == [Snapshot(0, 2, 0, 1)]
    assert counters["ESCALATED_DROPS"] == 1 and counters["HOLD_FREE"] == CELLS
    assert cells_returned(model)
    model.check(quiet=True)


def test_cell_counts_per_packet():
    model = GapModel()
    drive(model, Feed(0, 0), Feed(0, 2, length=5))
    assert model.hold_free() == CELLS - 3
    drive(model, Feed(0, 3, length=8))
    assert model.hold_free() == CELLS - 5
    drive(model, Fill(0, 1))
    assert model.hold_free() == CELLS


def test_short_packet_returns_unused_cells():
    model = GapModel()
    drive(model, Feed(0, 0))
    model.apply(Feed(0, 2, length=128, beats=5))
    assert model.hold_free() == CELLS - 2 - 31

    # the reservation comes back at the last beat
    model.apply(Step("write"))
    model.apply(Step("write"))
    assert model.jobs["feed"] is None
    assert model.hold_free() == CELLS - 3

    drive(model, Fill(0, 1))
    print("output", [(packet.sequence, packet.beats) for packet in model.output])
    assert [(packet.sequence, packet.beats) for packet in model.output] == [(0, 4), (1, 4), (2, 5)]
    assert model.read_counters()["MALFORMED_BEATS"] == 0
    assert model.hold_free() == CELLS and cells_returned(model)
    model.check(quiet=True)


def test_packets_shorter_than_four_beats_accepted():
    model = GapModel()
    drive(model, Feed(0, 0, beats=1), Feed(0, 2, length=8, beats=3))
    assert model.hold_free() == CELLS - 2
    drive(model, Fill(0, 1, beats=2))
    beats = [(packet.sequence, packet.beats) for packet in model.output]
    print("beats", beats)
    assert beats == [(0, 1), (1, 2), (2, 3)]
    counters = model.read_counters()
    assert counters["FEED_PACKETS"] == 2 and counters["FILL_PACKETS"] == 1
    assert counters["MALFORMED_BEATS"] == 0 and counters["HOLD_FREE"] == CELLS
    model.check(quiet=True)


# Requests and retries


@pytest.mark.parametrize("gap, count", [(6, 19), (7, 29)])
def test_retries_coalesce_then_escalate(gap, count):
    model = GapModel()
    drive(model, *FAST, Write("COALESCE_GAP", gap))
    drive(model, *[Feed(0, sequence) for sequence in (0, 3, 5, 20, 21, 22, 23, 24, 25, 26, 30)])
    assert model.channels[0].ranges == [[1, 2], [4, 4], [6, 19], [27, 29]]
    assert model.requests == [
        Request(0, 1, 1, 2, 1),
        Request(0, 2, 1, 1, 4),
        Request(0, 3, 1, 14, 6),
        Request(0, 4, 1, 3, 27),
    ]
    assert model.channels[0].rerequested

    # first expiry restarts the timer without a request
    drive(model, Advance(100))
    assert len(model.requests) == 4 and not model.channels[0].rerequested

    for retry in range(1, 4):
        drive(model, Advance(100))
        assert model.requests[-1] == Request(0, 4 + retry, 2, count, 1)
        assert model.channels[0].retry_count == retry

    drive(model, Advance(100))
    counters = model.read_counters()
    print("snapshots", model.snapshots, "retries", counters["RETRIES"])
    assert model.snapshots == [Snapshot(0, 3, 3, 1)]
    assert counters["RETRIES"] == 3 and counters["REQUESTS"] == 7
    assert counters["HOLD_FREE"] == CELLS and counters["HEAP_COUNT"] == 0
    assert not model.channels[0].timer_armed
    model.check(quiet=True)


@pytest.mark.parametrize("kind, path", [(Fill, "recovery"), (Feed, "drain")])
def test_range_zero_close_clears_retries_and_drains(kind, path):
    model = GapModel()
    drive(model, *FAST, Feed(0, 0), Feed(0, 2), Feed(0, 4), Advance(100), Advance(100))
    channel = model.channels[0]
    assert channel.retry_count == 1
    drive(model, kind(0, 1))
    print("output", [(packet.sequence, packet.path) for packet in model.output])
    assert channel.retry_count == 0 and channel.ranges == [[3, 3]]
    assert [packet.path for packet in model.output] == ["feed", path, "drain"]
    assert sequences(model.output) == [0, 1, 2] and not channel.drain_pending
    model.check(quiet=True)


@pytest.mark.parametrize("base", [0, SEQUENCE_MODULUS - 10])
def test_widest_gap_from_live_edge(base):
    edge = (base + 1) % SEQUENCE_MODULUS
    widest = run([Feed(0, base), Feed(0, (edge + 32767) % SEQUENCE_MODULUS)])
    request = widest.requests[0]
    print("request", request, "snapshots", widest.snapshots)
    assert request == Request(0, 1, 1, 32767, edge)
    assert request.word == edge << 32 | 0x7FFF << 16 | 1 << 12 | 1 << 8
    assert widest.snapshots == [] and widest.counters["ESCALATIONS"] == 0

    # one further escalates
    result = run([Feed(0, base), Feed(0, (edge + 32768) % SEQUENCE_MODULUS)])
    print("snapshots", result.snapshots)
    assert result.snapshots == [Snapshot(0, 4, 0, edge & 0xFFFF)]
    assert result.requests == [] and result.counters["ESCALATED_DROPS"] == 1
    assert sequences(result.output) == [base]


def test_control_tokens_and_rewinder_backpressure():
    model = GapModel()
    drive(model, Write("CONTROL", 0), Feed(0, 0), Feed(0, 2))
    assert model.requests == []
    drive(model, Write("CONTROL", 1))
    assert len(model.requests) == 1

    drive(model, Write("TOKEN_INTERVAL", 100), Write("TOKEN_DEPTH", 1))
    drive(model, Feed(1, 0), Feed(1, 2), Feed(2, 0), Feed(2, 2))
    assert [request.channel for request in model.requests] == [0, 1]
    drive(model, Advance(100))
    assert [request.channel for request in model.requests] == [0, 1, 2]

    drive(model, Write("TOKEN_INTERVAL", 0), RewindReady(False))
    drive(model, *[Feed(channel, sequence) for channel in (3, 4, 5) for sequence in (0, 2)])
    assert len(model.requests) == 3 and len(model.rewind_buffer) == 2
    drive(model, RewindReady(True))
    assert [request.channel for request in model.requests] == [0, 1, 2, 3, 4, 5]


@pytest.mark.parametrize("hold_off", ["control", "tokens"])
def test_each_opened_range_gets_one_new_gap_request(hold_off):
    model = GapModel()
    if hold_off == "control":
        drive(model, Write("CONTROL", 0))
    else:
        drive(model, Write("TOKEN_INTERVAL", 1500), Write("TOKEN_DEPTH", 1), Feed(1, 0), Feed(1, 2))
    drive(model, Feed(0, 10), Feed(0, 12), Feed(0, 14), Feed(0, 16))
    assert model.channels[0].uncovered == 3
    word = model.channels[0].word()
    assert (word >> 63, (word >> 55) & 0b111) == (1, 0b011)
    if hold_off == "control":
        drive(model, Write("CONTROL", 1))
    else:
        drive(model, Advance(1500), Advance(1500), Advance(1500))
    asked = [(request.kind, request.first, request.count) for request in model.requests if request.channel == 0]
    assert asked == [(1, 11, 1), (1, 13, 1), (1, 15, 1)]
    assert model.channels[0].uncovered == 0 and model.channels[0].rerequested


def test_split_of_uncovered_range_is_asked_in_both_pieces():
    model = GapModel()
    drive(model, Write("CONTROL", 0), Feed(0, 10), Feed(0, 14), Feed(0, 12))
    assert model.channels[0].ranges == [[11, 11], [13, 13]] and model.channels[0].uncovered == 2
    drive(model, Feed(0, 11))
    assert model.channels[0].uncovered == 1
    drive(model, Write("CONTROL", 1))
    assert [(request.first, request.count) for request in model.requests] == [(13, 1)]


# Escalation, re-arm and reset


def test_snapshot_queue_full_loses_messages():
    model = GapModel()
    drive(model, SnapReady(False))
    for channel in range(17):
        drive(model, *[Feed(channel, sequence) for sequence in (0, 2, 4, 6, 8, 10)])
    counters = model.read_counters()
    assert model.snapshots == []
    assert counters["ESCALATIONS"] == 17 and counters["SNAP_LOST"] == 1
    drive(model, SnapReady(True))
    assert [message.channel for message in model.snapshots] == list(range(16))
    assert model.snapshots[0].word == 0 | 1 << 8 | 1 << 16


def test_rearm_waits_for_release():
    model = GapModel()
    for sequence in (0, 2, 4, 6, 8, 10):
        model.apply(Feed(0, sequence))
    assert model.channels[0].escalated and model.channels[0].held

    model.apply(Rearm(0, 1000))
    model.apply(Feed(0, 1000))
    assert model.access_queue
    assert model.read_counters()["ESCALATED_DROPS"] == 2

    model.settle()
    channel = model.channels[0]
    assert not model.access_queue
    assert channel.live_edge == 1000 and not channel.escalated and not channel.held
    drive(model, Feed(0, 1000), Feed(0, 999))
    print("output", sequences(model.output))
    assert sequences(model.output) == [0, 1000]
    assert model.read_counters()["DUPLICATES"] == 1
    model.check(quiet=True)


def test_rearm_field_rules():
    model = GapModel()
    drive(model, *FAST, Feed(0, 0), Feed(0, 2), Advance(100))
    drive(model, *[Feed(0, sequence) for sequence in (4, 6, 8, 10)])
    channel = model.channels[0]
    assert channel.escalated and channel.retry_count == 1 and channel.rerequested
    assert model.snapshots == [Snapshot(0, 1, 1, 1)]

    # live edge set, ranges and retries cleared, tag and timer flags kept
    drive(model, Rearm(0, 50), ReadState(0))
    word = 50 | 5 << 51 | 1 << 61 | 1 << 62
    print("state", hex(model.states[-1][1]))
    assert model.states == [(0, word)]

    # the stale timer pops, sends nothing and disarms
    requests = len(model.requests)
    drive(model, Advance(100))
    assert len(model.requests) == requests
    assert not channel.timer_armed and model.read_counters()["HEAP_COUNT"] == 0
    model.check(quiet=True)


def test_rearm_marks_stale_timer():
    model = GapModel()
    drive(model, *FAST, Feed(0, 0), Feed(0, 2), Fill(0, 1))
    channel = model.channels[0]
    assert channel.timer_armed and not channel.rerequested and not channel.held

    drive(model, Rearm(0, 50), ReadState(0))
    assert model.states == [(0, 50 | 1 << 51 | 1 << 61 | 1 << 62)]

    # the stale timer pops before the new gap is asked for, and only restarts
    drive(model, Feed(0, 50))
    model.apply(Feed(0, 52))
    model.apply(Advance(100))
    model.settle()
    counters = model.read_counters()
    print("requests", model.requests, "retries", counters["RETRIES"])
    assert counters["RETRIES"] == 0 and channel.retry_count == 0
    assert model.requests == [Request(0, 1, 1, 1, 1), Request(0, 2, 1, 1, 51)]
    assert channel.rerequested and counters["HEAP_COUNT"] == 1
    model.check(quiet=True)


def test_rearm_of_open_channel_waits_for_ranges():
    model = GapModel()
    drive(model, Feed(1, 0), Feed(1, 2), Rearm(1, 500))
    assert model.channels[1].live_edge == 3
    drive(model, Fill(1, 1))
    assert model.channels[1].live_edge == 500
    drive(model, Feed(1, 500))
    assert sequences(model.output, 1) == [0, 1, 2, 500]


def test_reset_unsynchronizes_channels():
    model = GapModel()
    drive(model, Feed(0, 1234), Feed(0, 1236), Write("TIMEOUT", 5))
    drive(model, Reset(feed_beats=3, fill_beats=2))
    counters = model.read_counters()
    assert counters["RESET_BEATS"] == 5 and counters["FEED_PACKETS"] == 0
    assert counters["HOLD_FREE"] == CELLS and counters["HEAP_COUNT"] == 0
    assert model.registers["TIMEOUT"] == 1000
    drive(model, ReadState(0), Feed(0, 77), Feed(0, 78))
    assert model.states == [(0, 1 << 63)]
    assert sequences(model.output)[-2:] == [77, 78]
    assert model.channels[0].live_edge == 79


# Registers and formats


def test_state_word_read():
    model = GapModel()
    drive(model, Feed(0, 0), Feed(0, 3), Write("STATE_CHANNEL", 0))
    drive(model, Read("STATE_LOW"), Read("STATE_HIGH"), Read("BLOCK_ID"), Write("OUT_PACKETS", 1))
    word = 4 | 1 << 40 | 1 << 51 | 1 << 55 | 1 << 58 | 1 << 61
    values = [value for _, status, value in model.accesses[1:4]]
    assert values == [word & 0xFFFFFFFF, word >> 32, 0x47415001]
    assert model.accesses[-1][1] == "ADDRESS_ERROR"


def test_malformed_lengths():
    events = [
        Feed(0, 0, length=3),
        Feed(0, 0, length=4, beats=6),
        Feed(0, 1, length=129),
        Fill(0, 1, length=200, beats=7),
    ]
    result = run(events)
    counters = result.counters
    assert counters["MALFORMED_BEATS"] == 3 + 2 + 129 + 7
    assert counters["FEED_PACKETS"] == 1 and counters["FILL_PACKETS"] == 0
    assert sequences(result.output) == [0]


# Random traffic

UNITS = ("write", "drain", "drain", "drain", "issue", "grant", "grant", "fill", "register")
TRIGGERS = ("fill_at_edge", "range_in_drain", "late_close", "late_start", "late_inside")


class Traffic:
    def __init__(self, seed):
        self.rng = random.Random(seed)
        rng = self.rng
        self.model = GapModel(heap_flop_levels=rng.choice((5, 6)))
        self.events = []
        self.timeout = rng.choice((20, 60, 200))
        self.channels = rng.sample(range(CHANNELS), rng.randint(1, 5))
        base = rng.choice((0, SEQUENCE_MODULUS - 30, rng.randrange(SEQUENCE_MODULUS)))
        self.following = {channel: base + rng.randrange(5) for channel in self.channels}
        self.lost = {channel: set() for channel in self.channels}
        self.sent = {channel: [] for channel in self.channels}
        self.owed = []
        self.heard = 0
        self.triggers = dict.fromkeys(TRIGGERS, 0)
        self.settings = [
            Write("PRESCALER", 1),
            Write("TIMEOUT", self.timeout),
            Write("RETRY_LIMIT", rng.randint(0, 4)),
            Write("COALESCE_GAP", rng.randint(0, 6)),
            Write("TOKEN_INTERVAL", rng.choice((0, 0, 7))),
            Write("TOKEN_DEPTH", rng.choice((1, 4, 16))),
        ]
        for event in self.settings:
            self.apply(event)

    def apply(self, event):
        self.events.append(event)
        self.model.apply(event)
        for request in self.model.requests[self.heard :]:
            for offset in range(min(request.count, 64)):
                self.owed.append((request.channel, (request.first + offset) % SEQUENCE_MODULUS))
        self.heard = len(self.model.requests)

    def length(self):
        return self.rng.choice((4, 4, 4, 5, 8, 13, 32, 128))

    def feed(self, channel, sequence):
        state = self.model.channels[channel]
        sequence %= SEQUENCE_MODULUS
        if state.ranges and not state.escalated and not state.drain_pending:
            start, end = state.ranges[0]
            if start == end == sequence:
                self.triggers["late_close"] += 1
            elif sequence == start:
                self.triggers["late_start"] += 1
            elif distance(sequence, start) <= distance(end, start):
                self.triggers["late_inside"] += 1
        self.sent[channel].append(sequence)
        self.apply(Feed(channel, sequence, self.length()))

    def fill(self, channel, sequence, length=4):
        state = self.model.channels[channel]
        sequence %= SEQUENCE_MODULUS
        beyond = sequence == state.live_edge or is_ahead(sequence, state.live_edge)
        if state.unsynchronized or (beyond and not state.escalated):
            self.triggers["fill_at_edge"] += 1
        self.apply(Fill(channel, sequence, length))

    def action(self):
        rng = self.rng
        channel = rng.choice(self.channels)
        choice = rng.random()
        if choice < 0.30:
            self.feed(channel, self.following[channel])
            self.following[channel] += 1
        elif choice < 0.38:
            skip = rng.randint(1, 4)
            state = self.model.channels[channel]
            if skip and state.drain_pending and not state.escalated:
                self.triggers["range_in_drain"] += 1
            self.lost[channel].update(range(self.following[channel], self.following[channel] + skip))
            self.following[channel] += skip
            self.feed(channel, self.following[channel])
            self.following[channel] += 1
        elif choice < 0.43:
            if self.lost[channel]:
                sequence = rng.choice(sorted(self.lost[channel]))
                self.lost[channel].discard(sequence)
                self.feed(channel, sequence)
        elif choice < 0.46:
            if self.sent[channel]:
                self.feed(channel, rng.choice(self.sent[channel][-20:]))
        elif choice < 0.64:
            if self.owed:
                channel, sequence = self.owed.pop(rng.randrange(len(self.owed)))
                if rng.random() > 0.15:
                    self.fill(channel, sequence, self.length())
        elif choice < 0.65:
            if self.sent[channel]:
                self.fill(channel, rng.choice(self.sent[channel][-20:]))
        elif choice < 0.66:
            self.fill(channel, self.following[channel] + rng.randint(-1, 2))
        elif choice < 0.73:
            self.apply(Advance(rng.choice((1, 10, self.timeout // 2, self.timeout))))
        elif choice < 0.91:
            self.apply(Step(rng.choice(UNITS)))
        elif choice < 0.93:
            self.apply(Settle())
        elif choice < 0.96:
            kind = rng.choice((OutputReady, OutputReady, RewindReady, SnapReady))
            self.apply(kind(rng.random() < 0.6))
        elif choice < 0.98:
            state = self.model.channels[channel]
            if state.escalated and not self.model.access_queue:
                edge = self.following[channel] + rng.randint(0, 3)
                self.following[channel] = edge
                self.lost[channel].clear()
                self.apply(Rearm(channel, edge % SEQUENCE_MODULUS))
        elif choice < 0.99:
            self.apply(Write("CONTROL", int(rng.random() < 0.7)))
        elif choice < 0.995:
            self.apply(Reset(feed_beats=rng.randint(0, 3)))
            for event in self.settings:
                self.apply(event)
            self.owed.clear()
            for lost in self.lost.values():
                lost.clear()

    def quiet(self):
        model = self.model
        busy = model.engine or model.heap or model.retry_due or model.new_gap
        busy = busy or model.fill_queue
        open_ranges = any(
            model.channels[channel].ranges and not model.channels[channel].escalated
            for channel in self.channels
        )
        return not busy and not open_ranges

    def finish(self):
        for event in (OutputReady(True), RewindReady(True), SnapReady(True), Write("CONTROL", 1)):
            self.apply(event)
        self.apply(Settle())
        for _ in range(200):
            # answer every request in sequence order
            def below_edge(item):
                channel, sequence = item
                return -distance(self.model.channels[channel].live_edge, sequence)

            owed = sorted(set(self.owed), key=below_edge)
            self.owed.clear()
            for channel, sequence in owed:
                self.fill(channel, sequence)
            self.apply(Settle())
            if self.quiet():
                return
            self.apply(Advance(self.timeout + 1))
            self.apply(Settle())
        raise AssertionError("traffic did not finish: a channel is stuck")


def check_traffic(traffic):
    model = traffic.model
    model.check(quiet=True)
    counters = model.read_counters()

    # order and each packet once
    faults = order_faults(model.output)
    assert faults == [], faults[:5]

    # every accepted packet accounted for once
    accepted = counters["FEED_PACKETS"] + counters["FILL_PACKETS"]
    dropped = sum(counters[name] for name in ("DUPLICATES", "RANGE_DROPS", "ESCALATED_DROPS"))
    ended = counters["OUT_PACKETS"] + dropped + model.released_packets
    assert accepted == ended and model.held_packets == 0

    # cells conserved and returned
    assert counters["HOLD_FREE"] == CELLS
    assert cells_returned(model)

    # recovered channels complete
    for channel in traffic.channels:
        state = model.channels[channel]
        if state.escalated or state.unsynchronized:
            continue
        span = distance(state.live_edge, state.epoch_start)
        expected = [(state.epoch_start + offset) % SEQUENCE_MODULUS for offset in range(span)]
        current = [packet.sequence for packet in model.output if packet.channel == channel and packet.epoch == state.epoch]
        assert current == expected, f"channel {channel} incomplete"


def test_random_traffic_invariants():
    totals = {"episodes": 0, "events": 0, "escalations": 0, "drained": 0}
    totals.update(dict.fromkeys(TRIGGERS, 0))
    for seed in range(250):
        traffic = Traffic(seed)
        try:
            for index in range(300):
                traffic.action()
                if index % 16 == 0:
                    model = traffic.model
                    model.check(quiet=model.engine is None and not any(model.jobs.values()))
            traffic.finish()
            check_traffic(traffic)
        except Exception:
            print(f"seed {seed} failed after {len(traffic.events)} events, last events:")
            for event in traffic.events[-25:]:
                print("  ", event)
            raise
        counters = traffic.model.read_counters()
        totals["episodes"] += 1
        totals["events"] += len(traffic.events)
        totals["escalations"] += counters["ESCALATIONS"]
        totals["drained"] += sum(packet.path == "drain" for packet in traffic.model.output)
        for name, count in traffic.triggers.items():
            totals[name] += count
    print("random traffic", totals)
    assert all(totals.values()), totals
