// Deadline heap of request timers

module deadline_heap #(
  parameter HEAP_FLOP_LEVELS = 6
) (
  input         clk,
  input         rst_n,
  input         scan_en,
  input  [19:0] now,
  input         insert_valid,
  input  [19:0] insert_deadline,
  input  [7:0]  insert_channel,
  output        insert_ready,
  output        pop_valid,
  output [7:0]  pop_channel,
  output [8:0]  count,
  output        init_done
);

  localparam LEVELS = HEAP_FLOP_LEVELS;
  localparam HEIGHT = HEAP_FLOP_LEVELS + 2;
  localparam [HEIGHT-1:0] CAPACITY = {HEIGHT{1'b1}};

  // Issue and root
  logic                  slot_phase;
  logic                  slot;
  logic                  pop_now;
  logic                  insert_now;
  logic                  root_op_valid;
  logic                  root_valid;
  logic [19:0]           root_deadline;
  logic [7:0]            root_channel;
  logic [HEIGHT-1:0]     root_count;
  logic                  root_due;
  logic                  root_right_first;
  logic                  root_any_child;
  logic                  root_item_first;
  logic                  root_item_stays;
  logic                  root_steer_right;
  logic                  root_decide_valid;
  logic                  root_clk;

  // Operations between the levels
  logic                  level1_op_valid;
  logic                  level1_op_pop;
  logic [0:0]            level1_op_position;
  logic [19:0]           level1_op_deadline;
  logic [7:0]            level1_op_channel;
  logic                  level2_op_valid;
  logic                  level2_op_pop;
  logic [1:0]            level2_op_position;
  logic [19:0]           level2_op_deadline;
  logic [7:0]            level2_op_channel;
  logic                  level3_op_valid;
  logic                  level3_op_pop;
  logic [2:0]            level3_op_position;
  logic [19:0]           level3_op_deadline;
  logic [7:0]            level3_op_channel;
  logic                  level4_op_valid;
  logic                  level4_op_pop;
  logic [3:0]            level4_op_position;
  logic [19:0]           level4_op_deadline;
  logic [7:0]            level4_op_channel;
  logic                  level5_op_valid;
  logic                  level5_op_pop;
  logic [4:0]            level5_op_position;
  logic [19:0]           level5_op_deadline;
  logic [7:0]            level5_op_channel;

  // Sibling pairs read from the level below
  logic [1:0]            level1_pair_valid;
  logic [39:0]           level1_pair_deadline;
  logic [15:0]           level1_pair_channel;
  logic                  level1_pair_right_first;
  logic                  level1_pair_left_full;
  logic [1:0]            level2_pair_valid;
  logic [39:0]           level2_pair_deadline;
  logic [15:0]           level2_pair_channel;
  logic                  level2_pair_right_first;
  logic                  level2_pair_left_full;
  logic [1:0]            level3_pair_valid;
  logic [39:0]           level3_pair_deadline;
  logic [15:0]           level3_pair_channel;
  logic                  level3_pair_right_first;
  logic                  level3_pair_left_full;
  logic [1:0]            level4_pair_valid;
  logic [39:0]           level4_pair_deadline;
  logic [15:0]           level4_pair_channel;
  logic                  level4_pair_right_first;
  logic                  level4_pair_left_full;
  logic [1:0]            level4_child_valid;
  logic [39:0]           level4_child_deadline;
  logic [15:0]           level4_child_channel;
  logic                  level4_child_right_first;
  logic                  level4_child_left_full;
  logic                  level3_decide_valid;
  logic                  level3_decide_branch;
  logic                  level4_decide_valid;
  logic                  level4_decide_branch;

  // Macro levels
  logic                  memory_op_valid;
  logic                  memory_op_pop;
  logic [LEVELS-1:0]     memory_op_position;
  logic [19:0]           memory_op_deadline;
  logic [7:0]            memory_op_channel;
  logic [LEVELS-2:0]     last_op_position;
  logic                  last_decide_valid;
  logic                  last_decide_branch;
  logic                  memory0_read_enable;
  logic [LEVELS-2:0]     memory0_read_position;
  logic [63:0]           memory0_read_data;
  logic                  memory0_write_enable;
  logic [LEVELS-2:0]     memory0_write_position;
  logic [61:0]           memory0_write_word;
  logic                  memory0_write_order;
  logic                  memory0_bypass;
  logic [61:0]           memory0_word;
  logic                  memory0_order;
  logic [61:0]           memory0_held;
  logic                  memory1_read_enable;
  logic [LEVELS-1:0]     memory1_read_position;
  logic [63:0]           memory1_read_data;
  logic                  memory1_write_enable;
  logic                  memory1_wrote;
  logic [LEVELS-1:0]     memory1_write_position;
  logic [57:0]           memory1_write_word;
  logic                  memory1_write_order;
  logic                  memory1_bypass;
  logic [57:0]           leaf_word;
  logic                  held_clk;
  logic                  write_clk;

  // Macro level node and leaves
  logic [30:0]           node_entry;
  logic [1:0]            node_count;
  logic                  node_valid;
  logic [19:0]           node_deadline;
  logic [7:0]            node_channel;
  logic [1:0]            leaf_valid;
  logic                  leaf_right_first;
  logic                  leaf_any;
  logic [19:0]           leaf_moved_deadline;
  logic [7:0]            leaf_moved_channel;
  logic                  node_item_first;
  logic                  node_item_stays;
  logic [19:0]           node_carry_deadline;
  logic [7:0]            node_carry_channel;
  logic [1:0]            node_write_count;
  logic [28:0]           node_write_value;
  logic [30:0]           node_write_entry;
  logic [61:0]           node_write_word;
  logic                  leaf_write;
  logic [28:0]           leaf_carry_entry;
  logic [57:0]           leaf_cleared_word;
  logic [57:0]           leaf_filled_word;
  logic [57:0]           leaf_write_word;

  // Clearing of the macro levels
  logic [LEVELS-1:0]     clear_position;
  logic                  init_done_q;
  logic [5:0]            spare_unused;

  // Order deadlines modulo 2^20
  function automatic logic earlier(input logic [19:0] first, input logic [19:0] second);
    return 20'(first - second) >= 20'h80000;
  endfunction

  // Issue one operation every other cycle, pops first
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_phase <= 1'b0;
    end else begin
      slot_phase <= ~slot_phase;
    end
  end

  assign slot = slot_phase & init_done_q;
  assign pop_now = slot & root_due;
  assign insert_ready = slot & ~root_due & (root_count != CAPACITY);
  assign insert_now = insert_valid & insert_ready;
  assign root_op_valid = pop_now | insert_now;

  assign pop_valid = pop_now;
  assign pop_channel = root_channel;
  assign count = 9'(root_count);
  assign init_done = init_done_q;

  // Test the root in the cycle between slots
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      root_due <= 1'b0;
    end else begin
      root_due <= root_valid & ~earlier(now, root_deadline);
    end
  end

  // Move the earlier child up on a pop
  assign root_right_first = level1_pair_right_first;
  assign root_any_child = |level1_pair_valid;

  // Keep the earlier entry at the root on an insert
  assign root_item_first = earlier(insert_deadline, root_deadline);
  assign root_item_stays = ~root_valid | root_item_first;
  assign root_steer_right = level1_pair_left_full;

  assign root_decide_valid = root_op_valid & (pop_now ? root_any_child : root_valid);

  clock_gate u_root_clock_gate (
    .clk       (clk),
    .enable    (root_op_valid | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (root_clk)
  );

  // Update the root flag and the heap count
  always_ff @(posedge root_clk) begin
    if (!rst_n) begin
      root_valid <= 1'b0;
      root_count <= '0;
    end else begin
      root_valid <= pop_now ? root_any_child : 1'b1;
      root_count <= pop_now ? root_count - 1'b1 : root_count + 1'b1;
    end
  end

  // Update the root entry and the operation for level 1
  always_ff @(posedge root_clk) begin
    if (pop_now) begin
      root_deadline <= root_right_first ? level1_pair_deadline[39:20] : level1_pair_deadline[19:0];
      root_channel <= root_right_first ? level1_pair_channel[15:8] : level1_pair_channel[7:0];
    end else if (root_item_stays) begin
      root_deadline <= insert_deadline;
      root_channel <= insert_channel;
    end
    level1_op_pop <= pop_now;
    level1_op_position <= pop_now ? root_right_first : root_steer_right;
    level1_op_deadline <= root_item_first ? root_deadline : insert_deadline;
    level1_op_channel <= root_item_first ? root_channel : insert_channel;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      level1_op_valid <= 1'b0;
    end else begin
      level1_op_valid <= root_decide_valid;
    end
  end

  // Flop levels
  /* verilator lint_off PINCONNECTEMPTY */
  heap_level #(
    .LEVEL  (1),
    .HEIGHT (HEIGHT)
  ) u_level_1 (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .op_valid          (level1_op_valid),
    .op_pop            (level1_op_pop),
    .op_position       (level1_op_position),
    .op_deadline       (level1_op_deadline),
    .op_channel        (level1_op_channel),
    .child_valid       (level2_pair_valid),
    .child_deadline    (level2_pair_deadline),
    .child_channel     (level2_pair_channel),
    .child_right_first (level2_pair_right_first),
    .child_left_full   (level2_pair_left_full),
    .pair_base         (1'b0),
    .pair_valid        (level1_pair_valid),
    .pair_deadline     (level1_pair_deadline),
    .pair_channel      (level1_pair_channel),
    .pair_right_first  (level1_pair_right_first),
    .pair_left_full    (level1_pair_left_full),
    .decide_valid      (),
    .decide_branch     (),
    .next_valid        (level2_op_valid),
    .next_pop          (level2_op_pop),
    .next_position     (level2_op_position),
    .next_deadline     (level2_op_deadline),
    .next_channel      (level2_op_channel)
  );

  heap_level #(
    .LEVEL  (2),
    .HEIGHT (HEIGHT)
  ) u_level_2 (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .op_valid          (level2_op_valid),
    .op_pop            (level2_op_pop),
    .op_position       (level2_op_position),
    .op_deadline       (level2_op_deadline),
    .op_channel        (level2_op_channel),
    .child_valid       (level3_pair_valid),
    .child_deadline    (level3_pair_deadline),
    .child_channel     (level3_pair_channel),
    .child_right_first (level3_pair_right_first),
    .child_left_full   (level3_pair_left_full),
    .pair_base         ({level1_op_position, 1'b0}),
    .pair_valid        (level2_pair_valid),
    .pair_deadline     (level2_pair_deadline),
    .pair_channel      (level2_pair_channel),
    .pair_right_first  (level2_pair_right_first),
    .pair_left_full    (level2_pair_left_full),
    .decide_valid      (),
    .decide_branch     (),
    .next_valid        (level3_op_valid),
    .next_pop          (level3_op_pop),
    .next_position     (level3_op_position),
    .next_deadline     (level3_op_deadline),
    .next_channel      (level3_op_channel)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  heap_level #(
    .LEVEL  (3),
    .HEIGHT (HEIGHT)
  ) u_level_3 (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .op_valid          (level3_op_valid),
    .op_pop            (level3_op_pop),
    .op_position       (level3_op_position),
    .op_deadline       (level3_op_deadline),
    .op_channel        (level3_op_channel),
    .child_valid       (level4_pair_valid),
    .child_deadline    (level4_pair_deadline),
    .child_channel     (level4_pair_channel),
    .child_right_first (level4_pair_right_first),
    .child_left_full   (level4_pair_left_full),
    .pair_base         ({level2_op_position, 1'b0}),
    .pair_valid        (level3_pair_valid),
    .pair_deadline     (level3_pair_deadline),
    .pair_channel      (level3_pair_channel),
    .pair_right_first  (level3_pair_right_first),
    .pair_left_full    (level3_pair_left_full),
    .decide_valid      (level3_decide_valid),
    .decide_branch     (level3_decide_branch),
    .next_valid        (level4_op_valid),
    .next_pop          (level4_op_pop),
    .next_position     (level4_op_position),
    .next_deadline     (level4_op_deadline),
    .next_channel      (level4_op_channel)
  );

  heap_level #(
    .LEVEL  (4),
    .HEIGHT (HEIGHT)
  ) u_level_4 (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .op_valid          (level4_op_valid),
    .op_pop            (level4_op_pop),
    .op_position       (level4_op_position),
    .op_deadline       (level4_op_deadline),
    .op_channel        (level4_op_channel),
    .child_valid       (level4_child_valid),
    .child_deadline    (level4_child_deadline),
    .child_channel     (level4_child_channel),
    .child_right_first (level4_child_right_first),
    .child_left_full   (level4_child_left_full),
    .pair_base         ({level3_op_position, 1'b0}),
    .pair_valid        (level4_pair_valid),
    .pair_deadline     (level4_pair_deadline),
    .pair_channel      (level4_pair_channel),
    .pair_right_first  (level4_pair_right_first),
    .pair_left_full    (level4_pair_left_full),
    .decide_valid      (level4_decide_valid),
    .decide_branch     (level4_decide_branch),
    .next_valid        (level5_op_valid),
    .next_pop          (level5_op_pop),
    .next_position     (level5_op_position),
    .next_deadline     (level5_op_deadline),
    .next_channel      (level5_op_channel)
  );

  // Keep level 5 in flops only with six flop levels
  if (HEAP_FLOP_LEVELS == 6) begin : g_level_5
    logic [1:0]          level5_pair_valid;
    logic [39:0]         level5_pair_deadline;
    logic [15:0]         level5_pair_channel;
    logic                level5_pair_right_first;
    logic                level5_pair_left_full;

    heap_level #(
      .LEVEL  (5),
      .HEIGHT (HEIGHT)
    ) u_level_5 (
      .clk               (clk),
      .rst_n             (rst_n),
      .scan_en           (scan_en),
      .op_valid          (level5_op_valid),
      .op_pop            (level5_op_pop),
      .op_position       (level5_op_position),
      .op_deadline       (level5_op_deadline),
      .op_channel        (level5_op_channel),
      .child_valid       ({memory0_word[59], memory0_word[28]}),
      .child_deadline    ({memory0_word[58:39], memory0_word[27:8]}),
      .child_channel     ({memory0_word[38:31], memory0_word[7:0]}),
      .child_right_first (memory0_order),
      .child_left_full   (&memory0_word[30:29]),
      .pair_base         ({level4_op_position, 1'b0}),
      .pair_valid        (level5_pair_valid),
      .pair_deadline     (level5_pair_deadline),
      .pair_channel      (level5_pair_channel),
        .pair_right_first  (level5_pair_right_first),
      .pair_left_full    (level5_pair_left_full),
      .decide_valid      (last_decide_valid),
      .decide_branch     (last_decide_branch),
      .next_valid        (memory_op_valid),
      .next_pop          (memory_op_pop),
      .next_position     (memory_op_position),
      .next_deadline     (memory_op_deadline),
      .next_channel      (memory_op_channel)
    );

    assign level4_child_valid = level5_pair_valid;
    assign level4_child_deadline = level5_pair_deadline;
    assign level4_child_channel = level5_pair_channel;
    assign level4_child_right_first = level5_pair_right_first;
    assign level4_child_left_full = level5_pair_left_full;
    assign last_op_position = level5_op_position;
    assign memory0_read_enable = level4_decide_valid;
    assign memory0_read_position = {level4_op_position, level4_decide_branch};
    wire level3_decide_unused = level3_decide_valid | level3_decide_branch;
  end else begin : g_level_5_in_memory
    assign level4_child_valid = {memory0_word[59], memory0_word[28]};
    assign level4_child_deadline = {memory0_word[58:39], memory0_word[27:8]};
    assign level4_child_channel = {memory0_word[38:31], memory0_word[7:0]};
    assign level4_child_right_first = memory0_order;
    assign level4_child_left_full = &memory0_word[30:29];
    assign memory_op_valid = level5_op_valid;
    assign memory_op_pop = level5_op_pop;
    assign memory_op_position = level5_op_position;
    assign memory_op_deadline = level5_op_deadline;
    assign memory_op_channel = level5_op_channel;
    assign last_op_position = level4_op_position;
    assign last_decide_valid = level4_decide_valid;
    assign last_decide_branch = level4_decide_branch;
    assign memory0_read_enable = level3_decide_valid;
    assign memory0_read_position = {level3_op_position, level3_decide_branch};
  end

  // Read the pair below the last flop level a cycle ahead
  regfile_64x64 u_level_mem_0 (
    .clk           (clk),
    .read_enable   (memory0_read_enable),
    .read_address  (6'(memory0_read_position)),
    .read_data     (memory0_read_data),
    .write_enable  (memory0_write_enable),
    .write_address (6'(memory0_write_position)),
    .write_data    ({1'b0, memory0_write_order, memory0_write_word})
  );

  // Store the order of each pair beside it, to keep the compare off the macro read path
  assign memory0_write_order = memory0_write_word[59] & (~memory0_write_word[28] | earlier(memory0_write_word[58:39], memory0_write_word[27:8]));

  // Take the word being written when the read came a cycle before the write
  assign memory0_bypass = memory0_write_enable & (memory0_write_position == last_op_position);
  assign memory0_word = memory0_bypass ? memory0_write_word : memory0_read_data[61:0];
  assign memory0_order = memory0_bypass ? memory0_write_order : memory0_read_data[62];

  // Read the leaf pair a cycle ahead
  assign memory1_read_enable = last_decide_valid;
  assign memory1_read_position = {last_op_position, last_decide_branch};

  regfile_64x64 u_level_mem_1 (
    .clk           (clk),
    .read_enable   (memory1_read_enable),
    .read_address  (6'(memory1_read_position)),
    .read_data     (memory1_read_data),
    .write_enable  (memory1_write_enable),
    .write_address (6'(memory1_write_position)),
    .write_data    ({5'b00000, memory1_write_order, memory1_write_word})
  );

  assign memory1_write_order = memory1_write_word[57] & (~memory1_write_word[28] | earlier(memory1_write_word[56:37], memory1_write_word[27:8]));

  // Take the word written in the cycle of the read
  assign memory1_bypass = memory1_wrote & (memory1_write_position == memory_op_position);
  assign leaf_word = memory1_bypass ? memory1_write_word : memory1_read_data[57:0];
  assign leaf_right_first = memory1_bypass ? memory1_write_order : memory1_read_data[58];

  assign spare_unused = {memory0_read_data[63], memory1_read_data[63:59]};

  // Hold the pair for the macro stage
  clock_gate u_held_clock_gate (
    .clk       (clk),
    .enable    (last_decide_valid),
    .scan_en   (scan_en),
    .gated_clk (held_clk)
  );

  always_ff @(posedge held_clk) begin
    memory0_held <= memory0_word;
  end

  // Split the held node and the leaf pair
  assign node_entry = memory_op_position[0] ? memory0_held[61:31] : memory0_held[30:0];
  assign node_count = node_entry[30:29];
  assign node_valid = node_entry[28];
  assign node_deadline = node_entry[27:8];
  assign node_channel = node_entry[7:0];
  assign leaf_valid = {leaf_word[57], leaf_word[28]};

  // Move the earlier leaf up on a pop
  assign leaf_any = |leaf_valid;
  assign leaf_moved_deadline = leaf_right_first ? leaf_word[56:37] : leaf_word[27:8];
  assign leaf_moved_channel = leaf_right_first ? leaf_word[36:29] : leaf_word[7:0];

  // Push the later entry to the free leaf on an insert
  assign node_item_first = earlier(memory_op_deadline, node_deadline);
  assign node_item_stays = ~node_valid | node_item_first;
  assign node_carry_deadline = node_item_first ? node_deadline : memory_op_deadline;
  assign node_carry_channel = node_item_first ? node_channel : memory_op_channel;
  assign leaf_carry_entry = {1'b1, node_carry_deadline, node_carry_channel};

  // Form the new node word
  assign node_write_count = memory_op_pop ? node_count - 1'b1 : node_count + 1'b1;
  assign node_write_value = memory_op_pop ? {leaf_any, leaf_moved_deadline, leaf_moved_channel} :
                            node_item_stays ? {1'b1, memory_op_deadline, memory_op_channel} : node_entry[28:0];
  assign node_write_entry = {node_write_count, node_write_value};
  assign node_write_word = memory_op_position[0] ? {node_write_entry, memory0_held[30:0]} : {memory0_held[61:31], node_write_entry};

  // Form the new leaf word
  assign leaf_write = memory_op_pop ? leaf_any : node_valid;
  assign leaf_cleared_word = leaf_right_first ? {1'b0, leaf_word[56:0]} : {leaf_word[57:29], 1'b0, leaf_word[27:0]};
  assign leaf_filled_word = leaf_valid[0] ? {leaf_carry_entry, leaf_word[28:0]} : {leaf_word[57:29], leaf_carry_entry};
  assign leaf_write_word = memory_op_pop ? leaf_cleared_word : leaf_filled_word;

  // Clear both macros after reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_position <= '0;
      init_done_q <= 1'b0;
    end else if (!init_done_q) begin
      clear_position <= clear_position + 1'b1;
      init_done_q <= &clear_position;
    end
  end

  // Register the macro writes
  clock_gate u_write_clock_gate (
    .clk       (clk),
    .enable    (memory_op_valid | ~init_done_q),
    .scan_en   (scan_en),
    .gated_clk (write_clk)
  );

  always_ff @(posedge write_clk) begin
    if (!init_done_q) begin
      memory0_write_position <= clear_position[LEVELS-2:0];
      memory0_write_word <= '0;
      memory1_write_position <= clear_position;
      memory1_write_word <= '0;
    end else begin
      memory0_write_position <= memory_op_position[LEVELS-1:1];
      memory0_write_word <= node_write_word;
      memory1_write_position <= memory_op_position;
      memory1_write_word <= leaf_write_word;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      memory0_write_enable <= 1'b0;
      memory1_write_enable <= 1'b0;
      memory1_wrote <= 1'b0;
    end else begin
      memory0_write_enable <= ~init_done_q | memory_op_valid;
      memory1_write_enable <= ~init_done_q | (memory_op_valid & leaf_write);
      memory1_wrote <= memory1_write_enable;
    end
  end

endmodule
