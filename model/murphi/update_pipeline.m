-- Update pipeline and hold buffer of gap_recovery

const
  CHANNELS: 2;
  CELLS: 4;
  SEQS: 4;
  BUFFERS: 2;
  QUEUE_DEPTH: 3;

  -- Decisions taken on the plan, set one false to replay its counterexample
  FIX_STOP_AT_LIVE_EDGE: true;
  FIX_WAIT_BEFORE_TAIL: true;
  FIX_DRAIN_END_ESCALATED: true;

type
  channel_t: scalarset(CHANNELS);
  cell_t: 0..CELLS-1;
  seq_t: 0..SEQS-1;
  edge_t: 0..SEQS;
  beat_t: 0..3;

  op_kind_t: enum { OP_FEED, OP_FILL, OP_DRAIN_START, OP_DRAIN_END, OP_RELEASE_END,
                    OP_ESCALATE };

  word_t: record
    live_edge: edge_t;
    range_open: boolean;
    range_first: seq_t;
    range_last: seq_t;
    held: boolean;
    head: cell_t;
    tail: cell_t;
    drain_pending: boolean;
    escalated: boolean;
  end;

  op_t: record
    valid: boolean;
    kind: op_kind_t;
    channel: channel_t;
    seq: seq_t;
    cells: 1..2;
    pointer: cell_t;
    word: word_t;
  end;

  link_t: record
    next: cell_t;
    first: boolean;
    last: boolean;
    seq: seq_t;
  end;

  owner_t: record
    used: boolean;
    channel: channel_t;
    seq: seq_t;
    part: 0..1;
    beats: 1..4;
    written: 0..4;
  end;

  context_t: record
    active: boolean;
    channel: channel_t;
    seq: seq_t;
    cells: 1..2;
    part: 0..1;
    beat: beat_t;
    cell: cell_t;
    target: cell_t;
  end;

  packet_t: record
    channel: channel_t;
    seq: seq_t;
    beats: 4..5;
    drained: boolean;
  end;

  queue_t: record
    count: 0..QUEUE_DEPTH;
    entries: array[0..QUEUE_DEPTH-1] of packet_t;
  end;

  engine_mode_t: enum { ENGINE_IDLE, ENGINE_START, ENGINE_WALK, ENGINE_READ, ENGINE_END,
                        ENGINE_END_OP, ENGINE_RELEASE, ENGINE_RELEASE_OP };

  engine_t: record
    mode: engine_mode_t;
    requested: boolean;
    channel: channel_t;
    pointer: cell_t;
    tail: cell_t;
    has_stop: boolean;
    stop: seq_t;
    release: boolean;
    link: link_t;
    read_mask: array[beat_t] of boolean;
    read_cycles: 0..2;
    seq: seq_t;
    parts: 0..2;
  end;

var
  odd: boolean;

  -- macros and flops
  state_mem: array[channel_t] of word_t;
  link_mem: array[cell_t] of link_t;
  written: array[cell_t] of boolean;
  free: array[cell_t] of boolean;
  reserved: 0..CELLS;
  taken: array[cell_t] of boolean;
  owner: array[cell_t] of owner_t;

  -- pipeline
  read_word: word_t;
  stage_d: op_t;
  stage_s: op_t;
  stage_w: op_t;

  -- sources
  feed_seq: array[channel_t] of edge_t;
  fill_valid: boolean;
  fill_busy: boolean;
  fill_op: op_t;
  escalate_used: boolean;
  drain_due: array[channel_t] of boolean;

  -- writer, drain engine and output
  writer: array[boolean] of context_t;
  engine: engine_t;
  recovery_queue: queue_t;
  feed_queue: queue_t;
  out_busy: 0..5;
  in_flight: array[channel_t] of 0..BUFFERS;

  -- checker
  has_out: array[channel_t] of boolean;
  last_out: array[channel_t] of seq_t;

-- Queues

procedure push(var queue: queue_t; c: channel_t; s: seq_t; beats: 4..5; drained: boolean);
begin
  assert queue.count < QUEUE_DEPTH "output queue overflow";
  queue.entries[queue.count].channel := c;
  queue.entries[queue.count].seq := s;
  queue.entries[queue.count].beats := beats;
  queue.entries[queue.count].drained := drained;
  queue.count := queue.count + 1;
end;

procedure pop(var queue: queue_t);
begin
  for i: 0..QUEUE_DEPTH-2 do
    if i + 1 < queue.count then
      queue.entries[i] := queue.entries[i + 1];
    end;
  end;
  queue.count := queue.count - 1;
  undefine queue.entries[queue.count];
end;

-- Free map

function free_count(): 0..CELLS;
var n: 0..CELLS;
begin
  n := 0;
  for i: cell_t do
    if free[i] then
      n := n + 1;
    end;
  end;
  return n;
end;

function find_first(): cell_t;
begin
  for i: cell_t do
    if free[i] then
      return i;
    end;
  end;
  error "allocation from an empty free map";
end;

-- One find-first serves the cycle, so it sees the map before S allocates.
function find_first_at_cycle_start(): cell_t;
begin
  for i: cell_t do
    if free[i] | taken[i] then
      return i;
    end;
  end;
  error "allocation from an empty free map";
end;

procedure allocate(cell: cell_t; c: channel_t);
begin
  assert free[cell] "cell allocated twice";
  free[cell] := false;
  taken[cell] := true;
  written[cell] := false;
  undefine link_mem[cell];
  owner[cell].used := false;
  owner[cell].channel := c;
  undefine owner[cell].seq;
  undefine owner[cell].part;
  undefine owner[cell].beats;
  undefine owner[cell].written;
end;

procedure release_cell(cell: cell_t);
begin
  assert !free[cell] "cell freed twice";
  free[cell] := true;
  written[cell] := false;
  undefine link_mem[cell];
  undefine owner[cell];
end;

-- Writer

procedure load_writer(feed: boolean; c: channel_t; s: seq_t; cells: 1..2; cell: cell_t;
                      target: cell_t);
begin
  assert !writer[feed].active "writer context busy";
  writer[feed].active := true;
  writer[feed].channel := c;
  writer[feed].seq := s;
  writer[feed].cells := cells;
  writer[feed].part := 0;
  writer[feed].beat := 0;
  writer[feed].cell := cell;
  writer[feed].target := target;
  owner[cell].used := true;
  owner[cell].seq := s;
  owner[cell].part := 0;
  owner[cell].beats := 4;
  owner[cell].written := 0;
end;

procedure idle_writer(feed: boolean);
begin
  undefine writer[feed];
  writer[feed].active := false;
end;

-- Writes one link entry through the writer's priority on the link macro.
procedure write_link(cell: cell_t; next: cell_t; first: boolean; last: boolean; s: seq_t);
begin
  assert !written[cell] "link entry written twice";
  link_mem[cell].next := next;
  link_mem[cell].first := first;
  link_mem[cell].last := last;
  link_mem[cell].seq := s;
  written[cell] := true;
end;

-- Abandon stops the packet of an escalated channel and links its cell to the packet's target.
procedure abandon(c: channel_t);
begin
  for feed: boolean do
    if writer[feed].active then
      if writer[feed].channel = c then
        write_link(writer[feed].cell, writer[feed].target, writer[feed].part = 0, true,
                   writer[feed].seq);
        if writer[feed].part + 1 < writer[feed].cells then
          reserved := reserved - 1;
        end;
        idle_writer(feed);
      end;
    end;
  end;
end;

-- Escalation

procedure escalate(var word: word_t; c: channel_t);
begin
  assert !word.escalated "second escalation";
  word.escalated := true;
  word.drain_pending := true;
  abandon(c);
  if engine.mode != ENGINE_IDLE & engine.channel = c then
    engine.release := true;
    if word.held then
      engine.tail := word.tail;
    end;
  else
    drain_due[c] := true;
  end;
end;

-- Stop point

procedure set_stop(word: word_t);
begin
  engine.has_stop := word.range_open;
  if word.range_open then
    engine.stop := word.range_first;
  elsif FIX_STOP_AT_LIVE_EDGE & word.live_edge < SEQS then
    engine.has_stop := true;
    engine.stop := word.live_edge;
  else
    undefine engine.stop;
  end;
end;

-- S stage

procedure stage_select();
var word: word_t;
var c: channel_t;
var s: seq_t;
var need: 0..3;
var cell: cell_t;
var sentinel: cell_t;
var feed: boolean;
var fill_wait: boolean;
begin
  if !stage_s.valid then
    return;
  end;
  fill_wait := false;
  word := stage_s.word;
  c := stage_s.channel;
  feed := stage_s.kind = OP_FEED;

  switch stage_s.kind
  case OP_FEED, OP_FILL:
    s := stage_s.seq;
    if word.escalated then
      -- dropped
    elsif word.range_open & s = word.range_first then
      if word.drain_pending then
        if !feed then
          fill_wait := true;
        end;
      elsif !feed then
        push(recovery_queue, c, s, 3 + stage_s.cells, false);
        if word.range_first = word.range_last then
          word.range_open := false;
          undefine word.range_first;
          undefine word.range_last;
          if word.held then
            word.drain_pending := true;
            drain_due[c] := true;
          end;
        else
          word.range_first := s + 1;
        end;
      end;
    elsif word.range_open & s > word.range_first & s <= word.range_last then
      if word.drain_pending then
        if !feed then
          fill_wait := true;
        end;
      elsif s = word.range_last then
        if free_count() - reserved < stage_s.cells then
          escalate(word, c);
        else
          cell := find_first();
          allocate(cell, c);
          reserved := reserved + stage_s.cells - 1;
          load_writer(feed, c, s, stage_s.cells, cell, word.head);
          word.head := cell;
          word.range_last := s - 1;
        end;
      end;
    elsif !feed then
      -- fills past range 0 are dropped
    elsif s = word.live_edge then
      word.live_edge := s + 1;
      if !word.held then
        push(feed_queue, c, s, 3 + stage_s.cells, false);
      elsif free_count() - reserved < stage_s.cells then
        escalate(word, c);
      else
        sentinel := find_first();
        allocate(sentinel, c);
        reserved := reserved + stage_s.cells - 1;
        load_writer(feed, c, s, stage_s.cells, word.tail, sentinel);
        word.tail := sentinel;
      end;
    elsif s > word.live_edge then
      need := stage_s.cells + (word.held ? 0 : 1);
      if word.range_open then
        escalate(word, c);
      elsif free_count() - reserved < need then
        escalate(word, c);
      else
        word.range_open := true;
        word.range_first := word.live_edge;
        word.range_last := s - 1;
        word.live_edge := s + 1;
        if !word.held then
          cell := find_first();
          allocate(cell, c);
          word.head := cell;
          word.tail := cell;
          word.held := true;
        end;
        sentinel := find_first();
        allocate(sentinel, c);
        reserved := reserved + stage_s.cells - 1;
        load_writer(feed, c, s, stage_s.cells, word.tail, sentinel);
        word.tail := sentinel;
      end;
    end;

  case OP_ESCALATE:
    if !word.escalated & word.range_open then
      escalate(word, c);
    end;

  case OP_DRAIN_START:
    assert engine.mode = ENGINE_START & engine.channel = c "unexpected drain start result";
    assert word.drain_pending "drain start with nothing queued";
    engine.release := word.escalated;
    if word.held then
      engine.pointer := word.head;
      engine.tail := word.tail;
    end;
    if word.escalated then
      engine.mode := word.held ? ENGINE_RELEASE : ENGINE_RELEASE_OP;
    else
      engine.mode := ENGINE_WALK;
      set_stop(word);
    end;
    engine.requested := engine.mode = ENGINE_RELEASE_OP;

  case OP_DRAIN_END:
    assert engine.mode = ENGINE_END_OP & engine.channel = c "unexpected drain end result";
    assert word.drain_pending "drain end without a drain pending";
    engine.requested := false;
    if FIX_DRAIN_END_ESCALATED & word.escalated then
      engine.release := true;
      engine.tail := word.tail;
      engine.mode := ENGINE_RELEASE;
    elsif stage_s.pointer = word.tail then
      release_cell(word.tail);
      word.held := false;
      word.drain_pending := false;
      undefine word.head;
      undefine word.tail;
      engine.mode := ENGINE_IDLE;
    else
      word.head := stage_s.pointer;
      if word.range_open then
        word.drain_pending := false;
        engine.mode := ENGINE_IDLE;
      else
        engine.tail := word.tail;
        engine.mode := ENGINE_WALK;
        set_stop(word);
      end;
    end;
    if engine.mode = ENGINE_IDLE then
      if engine.release then
        engine.mode := ENGINE_RELEASE;
      else
        undefine engine;
        engine.mode := ENGINE_IDLE;
        engine.requested := false;
      end;
    end;

  case OP_RELEASE_END:
    assert engine.mode = ENGINE_RELEASE_OP & engine.channel = c "unexpected release end result";
    word.held := false;
    word.drain_pending := false;
    undefine word.head;
    undefine word.tail;
    undefine engine;
    engine.mode := ENGINE_IDLE;
    engine.requested := false;
  end;

  if stage_s.kind = OP_FILL then
    fill_busy := false;
    if !fill_wait then
      fill_valid := false;
      undefine fill_op;
    end;
  end;

  stage_w := stage_s;
  stage_w.word := word;
  undefine stage_s;
  stage_s.valid := false;
end;

-- Writer, one beat a cycle, feed first

procedure writer_cycle(var macro_busy: 0..4; var link_busy: boolean);
var feed: boolean;
var cell: cell_t;
var last_beat: boolean;
begin
  macro_busy := 4;
  link_busy := false;
  if writer[true].active then
    feed := true;
  elsif writer[false].active then
    feed := false;
  else
    return;
  end;

  cell := writer[feed].cell;
  macro_busy := writer[feed].beat;
  owner[cell].written := owner[cell].written + 1;
  last_beat := writer[feed].part = writer[feed].cells - 1;

  -- Finish the cell: one beat for the second part of a five-beat packet.
  if (last_beat & writer[feed].part = 1) | writer[feed].beat = 3 then
    if last_beat then
      write_link(cell, writer[feed].target, writer[feed].part = 0, true, writer[feed].seq);
      link_busy := true;
      idle_writer(feed);
    else
      cell := find_first_at_cycle_start();
      allocate(cell, writer[feed].channel);
      reserved := reserved - 1;
      write_link(writer[feed].cell, cell, true, false, writer[feed].seq);
      link_busy := true;
      writer[feed].cell := cell;
      writer[feed].part := 1;
      writer[feed].beat := 0;
      owner[cell].used := true;
      owner[cell].seq := writer[feed].seq;
      owner[cell].part := 1;
      owner[cell].beats := 1;
      owner[cell].written := 0;
    end;
  else
    writer[feed].beat := writer[feed].beat + 1;
  end;
end;

-- Drain engine

procedure engine_cycle(macro_busy: 0..4; link_busy: boolean);
var c: channel_t;
var cell: cell_t;
var done: boolean;
begin
  if engine.mode = ENGINE_IDLE then
    return;
  end;
  c := engine.channel;
  switch engine.mode
  case ENGINE_WALK:
    cell := engine.pointer;
    if engine.release then
      engine.mode := ENGINE_END;
    elsif !written[cell] then
      if FIX_WAIT_BEFORE_TAIL & cell != engine.tail then
        -- wait for the writer
      else
        engine.mode := ENGINE_END;
      end;
    elsif !link_busy then
      assert !free[cell] "drain reads a free cell";
      engine.link := link_mem[cell];
      if engine.link.first & engine.has_stop & engine.link.seq >= engine.stop then
        engine.mode := ENGINE_END;
        undefine engine.link;
      elsif engine.link.first & in_flight[c] = BUFFERS then
        undefine engine.link;
      else
        if engine.link.first then
          engine.seq := engine.link.seq;
          engine.parts := 0;
        end;
        engine.mode := ENGINE_READ;
        for b: beat_t do
          engine.read_mask[b] := false;
        end;
        engine.read_cycles := 0;
      end;
    end;

  case ENGINE_READ:
    cell := engine.pointer;
    assert !free[cell] "drain reads a free cell";
    assert owner[cell].used & owner[cell].channel = c & owner[cell].seq = engine.seq
           & owner[cell].part = engine.parts & owner[cell].written = owner[cell].beats
           "drained cell does not hold the packet written";
    done := true;
    for b: beat_t do
      if b < owner[cell].beats & b != macro_busy then
        engine.read_mask[b] := true;
      end;
      if b < owner[cell].beats & !engine.read_mask[b] then
        done := false;
      end;
    end;
    engine.read_cycles := engine.read_cycles + 1;
    if done then
      release_cell(cell);
      engine.parts := engine.parts + 1;
      if engine.link.last then
        push(recovery_queue, c, engine.seq, 3 + engine.parts, true);
        in_flight[c] := in_flight[c] + 1;
        undefine engine.seq;
        undefine engine.parts;
      end;
      engine.pointer := engine.link.next;
      undefine engine.link;
      undefine engine.read_mask;
      undefine engine.read_cycles;
      engine.mode := ENGINE_WALK;
    else
      assert engine.read_cycles < 2 "cell read takes more than two cycles";
    end;

  case ENGINE_END:
    if in_flight[c] = 0 then
      if engine.release then
        engine.mode := ENGINE_RELEASE;
      else
        engine.mode := ENGINE_END_OP;
        engine.requested := true;
      end;
    end;

  case ENGINE_RELEASE:
    cell := engine.pointer;
    if cell = engine.tail then
      engine.mode := ENGINE_RELEASE_OP;
      engine.requested := true;
      release_cell(cell);
    elsif written[cell] & !link_busy then
      engine.pointer := link_mem[cell].next;
      release_cell(cell);
    end;

  else
  end;
end;

-- Output merge

procedure output_cycle();
var p: packet_t;
begin
  if out_busy > 0 then
    out_busy := out_busy - 1;
    return;
  end;
  if feed_queue.count > 0 then
    p := feed_queue.entries[0];
    pop(feed_queue);
  elsif recovery_queue.count > 0 then
    p := recovery_queue.entries[0];
    pop(recovery_queue);
    if p.drained then
      in_flight[p.channel] := in_flight[p.channel] - 1;
    end;
  else
    return;
  end;
  assert !has_out[p.channel] | p.seq > last_out[p.channel] "channel out of order";
  has_out[p.channel] := true;
  last_out[p.channel] := p.seq;
  out_busy := p.beats - 1;
end;

-- Initial state

startstate
begin
  odd := false;
  for c: channel_t do
    state_mem[c].live_edge := 0;
    state_mem[c].range_open := false;
    undefine state_mem[c].range_first;
    undefine state_mem[c].range_last;
    state_mem[c].held := false;
    undefine state_mem[c].head;
    undefine state_mem[c].tail;
    state_mem[c].drain_pending := false;
    state_mem[c].escalated := false;
    feed_seq[c] := 0;
    drain_due[c] := false;
    in_flight[c] := 0;
    has_out[c] := false;
    undefine last_out[c];
  end;
  undefine link_mem;
  undefine owner;
  for i: cell_t do
    written[i] := false;
    free[i] := true;
    taken[i] := false;
  end;
  reserved := 0;
  undefine read_word;
  undefine stage_d;
  stage_d.valid := false;
  undefine stage_s;
  stage_s.valid := false;
  undefine stage_w;
  stage_w.valid := false;
  fill_valid := false;
  fill_busy := false;
  undefine fill_op;
  escalate_used := false;
  idle_writer(true);
  idle_writer(false);
  undefine engine;
  engine.mode := ENGINE_IDLE;
  engine.requested := false;
  recovery_queue.count := 0;
  undefine recovery_queue.entries;
  feed_queue.count := 0;
  undefine feed_queue.entries;
  out_busy := 0;
end;

-- Odd cycle: D with the bypass from W, then W

procedure odd_cycle();
begin
  if stage_d.valid then
    if stage_w.valid & stage_w.channel = stage_d.channel then
      stage_d.word := stage_w.word;
    else
      stage_d.word := read_word;
    end;
  end;
  undefine read_word;

  if stage_w.valid then
    state_mem[stage_w.channel] := stage_w.word;
  end;
  undefine stage_w;
  stage_w.valid := false;

  stage_s := stage_d;
  undefine stage_d;
  stage_d.valid := false;
end;

procedure common_cycle();
var macro_busy: 0..4;
var link_busy: boolean;
begin
  writer_cycle(macro_busy, link_busy);
  engine_cycle(macro_busy, link_busy);
  output_cycle();
  for i: cell_t do
    taken[i] := false;
  end;
end;

rule "odd cycle"
  odd
==>
begin
  odd_cycle();
  common_cycle();
  odd := false;
end;

-- Even cycle: S, then R takes the slot

procedure even_start();
begin
  stage_select();
end;

procedure enter(kind: op_kind_t; c: channel_t; s: seq_t; cells: 1..2);
begin
  stage_d.valid := true;
  stage_d.kind := kind;
  stage_d.channel := c;
  stage_d.seq := s;
  stage_d.cells := cells;
  read_word := state_mem[c];
end;

function feed_ready(): boolean;
begin
  return !writer[true].active & feed_queue.count < QUEUE_DEPTH
         & !(stage_d.valid & stage_d.kind = OP_FEED) & !(stage_s.valid & stage_s.kind = OP_FEED);
end;

ruleset c: channel_t; skip: 0..2; cells: 1..2 do
  rule "feed header"
    !odd & feed_ready() & feed_seq[c] + skip < SEQS
  ==>
  begin
    even_start();
    enter(OP_FEED, c, feed_seq[c] + skip, cells);
    feed_seq[c] := feed_seq[c] + skip + 1;
    common_cycle();
    odd := true;
  end;
end;

-- Keep room in the recovery queue for both drain buffers.
function fills_waiting(): 0..QUEUE_DEPTH;
var n: 0..QUEUE_DEPTH;
begin
  n := 0;
  for i: 0..QUEUE_DEPTH-1 do
    if i < recovery_queue.count then
      if !recovery_queue.entries[i].drained then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

rule "fill header"
  !odd & fill_valid & !fill_busy & !writer[false].active & fills_waiting() + BUFFERS < QUEUE_DEPTH
==>
begin
  fill_busy := true;
  even_start();
  enter(OP_FILL, fill_op.channel, fill_op.seq, fill_op.cells);
  common_cycle();
  odd := true;
end;

rule "drain engine operation"
  !odd & engine.requested
==>
var kind: op_kind_t;
begin
  even_start();
  switch engine.mode
  case ENGINE_START:
    kind := OP_DRAIN_START;
  case ENGINE_END_OP:
    kind := OP_DRAIN_END;
  case ENGINE_RELEASE_OP:
    kind := OP_RELEASE_END;
  else
    error "drain engine asks with nothing to ask";
  end;
  stage_d.valid := true;
  stage_d.kind := kind;
  stage_d.channel := engine.channel;
  undefine stage_d.seq;
  undefine stage_d.cells;
  if kind = OP_DRAIN_END then
    stage_d.pointer := engine.pointer;
  end;
  read_word := state_mem[engine.channel];
  engine.requested := false;
  common_cycle();
  odd := true;
end;

ruleset c: channel_t do
  rule "retries run out"
    !odd & !escalate_used & state_mem[c].range_open
  ==>
  begin
    escalate_used := true;
    even_start();
    enter(OP_ESCALATE, c, 0, 1);
    undefine stage_d.seq;
    undefine stage_d.cells;
    common_cycle();
    odd := true;
  end;

  rule "drain engine takes a channel"
    !odd & engine.mode = ENGINE_IDLE & drain_due[c]
  ==>
  begin
    drain_due[c] := false;
    engine.mode := ENGINE_START;
    engine.channel := c;
    engine.requested := true;
    even_start();
    common_cycle();
    odd := true;
  end;

  ruleset s: seq_t; cells: 1..2 do
    rule "rewinder sends fill"
      !odd & !fill_valid & state_mem[c].range_open
      & s >= state_mem[c].range_first & s <= state_mem[c].range_last
    ==>
    begin
      fill_valid := true;
      fill_op.valid := true;
      fill_op.kind := OP_FILL;
      fill_op.channel := c;
      fill_op.seq := s;
      fill_op.cells := cells;
      even_start();
      common_cycle();
      odd := true;
    end;
  end;
end;

rule "empty slot"
  !odd
==>
begin
  even_start();
  common_cycle();
  odd := true;
end;

-- Ownership of cells

function list_cells_ok(): boolean;
var cell: cell_t;
var steps: 0..CELLS + 1;
var list_check: array[cell_t] of boolean;
begin
  for i: cell_t do
    list_check[i] := false;
  end;
  for c: channel_t do
    if state_mem[c].held then
      cell := state_mem[c].head;
      steps := 0;
      while cell != state_mem[c].tail & steps <= CELLS do
        if list_check[cell] | free[cell] | !written[cell] then
          return false;
        end;
        list_check[cell] := true;
        cell := link_mem[cell].next;
        steps := steps + 1;
      end;
      if list_check[cell] | free[cell] then
        return false;
      end;
      list_check[cell] := true;
    end;
  end;
  for i: cell_t do
    if !free[i] & !list_check[i] then
      return false;
    end;
  end;
  return true;
end;

invariant "cells free or in one list when idle"
  (!odd & !stage_d.valid & !stage_s.valid & !stage_w.valid & engine.mode = ENGINE_IDLE
   & !writer[true].active & !writer[false].active & reserved = 0)
  -> list_cells_ok();

invariant "reservations covered"
  reserved <= free_count();

-- Deadlock

ruleset c: channel_t do
  liveness "every drain and release ends"
    !state_mem[c].drain_pending & engine.mode = ENGINE_IDLE;
end;
