// Channel update smoke test

`timescale 1ns/1ps

module channel_update_tb;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  always #0.5 clk = ~clk;

  // Operation inputs
  logic        feed_valid = 1'b0;
  logic [7:0]  feed_channel = 8'd0;
  logic [31:0] feed_sequence = 32'd0;
  logic [7:0]  feed_length = 8'd4;
  logic        fill_valid = 1'b0;
  logic [7:0]  fill_channel = 8'd0;
  logic [31:0] fill_sequence = 32'd0;
  logic [7:0]  fill_length = 8'd4;
  logic        request_valid = 1'b0;
  logic [7:0]  request_channel = 8'd0;
  logic        request_retry = 1'b0;
  logic        command_valid = 1'b0;
  logic        command_rearm = 1'b0;
  logic [7:0]  command_channel = 8'd0;
  logic [31:0] command_edge = 32'd0;
  logic        drain_valid = 1'b0;
  logic [1:0]  drain_kind = 2'd0;
  logic [7:0]  drain_channel = 8'd0;
  logic [7:0]  drain_pointer = 8'd0;
  logic        drain_written = 1'b0;
  logic [15:0] drain_sequence = 16'd0;
  logic [8:0]  cells_available = 9'd256;
  logic [7:0]  spare_cell_0 = 8'd10;
  logic [7:0]  spare_cell_1 = 8'd11;

  // Outputs
  logic        init_done;
  logic        feed_ready, feed_result_valid, feed_result_direct, feed_result_hold;
  logic        fill_ready, fill_result_valid, fill_result_direct, fill_result_hold, fill_result_wait;
  logic        request_ready, request_result_valid, request_result_send, request_result_start_timer;
  logic [63:0] request_result_word;
  logic [7:0]  request_result_channel;
  logic        gap_valid;
  logic [7:0]  gap_channel;
  logic        escalate_valid;
  logic [31:0] escalate_message;
  logic [7:0]  escalate_tail;
  logic        command_ready, command_result_valid, command_result_wait;
  logic [63:0] command_result_state;
  logic        drain_ready, drain_result_valid, drain_result_held, drain_result_escalated;
  logic [1:0]  drain_result_kind;
  logic [7:0]  drain_result_head, drain_result_tail;
  logic [15:0] drain_result_stop;
  logic        drain_due_valid;
  logic [7:0]  drain_due_channel;
  logic [1:0]  alloc_take;
  logic [5:0]  alloc_cells;
  logic        packet_valid, packet_fill;
  logic [7:0]  packet_channel, packet_first_cell, packet_end_cell;
  logic [15:0] packet_sequence;
  logic [4:0]  packet_reserve;
  logic        count_duplicate, count_range_drop, count_escalation, count_escalated_drop;

  channel_update dut (
    .clk, .rst_n, .scan_en(1'b0), .init_done,
    .retry_limit(3'd2), .coalesce_gap(8'd4),
    .feed_valid, .feed_channel, .feed_sequence, .feed_length, .feed_ready,
    .feed_result_valid, .feed_result_direct, .feed_result_hold,
    .fill_valid, .fill_channel, .fill_sequence, .fill_length, .fill_ready,
    .fill_result_valid, .fill_result_direct, .fill_result_hold, .fill_result_wait,
    .request_valid, .request_channel, .request_retry, .request_ready,
    .request_result_valid, .request_result_send, .request_result_word,
    .request_result_start_timer, .request_result_channel,
    .gap_valid, .gap_channel, .escalate_valid, .escalate_message, .escalate_tail,
    .command_valid, .command_rearm, .command_channel, .command_edge, .command_ready,
    .command_result_valid, .command_result_wait, .command_result_state,
    .drain_valid, .drain_kind, .drain_channel, .drain_pointer, .drain_written, .drain_sequence,
    .drain_ready, .drain_result_valid, .drain_result_kind, .drain_result_held,
    .drain_result_escalated, .drain_result_head, .drain_result_tail, .drain_result_stop,
    .drain_due_valid, .drain_due_channel,
    .cells_available, .spare_count(3'd4), .spare_cell_0, .spare_cell_1,
    .alloc_take, .alloc_cells,
    .packet_valid, .packet_fill, .packet_channel, .packet_first_cell, .packet_end_cell,
    .packet_sequence, .packet_reserve,
    .count_duplicate, .count_range_drop, .count_escalation, .count_escalated_drop
  );

  int errors = 0;
  int cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  // Results seen since the last operation was issued
  logic        seen_direct, seen_hold, seen_wait, seen_drop;
  logic        seen_send, seen_timer, seen_gap, seen_escalate, seen_due;
  logic [63:0] seen_word;
  logic [31:0] seen_message;
  logic [1:0]  seen_kind;
  logic [7:0]  seen_head, seen_tail;
  logic [15:0] seen_stop;
  logic        seen_held, seen_escalated, seen_command_wait;
  logic [63:0] seen_state;
  logic [1:0]  seen_take;
  logic [7:0]  seen_first, seen_end;
  int          seen_duplicate, seen_range_drop, seen_escalated_drop;

  task automatic clear_seen();
    seen_direct = 0; seen_hold = 0; seen_wait = 0; seen_drop = 0;
    seen_send = 0; seen_timer = 0; seen_gap = 0; seen_escalate = 0; seen_due = 0;
    seen_take = 0; seen_duplicate = 0; seen_range_drop = 0; seen_escalated_drop = 0;
  endtask

  always @(negedge clk) begin
    if (feed_result_valid) begin
      seen_direct |= feed_result_direct;
      seen_hold |= feed_result_hold;
      seen_drop |= !feed_result_direct && !feed_result_hold;
    end
    if (fill_result_valid) begin
      seen_direct |= fill_result_direct;
      seen_hold |= fill_result_hold;
      seen_wait |= fill_result_wait;
      seen_drop |= !fill_result_direct && !fill_result_hold && !fill_result_wait;
    end
    if (request_result_valid) begin
      seen_send = request_result_send;
      seen_timer = request_result_start_timer;
      seen_word = request_result_word;
    end
    if (command_result_valid) begin
      seen_command_wait = command_result_wait;
      seen_state = command_result_state;
    end
    if (drain_result_valid) begin
      seen_kind = drain_result_kind;
      seen_head = drain_result_head;
      seen_tail = drain_result_tail;
      seen_stop = drain_result_stop;
      seen_held = drain_result_held;
      seen_escalated = drain_result_escalated;
    end
    if (gap_valid) seen_gap = 1;
    if (escalate_valid) begin
      seen_escalate = 1;
      seen_message = escalate_message;
    end
    if (drain_due_valid) seen_due = 1;
    if (alloc_take != 0) seen_take = alloc_take;
    if (packet_valid) begin
      seen_first = packet_first_cell;
      seen_end = packet_end_cell;
    end
    if (count_duplicate) seen_duplicate++;
    if (count_range_drop) seen_range_drop++;
    if (count_escalated_drop) seen_escalated_drop++;
  end

  // Give each allocation new cell numbers
  always @(posedge clk) begin
    if (alloc_take != 0) begin
      spare_cell_0 <= spare_cell_0 + 8'(alloc_take);
      spare_cell_1 <= spare_cell_1 + 8'(alloc_take);
    end
  end

  task automatic settle();
    repeat (6) @(negedge clk);
  endtask

  task automatic feed(input int channel, input int number);
    clear_seen();
    feed_channel = 8'(channel); feed_sequence = 32'(number); feed_valid = 1;
    #0.1; while (!feed_ready) begin @(negedge clk); #0.1; end
    @(negedge clk); feed_valid = 0;
    settle();
  endtask

  task automatic fill(input int channel, input int number);
    clear_seen();
    fill_channel = 8'(channel); fill_sequence = 32'(number); fill_valid = 1;
    #0.1; while (!fill_ready) begin @(negedge clk); #0.1; end
    @(negedge clk); fill_valid = 0;
    settle();
  endtask

  task automatic request(input int channel, input bit retry);
    clear_seen();
    request_channel = 8'(channel); request_retry = retry; request_valid = 1;
    #0.1; while (!request_ready) begin @(negedge clk); #0.1; end
    @(negedge clk); request_valid = 0;
    settle();
  endtask

  task automatic command(input int channel, input bit rearm, input int edge_value);
    clear_seen();
    command_channel = 8'(channel); command_rearm = rearm; command_edge = 32'(edge_value); command_valid = 1;
    #0.1; while (!command_ready) begin @(negedge clk); #0.1; end
    @(negedge clk); command_valid = 0;
    settle();
  endtask

  task automatic drain(input int channel, input int kind, input int pointer, input bit written, input int number);
    clear_seen();
    drain_channel = 8'(channel); drain_kind = 2'(kind); drain_pointer = 8'(pointer);
    drain_written = written; drain_sequence = 16'(number); drain_valid = 1;
    #0.1; while (!drain_ready) begin @(negedge clk); #0.1; end
    @(negedge clk); drain_valid = 0;
    settle();
  endtask

  task automatic check(input bit condition, input string what);
    if (!condition) begin
      errors++;
      $display("FAIL at cycle %0d: %s", cycle, what);
    end
  endtask

  task automatic read_state(input int channel, output logic [63:0] state);
    command(channel, 0, 0);
    state = seen_state;
  endtask

  logic [63:0] state;

  // Take the state code of bits [63] and [57:55]
  function automatic logic [3:0] code(input logic [63:0] word);
    return {word[63], word[57:55]};
  endfunction

  initial begin
    repeat (3) @(negedge clk);
    rst_n = 1;
    wait (init_done);
    @(negedge clk);
    $display("init done at cycle %0d", cycle);

    // Synchronize on the first feed packet
    read_state(5, state);
    check(state == 64'h8000_0000_0000_0000, "state after initialisation");
    feed(5, 100);
    check(seen_direct, "first packet goes straight out");
    fill(6, 7);
    check(seen_drop && seen_range_drop == 1, "fill on an unsynchronized channel is dropped");
    feed(5, 101);
    check(seen_direct, "packet at the live edge goes straight out");
    feed(5, 99);
    check(seen_drop && seen_duplicate == 1, "old packet is a duplicate");
    $display("step 1 done: synchronization and in-order packets");

    // Open a gap and fill it
    feed(5, 104);
    check(seen_hold && seen_gap && seen_take == 2, "ahead packet is held and opens a range");
    check(seen_first == 8'd10 && seen_end == 8'd11, "first list takes head and sentinel");
    read_state(5, state);
    check(state[31:0] == 105 && code(state) == 4'b0101 && state[58], "live edge, one range not yet asked for, held");
    request(5, 0);
    check(seen_send && seen_timer, "new gap sends a request and starts the timer");
    check(seen_word == {32'd102, 16'd2, 4'd1, 4'd1, 8'd5}, "new gap request word");
    feed(5, 105);
    check(seen_hold && seen_take == 1 && seen_first == 8'd11, "append writes from the old sentinel");
    feed(5, 102);
    check(seen_hold && seen_due, "late feed packet at range start is put at the head and queues a drain");
    read_state(5, state);
    check(state[59] && state[57:55] == 1, "head insert at the start queues a drain");
    fill(5, 103);
    check(seen_wait, "fill waits while a drain is pending");
    drain(5, 0, 0, 0, 0);
    check(!seen_escalated && seen_held && seen_stop == 16'd103, "drain start returns the stop point");
    drain(5, 1, seen_tail, 0, 0);
    check(seen_kind == 2'd0, "drain end at the tail empties the list");
    read_state(5, state);
    check(!state[58] && !state[59], "held and drain pending cleared");
    $display("step 2 done: gap, head insert, drain");

    // Split, retry with coalescing, and the fill at range 0's start
    feed(7, 1);
    feed(7, 6);
    check(seen_hold && seen_gap, "ahead packet opens [2,5]");
    fill(7, 4);
    check(seen_hold && seen_take == 1, "fill inside range 0 goes to the head");
    read_state(7, state);
    check(code(state) == 4'b0111 && !state[59], "split of a range not yet asked for makes two such ranges");
    request(7, 1);
    check(seen_send && seen_word == {32'd2, 16'd4, 4'd2, 4'd1, 8'd7}, "retry coalesces [2,3] and [5,5]");
    read_state(7, state);
    check(code(state) == 4'b0010, "the retry covers both ranges");
    request(7, 0);
    check(!seen_send && !seen_gap, "a new gap with every range covered sends nothing");
    fill(7, 2);
    check(seen_direct && !seen_due, "fill at range 0's start goes out");
    fill(7, 3);
    check(seen_direct && seen_due, "closing range 0 queues the drain");
    read_state(7, state);
    check(state[57:55] == 1 && state[50:48] == 0 && state[59], "ranges move down and retries clear");
    $display("step 3 done: split, retry, close");

    // Fifth range escalates
    feed(9, 1);
    feed(9, 3);
    feed(9, 5);
    feed(9, 7);
    feed(9, 9);
    check(!seen_escalate, "four ranges are allowed");
    feed(9, 11);
    check(seen_escalate && seen_message[11:8] == 4'd1 && seen_message[7:0] == 8'd9, "fifth range escalates");
    check(seen_escalated_drop == 1, "escalating packet is counted as escalated drop");
    feed(9, 12);
    check(seen_drop && seen_escalated_drop == 1, "escalated channel drops");
    command(9, 1, 500);
    check(seen_command_wait, "re-arm waits for the release");
    drain(9, 0, 0, 0, 0);
    check(seen_escalated && seen_held, "drain start reports the escalation");
    drain(9, 2, 0, 0, 0);
    command(9, 1, 500);
    check(!seen_command_wait, "re-arm after the release end");
    feed(9, 500);
    check(seen_direct, "re-armed channel takes its live edge");
    $display("step 4 done: escalation, release, re-arm");

    // Retries run out
    feed(12, 1);
    feed(12, 3);
    request(12, 0);
    request(12, 1);
    check(seen_send, "retry 1");
    request(12, 1);
    check(seen_send, "retry 2");
    request(12, 1);
    check(seen_escalate && seen_message[11:8] == 4'd3 && !seen_send, "retries run out");
    $display("step 5 done: retry limit");

    // No free cells
    cells_available = 9'd1;
    feed(14, 1);
    feed(14, 3);
    check(seen_escalate && seen_message[11:8] == 4'd2, "no cells escalates");
    cells_available = 9'd256;
    $display("step 6 done: no cells");

    // Feed and fill headers in consecutive slots use the bypass
    feed(20, 1);
    feed(20, 3);
    clear_seen();
    fill_channel = 20; fill_sequence = 2; fill_valid = 1;
    feed_channel = 20; feed_sequence = 4; feed_valid = 1;
    #0.1; while (!feed_ready) begin @(negedge clk); #0.1; end
    @(negedge clk); feed_valid = 0;
    #0.1; while (!fill_ready) begin @(negedge clk); #0.1; end
    @(negedge clk); fill_valid = 0;
    settle();
    read_state(20, state);
    check(state[31:0] == 5 && state[57:55] == 0, "fill after feed sees the feed's live edge");
    $display("step 7 done: bypass");

    if (errors == 0) begin
      $display("UNIT PASS");
    end else begin
      $display("UNIT FAIL (%0d errors)", errors);
    end
    $finish;
  end

  initial begin
    #100000;
    $display("UNIT FAIL (watchdog)");
    $finish;
  end

endmodule
