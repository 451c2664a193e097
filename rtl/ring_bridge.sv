// Register ring to core clock crossing

module ring_bridge (
  input         clk,
  input         rst_n,
  input         ring_clk,
  input         ring_rst_n,

  // Ring clock side, held while ring_req is high
  input         ring_req,
  input  [1:0]  ring_op,
  input  [15:0] ring_address,
  input  [31:0] ring_wdata,
  output        ring_ack,
  output [31:0] ring_rdata,
  output        ring_error,
  output        ring_core_ready,

  // Core clock side
  output        cmd_valid,
  output [1:0]  cmd_op,
  output [15:0] cmd_address,
  output [31:0] cmd_wdata,
  input         cmd_done,
  input  [31:0] cmd_rdata,
  input         cmd_error,
  input         core_ready
);

  // Ring half
  logic        ack_ring;
  logic        request_q;

  // Core half
  logic        request_core;
  logic        core_ready_q;
  logic        busy;
  logic        dropped;
  logic        ack_q;
  logic        take;
  logic [1:0]  op_q;
  logic [15:0] address_q;
  logic [31:0] wdata_q;
  logic [31:0] rdata_q;
  logic        error_q;

  sync_2ff u_ack_sync (
    .clk (ring_clk),
    .d   (ack_q),
    .q   (ack_ring)
  );

  // Raise the request only with the acknowledge low, also after a ring reset
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      request_q <= 1'b0;
    end else begin
      request_q <= ring_req & (request_q | ~ack_ring);
    end
  end

  // Show the acknowledge only for the request in progress
  assign ring_ack = ack_ring & request_q;
  assign ring_rdata = rdata_q;
  assign ring_error = error_q;

  // Register core-ready before it crosses, because it is a product of two units
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_ready_q <= 1'b0;
    end else begin
      core_ready_q <= core_ready;
    end
  end

  sync_2ff u_ready_sync (
    .clk (ring_clk),
    .d   (core_ready_q),
    .q   (ring_core_ready)
  );

  // Take a request only with the acknowledge low and the core ready
  sync_2ff u_request_sync (
    .clk (clk),
    .d   (request_q),
    .q   (request_core)
  );

  assign take = request_core & ~busy & ~ack_q & core_ready_q;

  // Finish a command whose request fell without acknowledging it
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      dropped <= 1'b0;
      ack_q <= 1'b0;
    end else if (take) begin
      busy <= 1'b1;
      dropped <= 1'b0;
    end else if (busy) begin
      if (!request_core) begin
        dropped <= 1'b1;
      end
      if (cmd_done) begin
        busy <= 1'b0;
        ack_q <= request_core & ~dropped;
      end
    end else if (!request_core) begin
      ack_q <= 1'b0;
    end
  end

  // Capture the command when it is taken and the result when it is done
  always_ff @(posedge clk) begin
    if (take) begin
      op_q <= ring_op;
      address_q <= ring_address;
      wdata_q <= ring_wdata;
    end
    if (busy && cmd_done) begin
      rdata_q <= cmd_rdata;
      error_q <= cmd_error;
    end
  end

  assign cmd_valid = busy;
  assign cmd_op = op_q;
  assign cmd_address = address_q;
  assign cmd_wdata = wdata_q;

endmodule
