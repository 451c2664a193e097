// Feed ingress

module feed_ingress (
  input          clk,
  input          rst_n,
  input          scan_en,
  input          core_ready,

  input  [127:0] feed_tdata,
  input  [15:0]  feed_tkeep,
  input          feed_tlast,
  input          feed_tvalid,
  output         feed_tready,

  output         header_valid,
  output [7:0]   header_channel,
  output [31:0]  header_sequence,
  output [7:0]   header_length,
  input          header_ready,

  input          result_valid,
  input          result_direct,
  input          result_hold,

  output [127:0] beat_data,
  output [3:0]   beat_bytes,
  output         beat_last,
  output         merge_valid,
  input          merge_ready,
  output         direct_waiting,
  output         write_valid,
  input          write_ready,

  output         count_packet,
  output         count_reset_beat,
  output         count_malformed_beat
);

  localparam int DEPTH = 8;
  localparam int HEADER_LIMIT = 4;

  // Pin side state
  logic         ready_q;
  logic         at_boundary;
  logic         synced;
  logic [1:0]   recent_header;

  // Pin register
  logic         pin_valid;
  logic [127:0] pin_data;
  logic [15:0]  pin_keep;
  logic         pin_last;
  logic         pin_first;
  logic         pin_skip;

  // Packet checks
  logic         dropping;
  logic [7:0]   remaining;

  // Header waiting for its slot
  logic         pending_valid;
  logic [7:0]   pending_channel;
  logic [31:0]  pending_sequence;
  logic [7:0]   pending_length;

  // Beat FIFO
  logic [127:0] entry_data  [DEPTH];
  logic [3:0]   entry_bytes [DEPTH];
  logic         entry_last  [DEPTH];
  logic [2:0]   write_pointer;
  logic [2:0]   read_pointer;
  logic [3:0]   fill_count;
  logic [2:0]   header_count;

  // Decisions in header order
  logic [1:0]   decision_write_pointer;
  logic [1:0]   decision_read_pointer;
  logic [2:0]   decision_count;
  logic [HEADER_LIMIT-1:0] decision_is_direct;
  logic [HEADER_LIMIT-1:0] decision_is_hold;
  logic [2:0]   direct_count;

  // Packet leaving the FIFO
  logic         streaming;
  logic         stream_direct;
  logic         stream_hold;

  logic         event_packet;
  logic         event_reset_beat;
  logic         event_malformed_beat;

  // Accept a beat at the pins
  logic transfer;
  logic header_transfer;
  logic boundary_next;
  assign transfer = feed_tvalid & ready_q;
  assign header_transfer = transfer & at_boundary;
  assign boundary_next = transfer ? feed_tlast : at_boundary;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      at_boundary <= 1'b0;
      synced <= 1'b0;
      recent_header <= 2'b00;
      pin_valid <= 1'b0;
    end else begin
      at_boundary <= boundary_next;
      if (transfer && feed_tlast) begin
        synced <= 1'b1;
      end
      recent_header <= {recent_header[0], header_transfer};
      pin_valid <= transfer;
    end
  end

  always_ff @(posedge clk) begin
    pin_data <= feed_tdata;
    pin_keep <= feed_tkeep;
    pin_last <= feed_tlast;
    pin_first <= at_boundary;
    pin_skip <= !synced;
  end

  // Classify the registered beat
  logic [7:0] pin_length;
  logic       length_bad;
  logic       header_beat;
  logic       body_beat;
  logic       header_good;
  logic       body_cut;
  logic       keep_beat;
  logic       keep_last;
  assign pin_length = pin_data[15:8];
  assign length_bad = (pin_length < 8'd4) || (pin_length > 8'd128);
  assign header_beat = pin_valid && !pin_skip && pin_first;
  assign body_beat = pin_valid && !pin_skip && !pin_first;
  assign header_good = header_beat && !length_bad;
  assign body_cut = body_beat && (dropping || remaining == 8'd0);
  assign keep_beat = header_good || (body_beat && !body_cut);
  assign keep_last = pin_last || (!pin_first && remaining == 8'd1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dropping <= 1'b0;
      remaining <= 8'd0;
    end else if (header_beat) begin
      dropping <= length_bad;
      remaining <= pin_length - 8'd1;
    end else if (body_beat && !body_cut) begin
      remaining <= remaining - 8'd1;
    end
  end

  // Encode the valid bytes of the beat
  logic [3:0] keep_bytes;
  always_comb begin
    keep_bytes = 4'd0;
    for (int i = 1; i < 16; i++) begin
      if (pin_keep[i]) begin
        keep_bytes = 4'(i);
      end
    end
  end

  // Offer the header to the slot arbiter
  assign header_valid = header_good || pending_valid;
  assign header_channel = pending_valid ? pending_channel : pin_data[7:0];
  assign header_sequence = pending_valid ? pending_sequence : pin_data[47:16];
  assign header_length = pending_valid ? pending_length : pin_length;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_valid <= 1'b0;
    end else begin
      pending_valid <= header_valid && !header_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (!pending_valid) begin
      pending_channel <= pin_data[7:0];
      pending_sequence <= pin_data[47:16];
      pending_length <= pin_length;
    end
  end

  // Write the FIFO through one clock gate per entry
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic entry_clock;

    clock_gate u_gate (
      .clk       (clk),
      .enable    (keep_beat && write_pointer == 3'(i)),
      .scan_en   (scan_en),
      .gated_clk (entry_clock)
    );

    logic [127:0] data;
    logic [3:0]   bytes;
    logic         last;

    always_ff @(posedge entry_clock) begin
      data <= pin_data;
      bytes <= keep_bytes;
      last <= keep_last;
    end

    assign entry_data[i] = data;
    assign entry_bytes[i] = bytes;
    assign entry_last[i] = last;
  end

  // Steer the head beat by its packet's decision
  logic head_valid;
  logic head_last;
  logic decided;
  logic go_direct;
  logic go_hold;
  logic pop;
  logic header_pop;
  assign head_valid = fill_count != 4'd0;
  assign head_last = entry_last[read_pointer];
  assign decided = streaming || decision_count != 3'd0;
  assign go_direct = streaming ? stream_direct : decision_is_direct[decision_read_pointer];
  assign go_hold = streaming ? stream_hold : decision_is_hold[decision_read_pointer];
  assign merge_valid = head_valid && decided && go_direct;
  assign write_valid = head_valid && decided && go_hold;
  assign pop = head_valid && decided && (go_direct ? merge_ready : (go_hold ? write_ready : 1'b1));
  assign header_pop = pop && !streaming;

  // Read each 32-bit lane of the beat through its own copy of the read pointer. One
  // pointer drove about 75 loads across the block and missed setup to the output register.
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    (* keep *) logic [2:0] lane_pointer;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        lane_pointer <= 3'd0;
      end else if (pop) begin
        lane_pointer <= lane_pointer + 3'd1;
      end
    end

    assign beat_data[32*lane +: 32] = entry_data[lane_pointer][32*lane +: 32];
  end

  assign beat_bytes = entry_bytes[read_pointer];
  assign beat_last = head_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      streaming <= 1'b0;
      stream_direct <= 1'b0;
      stream_hold <= 1'b0;
    end else if (pop) begin
      streaming <= !head_last;
      stream_direct <= go_direct;
      stream_hold <= go_hold;
    end
  end

  // Track FIFO and header occupancy
  logic [3:0] fill_next;
  logic [2:0] header_next;
  logic       header_written;
  assign fill_next = fill_count + 4'(keep_beat) - 4'(pop);
  assign header_written = keep_beat && pin_first;
  assign header_next = header_count + 3'(header_written) - 3'(header_pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 3'd0;
      read_pointer <= 3'd0;
      fill_count <= 4'd0;
      header_count <= 3'd0;
    end else begin
      if (keep_beat) begin
        write_pointer <= write_pointer + 3'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 3'd1;
      end
      fill_count <= fill_next;
      header_count <= header_next;
    end
  end

  // Queue the decisions
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decision_write_pointer <= 2'd0;
      decision_read_pointer <= 2'd0;
      decision_count <= 3'd0;
    end else begin
      if (result_valid) begin
        decision_write_pointer <= decision_write_pointer + 2'd1;
      end
      if (header_pop) begin
        decision_read_pointer <= decision_read_pointer + 2'd1;
      end
      decision_count <= decision_count + 3'(result_valid) - 3'(header_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (result_valid) begin
      decision_is_direct[decision_write_pointer] <= result_direct;
      decision_is_hold[decision_write_pointer] <= result_hold;
    end
  end

  // Count the decided straight-out packets that have not started. The output merge holds the
  // recovery queue back while one waits, also behind a packet that is dropped or held.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      direct_count <= 3'd0;
    end else begin
      direct_count <= direct_count + 3'(result_valid && result_direct) - 3'(header_pop && go_direct);
    end
  end

  assign direct_waiting = direct_count != 3'd0;

  // Hold tready low for FIFO space, header spacing and the header limit. The beat leaving
  // this cycle is not counted, so that tready does not wait on the output merge.
  logic space_ok;
  logic spacing_block;
  logic header_block;
  logic ready_next;
  assign space_ok = (fill_count + 4'(keep_beat) + 4'(ready_q)) <= 4'(DEPTH - 1);
  assign spacing_block = boundary_next && (header_transfer || recent_header[0] || recent_header[1]);
  assign header_block = boundary_next && (header_count + 3'(header_written)) >= 3'(HEADER_LIMIT);
  assign ready_next = core_ready && space_ok && !spacing_block && !header_block;

  // Clear tready as soon as the reset is asserted, so that no beat is taken at the next edge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= ready_next;
    end
  end

  assign feed_tready = ready_q;

  // Register the counter events
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_packet <= 1'b0;
      event_reset_beat <= 1'b0;
      event_malformed_beat <= 1'b0;
    end else begin
      event_packet <= header_good;
      event_reset_beat <= pin_valid && pin_skip;
      event_malformed_beat <= (header_beat && length_bad) || body_cut;
    end
  end

  assign count_packet = event_packet;
  assign count_reset_beat = event_reset_beat;
  assign count_malformed_beat = event_malformed_beat;

endmodule
