// Request issuer

module request_issuer #(
  parameter HEAP_FLOP_LEVELS = 6
) (
  input         clk,
  input         rst_n,
  input         init_done,
  input         scan_en,

  // Settings
  input         requests_enabled,
  input  [17:0] timeout_ticks,
  input  [15:0] prescaler,
  input  [15:0] token_interval,
  input  [7:0]  token_depth,

  // Update pipeline
  input         gap_valid,
  input  [7:0]  gap_channel,
  output        op_valid,
  output [7:0]  op_channel,
  output        op_retry,
  input         op_ready,
  input         result_valid,
  input         result_send,
  input  [63:0] result_request,
  input         result_start_timer,
  input  [7:0]  result_channel,
  input         escalate_valid,
  input  [31:0] escalate_message,

  // Deadline heap
  output [19:0] now,
  output        insert_valid,
  output [19:0] insert_deadline,
  output [7:0]  insert_channel,
  input         insert_ready,
  input  [8:0]  heap_count,
  input         pop_valid,
  input  [7:0]  pop_channel,

  // Rewinder and snapshot links
  output [63:0] rewind_data,
  output        rewind_valid,
  input         rewind_ready,
  output [31:0] snap_data,
  output        snap_valid,
  input         snap_ready,

  // Counter events
  output logic  count_request,
  output logic  count_retry,
  output logic  count_snap_lost
);

  localparam [8:0] HEAP_CAPACITY = 9'((1 << (HEAP_FLOP_LEVELS + 2)) - 1);
  localparam SNAP_ENTRIES = 14;
  localparam [4:0] SNAP_LIMIT = 5'd16;

  // Time base
  logic [15:0]  tick_count;
  logic         tick;
  logic [19:0]  time_now;
  logic [17:0]  timeout_used;
  logic [19:0]  deadline_now;

  // Token bucket
  logic [15:0]  token_count;
  logic [7:0]   tokens;
  logic         token_refill;
  logic         token_take;
  logic         token_add;

  // Channel vectors
  logic [255:0] new_gap;
  logic [255:0] retry_due;
  logic [15:0]  new_gap_groups;
  logic [15:0]  retry_groups;
  logic         vector_clk;
  logic         vector_enable;

  // Pick, first the group of 16 channels, then the channel
  logic [7:0]   new_gap_pointer;
  logic [7:0]   retry_pointer;
  logic         turn_retry;
  logic         from_retry;
  logic [15:0]  search_groups;
  logic [7:0]   search_pointer;
  logic [15:0]  pointer_group_bits;
  logic         pointer_group_hit;
  logic [15:0]  later_groups;
  logic [15:0]  first_group;
  logic         group_valid;
  logic [3:0]   group_q;
  logic         group_retry;
  logic         group_masked;
  logic [3:0]   group_index;
  logic [15:0]  group_bits;
  logic [15:0]  channel_bits;
  logic         pick_valid;
  logic [7:0]   pick_channel;
  logic         pick_retry;

  // Operation offered and in flight
  logic         offer_valid;
  logic [7:0]   offer_channel;
  logic         offer_retry;
  logic [1:0]   in_flight;
  logic         issue;
  logic [1:0]   rewind_used;
  logic [1:0]   insert_used;
  logic [9:0]   heap_claimed;
  logic         room;
  logic         token_ready;

  // Timer inserts
  logic [27:0]  insert_word;

  // Snapshot queue
  logic [31:0]  snap_queue [SNAP_ENTRIES];
  logic [3:0]   snap_write;
  logic [3:0]   snap_read;
  logic [3:0]   snap_queued;
  logic [1:0]   snap_buffered;
  logic         snap_push;
  logic         snap_move;
  logic         snap_clk;
  logic [4:0]   snap_held;
  logic [31:0]  snap_head;

  // Find the lowest set bit of 16 by a prefix OR in four steps
  function automatic logic [15:0] lowest16(input logic [15:0] bits);
    logic [15:0] seen;
    seen = bits | (bits << 1);
    seen = seen | (seen << 2);
    seen = seen | (seen << 4);
    seen = seen | (seen << 8);
    return bits & ~(seen << 1);
  endfunction

  // Encode a one-hot vector of 16
  function automatic logic [3:0] encode16(input logic [15:0] one_hot);
    return {|(one_hot & 16'hFF00), |(one_hot & 16'hF0F0), |(one_hot & 16'hCCCC), |(one_hot & 16'hAAAA)};
  endfunction

  // Flag each group of 16 channels that holds a mark
  function automatic logic [15:0] groups(input logic [255:0] marks);
    return {|marks[255:240], |marks[239:224], |marks[223:208], |marks[207:192],
            |marks[191:176], |marks[175:160], |marks[159:144], |marks[143:128],
            |marks[127:112], |marks[111:96], |marks[95:80], |marks[79:64],
            |marks[63:48], |marks[47:32], |marks[31:16], |marks[15:0]};
  endfunction

  // Count ticks of the prescaler down, 0 taken as 1
  assign tick = tick_count == 16'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tick_count <= '0;
      time_now <= '0;
    end else if (tick) begin
      tick_count <= (prescaler == 16'd0) ? 16'd0 : prescaler - 1'b1;
      time_now <= time_now + 1'b1;
    end else begin
      tick_count <= tick_count - 1'b1;
    end
  end

  assign now = time_now;

  // Keep the deadline of a timer started now ready in a register, 0 taken as 1
  assign timeout_used = (timeout_ticks == 18'd0) ? 18'd1 : timeout_ticks;

  always_ff @(posedge clk) begin
    deadline_now <= time_now + {2'b00, timeout_used} + {19'd0, tick};
  end

  // Refill one token every interval, keep the bucket full while the limit is off
  assign token_refill = token_count == 16'd1;
  assign token_take = result_valid & result_send & (tokens != 8'd0);
  assign token_add = token_refill & (tokens < token_depth);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      token_count <= '0;
      tokens <= '0;
    end else if (token_interval == 16'd0) begin
      token_count <= '0;
      tokens <= token_depth;
    end else begin
      token_count <= (token_count <= 16'd1) ? token_interval : token_count - 1'b1;
      if (tokens > token_depth) begin
        tokens <= token_depth;
      end else if (token_add && !token_take) begin
        tokens <= tokens + 1'b1;
      end else if (token_take && !token_add) begin
        tokens <= tokens - 1'b1;
      end
    end
  end

  // Mark new gaps and due timers, a new mark winning over the clear
  assign vector_enable = gap_valid | pop_valid | issue | ~rst_n;

  clock_gate u_vector_clock_gate (
    .clk       (clk),
    .enable    (vector_enable),
    .scan_en   (scan_en),
    .gated_clk (vector_clk)
  );

  always_ff @(posedge vector_clk) begin
    if (!rst_n) begin
      new_gap <= '0;
      retry_due <= '0;
    end else begin
      new_gap <= (new_gap & ~(256'(issue & !pick_retry) << pick_channel)) | (256'(gap_valid) << gap_channel);
      retry_due <= (retry_due & ~(256'(issue & pick_retry) << pick_channel)) | (256'(pop_valid) << pop_channel);
    end
  end

  // Pick the pointer's own group when it holds a mark at or after the pointer, else the next group
  // with a mark, wrapping round. The two vectors take turns.
  assign new_gap_groups = groups(new_gap);
  assign retry_groups = groups(retry_due);
  assign from_retry = (|retry_groups) & (turn_retry | ~(|new_gap_groups));
  assign search_groups = from_retry ? retry_groups : new_gap_groups;
  assign search_pointer = from_retry ? retry_pointer : new_gap_pointer;
  assign pointer_group_bits = from_retry ? retry_due[{search_pointer[7:4], 4'b0} +: 16] : new_gap[{search_pointer[7:4], 4'b0} +: 16];
  assign pointer_group_hit = |(pointer_group_bits & ({16{1'b1}} << search_pointer[3:0]));
  assign later_groups = search_groups & ({16{1'b1}} << search_pointer[7:4]) & ~(16'd1 << search_pointer[7:4]);
  assign first_group = lowest16((|later_groups) ? later_groups : search_groups);

  // Drop a search that an issue overtook, since the issue changes a vector and a pointer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group_valid <= 1'b0;
      pick_valid <= 1'b0;
    end else begin
      group_valid <= (|search_groups) & ~issue;
      pick_valid <= group_valid & (|channel_bits) & ~issue;
    end
  end

  always_ff @(posedge clk) begin
    group_q <= pointer_group_hit ? search_pointer[7:4] : encode16(first_group);
    group_masked <= pointer_group_hit;
    group_index <= search_pointer[3:0];
    group_retry <= from_retry;
  end

  // Pick the channel within the group
  assign group_bits = group_retry ? retry_due[{group_q, 4'b0} +: 16] : new_gap[{group_q, 4'b0} +: 16];
  assign channel_bits = group_bits & (group_masked ? ({16{1'b1}} << group_index) : {16{1'b1}});

  always_ff @(posedge clk) begin
    pick_channel <= {group_q, encode16(lowest16(channel_bits))};
    pick_retry <= group_retry;
  end

  // Issue only when the result has room in both buffers and in the heap
  assign heap_claimed = {1'b0, heap_count} + {8'd0, insert_used} + {8'd0, in_flight};
  assign room = ({1'b0, rewind_used} + {1'b0, in_flight} < 3'd2) & ({1'b0, insert_used} + {1'b0, in_flight} < 3'd2) & (heap_claimed < {1'b0, HEAP_CAPACITY});
  assign token_ready = (token_interval == 16'd0) | (tokens > {6'd0, in_flight});
  assign issue = init_done & requests_enabled & pick_valid & ~offer_valid & room & token_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      offer_valid <= 1'b0;
      in_flight <= '0;
      turn_retry <= 1'b0;
      new_gap_pointer <= '0;
      retry_pointer <= '0;
    end else begin
      if (issue) begin
        offer_valid <= 1'b1;
      end else if (op_ready) begin
        offer_valid <= 1'b0;
      end
      in_flight <= in_flight + {1'b0, issue} - {1'b0, result_valid};
      if (issue) begin
        turn_retry <= ~pick_retry;
        if (pick_retry) begin
          retry_pointer <= pick_channel + 1'b1;
        end else begin
          new_gap_pointer <= pick_channel + 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      offer_channel <= pick_channel;
      offer_retry <= pick_retry;
    end
  end

  assign op_valid = offer_valid;
  assign op_channel = offer_channel;
  assign op_retry = offer_retry;

  // Queue the request word for the rewinder
  issuer_buffer #(
    .WIDTH (64)
  ) u_rewind_buffer (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (result_valid & result_send),
    .in_data   (result_request),
    .out_valid (rewind_valid),
    .out_data  (rewind_data),
    .out_ready (rewind_ready),
    .used      (rewind_used)
  );

  // Start the timer
  assign insert_word = {deadline_now, result_channel};

  issuer_buffer #(
    .WIDTH (28),
    .PORT  (0)
  ) u_insert_buffer (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (result_valid & result_start_timer),
    .in_data   (insert_word),
    .out_valid (insert_valid),
    .out_data  ({insert_deadline, insert_channel}),
    .out_ready (insert_ready),
    .used      (insert_used)
  );

  // Queue escalation messages, losing them once 16 wait
  assign snap_held = {1'b0, snap_queued} + {3'd0, snap_buffered};
  assign snap_push = escalate_valid & (snap_held < SNAP_LIMIT);
  assign snap_move = (snap_queued != 4'd0) & (snap_buffered != 2'd2);
  assign snap_head = snap_queue[snap_read];

  clock_gate u_snap_clock_gate (
    .clk       (clk),
    .enable    (snap_push),
    .scan_en   (scan_en),
    .gated_clk (snap_clk)
  );

  always_ff @(posedge snap_clk) begin
    snap_queue[snap_write] <= escalate_message;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      snap_write <= '0;
      snap_read <= '0;
      snap_queued <= '0;
    end else begin
      if (snap_push) begin
        snap_write <= (snap_write == 4'(SNAP_ENTRIES - 1)) ? 4'd0 : snap_write + 1'b1;
      end
      if (snap_move) begin
        snap_read <= (snap_read == 4'(SNAP_ENTRIES - 1)) ? 4'd0 : snap_read + 1'b1;
      end
      snap_queued <= snap_queued + {3'd0, snap_push} - {3'd0, snap_move};
    end
  end

  issuer_buffer #(
    .WIDTH (32)
  ) u_snap_buffer (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (snap_move),
    .in_data   (snap_head),
    .out_valid (snap_valid),
    .out_data  (snap_data),
    .out_ready (snap_ready),
    .used      (snap_buffered)
  );

  // Register the counter events
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_request <= 1'b0;
      count_retry <= 1'b0;
      count_snap_lost <= 1'b0;
    end else begin
      count_request <= result_valid & result_send;
      count_retry <= result_valid & result_send & (result_request[15:12] == 4'd2);
      count_snap_lost <= escalate_valid & ~snap_push;
    end
  end

endmodule
