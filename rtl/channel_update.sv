// Channel update pipeline

module channel_update (
  input          clk,
  input          rst_n,
  input          scan_en,
  output         init_done,

  input  [2:0]   retry_limit,
  input  [7:0]   coalesce_gap,

  input          feed_valid,
  input  [7:0]   feed_channel,
  input  [31:0]  feed_sequence,
  input  [7:0]   feed_length,
  output         feed_ready,
  output         feed_result_valid,
  output         feed_result_direct,
  output         feed_result_hold,

  input          fill_valid,
  input  [7:0]   fill_channel,
  input  [31:0]  fill_sequence,
  input  [7:0]   fill_length,
  output         fill_ready,
  output         fill_result_valid,
  output         fill_result_direct,
  output         fill_result_hold,
  output         fill_result_wait,

  input          request_valid,
  input  [7:0]   request_channel,
  input          request_retry,
  output         request_ready,
  output         request_result_valid,
  output         request_result_send,
  output [63:0]  request_result_word,
  output         request_result_start_timer,
  output [7:0]   request_result_channel,
  output         gap_valid,
  output [7:0]   gap_channel,
  output         escalate_valid,
  output [31:0]  escalate_message,
  output [7:0]   escalate_tail,

  input          command_valid,
  input          command_rearm,
  input  [7:0]   command_channel,
  input  [31:0]  command_edge,
  output         command_ready,
  output         command_result_valid,
  output         command_result_wait,
  output [63:0]  command_result_state,

  input          drain_valid,
  input  [1:0]   drain_kind,
  input  [7:0]   drain_channel,
  input  [7:0]   drain_pointer,
  input          drain_written,
  input  [15:0]  drain_sequence,
  output         drain_ready,
  output         drain_result_valid,
  output [1:0]   drain_result_kind,
  output         drain_result_held,
  output         drain_result_escalated,
  output [7:0]   drain_result_head,
  output [7:0]   drain_result_tail,
  output [15:0]  drain_result_stop,
  output         drain_due_valid,
  output [7:0]   drain_due_channel,

  input  [8:0]   cells_available,
  input  [2:0]   spare_count,
  input  [7:0]   spare_cell_0,
  input  [7:0]   spare_cell_1,
  output [1:0]   alloc_take,
  output [5:0]   alloc_cells,
  output         packet_valid,
  output         packet_fill,
  output [7:0]   packet_channel,
  output [7:0]   packet_first_cell,
  output [7:0]   packet_end_cell,
  output [15:0]  packet_sequence,
  output [4:0]   packet_reserve,

  output         count_duplicate,
  output         count_range_drop,
  output         count_escalation,
  output         count_escalated_drop
);

  // Drain operations
  localparam logic [1:0] DRAIN_START   = 2'd0;
  localparam logic [1:0] DRAIN_END     = 2'd1;
  localparam logic [1:0] DRAIN_RELEASE = 2'd2;

  // Drain end results
  localparam logic [1:0] END_DONE      = 2'd0;
  localparam logic [1:0] END_CONTINUE  = 2'd1;
  localparam logic [1:0] END_STOP      = 2'd2;
  localparam logic [1:0] END_ESCALATED = 2'd3;

  // Operation kinds, one hot
  localparam int K_FEED    = 0;
  localparam int K_FILL    = 1;
  localparam int K_GAP     = 2;
  localparam int K_RETRY   = 3;
  localparam int K_START   = 4;
  localparam int K_END     = 5;
  localparam int K_RELEASE = 6;
  localparam int K_REARM   = 7;
  localparam int K_READ    = 8;
  localparam int KINDS     = 9;

  // Escalation reasons
  localparam logic [3:0] REASON_RANGES  = 4'd1;
  localparam logic [3:0] REASON_CELLS   = 4'd2;
  localparam logic [3:0] REASON_RETRIES = 4'd3;
  localparam logic [3:0] REASON_FAR     = 4'd4;

  // Unsigned a < b, from 4-bit groups combined in a three-level tree
  function automatic logic less_than(input logic [31:0] a, input logic [31:0] b);
    logic [7:0] less;
    logic [7:0] same;
    logic [3:0] less_pair;
    logic [3:1] same_pair;
    logic       less_high;
    logic       same_high;
    logic       less_low;
    for (int g = 0; g < 8; g++) begin
      less[g] = a[4*g +: 4] < b[4*g +: 4];
      same[g] = a[4*g +: 4] == b[4*g +: 4];
    end
    for (int g = 0; g < 4; g++) begin
      less_pair[g] = less[2*g+1] || (same[2*g+1] && less[2*g]);
    end
    for (int g = 1; g < 4; g++) begin
      same_pair[g] = same[2*g+1] && same[2*g];
    end
    less_high = less_pair[3] || (same_pair[3] && less_pair[2]);
    same_high = same_pair[3] && same_pair[2];
    less_low = less_pair[1] || (same_pair[1] && less_pair[0]);
    return less_high || (same_high && less_low);
  endfunction

  // Sign of a - b modulo 2^32, set when a lies behind b
  function automatic logic behind(input logic [31:0] a, input logic [31:0] b);
    return a[31] ^ b[31] ^ less_than({1'b0, a[30:0]}, {1'b0, b[30:0]});
  endfunction

  // Bits of a - b from bit "split" up are not all zero. The high parts are compared with and
  // without the borrow of the low parts, so that no carry runs through all 32 bits.
  function automatic logic high_differs(input logic [31:0] a, input logic [31:0] b, input int split);
    logic [31:0] low_mask;
    logic [31:0] a_high;
    logic [31:0] b_high;
    logic [31:0] b_next;
    logic        borrow;
    low_mask = (32'd1 << split) - 32'd1;
    a_high = a >> split;
    b_high = b >> split;
    b_next = (b_high + 32'd1) & (32'hffff_ffff >> split);
    borrow = less_than(a & low_mask, b & low_mask);
    return borrow ? (a_high != b_next) : (a_high != b_high);
  endfunction

  // Split the state code in bits [63] and [57:55] into the unsynchronized flag, the range count
  // and the number of last ranges that no request has covered
  function automatic logic [6:0] code_fields(input logic [3:0] code);
    case (code)
      4'b0101: return {1'b0, 3'd1, 3'd1};
      4'b0110: return {1'b0, 3'd2, 3'd1};
      4'b0111: return {1'b0, 3'd2, 3'd2};
      4'b1000: return {1'b1, 3'd0, 3'd0};
      4'b1001: return {1'b0, 3'd3, 3'd1};
      4'b1010: return {1'b0, 3'd3, 3'd2};
      4'b1011: return {1'b0, 3'd3, 3'd3};
      4'b1100: return {1'b0, 3'd4, 3'd1};
      4'b1101: return {1'b0, 3'd4, 3'd2};
      4'b1110: return {1'b0, 3'd4, 3'd3};
      4'b1111: return {1'b0, 3'd4, 3'd4};
      default: return {1'b0, code[2:0], 3'd0};
    endcase
  endfunction

  // Form the state code from the three fields
  function automatic logic [3:0] field_code(input logic unsynchronized, input logic [2:0] count,
                                            input logic [2:0] uncovered);
    if (unsynchronized) begin
      return 4'b1000;
    end
    case ({count, uncovered})
      {3'd1, 3'd1}: return 4'b0101;
      {3'd2, 3'd1}: return 4'b0110;
      {3'd2, 3'd2}: return 4'b0111;
      {3'd3, 3'd1}: return 4'b1001;
      {3'd3, 3'd2}: return 4'b1010;
      {3'd3, 3'd3}: return 4'b1011;
      {3'd4, 3'd1}: return 4'b1100;
      {3'd4, 3'd2}: return 4'b1101;
      {3'd4, 3'd3}: return 4'b1110;
      {3'd4, 3'd4}: return 4'b1111;
      default: return {1'b0, count};
    endcase
  endfunction

  // Initialisation and slot phase
  logic       phase;
  logic       ready_q;
  logic [7:0] init_channel;
  logic [1:0] turn;

  // D inputs
  logic             d_valid;
  logic [KINDS-1:0] d_kind;
  logic [7:0]       d_channel;
  logic [31:0]      d_operand;
  logic [4:0]       d_reserve;
  logic             d_bypass;

  // S inputs
  logic             s_valid;
  logic [KINDS-1:0] s_kind;
  logic [7:0]       s_channel;
  logic [31:0]      s_operand;
  logic [4:0]       s_reserve;
  logic [5:0]       s_need_one;
  logic [5:0]       s_need_two;
  logic [63:0]      s_state;
  logic [255:0]     s_ranges;
  logic             s_direct;
  logic             s_eq_start;
  logic             s_eq_end;
  logic             s_in_zero;
  logic             s_in_other;
  logic             s_eq_live;
  logic             s_ahead;
  logic             s_far;
  logic             s_pointer_tail;
  logic             s_below_stop;
  logic [15:0]      s_length_low [4];
  logic [15:0]      s_span_low [4];
  logic [3:1]       s_gap_small;
  logic [8:0]       s_gap_low [4];
  logic [2:0]       s_count;
  logic [2:0]       s_uncovered;
  logic             s_unsynchronized;

  // W inputs
  logic             w_valid;
  logic [KINDS-1:0] w_kind;
  logic [7:0]       w_channel;
  logic [63:0]      w_state;
  logic [255:0]     w_ranges;
  logic             w_write_state;
  logic             w_write_low;
  logic             w_write_high;
  logic             w_direct;
  logic             w_hold;
  logic             w_wait;
  logic             w_send;
  logic [63:0]      w_request;
  logic             w_start_timer;
  logic [1:0]       w_end_kind;
  logic [15:0]      w_stop;
  logic             w_escalate;
  logic [31:0]      w_message;
  logic             w_gap;
  logic             w_queue_drain;
  logic [7:0]       w_first_cell;
  logic [7:0]       w_end_cell;
  logic [15:0]      w_sequence;
  logic [4:0]       w_reserve;
  logic             w_duplicate;
  logic             w_range_drop;
  logic             w_escalated_drop;

  // Macro ports
  logic [63:0]  state_read;
  logic [127:0] low_read;
  logic [127:0] high_read;

  // Count the initialisation writes
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= 1'b0;
      ready_q <= 1'b0;
      init_channel <= 8'd0;
    end else begin
      phase <= !phase;
      if (!ready_q) begin
        init_channel <= init_channel + 8'd1;
        if (init_channel == 8'hff) begin
          ready_q <= 1'b1;
        end
      end
    end
  end

  assign init_done = ready_q;

  // Arbitrate the read slot: feed, then the internal sources in turn, then fill
  logic       slot;
  logic [2:0] internal;
  logic [2:0] internal_grant;
  logic       any_internal;
  logic       take_feed;
  logic       take_fill;
  assign slot = ready_q && !phase;
  assign internal = {command_valid, drain_valid, request_valid};
  assign any_internal = |internal;

  always_comb begin
    case (turn)
      2'd1: internal_grant = internal[1] ? 3'b010 : (internal[2] ? 3'b100 : {2'b00, internal[0]});
      2'd2: internal_grant = internal[2] ? 3'b100 : (internal[0] ? 3'b001 : {1'b0, internal[1], 1'b0});
      default: internal_grant = internal[0] ? 3'b001 : (internal[1] ? 3'b010 : {internal[2], 2'b00});
    endcase
  end

  assign take_feed = slot && feed_valid;
  assign take_fill = slot && !feed_valid && !any_internal && fill_valid;
  assign feed_ready = take_feed;
  assign fill_ready = take_fill;
  assign request_ready = slot && !feed_valid && internal_grant[0];
  assign drain_ready = slot && !feed_valid && internal_grant[1];
  assign command_ready = slot && !feed_valid && internal_grant[2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      turn <= 2'd0;
    end else if (slot && !feed_valid && any_internal) begin
      if (internal_grant[0]) begin
        turn <= 2'd1;
      end else if (internal_grant[1]) begin
        turn <= 2'd2;
      end else begin
        turn <= 2'd0;
      end
    end
  end

  // Form the operation
  logic             take_any;
  logic [KINDS-1:0] grant_kind;
  logic [7:0]       grant_channel;
  logic [31:0]      grant_operand;
  logic [7:0]       grant_length;
  assign take_any = take_feed || take_fill || request_ready || drain_ready || command_ready;

  always_comb begin
    grant_kind = '0;
    grant_kind[K_FEED] = take_feed;
    grant_kind[K_FILL] = take_fill;
    grant_kind[K_GAP] = request_ready && !request_retry;
    grant_kind[K_RETRY] = request_ready && request_retry;
    grant_kind[K_START] = drain_ready && drain_kind == DRAIN_START;
    grant_kind[K_END] = drain_ready && drain_kind == DRAIN_END;
    grant_kind[K_RELEASE] = drain_ready && drain_kind == DRAIN_RELEASE;
    grant_kind[K_REARM] = command_ready && command_rearm;
    grant_kind[K_READ] = command_ready && !command_rearm;
  end

  always_comb begin
    if (take_feed) begin
      grant_channel = feed_channel;
      grant_operand = feed_sequence;
    end else if (request_ready) begin
      grant_channel = request_channel;
      grant_operand = feed_sequence;
    end else if (drain_ready) begin
      grant_channel = drain_channel;
      grant_operand = {drain_sequence, 7'd0, drain_written, drain_pointer};
    end else if (command_ready) begin
      grant_channel = command_channel;
      grant_operand = command_edge;
    end else begin
      grant_channel = fill_channel;
      grant_operand = fill_sequence;
    end
  end

  // Reserve the cells of a header past its first, from its length field
  assign grant_length = take_feed ? feed_length : fill_length;

  // Register the operation for D, marking a bypass from the operation now in S
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      d_valid <= 1'b0;
    end else begin
      d_valid <= take_any;
    end
  end

  always_ff @(posedge clk) begin
    if (take_any) begin
      d_kind <= grant_kind;
      d_channel <= grant_channel;
      d_operand <= grant_operand;
      d_reserve <= 5'((grant_length - 8'd1) >> 2);
      d_bypass <= s_valid && s_channel == grant_channel;
    end
  end

  // Drive the macros: reads on even cycles, writes on odd cycles
  logic       state_enable;
  logic       state_write;
  logic [7:0] state_address;
  logic [63:0] state_data;
  logic       low_enable;
  logic       high_enable;
  logic       low_write;
  logic       high_write;
  logic [7:0] range_address;
  assign state_write = !ready_q || (phase && w_valid && w_write_state);
  assign state_enable = state_write || take_any;
  assign state_address = !ready_q ? init_channel : (phase ? w_channel : grant_channel);
  assign state_data = ready_q ? w_state : {1'b1, 63'd0};
  assign low_write = phase && w_valid && w_write_low;
  assign high_write = phase && w_valid && w_write_high;
  assign low_enable = low_write || take_any;
  assign high_enable = high_write || take_any;
  assign range_address = phase ? w_channel : grant_channel;

  sram_256x64 u_state_mem (
    .clk          (clk),
    .chip_enable  (state_enable),
    .write_enable (state_write),
    .address      (state_address),
    .write_data   (state_data),
    .read_data    (state_read)
  );

  sram_256x128 u_range_mem_0 (
    .clk          (clk),
    .chip_enable  (low_enable),
    .write_enable (low_write),
    .address      (range_address),
    .write_data   (w_ranges[127:0]),
    .read_data    (low_read)
  );

  sram_256x128 u_range_mem_1 (
    .clk          (clk),
    .chip_enable  (high_enable),
    .write_enable (high_write),
    .address      (range_address),
    .write_data   (w_ranges[255:128]),
    .read_data    (high_read)
  );

  // D: take the macro words or the W register
  logic [63:0]  word;
  logic [255:0] ranges;
  assign word = d_bypass ? w_state : state_read;
  assign ranges = d_bypass ? w_ranges : {high_read, low_read};

  logic [31:0] live;
  logic [2:0]  count;
  logic [2:0]  uncovered;
  logic        unsynchronized_read;
  logic [31:0] start [4];
  logic [31:0] finish [4];
  logic [31:0] sequence_number;
  assign live = word[31:0];
  assign {unsynchronized_read, count, uncovered} = code_fields({word[63], word[57:55]});
  assign sequence_number = d_operand;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      start[i] = ranges[64*i +: 32];
      finish[i] = ranges[64*i+32 +: 32];
    end
  end

  // Compare the sequence number with the ranges and the live edge
  logic [3:0] covered;
  logic       in_other;
  always_comb begin
    in_other = 1'b0;
    for (int i = 0; i < 4; i++) begin
      covered[i] = !behind(sequence_number, start[i]) && !behind(finish[i], sequence_number);
      if (i > 0 && 3'(i) < count && covered[i]) begin
        in_other = 1'b1;
      end
    end
  end

  logic eq_live;
  logic ahead;
  logic far;
  assign eq_live = sequence_number == live;
  assign ahead = !behind(sequence_number, live) && !eq_live;
  assign far = (count != 3'd0) ? high_differs(sequence_number, start[0], 15) : high_differs(sequence_number, live, 15);

  // Size the requests from the low bits, since no range spans 2^15 packets
  logic [15:0] length_low [4];
  logic [15:0] span_low [4];
  logic [8:0]  gap_low [4];
  logic [3:1]  gap_small;
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      length_low[i] = finish[i][15:0] - start[i][15:0];
      span_low[i] = finish[i][15:0] - start[0][15:0];
      gap_low[i] = (i > 0) ? start[i][8:0] - finish[(i + 3) % 4][8:0] : 9'd0;
    end
    for (int i = 1; i < 4; i++) begin
      gap_small[i] = !high_differs(start[i], finish[i - 1], 9);
    end
  end

  // Place the drain pointer against the stop point
  logic [15:0] stop_point;
  logic [15:0] pointer_sequence;
  logic        below_stop;
  assign stop_point = (count != 3'd0) ? start[0][15:0] : live[15:0];
  assign pointer_sequence = d_operand[31:16];
  assign below_stop = pointer_sequence[15] ^ stop_point[15] ^
                      less_than({17'd0, pointer_sequence[14:0]}, {17'd0, stop_point[14:0]});

  // Register the decision for S
  logic d_gate_clock;
  clock_gate u_d_gate (
    .clk       (clk),
    .enable    (d_valid),
    .scan_en   (scan_en),
    .gated_clk (d_gate_clock)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s_valid <= 1'b0;
    end else begin
      s_valid <= d_valid;
    end
  end

  always_ff @(posedge d_gate_clock) begin
    s_kind <= d_kind;
    s_channel <= d_channel;
    s_operand <= d_operand;
    s_reserve <= d_reserve;
    s_need_one <= 6'(d_reserve) + 6'd1;
    s_need_two <= 6'(d_reserve) + 6'd2;
    s_state <= word;
    s_ranges <= ranges;
    s_direct <= d_kind[K_FEED] && !word[60] && (unsynchronized_read || (eq_live && !word[58]));
    s_eq_start <= sequence_number == start[0];
    s_eq_end <= sequence_number == finish[0];
    s_in_zero <= covered[0];
    s_in_other <= in_other;
    s_eq_live <= eq_live;
    s_ahead <= ahead;
    s_far <= far;
    s_pointer_tail <= d_operand[7:0] == word[47:40];
    s_below_stop <= d_operand[8] && below_stop;
    s_gap_small <= gap_small;
    for (int i = 0; i < 4; i++) begin
      s_length_low[i] <= length_low[i];
      s_span_low[i] <= span_low[i];
      s_gap_low[i] <= gap_low[i];
    end
    s_count <= count;
    s_uncovered <= uncovered;
    s_unsynchronized <= unsynchronized_read;
  end

  // S: unpack the state word
  logic [31:0] old_live;
  logic [7:0]  old_head;
  logic [7:0]  old_tail;
  logic [2:0]  old_retries;
  logic [3:0]  old_tag;
  logic [2:0]  old_count;
  logic        held;
  logic        pending;
  logic        escalated;
  logic        armed;
  logic        rerequested;
  logic        unsynchronized;
  assign old_live = s_state[31:0];
  assign old_head = s_state[39:32];
  assign old_tail = s_state[47:40];
  assign old_retries = s_state[50:48];
  assign old_tag = s_state[54:51];
  assign old_count = s_count;
  assign held = s_state[58];
  assign pending = s_state[59];
  assign escalated = s_state[60];
  assign armed = s_state[61];
  assign rerequested = s_state[62];
  assign unsynchronized = s_unsynchronized;

  logic [31:0] old_start [4];
  logic [31:0] old_end [4];
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      old_start[i] = s_ranges[64*i +: 32];
      old_end[i] = s_ranges[64*i+32 +: 32];
    end
  end

  logic [KINDS-1:0] kind;
  assign kind = s_valid ? s_kind : '0;

  logic [31:0] number_plus;
  logic [31:0] number_minus;
  assign number_plus = s_operand + 32'd1;
  assign number_minus = s_operand - 32'd1;

  // Classify the header
  logic is_header;
  logic open;
  logic full;
  logic settled;
  logic escalated_drop;
  logic fill_unsynchronized;
  logic fill_start;
  logic zero;
  logic zero_insert;
  logic fill_beyond;
  logic feed_live;
  logic feed_ahead;
  logic duplicate;
  logic other_drop;
  assign is_header = kind[K_FEED] || kind[K_FILL];
  assign open = old_count != 3'd0;
  assign full = old_count[2];
  assign settled = is_header && !escalated && !unsynchronized;
  assign escalated_drop = is_header && escalated;
  assign fill_unsynchronized = kind[K_FILL] && !escalated && unsynchronized;
  assign zero = settled && open && s_in_zero;
  assign fill_start = zero && kind[K_FILL] && s_eq_start;
  assign zero_insert = zero && !(kind[K_FILL] && s_eq_start);
  assign other_drop = settled && s_in_other;
  assign fill_beyond = settled && kind[K_FILL] && (s_eq_live || s_ahead);
  assign feed_live = settled && kind[K_FEED] && s_eq_live;
  assign feed_ahead = settled && kind[K_FEED] && s_ahead;
  assign duplicate = settled && !zero && !s_in_other && !s_eq_live && !s_ahead;

  // Apply the drain pending rules and the range limit
  logic fill_out;
  logic fill_wait;
  logic zero_drop;
  logic split_needed;
  logic split_drop;
  logic head_insert;
  logic append_live;
  logic ahead_ranges;
  logic ahead_far;
  logic append_ahead;
  assign fill_out = fill_start && !pending;
  assign fill_wait = kind[K_FILL] && zero && pending;
  assign zero_drop = kind[K_FEED] && zero && pending;
  assign split_needed = !s_eq_start && !s_eq_end;
  assign split_drop = zero_insert && !pending && split_needed && full;
  assign head_insert = zero_insert && !pending && !(split_needed && full);
  assign append_live = feed_live && held;
  assign ahead_ranges = feed_ahead && full;
  assign ahead_far = feed_ahead && !full && s_far;
  assign append_ahead = feed_ahead && !full && !s_far;

  // Allocate hold cells
  logic       want_cells;
  logic       two_cells;
  logic [1:0] now_cells;
  logic [5:0] need_cells;
  logic       enough_one;
  logic       enough_two;
  logic       enough;
  logic       allocate;
  logic       no_cells;
  assign want_cells = head_insert || append_live || append_ahead;
  assign two_cells = append_ahead && !held;
  assign now_cells = two_cells ? 2'd2 : 2'd1;
  assign need_cells = two_cells ? s_need_two : s_need_one;
  assign enough_one = cells_available >= 9'(s_need_one) && spare_count != 3'd0;
  assign enough_two = cells_available >= 9'(s_need_two) && spare_count[2:1] != 2'd0;
  assign enough = two_cells ? enough_two : enough_one;
  assign allocate = want_cells && enough;
  assign no_cells = want_cells && !enough;
  assign alloc_take = allocate ? now_cells : 2'd0;
  assign alloc_cells = allocate ? need_cells : 6'd0;

  logic insert_go;
  logic append_go;
  logic trim_start;
  logic trim_end;
  logic split;
  logic close;
  logic new_range;
  assign insert_go = head_insert && enough;
  assign append_go = (append_live || append_ahead) && enough;
  assign trim_start = fill_out || (insert_go && s_eq_start);
  assign trim_end = insert_go && !s_eq_start && s_eq_end;
  assign split = insert_go && split_needed;
  assign close = trim_start && s_eq_end;
  assign new_range = append_ahead && enough;

  // Serve a request
  logic       request_open;
  logic       gap_send;
  logic       retry_idle;
  logic       retry_restart;
  logic [3:0] retries_next;
  logic       retry_exhaust;
  logic       retry_send;
  logic       send;
  assign request_open = !escalated && open;
  assign gap_send = kind[K_GAP] && request_open && s_uncovered != 3'd0;
  assign retry_idle = kind[K_RETRY] && !request_open;
  assign retry_restart = kind[K_RETRY] && request_open && rerequested;
  assign retries_next = 4'(old_retries) + 4'd1;
  assign retry_exhaust = kind[K_RETRY] && request_open && !rerequested && retries_next > 4'(retry_limit);
  assign retry_send = kind[K_RETRY] && request_open && !rerequested && !retry_exhaust;
  assign send = gap_send || retry_send;

  // Coalesce the following ranges of a retry
  logic [8:0] coalesce_limit;
  logic [3:1] joins;
  logic [1:0] span_last;
  logic [1:0] gap_range;
  assign coalesce_limit = 9'(coalesce_gap) + 9'd1;
  assign joins[1] = old_count > 3'd1 && s_gap_small[1] && s_gap_low[1] <= coalesce_limit;
  assign joins[2] = joins[1] && old_count > 3'd2 && s_gap_small[2] && s_gap_low[2] <= coalesce_limit;
  assign joins[3] = joins[2] && old_count > 3'd3 && s_gap_small[3] && s_gap_low[3] <= coalesce_limit;
  assign span_last = joins[3] ? 2'd3 : (joins[2] ? 2'd2 : (joins[1] ? 2'd1 : 2'd0));
  assign gap_range = 2'(old_count - s_uncovered);

  logic [15:0] count_low;
  logic [15:0] request_count;
  logic [31:0] request_first;
  logic [3:0]  tag_next;
  always_comb begin
    if (kind[K_RETRY]) begin
      request_first = old_start[0];
      count_low = s_span_low[span_last];
    end else begin
      request_first = old_start[gap_range];
      count_low = s_length_low[gap_range];
    end
  end

  assign request_count = count_low + 16'd1;
  assign tag_next = old_tag + 4'd1;

  // Escalate
  logic       escalate;
  logic [3:0] reason;
  logic [15:0] expected;
  assign escalate = ahead_ranges || ahead_far || no_cells || retry_exhaust;
  assign reason = ahead_ranges ? REASON_RANGES : (ahead_far ? REASON_FAR : (no_cells ? REASON_CELLS : REASON_RETRIES));
  assign expected = open ? old_start[0][15:0] : old_live[15:0];

  // Close a drain or a release
  logic end_escalated;
  logic end_done;
  logic end_continue;
  logic end_stop;
  logic rearm_wait;
  logic rearm_go;
  assign end_escalated = kind[K_END] && escalated;
  assign end_done = kind[K_END] && !escalated && s_pointer_tail;
  assign end_continue = kind[K_END] && !escalated && !s_pointer_tail && (!s_operand[8] || s_below_stop);
  assign end_stop = kind[K_END] && !escalated && !s_pointer_tail && s_operand[8] && !s_below_stop;
  assign rearm_wait = kind[K_REARM] && (held || pending);
  assign rearm_go = kind[K_REARM] && !held && !pending;

  // Form the new ranges
  logic [31:0] new_start [4];
  logic [31:0] new_end [4];
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      new_start[i] = old_start[i];
      new_end[i] = old_end[i];
    end
    if (close) begin
      for (int i = 0; i < 3; i++) begin
        new_start[i] = old_start[i + 1];
        new_end[i] = old_end[i + 1];
      end
    end else if (trim_start) begin
      new_start[0] = number_plus;
    end else if (trim_end) begin
      new_end[0] = number_minus;
    end else if (split) begin
      new_end[0] = number_minus;
      new_start[1] = number_plus;
      new_end[1] = old_end[0];
      for (int i = 2; i < 4; i++) begin
        new_start[i] = old_start[i - 1];
        new_end[i] = old_end[i - 1];
      end
    end else if (new_range) begin
      new_start[old_count[1:0]] = old_live;
      new_end[old_count[1:0]] = number_minus;
    end
  end

  logic write_low;
  logic write_high;
  assign write_low = close || trim_start || trim_end || split || (new_range && !old_count[1]);
  assign write_high = close || split || (new_range && old_count[1]);

  // Form the new state word
  logic [31:0] new_valid;
  logic [7:0]  new_head;
  logic [7:0]  new_tail;
  logic [2:0]  new_retries;
  logic [3:0]  new_tag;
  logic [2:0]  new_count;
  logic        new_held;
  logic        new_pending;
  logic        new_escalated;
  logic        new_armed;
  logic        new_rerequested;
  logic        new_unsynchronized;
  logic        start_pending;
  logic        direct;
  logic [7:0]  first_cell;
  logic [7:0]  end_cell;

  assign direct = kind[K_FEED] && s_direct;
  assign start_pending = !pending && ((close && held) || (insert_go && s_eq_start) || escalate);

  always_comb begin
    new_valid = old_live;
    if (direct || append_go) begin
      new_valid = number_plus;
    end else if (rearm_go) begin
      new_valid = s_operand;
    end
  end

  always_comb begin
    new_head = old_head;
    new_tail = old_tail;
    first_cell = old_tail;
    end_cell = spare_cell_0;
    if (append_go && !held) begin
      new_head = spare_cell_0;
      new_tail = spare_cell_1;
      first_cell = spare_cell_0;
      end_cell = spare_cell_1;
    end else if (append_go) begin
      new_tail = spare_cell_0;
    end else if (insert_go) begin
      new_head = spare_cell_0;
      first_cell = spare_cell_0;
      end_cell = old_head;
    end else if (end_continue || end_stop) begin
      new_head = s_operand[7:0];
    end
  end

  always_comb begin
    new_count = old_count;
    if (close) begin
      new_count = old_count - 3'd1;
    end else if (split || new_range) begin
      new_count = old_count + 3'd1;
    end else if (rearm_go) begin
      new_count = 3'd0;
    end
  end

  // Count a range opened, or a split of an uncovered range 0, and take off what a request covers
  logic [2:0] new_uncovered;
  logic [2:0] retry_rest;
  logic       uncovered_added;
  logic [3:0] new_code;
  assign retry_rest = old_count - 3'd1 - 3'(span_last);
  assign uncovered_added = new_range || (split && s_uncovered == old_count);

  always_comb begin
    new_uncovered = s_uncovered;
    if (rearm_go) begin
      new_uncovered = 3'd0;
    end else if (uncovered_added) begin
      new_uncovered = s_uncovered + 3'd1;
    end else if (gap_send || (close && s_uncovered == old_count)) begin
      new_uncovered = s_uncovered - 3'd1;
    end else if (retry_send && s_uncovered > retry_rest) begin
      new_uncovered = retry_rest;
    end
  end

  assign new_retries = (close || rearm_go) ? 3'd0 : (retry_send ? retries_next[2:0] : old_retries);
  assign new_tag = send ? tag_next : old_tag;
  assign new_held = (held || append_go) && !end_done && !kind[K_RELEASE];
  assign new_pending = (pending || start_pending) && !end_done && !end_stop && !kind[K_RELEASE];
  assign new_escalated = (escalated || escalate) && !rearm_go;
  assign new_unsynchronized = unsynchronized && !direct && !rearm_go;
  assign new_code = field_code(new_unsynchronized, new_count, new_uncovered);

  always_comb begin
    new_armed = armed;
    new_rerequested = rerequested;
    if (gap_send) begin
      new_armed = 1'b1;
      new_rerequested = armed;
    end else if (retry_idle || retry_exhaust) begin
      new_armed = 1'b0;
    end else if (retry_restart) begin
      new_rerequested = 1'b0;
    end else if (rearm_go) begin
      new_rerequested = armed;
    end
  end

  // Register the results and the write-back
  logic s_gate_clock;
  clock_gate u_s_gate (
    .clk       (clk),
    .enable    (s_valid),
    .scan_en   (scan_en),
    .gated_clk (s_gate_clock)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      w_valid <= 1'b0;
    end else begin
      w_valid <= s_valid;
    end
  end

  always_ff @(posedge s_gate_clock) begin
    w_kind <= s_kind;
    w_channel <= s_channel;
    w_state <= {new_code[3], new_rerequested, new_armed, new_escalated, new_pending, new_held,
                new_code[2:0], new_tag, new_retries, new_tail, new_head, new_valid};
    for (int i = 0; i < 4; i++) begin
      w_ranges[64*i +: 32] <= new_start[i];
      w_ranges[64*i+32 +: 32] <= new_end[i];
    end
    w_write_state <= !s_kind[K_READ] && !s_kind[K_START];
    w_write_low <= write_low;
    w_write_high <= write_high;
    w_direct <= s_direct || fill_out;
    w_hold <= allocate;
    w_wait <= fill_wait || rearm_wait;
    w_send <= send;
    w_request <= {request_first, request_count, kind[K_RETRY] ? 4'd2 : 4'd1, tag_next, s_channel};
    w_start_timer <= (gap_send && !armed) || retry_restart || retry_send;
    w_end_kind <= end_escalated ? END_ESCALATED : (end_done ? END_DONE : (end_continue ? END_CONTINUE : END_STOP));
    w_stop <= expected;
    w_escalate <= escalate;
    w_message <= {expected, 1'b0, old_retries, reason, s_channel};
    w_gap <= new_uncovered != 3'd0 && (uncovered_added || gap_send);
    w_queue_drain <= start_pending;
    w_first_cell <= first_cell;
    w_end_cell <= end_cell;
    w_sequence <= s_operand[15:0];
    w_reserve <= s_reserve;
    w_duplicate <= duplicate;
    w_range_drop <= fill_unsynchronized || fill_beyond || zero_drop || split_drop || other_drop;
    w_escalated_drop <= escalated_drop || (escalate && is_header);
  end

  // Send the results
  assign feed_result_valid = (s_valid && s_kind[K_FEED] && s_direct) || (w_valid && w_kind[K_FEED] && !w_direct);
  assign feed_result_direct = s_valid && s_kind[K_FEED] && s_direct;
  assign feed_result_hold = w_valid && w_kind[K_FEED] && w_hold;

  assign fill_result_valid = w_valid && w_kind[K_FILL];
  assign fill_result_direct = w_valid && w_kind[K_FILL] && w_direct;
  assign fill_result_hold = w_valid && w_kind[K_FILL] && w_hold;
  assign fill_result_wait = w_valid && w_kind[K_FILL] && w_wait;

  assign request_result_valid = w_valid && (w_kind[K_GAP] || w_kind[K_RETRY]);
  assign request_result_send = w_send;
  assign request_result_word = w_request;
  assign request_result_start_timer = w_start_timer;
  assign request_result_channel = w_channel;
  assign gap_valid = w_valid && w_gap;
  assign gap_channel = w_channel;
  assign escalate_valid = w_valid && w_escalate;
  assign escalate_message = w_message;
  assign escalate_tail = w_state[47:40];

  assign command_result_valid = w_valid && (w_kind[K_REARM] || w_kind[K_READ]);
  assign command_result_wait = w_wait;
  assign command_result_state = w_state;

  assign drain_result_valid = w_valid && (w_kind[K_START] || w_kind[K_END] || w_kind[K_RELEASE]);
  assign drain_result_kind = w_end_kind;
  assign drain_result_held = w_state[58];
  assign drain_result_escalated = w_state[60];
  assign drain_result_head = w_state[39:32];
  assign drain_result_tail = w_state[47:40];
  assign drain_result_stop = w_stop;
  assign drain_due_valid = w_valid && w_queue_drain;
  assign drain_due_channel = w_channel;

  assign packet_valid = w_valid && w_hold;
  assign packet_fill = w_kind[K_FILL];
  assign packet_channel = w_channel;
  assign packet_first_cell = w_first_cell;
  assign packet_end_cell = w_end_cell;
  assign packet_sequence = w_sequence;
  assign packet_reserve = w_reserve;

  assign count_duplicate = w_valid && w_duplicate;
  assign count_range_drop = w_valid && w_range_drop;
  assign count_escalation = w_valid && w_escalate;
  assign count_escalated_drop = w_valid && w_escalated_drop;

endmodule
