// Deadline heap flop level

module heap_level #(
  parameter LEVEL = 1,
  parameter HEIGHT = 8
) (
  input                               clk,
  input                               rst_n,
  input                               scan_en,

  // Operation arriving at this level
  input                               op_valid,
  input                               op_pop,
  input        [LEVEL-1:0]            op_position,
  input        [19:0]                 op_deadline,
  input        [7:0]                  op_channel,

  // Children of the operation's node
  input        [1:0]                  child_valid,
  input        [39:0]                 child_deadline,
  input        [15:0]                 child_channel,
  input                               child_right_first,
  input                               child_left_full,

  // Sibling pair read by the level above
  input        [LEVEL-1:0]            pair_base,
  output       [1:0]                  pair_valid,
  output       [39:0]                 pair_deadline,
  output       [15:0]                 pair_channel,
  output                              pair_right_first,
  output                              pair_left_full,

  // Decision, and the operation for the level below
  output                              decide_valid,
  output                              decide_branch,
  output logic                        next_valid,
  output logic                        next_pop,
  output logic [LEVEL:0]              next_position,
  output logic [19:0]                 next_deadline,
  output logic [7:0]                  next_channel
);

  localparam NODES = 1 << LEVEL;
  localparam COUNT_WIDTH = HEIGHT - LEVEL;
  localparam [COUNT_WIDTH-1:0] FULL = {COUNT_WIDTH{1'b1}};

  logic [NODES-1:0]             node_valid;
  logic [19:0]                  node_deadline [NODES];
  logic [7:0]                   node_channel [NODES];
  logic [COUNT_WIDTH-1:0]       node_count [NODES];
  logic [LEVEL-1:0]             pair_high;

  logic                         own_valid;
  logic [19:0]                  own_deadline;
  logic [7:0]                   own_channel;
  logic [COUNT_WIDTH-1:0]       own_count;
  logic                         any_child;
  logic [19:0]                  moved_deadline;
  logic [7:0]                   moved_channel;
  logic                         item_first;
  logic                         item_stays;
  logic                         steer_right;
  logic                         write_valid;
  logic [19:0]                  write_deadline;
  logic [7:0]                   write_channel;
  logic [COUNT_WIDTH-1:0]       write_count;
  logic                         gated_clk;

  // Order deadlines modulo 2^20
  function automatic logic earlier(input logic [19:0] first, input logic [19:0] second);
    return 20'(first - second) >= 20'h80000;
  endfunction

  // Read the node under the operation
  assign own_valid = node_valid[op_position];
  assign own_deadline = node_deadline[op_position];
  assign own_channel = node_channel[op_position];
  assign own_count = node_count[op_position];

  // Serve the pair read of the level above, right first only when strictly earlier
  assign pair_valid = node_valid[pair_base +: 2];
  assign pair_high = pair_base | LEVEL'(1);
  assign pair_deadline = {node_deadline[pair_high], node_deadline[pair_base]};
  assign pair_channel = {node_channel[pair_high], node_channel[pair_base]};
  assign pair_right_first = pair_valid[1] & (~pair_valid[0] | earlier(pair_deadline[39:20], pair_deadline[19:0]));
  assign pair_left_full = node_count[pair_base] == FULL;

  // Move the earlier child up on a pop
  assign any_child = |child_valid;
  assign moved_deadline = child_right_first ? child_deadline[39:20] : child_deadline[19:0];
  assign moved_channel = child_right_first ? child_channel[15:8] : child_channel[7:0];

  // Keep the earlier entry on an insert and send the later one to a subtree with room
  assign item_first = earlier(op_deadline, own_deadline);
  assign item_stays = ~own_valid | item_first;
  assign steer_right = child_left_full;

  // Form the new node
  assign write_valid = op_pop ? any_child : 1'b1;
  assign write_deadline = op_pop ? moved_deadline : (item_stays ? op_deadline : own_deadline);
  assign write_channel = op_pop ? moved_channel : (item_stays ? op_channel : own_channel);
  assign write_count = op_pop ? own_count - 1'b1 : own_count + 1'b1;

  // Continue below when a child moved up or an entry was pushed down
  assign decide_valid = op_valid & (op_pop ? any_child : own_valid);
  assign decide_branch = op_pop ? child_right_first : steer_right;

  // Clock the level only while an operation is on it
  clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (op_valid | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  // Update node flags and subtree counts
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      node_valid <= '0;
      for (int node = 0; node < NODES; node++) begin
        node_count[node] <= '0;
      end
    end else begin
      node_valid[op_position] <= write_valid;
      node_count[op_position] <= write_count;
    end
  end

  // Update node entries and the operation passed down
  always_ff @(posedge gated_clk) begin
    node_deadline[op_position] <= write_deadline;
    node_channel[op_position] <= write_channel;
    next_pop <= op_pop;
    next_position <= {op_position, decide_branch};
    next_deadline <= item_first ? own_deadline : op_deadline;
    next_channel <= item_first ? own_channel : op_channel;
  end

  // Pass the operation's valid on every cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_valid <= 1'b0;
    end else begin
      next_valid <= decide_valid;
    end
  end

endmodule
