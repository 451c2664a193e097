// Request issuer unit test, with the deadline heap

`timescale 1ns/1ps

module request_issuer_tb;

  parameter HEAP_FLOP_LEVELS = 5;

  localparam CAPACITY = (1 << (HEAP_FLOP_LEVELS + 2)) - 1;
  localparam PIPE_LATENCY = 3;
  localparam RETRY_LIMIT = 3;

  typedef struct {
    logic [7:0] channel;
    logic       retry;
    int         due;
  } operation_t;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        init_done;

  // Settings
  logic        requests_enabled = 1'b1;
  logic [17:0] timeout_ticks = 18'd20;
  logic [15:0] prescaler = 16'd4;
  logic [15:0] token_interval = 16'd0;
  logic [7:0]  token_depth = 8'd16;

  // Update pipeline side
  logic        gap_valid = 1'b0;
  logic [7:0]  gap_channel = 8'd0;
  logic        op_valid;
  logic [7:0]  op_channel;
  logic        op_retry;
  logic        op_ready = 1'b0;
  logic        result_valid = 1'b0;
  logic        result_send = 1'b0;
  logic [63:0] result_request = 64'd0;
  logic        result_start_timer = 1'b0;
  logic [7:0]  result_channel = 8'd0;
  logic        escalate_valid = 1'b0;
  logic [31:0] escalate_message = 32'd0;

  // Heap side
  logic [19:0] now;
  logic        insert_valid;
  logic [19:0] insert_deadline;
  logic [7:0]  insert_channel;
  logic        insert_ready;
  logic [8:0]  heap_count;
  logic        pop_valid;
  logic [7:0]  pop_channel;

  // Links
  logic [63:0] rewind_data;
  logic        rewind_valid;
  logic        rewind_ready = 1'b1;
  logic [31:0] snap_data;
  logic        snap_valid;
  logic        snap_ready = 1'b1;
  logic        count_request;
  logic        count_retry;
  logic        count_snap_lost;

  request_issuer #(
    .HEAP_FLOP_LEVELS (HEAP_FLOP_LEVELS)
  ) dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .init_done          (init_done),
    .scan_en            (1'b0),
    .requests_enabled   (requests_enabled),
    .timeout_ticks      (timeout_ticks),
    .prescaler          (prescaler),
    .token_interval     (token_interval),
    .token_depth        (token_depth),
    .gap_valid          (gap_valid),
    .gap_channel        (gap_channel),
    .op_valid           (op_valid),
    .op_channel         (op_channel),
    .op_retry           (op_retry),
    .op_ready           (op_ready),
    .result_valid       (result_valid),
    .result_send        (result_send),
    .result_request     (result_request),
    .result_start_timer (result_start_timer),
    .result_channel     (result_channel),
    .escalate_valid     (escalate_valid),
    .escalate_message   (escalate_message),
    .now                (now),
    .insert_valid       (insert_valid),
    .insert_deadline    (insert_deadline),
    .insert_channel     (insert_channel),
    .insert_ready       (insert_ready),
    .heap_count         (heap_count),
    .pop_valid          (pop_valid),
    .pop_channel        (pop_channel),
    .rewind_data        (rewind_data),
    .rewind_valid       (rewind_valid),
    .rewind_ready       (rewind_ready),
    .snap_data          (snap_data),
    .snap_valid         (snap_valid),
    .snap_ready         (snap_ready),
    .count_request      (count_request),
    .count_retry        (count_retry),
    .count_snap_lost    (count_snap_lost)
  );

  deadline_heap #(
    .HEAP_FLOP_LEVELS (HEAP_FLOP_LEVELS)
  ) u_heap (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .now             (now),
    .insert_valid    (insert_valid),
    .insert_deadline (insert_deadline),
    .insert_channel  (insert_channel),
    .insert_ready    (insert_ready),
    .pop_valid       (pop_valid),
    .pop_channel     (pop_channel),
    .count           (heap_count),
    .init_done       (init_done)
  );

  always #0.5 clk = ~clk;

  // Inputs for the next cycle, applied at the falling edge
  logic        drive_result_valid = 1'b0;
  logic        drive_result_send = 1'b0;
  logic [63:0] drive_result_request = 64'd0;
  logic        drive_result_start_timer = 1'b0;
  logic [7:0]  drive_result_channel = 8'd0;
  logic        drive_escalate_valid = 1'b0;
  logic [31:0] drive_escalate_message = 32'd0;
  logic        drive_rewind_ready = 1'b1;
  logic        drive_snap_ready = 1'b1;

  // Channel model of the update pipeline
  logic        range_open [256];
  logic        armed [256];
  logic        rerequested [256];
  int          retries [256];
  logic        escalated [256];
  logic [3:0]  tag [256];

  // Scoreboard
  logic        pending_new [256];
  logic        pending_retry [256];
  int          waited_new [256];
  int          waited_retry [256];
  operation_t  pipe[$];
  logic [63:0] expected_rewind[$];
  logic [27:0] expected_insert[$];
  logic [31:0] expected_snap[$];
  int          snap_held = 0;
  int          errors = 0;
  int          cycle = 0;
  int          sends = 0;
  int          retry_sends = 0;
  int          lost = 0;
  int          counted_requests = 0;
  int          counted_retries = 0;
  int          counted_lost = 0;
  int          issued = 0;
  int          escalations = 0;
  int          inserts = 0;
  int          pops = 0;

  // Stimulus settings, changed by phase
  int          gap_percent = 10;
  int          close_percent = 3;
  int          rearm_percent = 2;
  int          ready_percent = 70;
  int          rewind_percent = 90;
  int          snap_percent = 90;
  int          extra_escalate_percent = 0;
  int          channel_max = 255;
  logic        quiet = 1'b0;

  // Previous-edge values for detecting a new offer
  logic        last_offer = 1'b0;
  logic        last_reset = 1'b0;
  logic        last_accept = 1'b0;
  logic        last_gap_valid = 1'b0;
  logic [7:0]  last_gap_channel = 8'd0;
  logic        last_pop_valid = 1'b0;
  logic [7:0]  last_pop_channel = 8'd0;
  logic        last_enabled = 1'b1;
  logic        last_accept_cycle_valid = 1'b0;

  // Token and time base checks
  int          token_window_start = 0;
  int          token_window_sends = 0;
  int          last_tick_cycle = -1;
  logic [19:0] last_now = 20'd0;
  int          tick_checks = 0;
  int          ticks_to_skip = 0;
  logic        tick_check_on = 1'b0;

  task automatic fail(input string message);
    $display("ERROR cycle %0d: %s", cycle, message);
    errors++;
    if (errors > 10) begin
      $display("UNIT FAIL");
      $finish;
    end
  endtask

  task automatic clear_model();
    pipe.delete();
    expected_rewind.delete();
    expected_insert.delete();
    expected_snap.delete();
    snap_held = 0;
    for (int i = 0; i < 256; i++) begin
      range_open[i] = 1'b0;
      armed[i] = 1'b0;
      rerequested[i] = 1'b0;
      retries[i] = 0;
      escalated[i] = 1'b0;
      tag[i] = 4'd0;
      pending_new[i] = 1'b0;
      pending_retry[i] = 1'b0;
      waited_new[i] = 0;
      waited_retry[i] = 0;
    end
  endtask

  // Decide the result of a request operation as the update pipeline would
  task automatic make_result(input operation_t operation);
    logic [7:0] channel;
    logic [63:0] word;
    channel = operation.channel;
    drive_result_valid = 1'b1;
    drive_result_send = 1'b0;
    drive_result_start_timer = 1'b0;
    drive_result_channel = channel;
    drive_escalate_valid = 1'b0;
    word = 64'd0;
    if (!operation.retry) begin
      if (!escalated[channel] && range_open[channel]) begin
        tag[channel] = tag[channel] + 1'b1;
        word = {32'(channel) * 32'd1000, 16'd5, 4'd1, tag[channel], channel};
        drive_result_send = 1'b1;
        if (armed[channel]) begin
          rerequested[channel] = 1'b1;
        end else begin
          armed[channel] = 1'b1;
          drive_result_start_timer = 1'b1;
        end
      end
    end else if (escalated[channel] || !range_open[channel]) begin
      armed[channel] = 1'b0;
      rerequested[channel] = 1'b0;
    end else if (rerequested[channel]) begin
      rerequested[channel] = 1'b0;
      drive_result_start_timer = 1'b1;
    end else if (retries[channel] >= RETRY_LIMIT) begin
      armed[channel] = 1'b0;
      escalated[channel] = 1'b1;
      drive_escalate_valid = 1'b1;
      drive_escalate_message = {16'(channel * 7), 4'(retries[channel]), 4'd3, channel};
    end else begin
      retries[channel]++;
      tag[channel] = tag[channel] + 1'b1;
      word = {32'(channel) * 32'd1000, 16'd9, 4'd2, tag[channel], channel};
      drive_result_send = 1'b1;
      drive_result_start_timer = 1'b1;
    end
    drive_result_request = word;
  endtask

  // Check every cycle
  always @(posedge clk) begin
    logic offer_new;
    operation_t operation;
    int in_flight;
    cycle++;

    if (rst_n && init_done) begin
      // A new offer was loaded at the previous edge
      offer_new = op_valid && (!last_offer || last_accept);
      if (offer_new) begin
        issued++;
        if (!last_enabled) begin
          fail("operation loaded while requests are disabled");
        end
        if (op_retry) begin
          if (!pending_retry[op_channel]) begin
            fail($sformatf("retry operation for channel %0d, which is not due", op_channel));
          end
          pending_retry[op_channel] = last_pop_valid && last_pop_channel == op_channel;
        end else begin
          if (!pending_new[op_channel]) begin
            fail($sformatf("new-gap operation for channel %0d, which has no new gap", op_channel));
          end
          pending_new[op_channel] = last_gap_valid && last_gap_channel == op_channel;
        end
        // Round robin: no channel waits behind more than the other 255 of its vector
        for (int i = 0; i < 256; i++) begin
          if (pending_new[i] && !op_retry) begin
            waited_new[i]++;
          end
          if (pending_retry[i] && op_retry) begin
            waited_retry[i]++;
          end
          if (waited_new[i] > 257 || waited_retry[i] > 257) begin
            fail($sformatf("channel %0d waits behind more than 256 operations", i));
          end
        end
        if (op_retry) begin
          waited_retry[op_channel] = 0;
        end else begin
          waited_new[op_channel] = 0;
        end
      end

      // Operation accepted into the pipeline
      if (op_valid && op_ready) begin
        operation.channel = op_channel;
        operation.retry = op_retry;
        operation.due = cycle + PIPE_LATENCY;
        pipe.push_back(operation);
        in_flight = pipe.size();
        if (in_flight > 2) begin
          fail($sformatf("%0d operations in the pipeline", in_flight));
        end
      end

      // Results as the issuer sees them
      if (result_valid) begin
        if (result_send) begin
          expected_rewind.push_back(result_request);
          sends++;
          token_window_sends++;
          if (result_request[15:12] == 4'd2) begin
            retry_sends++;
          end
        end
        if (result_start_timer) begin
          expected_insert.push_back({now + 20'(timeout_ticks == 0 ? 18'd1 : timeout_ticks), result_channel});
        end
      end
      if (escalate_valid) begin
        escalations++;
        if (snap_held < 16) begin
          expected_snap.push_back(escalate_message);
          snap_held++;
        end else begin
          lost++;
        end
      end

      // Marks into the two vectors
      if (gap_valid) begin
        pending_new[gap_channel] = 1'b1;
      end
      if (pop_valid) begin
        pops++;
        if (!armed[pop_channel]) begin
          fail($sformatf("timer popped for channel %0d, which is not armed", pop_channel));
        end
        pending_retry[pop_channel] = 1'b1;
      end

      // Outputs
      if (rewind_valid && rewind_ready) begin
        if (expected_rewind.size() == 0) begin
          fail("request with none expected");
        end else if (rewind_data != expected_rewind.pop_front()) begin
          fail($sformatf("request %h out of order", rewind_data));
        end
      end
      if (insert_valid && insert_ready) begin
        inserts++;
        if (expected_insert.size() == 0) begin
          fail("timer insert with none expected");
        end else if ({insert_deadline, insert_channel} != expected_insert.pop_front()) begin
          fail($sformatf("timer insert %h, %0d out of order", insert_deadline, insert_channel));
        end
      end
      if (snap_valid && snap_ready) begin
        snap_held--;
        if (expected_snap.size() == 0) begin
          fail("snapshot message with none expected");
        end else if (snap_data != expected_snap.pop_front()) begin
          fail($sformatf("snapshot message %h out of order", snap_data));
        end
      end
      if (count_request) begin
        counted_requests++;
      end
      if (count_retry) begin
        counted_retries++;
      end
      if (count_snap_lost) begin
        counted_lost++;
      end

      // Time base: one tick every PRESCALER cycles
      if (now != last_now) begin
        if (now != last_now + 1'b1) begin
          fail("time base skipped");
        end
        if (tick_check_on && last_tick_cycle >= 0 && ticks_to_skip == 0 && cycle - last_tick_cycle != (prescaler == 0 ? 1 : prescaler)) begin
          fail($sformatf("tick after %0d cycles with prescaler %0d", cycle - last_tick_cycle, prescaler));
        end
        last_tick_cycle = cycle;
        tick_checks++;
        if (ticks_to_skip != 0) begin
          ticks_to_skip--;
        end
      end
      last_now = now;

      // Token bucket: never more than the depth plus one per interval
      if (token_interval != 0 && token_window_sends > token_depth + (cycle - token_window_start) / token_interval + 1) begin
        fail($sformatf("%0d requests in %0d cycles", token_window_sends, cycle - token_window_start));
      end
    end else if (last_reset && (op_valid || rewind_valid || snap_valid || insert_valid)) begin
      fail("transfer offered during reset");
    end
    last_reset = !rst_n;

    last_offer = op_valid;
    last_accept = op_valid && op_ready;
    last_gap_valid = gap_valid;
    last_gap_channel = gap_channel;
    last_pop_valid = pop_valid;
    last_pop_channel = pop_channel;
    last_enabled = requests_enabled;

    // Decide the next cycle
    drive_result_valid = 1'b0;
    drive_result_send = 1'b0;
    drive_result_start_timer = 1'b0;
    drive_escalate_valid = 1'b0;
    if (rst_n && init_done) begin
      if (pipe.size() != 0 && pipe[0].due <= cycle + 1) begin
        make_result(pipe.pop_front());
      end else if (extra_escalate_percent != 0 && $urandom_range(99, 0) < extra_escalate_percent) begin
        drive_escalate_valid = 1'b1;
        drive_escalate_message = $urandom();
      end
    end
    drive_rewind_ready = $urandom_range(99, 0) < rewind_percent;
    drive_snap_ready = $urandom_range(99, 0) < snap_percent;
  end

  // Offer a gap mark for a channel whose range opens, and accept operations
  always @(negedge clk) begin
    logic [7:0] channel;
    result_valid <= drive_result_valid;
    result_send <= drive_result_send;
    result_request <= drive_result_request;
    result_start_timer <= drive_result_start_timer;
    result_channel <= drive_result_channel;
    escalate_valid <= drive_escalate_valid;
    escalate_message <= drive_escalate_message;
    rewind_ready <= drive_rewind_ready;
    snap_ready <= drive_snap_ready;
    gap_valid <= 1'b0;
    if (rst_n && init_done && !quiet) begin
      if ($urandom_range(99, 0) < gap_percent) begin
        channel = 8'($urandom_range(channel_max, 0));
        if (!escalated[channel]) begin
          range_open[channel] = 1'b1;
          gap_valid <= 1'b1;
          gap_channel <= channel;
        end
      end
      if ($urandom_range(99, 0) < close_percent) begin
        range_open[$urandom_range(channel_max, 0)] = 1'b0;
      end
      if ($urandom_range(99, 0) < rearm_percent) begin
        channel = 8'($urandom_range(channel_max, 0));
        if (escalated[channel] && !armed[channel]) begin
          escalated[channel] = 1'b0;
          retries[channel] = 0;
        end
      end
    end
    op_ready <= op_valid && !last_accept && $urandom_range(99, 0) < ready_percent;
  end

  task automatic run_phase(input string name, input int cycles);
    int start_sends;
    int start_pops;
    int start_escalations;
    start_sends = sends;
    start_pops = pops;
    start_escalations = escalations;
    repeat (cycles) @(posedge clk);
    $display("%s: %0d requests, %0d timer pops, %0d escalations, heap %0d", name, sends - start_sends, pops - start_pops,
             escalations - start_escalations, heap_count);
  endtask

  task automatic settle(input string name);
    int limit;
    quiet = 1'b1;
    rewind_percent = 100;
    snap_percent = 100;
    limit = 0;
    while ((pipe.size() != 0 || expected_rewind.size() != 0 || expected_insert.size() != 0 || expected_snap.size() != 0
            || op_valid) && limit < 20000) begin
      @(posedge clk);
      limit++;
    end
    if (limit >= 20000) begin
      fail($sformatf("%s: traffic did not settle", name));
    end
    quiet = 1'b0;
  endtask

  // A new prescaler applies from the next tick on
  task automatic set_prescaler(input logic [15:0] value);
    @(negedge clk);
    prescaler = value;
    last_tick_cycle = -1;
    ticks_to_skip = 2;
  endtask

  task automatic reset_block();
    @(negedge clk);
    rst_n <= 1'b0;
    repeat (4) @(posedge clk);
    clear_model();
    @(negedge clk);
    rst_n <= 1'b1;
    while (!init_done) begin
      @(posedge clk);
    end
    last_tick_cycle = -1;
    last_now = now;
    $display("reset: initialised at cycle %0d", cycle);
  endtask

  initial begin
    $display("request_issuer with a heap of %0d timers", CAPACITY);
    clear_model();
    reset_block();

    // Steady traffic
    tick_check_on = 1'b1;
    run_phase("steady", 20000);

    // Prescaler of 0 taken as 1, and a timeout of 0 taken as 1
    set_prescaler(16'd0);
    timeout_ticks = 18'd0;
    run_phase("prescaler 0", 3000);
    set_prescaler(16'd7);
    timeout_ticks = 18'd60;
    run_phase("prescaler 7", 6000);

    // Rate limit of one request every 40 cycles from a bucket of 4
    @(negedge clk);
    token_depth = 8'd4;
    token_interval = 16'd40;
    token_window_start = cycle;
    token_window_sends = 0;
    gap_percent = 40;
    run_phase("rate limit", 20000);
    if (token_window_sends < 20000 / 40 * 8 / 10) begin
      fail($sformatf("only %0d requests under the rate limit", token_window_sends));
    end
    @(negedge clk);
    token_interval = 16'd0;
    gap_percent = 10;

    // Requests disabled, then enabled
    @(negedge clk);
    requests_enabled = 1'b0;
    run_phase("disabled", 3000);
    @(negedge clk);
    requests_enabled = 1'b1;
    run_phase("enabled", 3000);

    // Rewinder held back
    rewind_percent = 2;
    run_phase("rewinder slow", 8000);
    rewind_percent = 90;

    // Long timeouts fill the heap
    @(negedge clk);
    timeout_ticks = 18'd200000;
    gap_percent = 60;
    close_percent = 0;
    rearm_percent = 50;
    run_phase("heap fill", 12000);
    if (heap_count != 9'(CAPACITY)) begin
      fail($sformatf("heap holds %0d, expected full", heap_count));
    end
    set_prescaler(16'd1);
    timeout_ticks = 18'd30;
    rearm_percent = 2;
    close_percent = 3;
    gap_percent = 10;
    run_phase("heap full", 4000);

    // Snapshot link held back while channels escalate
    settle("before snapshots");
    snap_percent = 0;
    extra_escalate_percent = 30;
    quiet = 1'b1;
    run_phase("snapshots held", 200);
    extra_escalate_percent = 0;
    snap_percent = 50;
    run_phase("snapshots released", 200);
    quiet = 1'b0;
    snap_percent = 90;

    // Core reset in mid-traffic
    set_prescaler(16'd3);
    run_phase("before reset", 2000);
    reset_block();
    run_phase("after reset", 10000);

    settle("end");
    if (counted_requests != sends || counted_retries != retry_sends || counted_lost != lost) begin
      fail($sformatf("counters %0d/%0d/%0d, expected %0d/%0d/%0d", counted_requests, counted_retries, counted_lost,
                     sends, retry_sends, lost));
    end
    if (lost == 0) begin
      fail("no snapshot message was lost to a full queue");
    end
    $display("total: %0d operations, %0d requests, %0d retries, %0d inserts, %0d escalations, %0d lost, %0d ticks, %0d errors",
             issued, sends, retry_sends, inserts, escalations, lost, tick_checks, errors);
    if (errors == 0) begin
      $display("UNIT PASS");
    end else begin
      $display("UNIT FAIL");
    end
    $finish;
  end

endmodule
