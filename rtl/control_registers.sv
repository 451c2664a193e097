// Control and status registers

module control_registers (
  input         clk,
  input         rst_n,
  // The bridge takes no command before the core is ready, so this needs no gate here
  /* verilator lint_off UNUSEDSIGNAL */
  input         init_done,
  /* verilator lint_on UNUSEDSIGNAL */
  input         scan_en,

  // Commands from the ring bridge
  input         cmd_valid,
  input  [1:0]  cmd_op,
  input  [15:0] cmd_address,
  input  [31:0] cmd_wdata,
  output        cmd_done,
  output [31:0] cmd_rdata,
  output        cmd_error,

  // Settings
  output        requests_enabled,
  output [17:0] timeout_ticks,
  output [15:0] prescaler,
  output [2:0]  retry_limit,
  output [15:0] token_interval,
  output [7:0]  token_depth,
  output [7:0]  coalesce_gap,

  // Re-arm and state read operations
  output        op_valid,
  output        op_rearm,
  output [7:0]  op_channel,
  output [31:0] op_edge,
  input         op_ready,
  input         result_valid,
  input         result_wait,
  input  [63:0] result_state,

  // Status
  input  [13:0] count_events,
  input  [8:0]  hold_free,
  input  [8:0]  heap_count
);

  localparam [31:0] BLOCK_ID = 32'h4741_5001;

  localparam [15:0] ADDRESS_BLOCK_ID        = 16'h000;
  localparam [15:0] ADDRESS_CONTROL         = 16'h001;
  localparam [15:0] ADDRESS_TIMEOUT         = 16'h002;
  localparam [15:0] ADDRESS_PRESCALER       = 16'h003;
  localparam [15:0] ADDRESS_RETRY_LIMIT     = 16'h004;
  localparam [15:0] ADDRESS_TOKEN_INTERVAL  = 16'h005;
  localparam [15:0] ADDRESS_TOKEN_DEPTH     = 16'h006;
  localparam [15:0] ADDRESS_COALESCE_GAP    = 16'h007;
  localparam [15:0] ADDRESS_REARM_CHANNEL   = 16'h010;
  localparam [15:0] ADDRESS_REARM_EDGE      = 16'h011;
  localparam [15:0] ADDRESS_STATE_CHANNEL   = 16'h012;
  localparam [15:0] ADDRESS_STATE_LOW       = 16'h013;
  localparam [15:0] ADDRESS_STATE_HIGH      = 16'h014;
  localparam [15:0] ADDRESS_FEED_PACKETS    = 16'h020;
  localparam [15:0] ADDRESS_FILL_PACKETS    = 16'h021;
  localparam [15:0] ADDRESS_OUT_PACKETS     = 16'h022;
  localparam [15:0] ADDRESS_DUPLICATES      = 16'h023;
  localparam [15:0] ADDRESS_RANGE_DROPS     = 16'h024;
  localparam [15:0] ADDRESS_ESCALATIONS     = 16'h025;
  localparam [15:0] ADDRESS_ESCALATED_DROPS = 16'h026;
  localparam [15:0] ADDRESS_REQUESTS        = 16'h027;
  localparam [15:0] ADDRESS_RETRIES         = 16'h028;
  localparam [15:0] ADDRESS_RESET_BEATS     = 16'h029;
  localparam [15:0] ADDRESS_MALFORMED_BEATS = 16'h02A;
  localparam [15:0] ADDRESS_SNAP_LOST       = 16'h02B;
  localparam [15:0] ADDRESS_HOLD_FREE       = 16'h030;
  localparam [15:0] ADDRESS_HEAP_COUNT      = 16'h031;

  localparam [1:0] OP_READ = 2'd1;
  localparam [1:0] OP_WRITE = 2'd2;

  // Settings
  logic         control_q;
  logic [17:0]  timeout_q;
  logic [15:0]  prescaler_q;
  logic [2:0]   retry_limit_q;
  logic [15:0]  token_interval_q;
  logic [7:0]   token_depth_q;
  logic [7:0]   coalesce_gap_q;
  logic [31:0]  rearm_edge_q;
  logic [7:0]   state_channel_q;
  logic         settings_clk;

  // Counters
  logic [13:0]  events_q;
  logic [31:0]  feed_packets;
  logic [31:0]  fill_packets;
  logic [31:0]  out_packets;
  logic [31:0]  duplicates;
  logic [31:0]  range_drops;
  logic [31:0]  escalations;
  logic [31:0]  escalated_drops;
  logic [31:0]  requests;
  logic [31:0]  retries;
  logic [31:0]  reset_beats;
  logic [31:0]  malformed_beats;
  logic [31:0]  snap_lost;

  // Command handling
  logic         start;
  logic         is_read;
  logic         is_write;
  logic         writable;
  logic         through_pipeline;
  logic         read_known;
  logic [31:0]  read_value;
  logic         settings_write;
  logic         busy;
  logic         offer;
  logic         rearm_q;
  logic         state_high_q;
  logic [7:0]   channel_q;
  logic         waiting;
  logic [3:0]   backoff;
  logic         done_q;
  logic [31:0]  rdata_q;
  logic         error_q;

  // Register the counter events, which come from across the block
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      events_q <= '0;
    end else begin
      events_q <= count_events;
    end
  end

  // Counters
  event_counter u_feed_packets    (.clk (clk), .rst_n (rst_n), .scan_en (scan_en), .step ({1'b0, events_q[0]}), .count (feed_packets));
  event_counter u_fill_packets    (.clk (clk), .rst_n (rst_n), .scan_en (scan_en), .step ({1'b0, events_q[1]}), .count (fill_packets));
  event_counter u_out_packets     (.clk (clk), .rst_n (rst_n), .scan_en (scan_en), .step ({1'b0, events_q[2]}), .count (out_packets));
  event_counter u_duplicates      (.clk (clk), .rst_n (rst_n), .scan_en (scan_en), .step ({1'b0, events_q[3]}), .count (duplicates));
  event_counter u_range_drops     (.clk (clk), .rst_n (rst_n), .scan_en (scan_en), .step ({1'b0, events_q[4]}), .count (range_drops));
  event_counter u_escalations     (.clk (clk), .rst_n (rst_n), .scan_en (scan_en), .step ({1'b0, events_q[5]}), .count (escalations));
  event_counter u_escalated_drops (.clk (clk), .rst_n (rst_n), .scan_en (scan_en), .step ({1'b0, events_q[6]}), .count (escalated_drops));
  event_counter u_requests        (.clk (clk), .rst_n (rst_n), .scan_en (scan_en), .step ({1'b0, events_q[7]}), .count (requests));
  event_counter u_retries         (.clk (clk), .rst_n (rst_n), .scan_en (scan_en), .step ({1'b0, events_q[8]}), .count (retries));
  event_counter u_reset_beats     (.clk (clk), .rst_n (rst_n), .scan_en (scan_en), .step ({1'b0, events_q[9]} + {1'b0, events_q[10]}), .count (reset_beats));
  event_counter u_malformed_beats (.clk (clk), .rst_n (rst_n), .scan_en (scan_en), .step ({1'b0, events_q[11]} + {1'b0, events_q[12]}), .count (malformed_beats));
  event_counter u_snap_lost       (.clk (clk), .rst_n (rst_n), .scan_en (scan_en), .step ({1'b0, events_q[13]}), .count (snap_lost));

  // Decode the command
  assign start = cmd_valid & ~busy & ~done_q;
  assign is_read = cmd_op == OP_READ;
  assign is_write = cmd_op == OP_WRITE;

  always_comb begin
    writable = 1'b0;
    read_known = 1'b1;
    read_value = 32'd0;
    case (cmd_address)
      ADDRESS_BLOCK_ID: begin
        read_value = BLOCK_ID;
      end
      ADDRESS_CONTROL: begin
        writable = 1'b1;
        read_value = {31'd0, control_q};
      end
      ADDRESS_TIMEOUT: begin
        writable = 1'b1;
        read_value = {14'd0, timeout_q};
      end
      ADDRESS_PRESCALER: begin
        writable = 1'b1;
        read_value = {16'd0, prescaler_q};
      end
      ADDRESS_RETRY_LIMIT: begin
        writable = 1'b1;
        read_value = {29'd0, retry_limit_q};
      end
      ADDRESS_TOKEN_INTERVAL: begin
        writable = 1'b1;
        read_value = {16'd0, token_interval_q};
      end
      ADDRESS_TOKEN_DEPTH: begin
        writable = 1'b1;
        read_value = {24'd0, token_depth_q};
      end
      ADDRESS_COALESCE_GAP: begin
        writable = 1'b1;
        read_value = {24'd0, coalesce_gap_q};
      end
      ADDRESS_REARM_CHANNEL: begin
        read_known = 1'b0;
      end
      ADDRESS_REARM_EDGE: begin
        writable = 1'b1;
        read_value = rearm_edge_q;
      end
      ADDRESS_STATE_CHANNEL: begin
        writable = 1'b1;
        read_value = {24'd0, state_channel_q};
      end
      ADDRESS_FEED_PACKETS: begin
        read_value = feed_packets;
      end
      ADDRESS_FILL_PACKETS: begin
        read_value = fill_packets;
      end
      ADDRESS_OUT_PACKETS: begin
        read_value = out_packets;
      end
      ADDRESS_DUPLICATES: begin
        read_value = duplicates;
      end
      ADDRESS_RANGE_DROPS: begin
        read_value = range_drops;
      end
      ADDRESS_ESCALATIONS: begin
        read_value = escalations;
      end
      ADDRESS_ESCALATED_DROPS: begin
        read_value = escalated_drops;
      end
      ADDRESS_REQUESTS: begin
        read_value = requests;
      end
      ADDRESS_RETRIES: begin
        read_value = retries;
      end
      ADDRESS_RESET_BEATS: begin
        read_value = reset_beats;
      end
      ADDRESS_MALFORMED_BEATS: begin
        read_value = malformed_beats;
      end
      ADDRESS_SNAP_LOST: begin
        read_value = snap_lost;
      end
      ADDRESS_HOLD_FREE: begin
        read_value = {23'd0, hold_free};
      end
      ADDRESS_HEAP_COUNT: begin
        read_value = {23'd0, heap_count};
      end
      default: begin
        read_known = 1'b0;
      end
    endcase
  end

  // State reads and re-arms go through the update pipeline
  assign through_pipeline = (is_read & (cmd_address == ADDRESS_STATE_LOW | cmd_address == ADDRESS_STATE_HIGH)) |
                            (is_write & (cmd_address == ADDRESS_REARM_CHANNEL));
  assign settings_write = start & is_write & writable;

  // Write the settings, gated to write cycles
  clock_gate u_settings_clock_gate (
    .clk       (clk),
    .enable    (settings_write | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (settings_clk)
  );

  always_ff @(posedge settings_clk) begin
    if (!rst_n) begin
      control_q <= 1'b1;
      timeout_q <= 18'd1000;
      prescaler_q <= 16'd900;
      retry_limit_q <= 3'd3;
      token_interval_q <= 16'd0;
      token_depth_q <= 8'd16;
      coalesce_gap_q <= 8'd4;
      rearm_edge_q <= 32'd0;
      state_channel_q <= 8'd0;
    end else begin
      if (cmd_address == ADDRESS_CONTROL) begin
        control_q <= cmd_wdata[0];
      end
      if (cmd_address == ADDRESS_TIMEOUT) begin
        timeout_q <= cmd_wdata[17:0];
      end
      if (cmd_address == ADDRESS_PRESCALER) begin
        prescaler_q <= cmd_wdata[15:0];
      end
      if (cmd_address == ADDRESS_RETRY_LIMIT) begin
        retry_limit_q <= cmd_wdata[2:0];
      end
      if (cmd_address == ADDRESS_TOKEN_INTERVAL) begin
        token_interval_q <= cmd_wdata[15:0];
      end
      if (cmd_address == ADDRESS_TOKEN_DEPTH) begin
        token_depth_q <= cmd_wdata[7:0];
      end
      if (cmd_address == ADDRESS_COALESCE_GAP) begin
        coalesce_gap_q <= cmd_wdata[7:0];
      end
      if (cmd_address == ADDRESS_REARM_EDGE) begin
        rearm_edge_q <= cmd_wdata;
      end
      if (cmd_address == ADDRESS_STATE_CHANNEL) begin
        state_channel_q <= cmd_wdata[7:0];
      end
    end
  end

  assign requests_enabled = control_q;
  assign timeout_ticks = timeout_q;
  assign prescaler = prescaler_q;
  assign retry_limit = retry_limit_q;
  assign token_interval = token_interval_q;
  assign token_depth = token_depth_q;
  assign coalesce_gap = coalesce_gap_q;

  // Run the command, and retry a re-arm that has to wait
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      offer <= 1'b0;
      waiting <= 1'b0;
      backoff <= '0;
      done_q <= 1'b0;
    end else begin
      done_q <= 1'b0;
      if (start) begin
        busy <= through_pipeline;
        offer <= through_pipeline;
        done_q <= ~through_pipeline;
      end else if (offer) begin
        offer <= ~op_ready;
      end else if (busy && !waiting && result_valid) begin
        waiting <= result_wait;
        busy <= result_wait;
        done_q <= ~result_wait;
        backoff <= '0;
      end else if (waiting) begin
        backoff <= backoff + 1'b1;
        if (&backoff) begin
          waiting <= 1'b0;
          offer <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      rearm_q <= is_write;
      state_high_q <= cmd_address == ADDRESS_STATE_HIGH;
      channel_q <= is_write ? cmd_wdata[7:0] : state_channel_q;
      rdata_q <= (is_read & read_known) ? read_value : 32'd0;
      error_q <= ~(through_pipeline | (is_read & read_known) | (is_write & writable));
    end else if (busy && !waiting && result_valid) begin
      rdata_q <= rearm_q ? 32'd0 : (state_high_q ? result_state[63:32] : result_state[31:0]);
      error_q <= 1'b0;
    end
  end

  assign op_valid = offer;
  assign op_rearm = rearm_q;
  assign op_channel = channel_q;
  assign op_edge = rearm_edge_q;

  assign cmd_done = done_q;
  assign cmd_rdata = rdata_q;
  assign cmd_error = error_q;

endmodule
