// Hold buffer smoke test

`timescale 1ns/1ps

module hold_buffer_tb;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  always #0.5 clk = ~clk;

  logic [8:0]   cells_available;
  logic [2:0]   spare_count;
  logic [7:0]   spare_cell_0, spare_cell_1;
  logic [1:0]   alloc_take = 2'd0;
  logic [5:0]   alloc_cells = 6'd0;
  logic         packet_valid = 1'b0, packet_fill = 1'b0;
  logic [7:0]   packet_channel = 8'd0, packet_first_cell = 8'd0, packet_end_cell = 8'd0;
  logic [15:0]  packet_sequence = 16'd0;
  logic [4:0]   packet_reserve = 5'd0;
  logic         escalate_valid = 1'b0;
  logic [7:0]   escalate_channel = 8'd0, escalate_tail = 8'd0;
  logic         drain_due_valid = 1'b0;
  logic [7:0]   drain_due_channel = 8'd0;
  logic         feed_valid = 1'b0, feed_last = 1'b0, feed_ready;
  logic [127:0] feed_data = '0;
  logic [3:0]   feed_bytes = 4'd15;
  logic         fill_valid = 1'b0, fill_last = 1'b0, fill_ready;
  logic [127:0] fill_data = '0;
  logic [3:0]   fill_bytes = 4'd15;
  logic         operation_valid, operation_written;
  logic [1:0]   operation_kind;
  logic [7:0]   operation_channel, operation_pointer;
  logic [15:0]  operation_sequence;
  logic         operation_ready = 1'b0;
  logic         result_valid = 1'b0, result_held = 1'b0, result_escalated = 1'b0;
  logic [1:0]   result_kind = 2'd0;
  logic [7:0]   result_head = 8'd0, result_tail = 8'd0;
  logic [15:0]  result_stop = 16'd0;
  logic [3:0]   recovery_count = 4'd0;
  logic         recovery_grant = 1'b0;
  logic         recovery_fill = 1'b0;
  logic         drain_queue, drain_valid, drain_last;
  logic [127:0] drain_data;
  logic [3:0]   drain_bytes;
  logic         drain_ready = 1'b0;

  hold_buffer dut (
    .clk, .rst_n, .scan_en(1'b0),
    .cells_available, .spare_count, .spare_cell_0, .spare_cell_1, .alloc_take, .alloc_cells,
    .packet_valid, .packet_fill, .packet_channel, .packet_first_cell, .packet_end_cell,
    .packet_sequence, .packet_reserve,
    .escalate_valid, .escalate_channel, .escalate_tail, .drain_due_valid, .drain_due_channel,
    .feed_valid, .feed_data, .feed_bytes, .feed_last, .feed_ready,
    .fill_valid, .fill_data, .fill_bytes, .fill_last, .fill_ready,
    .operation_valid, .operation_kind, .operation_channel, .operation_pointer,
    .operation_written, .operation_sequence, .operation_ready,
    .result_valid, .result_kind, .result_held, .result_escalated, .result_head, .result_tail,
    .result_stop, .recovery_count, .recovery_grant, .recovery_fill,
    .drain_queue, .drain_valid, .drain_data, .drain_bytes, .drain_last, .drain_ready
  );

  int errors = 0;
  int cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  task automatic check(input bit condition, input string what);
    if (!condition) begin
      errors++;
      $display("FAIL at cycle %0d: %s", cycle, what);
    end
  endtask

  function automatic logic [127:0] beat_word(input int packet, input int beat);
    return {32'(packet), 32'(beat), 32'(packet * 977 + beat), 32'hc0ffee00 + 32'(beat)};
  endfunction

  // Take cells the way S does, then hand the packet to the writer
  task automatic allocate(input bit fill, input int channel, input int beats, input int number_low,
                          output int first_cell, output int end_cell);
    int reserve;
    reserve = (beats - 1) / 4;
    @(negedge clk);
    first_cell = spare_cell_0;
    end_cell = spare_cell_1;
    alloc_take = 2'd2;
    alloc_cells = 6'(reserve + 2);
    @(negedge clk);
    alloc_take = 2'd0;
    alloc_cells = 6'd0;
    packet_valid = 1;
    packet_fill = fill;
    packet_channel = 8'(channel);
    packet_first_cell = 8'(first_cell);
    packet_end_cell = 8'(end_cell);
    packet_sequence = 16'(number_low);
    packet_reserve = 5'(reserve);
    @(negedge clk);
    packet_valid = 0;
  endtask

  task automatic send_beat(input bit fill, input logic [127:0] data, input bit last, input int bytes);
    if (!fill) begin
      feed_data = data; feed_last = last; feed_bytes = 4'(bytes); feed_valid = 1;
      #0.1; while (!feed_ready) begin @(negedge clk); #0.1; end
      @(negedge clk); feed_valid = 0;
    end else begin
      fill_data = data; fill_last = last; fill_bytes = 4'(bytes); fill_valid = 1;
      #0.1; while (!fill_ready) begin @(negedge clk); #0.1; end
      @(negedge clk); fill_valid = 0;
    end
  endtask

  // Answer the drain operations three cycles after they are taken
  logic [1:0]  answer_kind;
  logic        answer_held, answer_escalated;
  logic [7:0]  answer_head, answer_tail;
  logic [15:0] answer_stop;
  int          operations = 0;
  logic [1:0]  last_kind;
  logic [7:0]  last_pointer;
  logic        last_written;
  logic [15:0] last_sequence;

  initial begin
    forever begin
      @(negedge clk);
      if (operation_valid) begin
        last_kind = operation_kind;
        last_pointer = operation_pointer;
        last_written = operation_written;
        last_sequence = operation_sequence;
        operation_ready = 1;
        @(negedge clk);
        operation_ready = 0;
        repeat (2) @(negedge clk);
        result_valid = 1;
        result_kind = answer_kind;
        result_held = answer_held;
        result_escalated = answer_escalated;
        result_head = answer_head;
        result_tail = answer_tail;
        result_stop = answer_stop;
        @(negedge clk);
        result_valid = 0;
        operations++;
      end
    end
  end

  // Play the output merge: grant each drained packet at its first beat
  int drained_beats = 0;
  int drained_packets = 0;
  int expected_packet;
  bit in_packet = 0;
  int count_change = 0;
  always @(negedge clk) begin
    // Apply the last cycle's queue and grant, as the merge's registered count does
    recovery_count = 4'(int'(recovery_count) + count_change);
    count_change = 0;
    recovery_grant = 0;
    if (drain_queue) count_change++;
    drain_ready = ($urandom % 3) != 0;
    if (drain_valid && drain_ready) begin
      if (!in_packet) begin
        recovery_grant = 1;
        count_change--;
        in_packet = 1;
      end
      if (drain_data !== beat_word(expected_packet, drained_beats)) begin
        errors++;
        $display("FAIL at cycle %0d: drained beat %0d data", cycle, drained_beats);
      end
      drained_beats++;
      if (drain_last) begin
        in_packet = 0;
        drained_packets++;
        check(drain_bytes == 4'd5, "last beat keeps its byte count");
      end
    end
  end

  int first_cell, end_cell;

  initial begin
    repeat (3) @(negedge clk);
    rst_n = 1;
    repeat (10) @(negedge clk);
    check(cells_available == 256 && spare_count == 4, "pool filled after reset");

    // Hold a packet of 10 beats and drain it
    expected_packet = 1;
    allocate(0, 3, 10, 16'h1234, first_cell, end_cell);
    for (int b = 0; b < 10; b++) begin
      send_beat(0, beat_word(1, b), b == 9, (b == 9) ? 5 : 15);
    end
    repeat (4) @(negedge clk);
    check(cells_available == 252, "three cells and the sentinel in use");
    answer_kind = 2'd0; answer_held = 1; answer_escalated = 0;
    answer_head = 8'(first_cell); answer_tail = 8'(end_cell); answer_stop = 16'h1235;
    drain_due_channel = 8'd3; drain_due_valid = 1;
    @(negedge clk);
    drain_due_valid = 0;
    wait (operations == 2);
    repeat (4) @(negedge clk);
    check(drained_packets == 1 && drained_beats == 10, "packet drained");
    check(last_kind == 2'd1 && last_pointer == 8'(end_cell) && !last_written, "drain end at the unwritten tail");
    check(cells_available == 256, "every cell freed after the drain end");
    $display("step 1 done: write, drain, drain end");

    // Abandon a packet in the middle and release the list
    allocate(1, 4, 12, 16'h0042, first_cell, end_cell);
    for (int b = 0; b < 5; b++) begin
      send_beat(1, beat_word(2, b), 0, 15);
    end
    escalate_channel = 8'd4; escalate_tail = 8'(end_cell); escalate_valid = 1;
    @(negedge clk);
    escalate_valid = 0;
    for (int b = 5; b < 12; b++) begin
      send_beat(1, beat_word(2, b), b == 11, 15);
    end
    repeat (4) @(negedge clk);
    check(cells_available == 253, "unused reservation returned on abandon");
    answer_kind = 2'd2; answer_held = 1; answer_escalated = 1;
    answer_head = 8'(first_cell); answer_tail = 8'(end_cell);
    drain_due_channel = 8'd4; drain_due_valid = 1;
    @(negedge clk);
    drain_due_valid = 0;
    wait (operations == 4);
    repeat (4) @(negedge clk);
    check(last_kind == 2'd2, "release end issued");
    check(drained_packets == 1, "nothing drained from an escalated list");
    check(cells_available == 256, "every cell freed after the release");
    $display("step 2 done: abandon and release");

    if (errors == 0) begin
      $display("UNIT PASS");
    end else begin
      $display("UNIT FAIL (%0d errors)", errors);
    end
    $finish;
  end

  initial begin
    #20000;
    $display("UNIT FAIL (watchdog)");
    $finish;
  end

endmodule
