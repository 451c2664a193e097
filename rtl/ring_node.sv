// Register ring node

module ring_node (
  input         ring_clk,
  input         ring_rst_n,

  // Ring
  input  [31:0] ring_in_data,
  input         ring_in_valid,
  output [31:0] ring_out_data,
  output        ring_out_valid,

  // Access towards the core, through the bridge
  output        req,
  output [1:0]  req_op,
  output [15:0] req_address,
  output [31:0] req_wdata,
  input         ack,
  input  [31:0] ack_rdata,
  input         ack_error,
  input         core_ready
);

  localparam [1:0] OP_PROBE = 2'd0;
  localparam [1:0] OP_READ = 2'd1;
  localparam [1:0] OP_WRITE = 2'd2;

  localparam [2:0] STATUS_OK = 3'd0;
  localparam [2:0] STATUS_PENDING = 3'd1;
  localparam [2:0] STATUS_BUSY = 3'd2;
  localparam [2:0] STATUS_NOT_READY = 3'd3;
  localparam [2:0] STATUS_ADDRESS_ERROR = 3'd4;
  localparam [2:0] STATUS_ABORTED = 3'd5;
  localparam [2:0] STATUS_IDLE = 3'd6;

  // Pin and output registers
  logic [31:0] in_data_q;
  logic        in_valid_q;
  logic [31:0] out_data_q;
  logic        out_valid_q;

  // Frame decode
  logic        data_word;
  logic        header;
  logic        header_dropped;
  logic [3:0]  hop;
  logic [1:0]  op;
  logic        served;
  logic        serve;
  logic        access_op;
  logic        start;
  logic [2:0]  status;
  logic [31:0] header_out;
  logic        replace_data;
  logic        fetch_ok;
  logic        capture_data;

  // Access held by the node
  logic        access_pending;
  logic [1:0]  req_op_q;
  logic [15:0] req_address_q;
  logic [31:0] req_wdata_q;
  logic        complete;
  logic        abort;
  logic [2:0]  result_status;
  logic [31:0] result_data;

  // Register the ring input at the pins
  // The pin register and the word framing run through the reset, so that a frame whose
  // header arrives before the synchronized reset is released is dropped whole instead of
  // its data word being taken as the next header.
  always_ff @(posedge ring_clk) begin
    in_valid_q <= ring_in_valid;
  end

  always_ff @(posedge ring_clk) begin
    in_data_q <= ring_in_data;
  end

  // Split the stream into header and data words
  always_ff @(posedge ring_clk) begin
    data_word <= in_valid_q & ~data_word;
  end

  assign header = in_valid_q & ~data_word;

  // Mark a frame whose header was dropped in reset
  always_ff @(posedge ring_clk) begin
    header_dropped <= header & ~ring_rst_n;
  end
  assign hop = in_data_q[31:28];
  assign op = in_data_q[27:26];
  assign served = in_data_q[25];
  assign serve = header & ~served & (hop == 4'd0);
  assign access_op = (op == OP_READ) | (op == OP_WRITE);
  assign start = serve & access_op & core_ready & ~access_pending;

  // Choose the status of a frame served here
  always_comb begin
    if (op == OP_PROBE) begin
      status = core_ready ? STATUS_OK : STATUS_NOT_READY;
    end else if (access_op) begin
      if (!core_ready) begin
        status = STATUS_NOT_READY;
      end else if (access_pending) begin
        status = STATUS_BUSY;
      end else begin
        status = STATUS_PENDING;
      end
    end else begin
      status = result_status;
    end
  end

  // Count the hop down, or mark the frame served
  always_comb begin
    header_out = in_data_q;
    if (!served) begin
      if (hop != 4'd0) begin
        header_out[31:28] = hop - 1'b1;
      end else begin
        header_out[25] = 1'b1;
        header_out[24:22] = status;
      end
    end
  end

  // Remember what to do with the data word of a served frame
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      replace_data <= 1'b0;
      capture_data <= 1'b0;
    end else begin
      replace_data <= serve & ~access_op & (op != OP_PROBE);
      capture_data <= start;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (serve) begin
      fetch_ok <= result_status == STATUS_OK;
    end
  end

  // Drive the ring output, cleared as soon as the reset is asserted
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      out_valid_q <= 1'b0;
    end else begin
      out_valid_q <= in_valid_q & ~(data_word & header_dropped);
    end
  end

  always_ff @(posedge ring_clk) begin
    if (header) begin
      out_data_q <= header_out;
    end else if (replace_data) begin
      out_data_q <= fetch_ok ? result_data : 32'd0;
    end else begin
      out_data_q <= in_data_q;
    end
  end

  assign ring_out_data = out_data_q;
  assign ring_out_valid = out_valid_q;

  // Hold one access and request it until the acknowledge, or until the core drops out
  assign complete = access_pending & ack;
  assign abort = access_pending & ~ack & ~core_ready;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      access_pending <= 1'b0;
      result_status <= STATUS_IDLE;
    end else if (start) begin
      access_pending <= 1'b1;
      result_status <= STATUS_PENDING;
    end else if (complete) begin
      access_pending <= 1'b0;
      result_status <= ack_error ? STATUS_ADDRESS_ERROR : STATUS_OK;
    end else if (abort) begin
      access_pending <= 1'b0;
      result_status <= STATUS_ABORTED;
    end
  end

  // Capture the access and its result
  always_ff @(posedge ring_clk) begin
    if (start) begin
      req_op_q <= op;
      req_address_q <= in_data_q[15:0];
    end
    if (capture_data) begin
      req_wdata_q <= in_data_q;
    end
    if (complete) begin
      result_data <= (req_op_q == OP_READ && !ack_error) ? ack_rdata : 32'd0;
    end
  end

  assign req = access_pending;
  assign req_op = req_op_q;
  assign req_address = req_address_q;
  assign req_wdata = req_wdata_q;

endmodule
