-- Channel messages of gap_recovery

const
  CHANNELS: 2;
  PACKETS: 5;
  SHORT_PACKETS: 3;
  RANGES: 2;
  CELLS: 3;
  HEAP_SIZE: 1;
  RETRY_LIMIT: 1;
  COALESCE_GAP: 1;
  QUEUE_DEPTH: 2;
  DRAIN_BUFFERS: 2;
  CORE_RESET: false;

  -- Decisions taken on the plan, set one false to replay its counterexample
  FIX_FEED_AT_START: true;
  FIX_NEW_GAP_KEEPS_TIMER: true;
  FIX_ESCALATE_DRAIN_PENDING: true;
  FIX_DRAIN_END_ESCALATED: true;
  FIX_REARM_KEEPS_TIMER: true;
  FIX_RETRY_ESCALATE_DISARMS: true;
  FIX_FILL_IN_RANGES_ONLY: true;
  FIX_RELEASE_WAITS_FOR_FILLS: true;
  FIX_STOP_AT_LIVE_EDGE: true;
  FIX_WAIT_BEFORE_TAIL: true;
  FIX_NEW_GAP_PER_RANGE: true;

type
  channel_t: 0..CHANNELS-1;
  seq_t: 0..PACKETS-1;
  edge_t: 0..PACKETS;
  count_t: 0..PACKETS;
  range_index_t: 0..RANGES-1;
  list_index_t: 0..PACKETS-1;
  queue_index_t: 0..QUEUE_DEPTH-1;

  range_t: record
    first: seq_t;
    last: seq_t;
    covered: boolean;
  end;

  entry_t: record
    seq: seq_t;
    written: boolean;
    freed: boolean;
  end;

  channel_state_t: record
    live_edge: edge_t;
    range_count: 0..RANGES;
    ranges: array[range_index_t] of range_t;
    uncovered: 0..RANGES;
    held: boolean;
    list_count: count_t;
    list: array[list_index_t] of entry_t;
    retry_count: 0..RETRY_LIMIT+1;
    drain_pending: boolean;
    escalated: boolean;
    timer_armed: boolean;
    rerequested: boolean;
    unsynchronized: boolean;
  end;

  packet_t: record
    channel: channel_t;
    seq: seq_t;
    drained: boolean;
  end;

  queue_t: record
    count: 0..QUEUE_DEPTH;
    entries: array[queue_index_t] of packet_t;
  end;

  engine_mode_t: enum { ENGINE_IDLE, ENGINE_DRAIN, ENGINE_END, ENGINE_END_ISSUED,
                        ENGINE_RELEASE, ENGINE_RELEASE_END };

  engine_t: record
    mode: engine_mode_t;
    channel: channel_t;
    at_tail: boolean;
    past_tail: boolean;
    pointer: seq_t;
    has_stop: boolean;
    stop: seq_t;
    release: boolean;
  end;

  decision_t: enum { STRAIGHT, HELD, DROPPED, WAIT };

var
  state: array[channel_t] of channel_state_t;
  free_cells: 0..CELLS;

  -- feed source and rewinder
  feed_next: array[channel_t] of edge_t;
  late: array[channel_t] of array[seq_t] of boolean;
  asked: array[channel_t] of array[seq_t] of boolean;
  fill_valid: boolean;
  fill_channel: channel_t;
  fill_seq: seq_t;

  -- request issuer and deadline heap
  new_gap: array[channel_t] of boolean;
  retry_due: array[channel_t] of boolean;
  in_heap: array[channel_t] of boolean;
  heap_count: 0..HEAP_SIZE;

  -- drain engine and output_merge
  drain_due: array[channel_t] of boolean;
  engine: engine_t;
  feed_queue: queue_t;
  recovery_queue: queue_t;

  -- control registers
  rearm_pending: array[channel_t] of boolean;
  rearm_used: array[channel_t] of boolean;
  reset_used: boolean;

  -- checker
  snapshots: array[channel_t] of 0..1;
  has_out: array[channel_t] of boolean;
  last_out: array[channel_t] of seq_t;

-- Queues

procedure push(var queue: queue_t; c: channel_t; s: seq_t; drained: boolean);
begin
  assert queue.count < QUEUE_DEPTH "output queue overflow";
  queue.entries[queue.count].channel := c;
  queue.entries[queue.count].seq := s;
  queue.entries[queue.count].drained := drained;
  queue.count := queue.count + 1;
end;

procedure pop(var queue: queue_t);
begin
  for i: queue_index_t do
    if i < queue.count - 1 then
      queue.entries[i] := queue.entries[i + 1];
    end;
  end;
  queue.count := queue.count - 1;
  undefine queue.entries[queue.count];
end;

function recovery_waiting(c: channel_t): 0..QUEUE_DEPTH;
var n: 0..QUEUE_DEPTH;
begin
  n := 0;
  for i: queue_index_t do
    if i < recovery_queue.count then
      if recovery_queue.entries[i].channel = c then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

function drained_waiting(c: channel_t): 0..QUEUE_DEPTH;
var n: 0..QUEUE_DEPTH;
begin
  n := 0;
  for i: queue_index_t do
    if i < recovery_queue.count then
      if recovery_queue.entries[i].channel = c & recovery_queue.entries[i].drained then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

-- Held lists

function find_entry(c: channel_t; s: seq_t): count_t;
begin
  for i: list_index_t do
    if i < state[c].list_count then
      if state[c].list[i].seq = s then
        return i;
      end;
    end;
  end;
  return PACKETS;
end;

procedure remove_front(c: channel_t; n: count_t);
var k: count_t;
begin
  for i: list_index_t do
    if i < n then
      assert state[c].list[i].freed "list entry dropped before it was drained";
    end;
  end;
  k := state[c].list_count - n;
  for i: list_index_t do
    if i < k then
      state[c].list[i] := state[c].list[i + n];
    end;
  end;
  for i: list_index_t do
    if i >= k then
      undefine state[c].list[i];
    end;
  end;
  state[c].list_count := k;
end;

procedure append(c: channel_t; s: seq_t);
begin
  assert state[c].list_count < PACKETS "list overflow";
  state[c].list[state[c].list_count].seq := s;
  state[c].list[state[c].list_count].written := false;
  state[c].list[state[c].list_count].freed := false;
  state[c].list_count := state[c].list_count + 1;
  state[c].held := true;

  -- The engine pointer on the old sentinel now names the appended packet.
  if engine.mode != ENGINE_IDLE & engine.channel = c & engine.at_tail then
    engine.at_tail := false;
    engine.pointer := s;
  end;
end;

procedure put_at_head(c: channel_t; s: seq_t);
begin
  assert state[c].held "put at head without a list";
  for i: list_index_t do
    if PACKETS - 1 - i >= 1 & PACKETS - 1 - i <= state[c].list_count then
      state[c].list[PACKETS - 1 - i] := state[c].list[PACKETS - 2 - i];
    end;
  end;
  state[c].list[0].seq := s;
  state[c].list[0].written := false;
  state[c].list[0].freed := false;
  state[c].list_count := state[c].list_count + 1;
end;

-- Ranges

procedure close_range_zero(c: channel_t);
begin
  if state[c].uncovered = state[c].range_count then
    state[c].uncovered := state[c].uncovered - 1;
  end;
  for i: range_index_t do
    if i < state[c].range_count - 1 then
      state[c].ranges[i] := state[c].ranges[i + 1];
    end;
  end;
  state[c].range_count := state[c].range_count - 1;
  undefine state[c].ranges[state[c].range_count];
  state[c].retry_count := 0;
end;

procedure open_range(c: channel_t; first: seq_t; last: seq_t);
begin
  state[c].ranges[state[c].range_count].first := first;
  state[c].ranges[state[c].range_count].last := last;
  state[c].ranges[state[c].range_count].covered := false;
  state[c].range_count := state[c].range_count + 1;
  state[c].uncovered := state[c].uncovered + 1;
end;

procedure request_range(c: channel_t; i: range_index_t);
begin
  for s: seq_t do
    if s >= state[c].ranges[i].first & s <= state[c].ranges[i].last then
      asked[c][s] := true;
    end;
  end;
  state[c].ranges[i].covered := true;
end;

-- Escalation

procedure escalate(c: channel_t);
begin
  assert !state[c].escalated "second escalation of one channel";
  state[c].escalated := true;
  assert snapshots[c] = 0 "second snapshot message";
  snapshots[c] := 1;
  if FIX_ESCALATE_DRAIN_PENDING then
    state[c].drain_pending := true;
  end;

  -- Writer abandons the packets of the channel and links them to their sentinels.
  for i: list_index_t do
    if i < state[c].list_count then
      state[c].list[i].written := true;
    end;
  end;

  if engine.mode != ENGINE_IDLE & engine.channel = c then
    engine.release := true;
  else
    drain_due[c] := true;
  end;
end;

-- Cell allocation

function used_cells(): 0..CELLS * 4;
var n: 0..CELLS * 4;
begin
  n := 0;
  for c: channel_t do
    if state[c].held then
      n := n + 1;
    end;
    for i: list_index_t do
      if i < state[c].list_count then
        if !state[c].list[i].freed then
          n := n + 1;
        end;
      end;
    end;
  end;
  return n;
end;

function cells_needed(c: channel_t; at_head: boolean): 0..2;
begin
  if at_head | state[c].held then
    return 1;
  else
    return 2;
  end;
end;

-- Classification

function classify(c: channel_t; s: seq_t; is_fill: boolean): decision_t;
var need: 0..2;
    closed: boolean;
begin
  if state[c].escalated then
    return DROPPED;
  end;

  if state[c].unsynchronized then
    if FIX_FILL_IN_RANGES_ONLY & is_fill then
      return DROPPED;
    end;
    state[c].unsynchronized := false;
    state[c].live_edge := s + 1;
    return STRAIGHT;
  end;

  -- at range 0's start
  if state[c].range_count > 0 & s = state[c].ranges[0].first then
    if state[c].drain_pending then
      if is_fill then
        return WAIT;
      else
        return DROPPED;
      end;
    end;

    -- A late feed packet goes to the head of the list and leaves with a drain, because a
    -- fill may already wait in the recovery queue ahead of it.
    if FIX_FEED_AT_START & !is_fill then
      if free_cells < 1 then
        escalate(c);
        return DROPPED;
      end;
      free_cells := free_cells - 1;
      put_at_head(c, s);
    end;

    closed := state[c].ranges[0].first = state[c].ranges[0].last;
    if closed then
      close_range_zero(c);
    else
      state[c].ranges[0].first := s + 1;
    end;

    -- Queue a drain for a list left below the expected value
    if state[c].held & (closed | (FIX_FEED_AT_START & !is_fill)) then
      assert !drain_due[c] "drain queued twice";
      state[c].drain_pending := true;
      drain_due[c] := true;
    end;
    if FIX_FEED_AT_START & !is_fill then
      return HELD;
    end;
    return STRAIGHT;
  end;

  -- inside range 0
  if state[c].range_count > 0 & s > state[c].ranges[0].first & s <= state[c].ranges[0].last then
    if state[c].drain_pending then
      if is_fill then
        return WAIT;
      else
        return DROPPED;
      end;
    end;
    if s != state[c].ranges[0].last & state[c].range_count = RANGES then
      return DROPPED;
    end;
    if free_cells < 1 then
      escalate(c);
      return DROPPED;
    end;
    free_cells := free_cells - 1;
    if s = state[c].ranges[0].last then
      state[c].ranges[0].last := s - 1;
    else
      -- Both pieces stay uncovered when range 0 was, and the new-gap bit is already set then.
      if state[c].uncovered = state[c].range_count then
        state[c].uncovered := state[c].uncovered + 1;
      end;
      for i: range_index_t do
        if RANGES - 1 - i >= 2 & RANGES - 1 - i <= state[c].range_count then
          state[c].ranges[RANGES - 1 - i] := state[c].ranges[RANGES - 2 - i];
        end;
      end;
      state[c].ranges[1].first := s + 1;
      state[c].ranges[1].last := state[c].ranges[0].last;
      state[c].ranges[1].covered := state[c].ranges[0].covered;
      state[c].ranges[0].last := s - 1;
      state[c].range_count := state[c].range_count + 1;
    end;
    put_at_head(c, s);
    return HELD;
  end;

  -- inside ranges 1 and up
  for i: range_index_t do
    if i >= 1 & i < state[c].range_count then
      if s >= state[c].ranges[i].first & s <= state[c].ranges[i].last then
        return DROPPED;
      end;
    end;
  end;

  -- Fills past the ranges were never asked for since the last reset or re-arm.
  if FIX_FILL_IN_RANGES_ONLY & is_fill then
    return DROPPED;
  end;

  -- at the live edge
  if s = state[c].live_edge then
    state[c].live_edge := s + 1;
    if !state[c].held then
      return STRAIGHT;
    end;
    if free_cells < 1 then
      escalate(c);
      return DROPPED;
    end;
    free_cells := free_cells - 1;
    append(c, s);
    return HELD;
  end;

  -- ahead
  if s > state[c].live_edge then
    if state[c].range_count = RANGES then
      escalate(c);
      return DROPPED;
    end;
    need := cells_needed(c, false);
    if free_cells < need then
      escalate(c);
      return DROPPED;
    end;
    free_cells := free_cells - need;
    open_range(c, state[c].live_edge, s - 1);
    append(c, s);
    state[c].live_edge := s + 1;
    new_gap[c] := true;
    return HELD;
  end;

  return DROPPED;
end;

-- Heap

procedure start_timer(c: channel_t);
begin
  assert heap_count < HEAP_SIZE "timer insert into a full heap";
  assert !in_heap[c] & !retry_due[c] "second timer for one channel";
  in_heap[c] := true;
  heap_count := heap_count + 1;
  state[c].timer_armed := true;
end;

-- Initial state

procedure clear_channel(c: channel_t);
begin
  state[c].live_edge := 0;
  state[c].range_count := 0;
  undefine state[c].ranges;
  state[c].uncovered := 0;
  state[c].held := false;
  state[c].list_count := 0;
  undefine state[c].list;
  state[c].retry_count := 0;
  state[c].drain_pending := false;
  state[c].escalated := false;
  state[c].timer_armed := false;
  state[c].rerequested := false;
  state[c].unsynchronized := false;
end;

procedure clear_core();
begin
  for c: channel_t do
    clear_channel(c);
    state[c].unsynchronized := true;
    undefine state[c].live_edge;
    new_gap[c] := false;
    retry_due[c] := false;
    in_heap[c] := false;
    drain_due[c] := false;
    rearm_pending[c] := false;
    snapshots[c] := 0;
    has_out[c] := false;
    undefine last_out[c];
  end;
  free_cells := CELLS;
  heap_count := 0;
  engine.mode := ENGINE_IDLE;
  undefine engine.channel;
  undefine engine.at_tail;
  undefine engine.past_tail;
  undefine engine.pointer;
  undefine engine.has_stop;
  undefine engine.stop;
  undefine engine.release;
  feed_queue.count := 0;
  undefine feed_queue.entries;
  recovery_queue.count := 0;
  undefine recovery_queue.entries;
  fill_valid := false;
  undefine fill_channel;
  undefine fill_seq;
end;

startstate
begin
  clear_core();
  for c: channel_t do
    feed_next[c] := 0;
    rearm_used[c] := false;
    for s: seq_t do
      late[c][s] := false;
      asked[c][s] := false;
    end;
  end;
  reset_used := false;
end;

-- Feed packets

-- Channel 1 sends fewer packets and never late ones, to keep the run short.
function feed_end(c: channel_t): edge_t;
begin
  return c = 0 ? PACKETS : SHORT_PACKETS;
end;

ruleset c: channel_t do
  rule "feed packet"
    feed_next[c] < feed_end(c) & feed_queue.count < QUEUE_DEPTH
  ==>
  var d: decision_t;
  begin
    d := classify(c, feed_next[c], false);
    if d = STRAIGHT then
      push(feed_queue, c, feed_next[c], false);
    end;
    feed_next[c] := feed_next[c] + 1;
  end;

  -- Channel 1 loses only its second packet, the one loss that opens a range on it.
  rule "feed loses packet"
    feed_next[c] < feed_end(c) & (c = 0 | feed_next[c] = 1)
  ==>
  begin
    late[c][feed_next[c]] := c = 0;
    feed_next[c] := feed_next[c] + 1;
  end;

  ruleset s: seq_t do
    rule "late feed packet"
      late[c][s] & feed_queue.count < QUEUE_DEPTH
    ==>
    var d: decision_t;
    begin
      late[c][s] := false;
      d := classify(c, s, false);
      if d = STRAIGHT then
        push(feed_queue, c, s, false);
      end;
    end;
  end;
end;

-- Rewinder and fill packets

-- A lost request is an answer that never comes, so the rewinder needs no drop rule.

ruleset c: channel_t; s: seq_t do
  rule "rewinder sends fill"
    asked[c][s] & !fill_valid
  ==>
  begin
    asked[c][s] := false;
    fill_valid := true;
    fill_channel := c;
    fill_seq := s;
  end;
end;

rule "fill packet"
  fill_valid & recovery_queue.count < QUEUE_DEPTH
==>
var d: decision_t;
begin
  d := classify(fill_channel, fill_seq, true);
  if d = STRAIGHT then
    push(recovery_queue, fill_channel, fill_seq, false);
  end;
  if d != WAIT then
    fill_valid := false;
    undefine fill_channel;
    undefine fill_seq;
  end;
end;

-- Writer

ruleset c: channel_t; i: list_index_t do
  rule "writer links packet"
    i < state[c].list_count & !state[c].list[i].written
  ==>
  begin
    state[c].list[i].written := true;
  end;
end;

-- Requests and timers

ruleset c: channel_t do
  rule "request new gap"
    new_gap[c] & heap_count < HEAP_SIZE
  ==>
  begin
    new_gap[c] := false;
    if state[c].range_count = 0 | state[c].escalated | state[c].uncovered = 0 then
      if !FIX_NEW_GAP_KEEPS_TIMER then
        state[c].timer_armed := false;
      end;
    else
      if FIX_NEW_GAP_PER_RANGE then
        -- ask for the oldest uncovered range
        request_range(c, state[c].range_count - state[c].uncovered);
        state[c].uncovered := state[c].uncovered - 1;
        new_gap[c] := state[c].uncovered > 0;
      else
        request_range(c, state[c].range_count - 1);
        state[c].uncovered := 0;
      end;

      if !state[c].timer_armed then
        start_timer(c);
      else
        state[c].rerequested := true;
      end;
    end;
  end;

  rule "timer pop"
    in_heap[c]
  ==>
  begin
    assert state[c].timer_armed "timer pop for a channel with no timer";
    in_heap[c] := false;
    heap_count := heap_count - 1;
    retry_due[c] := true;
  end;

  rule "request retry"
    retry_due[c] & heap_count < HEAP_SIZE
  ==>
  var spanned: 0..RANGES;
  begin
    retry_due[c] := false;
    if state[c].range_count = 0 | state[c].escalated then
      state[c].timer_armed := false;
    elsif state[c].rerequested then
      state[c].rerequested := false;
      state[c].timer_armed := false;
      start_timer(c);
    else
      state[c].retry_count := state[c].retry_count + 1;
      if state[c].retry_count > RETRY_LIMIT then
        if FIX_RETRY_ESCALATE_DISARMS then
          state[c].timer_armed := false;
        end;
        escalate(c);
      else
        request_range(c, 0);
        spanned := 1;
        for i: range_index_t do
          if i = spanned & i < state[c].range_count then
            if state[c].ranges[i].first - state[c].ranges[i - 1].last - 1 <= COALESCE_GAP then
              request_range(c, i);
              spanned := spanned + 1;
            end;
          end;
        end;

        -- keep only the ranges beyond the span uncovered
        if state[c].uncovered > state[c].range_count - spanned then
          state[c].uncovered := state[c].range_count - spanned;
        end;
        state[c].timer_armed := false;
        start_timer(c);
      end;
    end;
  end;
end;

-- Drain engine

procedure set_stop(c: channel_t);
begin
  engine.has_stop := state[c].range_count > 0;
  if engine.has_stop then
    engine.stop := state[c].ranges[0].first;
  elsif FIX_STOP_AT_LIVE_EDGE & state[c].live_edge < PACKETS then
    engine.has_stop := true;
    engine.stop := state[c].live_edge;
  else
    undefine engine.stop;
  end;
end;

ruleset c: channel_t do
  rule "drain start"
    engine.mode = ENGINE_IDLE & drain_due[c]
  ==>
  begin
    drain_due[c] := false;
    assert state[c].drain_pending | state[c].escalated "drain start on a channel with nothing queued";
    engine.channel := c;
    engine.release := state[c].escalated;
    engine.past_tail := state[c].list_count = 0;
    if state[c].list_count = 0 then
      engine.at_tail := true;
      undefine engine.pointer;
    else
      engine.at_tail := false;
      engine.pointer := state[c].list[0].seq;
    end;
    if state[c].escalated then
      engine.mode := ENGINE_RELEASE;
      if !state[c].held then
        engine.mode := ENGINE_RELEASE_END;
      end;
      engine.has_stop := false;
      undefine engine.stop;
    else
      engine.mode := ENGINE_DRAIN;
      set_stop(c);
    end;
  end;
end;

rule "drain step"
  engine.mode = ENGINE_DRAIN
==>
var c: channel_t;
var i: count_t;
begin
  c := engine.channel;
  if engine.release then
    engine.mode := ENGINE_END;
  elsif engine.at_tail then
    engine.mode := ENGINE_END;
  else
    i := find_entry(c, engine.pointer);
    assert i < PACKETS "drain pointer lost";
    if !state[c].list[i].written then
      if !FIX_WAIT_BEFORE_TAIL | engine.past_tail then
        engine.mode := ENGINE_END;
      end;
    elsif engine.has_stop & state[c].list[i].seq >= engine.stop then
      engine.mode := ENGINE_END;
    elsif drained_waiting(c) < DRAIN_BUFFERS & recovery_queue.count < QUEUE_DEPTH then
      push(recovery_queue, c, state[c].list[i].seq, true);
      state[c].list[i].freed := true;
      free_cells := free_cells + 1;
      if i + 1 < state[c].list_count then
        engine.pointer := state[c].list[i + 1].seq;
      else
        engine.at_tail := true;
        engine.past_tail := true;
        undefine engine.pointer;
      end;
    end;
  end;
end;

-- The drain end operation is requested once the last drained packet has been granted.
rule "drain end request"
  engine.mode = ENGINE_END & drained_waiting(engine.channel) = 0
==>
begin
  if engine.release then
    engine.mode := ENGINE_RELEASE;
  else
    engine.mode := ENGINE_END_ISSUED;
  end;
end;

rule "drain end"
  engine.mode = ENGINE_END_ISSUED
==>
var c: channel_t;
var i: count_t;
begin
  c := engine.channel;
  assert state[c].drain_pending "drain end without a drain pending";
  if FIX_DRAIN_END_ESCALATED & state[c].escalated then
    engine.mode := ENGINE_RELEASE;
  elsif engine.at_tail then
    remove_front(c, state[c].list_count);
    free_cells := free_cells + 1;
    state[c].held := false;
    state[c].drain_pending := false;
    engine.mode := ENGINE_IDLE;
  else
    i := find_entry(c, engine.pointer);
    assert i < PACKETS "drain pointer lost";
    remove_front(c, i);
    if state[c].range_count = 0 then
      engine.mode := ENGINE_DRAIN;
      engine.past_tail := false;
      set_stop(c);
    else
      state[c].drain_pending := false;
      engine.mode := ENGINE_IDLE;
    end;
  end;
  if engine.mode = ENGINE_IDLE then
    if engine.release then
      engine.mode := ENGINE_RELEASE;
    else
      undefine engine;
      engine.mode := ENGINE_IDLE;
    end;
  end;
end;

rule "release step"
  engine.mode = ENGINE_RELEASE
==>
var c: channel_t;
var i: count_t;
begin
  c := engine.channel;
  if engine.at_tail then
    engine.mode := ENGINE_RELEASE_END;
  else
    i := find_entry(c, engine.pointer);
    assert i < PACKETS "release pointer lost";
    if state[c].list[i].written then
      assert !state[c].list[i].freed "cell freed twice";
      state[c].list[i].freed := true;
      free_cells := free_cells + 1;
      if i + 1 < state[c].list_count then
        engine.pointer := state[c].list[i + 1].seq;
      else
        engine.at_tail := true;
        undefine engine.pointer;
      end;
    end;
  end;
end;

rule "release end"
  engine.mode = ENGINE_RELEASE_END
  & (!FIX_RELEASE_WAITS_FOR_FILLS | recovery_waiting(engine.channel) = 0)
==>
var c: channel_t;
begin
  c := engine.channel;
  assert state[c].escalated "release end on a channel that is not escalated";
  -- Free the sentinel here, where held is cleared, to keep the count exact.
  remove_front(c, state[c].list_count);
  if state[c].held then
    free_cells := free_cells + 1;
  end;
  state[c].held := false;
  state[c].drain_pending := false;
  undefine engine;
  engine.mode := ENGINE_IDLE;
end;

-- Output merge

rule "grant feed packet"
  feed_queue.count > 0
==>
var c: channel_t;
var s: seq_t;
begin
  c := feed_queue.entries[0].channel;
  s := feed_queue.entries[0].seq;
  assert !has_out[c] | s > last_out[c] "channel out of order";
  has_out[c] := true;
  last_out[c] := s;
  pop(feed_queue);
end;

rule "grant recovery packet"
  feed_queue.count = 0 & recovery_queue.count > 0
==>
var c: channel_t;
var s: seq_t;
begin
  c := recovery_queue.entries[0].channel;
  s := recovery_queue.entries[0].seq;
  assert !has_out[c] | s > last_out[c] "channel out of order";
  has_out[c] := true;
  last_out[c] := s;
  pop(recovery_queue);
end;

-- Re-arm and core reset

ruleset c: channel_t do
  rule "re-arm command"
    c = 0 & !rearm_used[c] & state[c].escalated
  ==>
  begin
    rearm_used[c] := true;
    rearm_pending[c] := true;
  end;

  rule "re-arm"
    rearm_pending[c]
  ==>
  var keep_timer: boolean;
  begin
    if !state[c].held & !state[c].drain_pending & (state[c].escalated | state[c].range_count = 0) then
      keep_timer := state[c].timer_armed;
      clear_channel(c);
      if FIX_REARM_KEEPS_TIMER then
        state[c].timer_armed := keep_timer;
      end;
      state[c].live_edge := feed_next[c];
      snapshots[c] := 0;
      rearm_pending[c] := false;
    end;
  end;
end;

rule "core reset"
  CORE_RESET & !reset_used
==>
begin
  reset_used := true;
  clear_core();
end;

-- Ownership of cells

invariant "cells conserved"
  used_cells() + free_cells = CELLS;

-- Ownership of timers

invariant "at most one timer per channel"
  forall c: channel_t do !(in_heap[c] & retry_due[c]) end;

invariant "armed flag matches the timer"
  forall c: channel_t do state[c].timer_armed = (in_heap[c] | retry_due[c]) end;

-- Channel state

invariant "held list in sequence order"
  forall c: channel_t do
    forall i: list_index_t do
      i + 1 < state[c].list_count -> state[c].list[i].seq < state[c].list[i + 1].seq
    end
  end;

invariant "ranges sorted and below the live edge"
  forall c: channel_t do
    forall i: range_index_t do
      i < state[c].range_count ->
        (state[c].ranges[i].first <= state[c].ranges[i].last
         & state[c].ranges[i].last < state[c].live_edge
         & (i = 0 | state[c].ranges[i - 1].last + 1 < state[c].ranges[i].first))
    end
  end;

invariant "an open range has a list"
  forall c: channel_t do
    state[c].range_count > 0 & !state[c].escalated -> state[c].held
  end;

-- Requests

-- A request sets the covered bit of each range that it asks for, and a split copies it.
invariant "uncovered ranges are open"
  forall c: channel_t do state[c].uncovered <= state[c].range_count end;

invariant "every open range asked for or counted uncovered"
  forall c: channel_t do
    forall i: range_index_t do
      i < state[c].range_count ->
        state[c].ranges[i].covered = (i < state[c].range_count - state[c].uncovered)
    end
  end;

-- Progress

-- Timers always pop and the heap always drains, so an armed timer or a new-gap bit
-- guarantees the next request for the range.
invariant "every open range will be asked for again"
  forall c: channel_t do
    state[c].range_count > 0 & !state[c].escalated -> state[c].timer_armed | new_gap[c]
  end;

invariant "every uncovered range will be asked for"
  forall c: channel_t do
    state[c].uncovered > 0 & !state[c].escalated -> new_gap[c]
  end;

invariant "every pending drain is queued or running"
  forall c: channel_t do
    state[c].drain_pending ->
      drain_due[c] | (engine.mode != ENGINE_IDLE & engine.channel = c)
  end;

-- Only a settled block may stop, so the stuck check finds every deadlock.
rule "settled"
  forall c: channel_t do
    feed_next[c] = feed_end(c) & !state[c].drain_pending & !state[c].held
    & !new_gap[c] & !retry_due[c] & !in_heap[c] & !rearm_pending[c]
  end
  & engine.mode = ENGINE_IDLE & feed_queue.count = 0 & recovery_queue.count = 0 & !fill_valid
==>
begin
end;
