// Hold buffer

module hold_buffer (
  input          clk,
  input          rst_n,
  input          scan_en,

  output [8:0]   cells_available,
  output [2:0]   spare_count,
  output [7:0]   spare_cell_0,
  output [7:0]   spare_cell_1,
  input  [1:0]   alloc_take,
  input  [5:0]   alloc_cells,

  input          packet_valid,
  input          packet_fill,
  input  [7:0]   packet_channel,
  input  [7:0]   packet_first_cell,
  input  [7:0]   packet_end_cell,
  input  [15:0]  packet_sequence,
  input  [4:0]   packet_reserve,

  input          escalate_valid,
  input  [7:0]   escalate_channel,
  input  [7:0]   escalate_tail,
  input          drain_due_valid,
  input  [7:0]   drain_due_channel,

  input          feed_valid,
  input  [127:0] feed_data,
  input  [3:0]   feed_bytes,
  input          feed_last,
  output         feed_ready,
  input          fill_valid,
  input  [127:0] fill_data,
  input  [3:0]   fill_bytes,
  input          fill_last,
  output         fill_ready,

  output         operation_valid,
  output [1:0]   operation_kind,
  output [7:0]   operation_channel,
  output [7:0]   operation_pointer,
  output         operation_written,
  output [15:0]  operation_sequence,
  input          operation_ready,
  input          result_valid,
  input  [1:0]   result_kind,
  input          result_held,
  input          result_escalated,
  input  [7:0]   result_head,
  input  [7:0]   result_tail,
  input  [15:0]  result_stop,

  input  [3:0]   recovery_count,
  input          recovery_grant,
  input          recovery_fill,
  output         drain_queue,
  output         drain_valid,
  output [127:0] drain_data,
  output [3:0]   drain_bytes,
  output         drain_last,
  input          drain_ready
);

  localparam logic [1:0] DRAIN_START   = 2'd0;
  localparam logic [1:0] DRAIN_END     = 2'd1;
  localparam logic [1:0] DRAIN_RELEASE = 2'd2;

  localparam logic [1:0] END_DONE      = 2'd0;
  localparam logic [1:0] END_CONTINUE  = 2'd1;
  localparam logic [1:0] END_STOP      = 2'd2;

  localparam int QUEUE = 4;

  // Lowest set bit of a cell or channel map, found in groups of 16
  function automatic logic [7:0] lowest_index(input logic [255:0] bits);
    logic [15:0] group_any;
    logic [3:0]  group;
    logic [15:0] group_bits;
    logic [3:0]  offset;
    for (int g = 0; g < 16; g++) begin
      group_any[g] = |bits[16*g +: 16];
    end
    group = 4'd0;
    for (int g = 15; g >= 0; g--) begin
      if (group_any[g]) begin
        group = 4'(g);
      end
    end
    group_bits = bits[{group, 4'd0} +: 16];
    offset = 4'd0;
    for (int i = 15; i >= 0; i--) begin
      if (group_bits[i]) begin
        offset = 4'(i);
      end
    end
    return {group, offset};
  endfunction

  // Cell bookkeeping
  logic [255:0] free_map;
  logic [255:0] written;
  logic [7:0]   pool [QUEUE];
  logic [2:0]   pool_count;
  logic [8:0]   available;
  logic         freed_last;
  logic [4:0]   returned;

  // Writer contexts, 0 feed and 1 fill
  logic [7:0]   queue_channel [2][QUEUE];
  logic [7:0]   queue_first   [2][QUEUE];
  logic [7:0]   queue_end     [2][QUEUE];
  logic [15:0]  queue_sequence[2][QUEUE];
  logic [4:0]   queue_reserve [2][QUEUE];
  logic [QUEUE-1:0] queue_abandon [2];
  logic [1:0]   queue_write [2];
  logic [1:0]   queue_read [2];
  logic [2:0]   queue_count [2];

  logic [1:0]   active;
  logic [1:0]   abandon;
  logic [1:0]   discarding;
  logic [7:0]   context_channel [2];
  logic [7:0]   context_cell [2];
  logic [1:0]   context_beat [2];
  logic [1:0]   context_first;
  logic [15:0]  context_sequence [2];
  logic [7:0]   context_end [2];
  logic [4:0]   context_reserve [2];

  // Write stage
  logic         store_valid;
  logic [1:0]   store_macro;
  logic [7:0]   store_cell;
  logic [127:0] store_data;
  logic         link_valid;
  logic [7:0]   link_cell;
  logic [31:0]  link_word;

  // Drain engine
  typedef enum logic [4:0] {
    IDLE, START, START_WAIT, WALK, WALK_LINK, DECIDE, CELL_READ, CELL_WAIT, CELL_LINK,
    END_GRANT, END_OP, END_WAIT, RELEASE, RELEASE_LINK, RELEASE_GRANT, RELEASE_OP, RELEASE_WAIT
  } engine_state_t;

  engine_state_t engine;
  logic [255:0] due;
  logic [7:0]   due_pointer;
  logic         pick_valid;
  logic [7:0]   pick;
  logic [7:0]   channel;
  logic [7:0]   pointer;
  logic [7:0]   tail;
  logic [15:0]  stop;
  logic         notice_seen;
  logic [7:0]   notice_tail;
  logic [3:0]   grants_ahead;
  logic [3:0]   own_grants_ahead;
  logic         end_written;
  logic [7:0]   next_cell;
  logic [1:0]   cell_beats;
  logic [3:0]   cell_bytes;
  logic         cell_last;
  logic [15:0]  cell_sequence;
  logic [3:0]   issued;
  logic [3:0]   read_pending;
  logic         read_buffer;

  // Drain buffers
  logic [1:0]   buffer_busy;
  logic [3:0]   buffer_present [2];
  logic [1:0]   buffer_beats [2];
  logic [1:0]   buffer_last;
  logic [3:0]   buffer_bytes [2];
  logic [127:0] buffer_data [2][4];
  logic         fill_buffer;
  logic         send_buffer;
  logic [1:0]   send_beat;

  // Macro ports
  logic [127:0] data_read [4];
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0]  link_read;
  /* verilator lint_on UNUSEDSIGNAL */

  // Accept a beat, feed first
  logic pool_ok;
  logic map_empty;
  logic map_was_empty;
  logic [1:0] can_take;
  logic [1:0] loading;
  logic [1:0] needs_cell;
  logic [1:0] beat_last;
  assign map_empty = free_map == 256'd0;

  // Let the writer take one of the last spare cells only when the map was empty a cycle before.
  // Every cell counted as free is then in the pool, so the S stage finds the cells it counts on.
  assign pool_ok = pool_count[2] || (map_was_empty && pool_count != 3'd0);
  assign beat_last = {fill_last, feed_last};

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      loading[c] = !active[c];
      needs_cell[c] = active[c] && !abandon[c] && !discarding[c] && context_beat[c] == 2'd3 && !beat_last[c];
      can_take[c] = !needs_cell[c] || pool_ok;
    end
  end

  // Let a context that discards an abandoned packet take its beats beside the other one
  logic [1:0] discard_now;
  logic [1:0] taken;
  logic [1:0] write_taken;
  logic take;
  logic side;
  always_comb begin
    for (int c = 0; c < 2; c++) begin
      discard_now[c] = active[c] && discarding[c];
    end
  end

  assign taken[0] = feed_valid && can_take[0];
  assign taken[1] = fill_valid && can_take[1] && (!taken[0] || discard_now != 2'b00);
  assign write_taken = taken & ~discard_now;
  assign take = write_taken != 2'b00;
  assign side = !write_taken[0];
  assign feed_ready = taken[0];
  assign fill_ready = taken[1];

  // Take the packet description or the context
  logic [127:0] beat_data;
  logic [3:0]   beat_bytes;
  logic         beat_end;
  logic [7:0]   now_cell;
  logic [1:0]   now_beat;
  logic         now_first;
  logic [15:0]  now_sequence;
  logic [7:0]   now_end;
  logic [4:0]   now_reserve;
  logic         now_abandon;
  logic [1:0]   head_slot;
  assign beat_data = side ? fill_data : feed_data;
  assign beat_bytes = side ? fill_bytes : feed_bytes;
  assign beat_end = side ? fill_last : feed_last;
  assign head_slot = queue_read[side];
  assign now_cell = loading[side] ? queue_first[side][head_slot] : context_cell[side];
  assign now_beat = loading[side] ? 2'd0 : context_beat[side];
  assign now_first = loading[side] ? 1'b1 : context_first[side];
  assign now_sequence = loading[side] ? queue_sequence[side][head_slot] : context_sequence[side];
  assign now_end = loading[side] ? queue_end[side][head_slot] : context_end[side];
  assign now_reserve = loading[side] ? queue_reserve[side][head_slot] : context_reserve[side];
  assign now_abandon = loading[side] ? queue_abandon[side][head_slot] : abandon[side];

  // Store the beat, link a full cell, or link an abandoned one to its end
  logic       store;
  logic       link;
  logic       new_cell;
  logic [7:0] link_next;
  logic       writer_take;
  logic [4:0] unreserve;
  assign store = take && !now_abandon;
  assign new_cell = store && now_beat == 2'd3 && !beat_end;
  assign link = take && (now_abandon || beat_end || now_beat == 2'd3);
  assign writer_take = new_cell;
  assign link_next = new_cell ? pool[alloc_take] : now_end;
  assign unreserve = (link && !new_cell) ? now_reserve : 5'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      store_valid <= 1'b0;
      link_valid <= 1'b0;
    end else begin
      store_valid <= store;
      link_valid <= link;
    end
  end

  logic store_clock;
  clock_gate u_store_gate (
    .clk       (clk),
    .enable    (store),
    .scan_en   (scan_en),
    .gated_clk (store_clock)
  );

  always_ff @(posedge store_clock) begin
    store_data <= beat_data;
    store_macro <= now_beat;
    store_cell <= now_cell;
  end

  always_ff @(posedge clk) begin
    if (link) begin
      link_cell <= now_cell;
      link_word <= {now_sequence, !new_cell, now_first, beat_bytes, now_beat, link_next};
    end
  end

  // Advance the contexts and their queues
  logic [7:0] now_channel;
  logic       abandon_hit;
  logic [1:0] abandon_match;
  assign now_channel = loading[side] ? queue_channel[side][head_slot] : context_channel[side];
  assign abandon_hit = escalate_valid && now_channel == escalate_channel;

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      abandon_match[c] = escalate_valid && active[c] && context_channel[c] == escalate_channel;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 2'b00;
      abandon <= 2'b00;
      discarding <= 2'b00;
    end else begin
      for (int c = 0; c < 2; c++) begin
        if (take && side == c[0]) begin
          active[c] <= !beat_end;
          abandon[c] <= now_abandon || abandon_hit;
          discarding[c] <= now_abandon;
        end else if (taken[c] && discard_now[c]) begin
          active[c] <= !beat_last[c];
        end else if (abandon_match[c]) begin
          abandon[c] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < 2; c++) begin
      if (take && side == c[0]) begin
        if (loading[c]) begin
          context_channel[c] <= now_channel;
          context_sequence[c] <= now_sequence;
          context_end[c] <= now_end;
        end
        context_cell[c] <= new_cell ? link_next : now_cell;
        context_beat[c] <= now_beat + 2'd1;
        context_first[c] <= now_first && !new_cell;
        context_reserve[c] <= now_reserve - 5'(new_cell);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int c = 0; c < 2; c++) begin
        queue_write[c] <= 2'd0;
        queue_read[c] <= 2'd0;
        queue_count[c] <= 3'd0;
      end
    end else begin
      for (int c = 0; c < 2; c++) begin
        logic push;
        logic pop;
        push = packet_valid && packet_fill == c[0];
        pop = take && side == c[0] && loading[c];
        if (push) begin
          queue_write[c] <= queue_write[c] + 2'd1;
        end
        if (pop) begin
          queue_read[c] <= queue_read[c] + 2'd1;
        end
        queue_count[c] <= queue_count[c] + 3'(push) - 3'(pop);
      end
    end
  end

  // Mark queued packets of an escalated channel
  always_ff @(posedge clk) begin
    for (int c = 0; c < 2; c++) begin
      for (int q = 0; q < QUEUE; q++) begin
        if (packet_valid && packet_fill == c[0] && queue_write[c] == 2'(q)) begin
          queue_channel[c][q] <= packet_channel;
          queue_first[c][q] <= packet_first_cell;
          queue_end[c][q] <= packet_end_cell;
          queue_sequence[c][q] <= packet_sequence;
          queue_reserve[c][q] <= packet_reserve;
          queue_abandon[c][q] <= 1'b0;
        end else if (escalate_valid && queue_channel[c][q] == escalate_channel) begin
          queue_abandon[c][q] <= 1'b1;
        end
      end
    end
  end

  // Refill the pool of spare cells from the free map
  logic [1:0] takes;
  logic [2:0] kept;
  logic       refill;
  logic [7:0] refill_cell;
  logic       free_now;
  logic [7:0] free_cell;
  assign takes = alloc_take + 2'(writer_take);
  assign kept = pool_count - 3'(takes);
  assign refill = !pool_count[2] && !map_empty;
  assign refill_cell = lowest_index(free_map);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_map <= '1;
      pool_count <= 3'd0;
      map_was_empty <= 1'b0;
    end else begin
      map_was_empty <= map_empty;
      if (refill) begin
        free_map[refill_cell] <= 1'b0;
      end
      if (free_now) begin
        free_map[free_cell] <= 1'b1;
      end
      pool_count <= kept + 3'(refill);
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < QUEUE; i++) begin
      if (i + 32'(takes) < QUEUE) begin
        pool[i] <= pool[i + 32'(takes)];
      end
      if (refill && 3'(i) == kept) begin
        pool[i] <= refill_cell;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (refill) begin
      written[refill_cell] <= 1'b0;
    end
    if (link_valid) begin
      written[link_cell] <= 1'b1;
    end
  end

  // Count the cells neither in use nor reserved. A freed cell counts once it can reach the pool,
  // and cells given back by a short or abandoned packet count a cycle late.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      available <= 9'd256;
      freed_last <= 1'b0;
      returned <= 5'd0;
    end else begin
      available <= available - 9'(alloc_cells) + 9'(freed_last) + 9'(returned);
      freed_last <= free_now;
      returned <= unreserve;
    end
  end

  assign cells_available = available;
  assign spare_count = pool_count;
  assign spare_cell_0 = pool[0];
  assign spare_cell_1 = pool[1];

  // Macros: writes first, the drain reads what is left
  logic [3:0] read_now;
  logic       link_fetch;

  logic [3:0] write_here;
  logic [7:0] data_address [4];
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      write_here[k] = store_valid && store_macro == 2'(k);
      data_address[k] = write_here[k] ? store_cell : pointer;
    end
  end

  sram_256x128 u_data_mem_0 (
    .clk          (clk),
    .chip_enable  (write_here[0] || read_now[0]),
    .write_enable (write_here[0]),
    .address      (data_address[0]),
    .write_data   (store_data),
    .read_data    (data_read[0])
  );

  sram_256x128 u_data_mem_1 (
    .clk          (clk),
    .chip_enable  (write_here[1] || read_now[1]),
    .write_enable (write_here[1]),
    .address      (data_address[1]),
    .write_data   (store_data),
    .read_data    (data_read[1])
  );

  sram_256x128 u_data_mem_2 (
    .clk          (clk),
    .chip_enable  (write_here[2] || read_now[2]),
    .write_enable (write_here[2]),
    .address      (data_address[2]),
    .write_data   (store_data),
    .read_data    (data_read[2])
  );

  sram_256x128 u_data_mem_3 (
    .clk          (clk),
    .chip_enable  (write_here[3] || read_now[3]),
    .write_enable (write_here[3]),
    .address      (data_address[3]),
    .write_data   (store_data),
    .read_data    (data_read[3])
  );

  sram_256x32 u_link_mem (
    .clk          (clk),
    .chip_enable  (link_valid || link_fetch),
    .write_enable (link_valid),
    .address      (link_valid ? link_cell : pointer),
    .write_data   (link_word),
    .read_data    (link_read)
  );

  // Pick the next channel due for a drain, round robin
  logic [255:0] due_ahead;
  logic [15:0]  group_after;
  logic [15:0]  group_at;
  logic [15:0]  offset_from;
  always_comb begin
    for (int g = 0; g < 16; g++) begin
      group_after[g] = 4'(g) > due_pointer[7:4];
      group_at[g] = 4'(g) == due_pointer[7:4];
      offset_from[g] = 4'(g) >= due_pointer[3:0];
    end
    for (int i = 0; i < 256; i++) begin
      due_ahead[i] = due[i] && (group_after[i / 16] || (group_at[i / 16] && offset_from[i % 16]));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pick_valid <= 1'b0;
    end else begin
      pick_valid <= due != 256'd0;
    end
  end

  always_ff @(posedge clk) begin
    pick <= (due_ahead != 256'd0) ? lowest_index(due_ahead) : lowest_index(due);
  end

  logic engine_take;
  assign engine_take = engine == IDLE && pick_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      due <= '0;
      due_pointer <= 8'd0;
    end else begin
      if (engine_take) begin
        due[pick] <= 1'b0;
        due_pointer <= pick + 8'd1;
      end
      if (drain_due_valid) begin
        due[drain_due_channel] <= 1'b1;
      end
    end
  end

  // Walk the list
  logic       at_written;
  logic       link_free;
  logic [3:0] needed;
  logic       cell_done;
  logic       buffer_free;
  assign at_written = written[pointer];
  assign link_free = !link_valid;
  assign needed = 4'b0001 | {cell_beats == 2'd3, cell_beats >= 2'd2, cell_beats >= 2'd1, 1'b0};
  assign buffer_free = !buffer_busy[fill_buffer];

  assign read_now = (engine == CELL_READ && buffer_free) ? (needed & ~issued & ~write_here) : 4'd0;
  assign cell_done = engine == CELL_READ && buffer_free && ((issued | read_now) == needed);

  assign link_fetch = link_free && at_written &&
                      ((engine == WALK && !notice_seen) || engine == CELL_WAIT ||
                       (engine == RELEASE && pointer != tail));

  /* verilator lint_off UNUSEDSIGNAL */
  logic [15:0] from_stop;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        below_stop;
  assign from_stop = cell_sequence - stop;
  assign below_stop = from_stop[15];

  // Free a cell once it has been read, passed in a release, or left as an empty sentinel
  always_comb begin
    free_now = 1'b0;
    free_cell = pointer;
    if (cell_done) begin
      free_now = 1'b1;
    end else if (engine == RELEASE_LINK) begin
      free_now = 1'b1;
    end else if (engine == RELEASE && pointer == tail) begin
      free_now = 1'b1;
    end else if (engine == END_WAIT && result_valid && result_kind == END_DONE) begin
      free_now = 1'b1;
    end
  end

  // Count the recovery packets up to and including the engine's own last drained packet. A fill
  // queued in the same cycle goes ahead of it. Later entries, fills of other channels among them,
  // can wait behind the feed for long and must not hold the drain end back.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      own_grants_ahead <= 4'd0;
    end else if (drain_queue) begin
      own_grants_ahead <= recovery_count - 4'(recovery_grant) + 4'(recovery_fill) + 4'd1;
    end else if (own_grants_ahead != 4'd0) begin
      own_grants_ahead <= own_grants_ahead - 4'(recovery_grant);
    end
  end

  // Count every recovery packet ahead of a release end
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      engine <= IDLE;
      notice_seen <= 1'b0;
      grants_ahead <= 4'd0;
    end else begin
      if (engine == RELEASE_GRANT) begin
        grants_ahead <= grants_ahead - 4'(recovery_grant);
      end else begin
        grants_ahead <= recovery_count - 4'(recovery_grant);
      end

      if (engine == IDLE) begin
        notice_seen <= 1'b0;
      end else if (escalate_valid && escalate_channel == channel) begin
        notice_seen <= 1'b1;
      end

      case (engine)
        IDLE: begin
          if (pick_valid) begin
            engine <= START;
          end
        end
        START: begin
          if (operation_ready) begin
            engine <= START_WAIT;
          end
        end
        START_WAIT: begin
          if (result_valid) begin
            if (!result_escalated) begin
              engine <= WALK;
            end else if (result_held) begin
              engine <= RELEASE;
            end else begin
              engine <= RELEASE_GRANT;
            end
          end
        end
        WALK: begin
          if (notice_seen) begin
            engine <= RELEASE;
          end else if (link_fetch) begin
            engine <= WALK_LINK;
          end else if (!at_written && pointer == tail) begin
            engine <= END_GRANT;
          end
        end
        WALK_LINK: begin
          engine <= DECIDE;
        end
        DECIDE: begin
          engine <= below_stop ? CELL_READ : END_GRANT;
        end
        CELL_READ: begin
          if (cell_done) begin
            engine <= cell_last ? WALK : CELL_WAIT;
          end
        end
        CELL_WAIT: begin
          if (link_fetch) begin
            engine <= CELL_LINK;
          end
        end
        CELL_LINK: begin
          engine <= CELL_READ;
        end
        END_GRANT: begin
          if (own_grants_ahead == 4'd0) begin
            engine <= END_OP;
          end
        end
        END_OP: begin
          if (operation_ready) begin
            engine <= END_WAIT;
          end
        end
        END_WAIT: begin
          if (result_valid) begin
            case (result_kind)
              END_CONTINUE: engine <= WALK;
              END_DONE:     engine <= IDLE;
              END_STOP:     engine <= IDLE;
              default:      engine <= RELEASE;
            endcase
          end
        end
        RELEASE: begin
          if (pointer == tail) begin
            engine <= RELEASE_GRANT;
          end else if (link_fetch) begin
            engine <= RELEASE_LINK;
          end
        end
        RELEASE_LINK: begin
          engine <= RELEASE;
        end
        RELEASE_GRANT: begin
          if (grants_ahead == 4'd0) begin
            engine <= RELEASE_OP;
          end
        end
        RELEASE_OP: begin
          if (operation_ready) begin
            engine <= RELEASE_WAIT;
          end
        end
        default: begin
          if (result_valid) begin
            engine <= IDLE;
          end
        end
      endcase
    end
  end

  // Engine registers
  always_ff @(posedge clk) begin
    if (engine_take) begin
      channel <= pick;
    end

    if (engine == START_WAIT && result_valid) begin
      pointer <= result_head;
      tail <= result_tail;
      stop <= result_stop;
    end else if (engine == END_WAIT && result_valid) begin
      tail <= result_tail;
      stop <= result_stop;
    end else if (engine == WALK && notice_seen) begin
      tail <= notice_tail;
    end else if (cell_done) begin
      pointer <= next_cell;
    end else if (engine == RELEASE_LINK) begin
      pointer <= link_read[7:0];
    end

    if (escalate_valid && escalate_channel == channel) begin
      notice_tail <= escalate_tail;
    end

    if (engine == WALK_LINK || engine == CELL_LINK) begin
      next_cell <= link_read[7:0];
      cell_beats <= link_read[9:8];
      cell_bytes <= link_read[13:10];
      cell_last <= link_read[15];
      cell_sequence <= link_read[31:16];
    end

    if (engine == WALK && !link_fetch) begin
      end_written <= 1'b0;
    end else if (engine == DECIDE) begin
      end_written <= 1'b1;
    end
  end

  // Ask for drain operations
  assign operation_valid = engine == START || engine == END_OP || engine == RELEASE_OP;
  assign operation_kind = (engine == START) ? DRAIN_START : ((engine == END_OP) ? DRAIN_END : DRAIN_RELEASE);
  assign operation_channel = channel;
  assign operation_pointer = pointer;
  assign operation_written = end_written;
  assign operation_sequence = cell_sequence;
  assign drain_queue = engine == DECIDE && below_stop;

  // Read a cell into a drain buffer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issued <= 4'd0;
      read_pending <= 4'd0;
      fill_buffer <= 1'b0;
    end else begin
      read_pending <= read_now;
      if (cell_done) begin
        issued <= 4'd0;
        fill_buffer <= !fill_buffer;
      end else begin
        issued <= issued | read_now;
      end
    end
  end

  always_ff @(posedge clk) begin
    read_buffer <= fill_buffer;
  end

  logic sent;
  logic send_end;
  assign drain_valid = buffer_busy[send_buffer] && buffer_present[send_buffer][send_beat];
  assign drain_last = buffer_last[send_buffer] && send_beat == buffer_beats[send_buffer];
  assign drain_bytes = drain_last ? buffer_bytes[send_buffer] : 4'd15;
  assign drain_data = buffer_data[send_buffer][send_beat];
  assign sent = drain_valid && drain_ready;
  assign send_end = sent && send_beat == buffer_beats[send_buffer];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_busy <= 2'b00;
      send_buffer <= 1'b0;
      send_beat <= 2'd0;
    end else begin
      if (cell_done) begin
        buffer_busy[fill_buffer] <= 1'b1;
      end
      if (send_end) begin
        buffer_busy[send_buffer] <= 1'b0;
        send_buffer <= !send_buffer;
        send_beat <= 2'd0;
      end else if (sent) begin
        send_beat <= send_beat + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      if (cell_done && fill_buffer == b[0]) begin
        buffer_beats[b] <= cell_beats;
        buffer_last[b] <= cell_last;
        buffer_bytes[b] <= cell_bytes;
      end
      if (engine == CELL_READ && buffer_free && issued == 4'd0 && fill_buffer == b[0]) begin
        buffer_present[b] <= 4'd0;
      end else if (read_buffer == b[0]) begin
        buffer_present[b] <= buffer_present[b] | read_pending;
      end
    end
  end

  for (genvar b = 0; b < 2; b++) begin : g_buffer
    for (genvar k = 0; k < 4; k++) begin : g_beat
      logic beat_clock;
      logic [127:0] beat_word;

      clock_gate u_gate (
        .clk       (clk),
        .enable    (read_pending[k] && read_buffer == b[0]),
        .scan_en   (scan_en),
        .gated_clk (beat_clock)
      );

      always_ff @(posedge beat_clock) begin
        beat_word <= data_read[k];
      end

      assign buffer_data[b][k] = beat_word;
    end
  end

endmodule
