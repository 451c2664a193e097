// Output merge

module output_merge (
  input          clk,
  input          rst_n,

  input          feed_valid,
  input          feed_waiting,
  input  [127:0] feed_data,
  input  [3:0]   feed_bytes,
  input          feed_last,
  output         feed_ready,

  input          fill_queue,
  input          fill_valid,
  input  [127:0] fill_data,
  input  [3:0]   fill_bytes,
  input          fill_last,
  output         fill_ready,

  input          drain_queue,
  input          drain_valid,
  input  [127:0] drain_data,
  input  [3:0]   drain_bytes,
  input          drain_last,
  output         drain_ready,
  output [3:0]   recovery_count,
  output         recovery_grant,

  output [127:0] out_tdata,
  output [15:0]  out_tkeep,
  output         out_tlast,
  output         out_tvalid,
  input          out_tready,

  output         count_packet
);

  localparam int QUEUE_DEPTH = 8;

  localparam logic [1:0] FROM_FEED  = 2'd0;
  localparam logic [1:0] FROM_FILL  = 2'd1;
  localparam logic [1:0] FROM_DRAIN = 2'd2;

  // Recovery queue, one tag per packet, 1 for a drained packet
  logic [QUEUE_DEPTH-1:0] queue_drain;
  logic [2:0]             queue_write_pointer;
  logic [2:0]             queue_read_pointer;
  logic [3:0]             queue_count;

  // Packet in progress
  logic       active;
  logic [1:0] active_source;

  // Two-entry output buffer
  logic         head_valid;
  logic         skid_valid;
  logic [127:0] head_data;
  logic [15:0]  head_keep;
  logic         head_last;
  logic [127:0] skid_data;
  logic [15:0]  skid_keep;
  logic         skid_last;
  logic         event_packet;

  // Pick the source at a packet boundary, feed first, also while a decided feed packet waits
  // behind one that does not come here
  logic       queue_valid;
  logic       queue_head_drain;
  logic [1:0] source;
  logic       offer;
  logic       space;
  logic       accept;
  logic       start;
  assign queue_valid = queue_count != 4'd0;
  assign queue_head_drain = queue_valid && queue_drain[queue_read_pointer];
  assign space = !skid_valid;

  always_comb begin
    source = active_source;
    if (!active) begin
      if (feed_valid || feed_waiting) begin
        source = FROM_FEED;
      end else if (queue_head_drain) begin
        source = FROM_DRAIN;
      end else begin
        source = FROM_FILL;
      end
    end
  end

  always_comb begin
    case (source)
      FROM_FEED:  offer = feed_valid;
      FROM_FILL:  offer = fill_valid && (active || queue_valid);
      default:    offer = drain_valid && (active || queue_valid);
    endcase
  end

  assign accept = offer && space;
  assign start = accept && !active;
  assign feed_ready = accept && source == FROM_FEED;
  assign fill_ready = accept && source == FROM_FILL;
  assign drain_ready = accept && source == FROM_DRAIN;

  // Select the beat
  logic [127:0] beat_data;
  logic [3:0]   beat_bytes;
  logic         beat_last;
  logic [15:0]  beat_keep;
  always_comb begin
    case (source)
      FROM_FEED: begin
        beat_data = feed_data;
        beat_bytes = feed_bytes;
        beat_last = feed_last;
      end
      FROM_FILL: begin
        beat_data = fill_data;
        beat_bytes = fill_bytes;
        beat_last = fill_last;
      end
      default: begin
        beat_data = drain_data;
        beat_bytes = drain_bytes;
        beat_last = drain_last;
      end
    endcase
  end

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      beat_keep[i] = 4'(i) <= beat_bytes;
    end
  end

  // Follow the packet to its last beat
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      active_source <= FROM_FEED;
    end else if (accept) begin
      active <= !beat_last;
      active_source <= source;
    end
  end

  // Queue recovery packets in decision order
  logic queue_pop;
  logic [2:0] second_pointer;
  assign queue_pop = start && source != FROM_FEED;
  assign recovery_count = queue_count;
  assign recovery_grant = queue_pop;
  assign second_pointer = queue_write_pointer + 3'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_write_pointer <= 3'd0;
      queue_read_pointer <= 3'd0;
      queue_count <= 4'd0;
    end else begin
      queue_write_pointer <= queue_write_pointer + 3'(fill_queue) + 3'(drain_queue);
      if (queue_pop) begin
        queue_read_pointer <= queue_read_pointer + 3'd1;
      end
      queue_count <= queue_count + 4'(fill_queue) + 4'(drain_queue) - 4'(queue_pop);
    end
  end

  // Put the fill ahead when both arrive in one cycle
  always_ff @(posedge clk) begin
    if (fill_queue) begin
      queue_drain[queue_write_pointer] <= 1'b0;
    end
    if (drain_queue) begin
      queue_drain[fill_queue ? second_pointer : queue_write_pointer] <= 1'b1;
    end
  end

  // Load the output buffer, the only logic that out_tready drives
  logic load_head;
  assign load_head = !head_valid || out_tready;

  // Clear tvalid as soon as the reset is asserted, so that no beat leaves at the next edge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
    end else if (load_head) begin
      head_valid <= skid_valid || accept;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_valid <= 1'b0;
    end else if (load_head) begin
      skid_valid <= 1'b0;
    end else if (accept) begin
      skid_valid <= 1'b1;
    end
  end

  // Reset the last flag, because out_tlast is a control output that must be known after reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_last <= 1'b0;
    end else if (load_head && skid_valid) begin
      head_last <= skid_last;
    end else if (load_head && accept) begin
      head_last <= beat_last;
    end
  end

  always_ff @(posedge clk) begin
    if (load_head && skid_valid) begin
      head_data <= skid_data;
      head_keep <= skid_keep;
    end else if (load_head && accept) begin
      head_data <= beat_data;
      head_keep <= beat_keep;
    end
    if (!load_head && accept) begin
      skid_data <= beat_data;
      skid_keep <= beat_keep;
      skid_last <= beat_last;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_packet <= 1'b0;
    end else begin
      event_packet <= head_valid && out_tready && head_last;
    end
  end

  assign out_tdata = head_data;
  assign out_tkeep = head_keep;
  assign out_tlast = head_last;
  assign out_tvalid = head_valid;
  assign count_packet = event_packet;

endmodule
