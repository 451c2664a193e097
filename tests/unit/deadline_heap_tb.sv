// Deadline heap unit test

`timescale 1ns/1ps

module deadline_heap_tb;

  parameter HEAP_FLOP_LEVELS = 6;

  localparam CAPACITY = (1 << (HEAP_FLOP_LEVELS + 2)) - 1;

  typedef struct packed {
    logic [19:0] deadline;
    logic [7:0]  channel;
  } entry_t;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic [19:0] now = 20'd0;
  logic        insert_valid = 1'b0;
  logic [19:0] insert_deadline = 20'd0;
  logic [7:0]  insert_channel = 8'd0;
  logic        insert_ready;
  logic        pop_valid;
  logic [7:0]  pop_channel;
  logic [8:0]  count;
  logic        init_done;

  entry_t      model[$];
  int          errors = 0;
  int          inserts = 0;
  int          pops = 0;
  int          due_wait = 0;
  int          cycle = 0;

  // Stimulus settings, changed by phase
  int          insert_percent = 50;
  int          timeout_max = 200;
  int          step_max = 1;
  int          channel_max = 255;
  int          deadline_set = 0;
  int          now_jump = 0;
  logic        check_live = 1'b1;
  logic        reset_seen = 1'b0;
  logic        reset_acted = 1'b0;

  // Inputs for the next cycle, applied at the falling edge
  logic        drive_reset_n = 1'b0;
  logic [19:0] drive_now = 20'd0;
  logic        drive_valid = 1'b0;
  logic [19:0] drive_deadline = 20'd0;
  logic [7:0]  drive_channel = 8'd0;

  deadline_heap #(
    .HEAP_FLOP_LEVELS (HEAP_FLOP_LEVELS)
  ) dut (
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
    .count           (count),
    .init_done       (init_done)
  );

  always #0.5 clk = ~clk;

  // Order deadlines against the current time
  function automatic int unsigned key(input logic [19:0] deadline);
    logic [19:0] shifted;
    shifted = deadline - now + 20'h80000;
    return shifted;
  endfunction

  function automatic logic is_due(input logic [19:0] deadline);
    logic [19:0] difference;
    difference = now - deadline;
    return ~difference[19];
  endfunction

  function automatic int earliest();
    int best;
    best = 0;
    foreach (model[i]) begin
      if (key(model[i].deadline) < key(model[best].deadline)) begin
        best = i;
      end
    end
    return best;
  endfunction

  task automatic fail(input string message);
    $display("ERROR cycle %0d: %s", cycle, message);
    errors++;
    if (errors > 10) begin
      $display("UNIT FAIL");
      $finish;
    end
  endtask

  function automatic entry_t next_item();
    entry_t item;
    int unsigned timeout;
    timeout = $urandom_range(timeout_max, 0);
    if (deadline_set != 0) begin
      timeout = timeout - (timeout % deadline_set);
    end
    item.deadline = now + timeout[19:0];
    item.channel = 8'($urandom_range(channel_max, 0));
    return item;
  endfunction

  // Check every cycle against the sorted model
  always @(posedge clk) begin
    entry_t item;
    int     best;
    int     match;
    cycle++;
    if (rst_n && init_done) begin
      if (count != 9'(model.size())) begin
        fail($sformatf("count %0d, model %0d", count, model.size()));
      end
      if (pop_valid && insert_ready) begin
        fail("insert offered while popping");
      end
      if (pop_valid) begin
        if (model.size() == 0) begin
          fail("pop from an empty heap");
        end else begin
          best = earliest();
          match = -1;
          foreach (model[i]) begin
            if (match < 0 && model[i].deadline == model[best].deadline && model[i].channel == pop_channel) begin
              match = i;
            end
          end
          if (match < 0) begin
            fail($sformatf("pop channel %0d, expected deadline %0h", pop_channel, model[best].deadline));
          end else begin
            if (!is_due(model[match].deadline)) begin
              fail($sformatf("pop of deadline %0h before it is due at %0h", model[match].deadline, now));
            end
            model.delete(match);
          end
        end
        pops++;
        due_wait = 0;
      end else if (model.size() != 0 && is_due(model[earliest()].deadline)) begin
        due_wait++;
        if (check_live && due_wait > 4) begin
          fail("due entry not popped");
        end
      end
      if (insert_valid && insert_ready) begin
        if (model.size() >= CAPACITY) begin
          fail("insert accepted into a full heap");
        end
        model.push_back('{insert_deadline, insert_channel});
        inserts++;
        drive_valid = 1'b0;
      end
    end else if ((reset_acted || (rst_n && reset_seen)) && (insert_ready || pop_valid)) begin
      fail("transfer offered during reset or initialisation");
    end

    // Judge outputs only after a reset edge
    if (!rst_n) begin
      reset_seen = 1'b1;
    end
    reset_acted = !rst_n;

    // Drive the next cycle
    drive_now = now + 20'($urandom_range(step_max, 0)) + 20'(now_jump);
    now_jump = 0;
    if (!drive_valid) begin
      if ($urandom_range(99, 0) < insert_percent) begin
        item = next_item();
        drive_valid = 1'b1;
        drive_deadline = item.deadline;
        drive_channel = item.channel;
      end
    end
  end

  always @(negedge clk) begin
    rst_n <= drive_reset_n;
    now <= drive_now;
    insert_valid <= drive_valid;
    insert_deadline <= drive_deadline;
    insert_channel <= drive_channel;
  end

  task automatic run_phase(input string name, input int cycles);
    int start_inserts;
    int start_pops;
    start_inserts = inserts;
    start_pops = pops;
    repeat (cycles) @(posedge clk);
    $display("%s: %0d inserts, %0d pops, %0d held", name, inserts - start_inserts, pops - start_pops, model.size());
  endtask

  task automatic reset_heap();
    int wait_cycles;
    drive_reset_n = 1'b0;
    repeat (5) @(posedge clk);
    drive_reset_n = 1'b1;
    @(posedge clk);
    model.delete();
    wait_cycles = 0;
    while (!init_done) begin
      @(posedge clk);
      wait_cycles++;
    end
    if (wait_cycles > 256) begin
      fail($sformatf("initialisation took %0d cycles", wait_cycles));
    end
    $display("reset: init done after %0d cycles", wait_cycles);
  endtask

  initial begin
    $display("deadline_heap with %0d flop levels, capacity %0d", HEAP_FLOP_LEVELS, CAPACITY);
    drive_now = 20'hFF000;
    reset_heap();

    // Mixed traffic at a steady time base
    run_phase("mixed", 40000);

    // Many equal deadlines
    deadline_set = 16;
    channel_max = 3;
    run_phase("ties", 30000);
    deadline_set = 0;
    channel_max = 255;

    // Fill to capacity with long timeouts, then let time run
    timeout_max = 4000;
    insert_percent = 100;
    step_max = 0;
    run_phase("fill", 4 * CAPACITY);
    if (model.size() != CAPACITY) begin
      fail($sformatf("heap holds %0d after filling", model.size()));
    end
    run_phase("full", 200);
    insert_percent = 0;
    step_max = 40;
    run_phase("drain", 2000);
    if (model.size() != 0) begin
      fail($sformatf("heap holds %0d after draining", model.size()));
    end

    // Reset in the middle of traffic
    timeout_max = 3000;
    insert_percent = 90;
    step_max = 2;
    run_phase("load", 1500);
    reset_heap();
    timeout_max = 200;
    insert_percent = 50;
    step_max = 1;
    run_phase("after reset", 20000);

    // Long timeouts with fast time across the wrap
    timeout_max = 200000;
    step_max = 200;
    insert_percent = 30;
    run_phase("long", 40000);
    insert_percent = 0;
    run_phase("long drain", 3000);
    if (model.size() != 0) begin
      fail($sformatf("heap holds %0d after the long drain", model.size()));
    end

    // Stop time, then release a backlog of due entries
    timeout_max = 50;
    step_max = 0;
    insert_percent = 100;
    run_phase("stopped", 1000);
    check_live = 1'b0;
    now_jump = 100;
    insert_percent = 0;
    run_phase("backlog", 2 * CAPACITY + 20);
    check_live = 1'b1;
    if (model.size() != 0) begin
      fail($sformatf("heap holds %0d after the backlog", model.size()));
    end

    $display("total: %0d inserts, %0d pops, %0d errors", inserts, pops, errors);
    if (errors == 0) begin
      $display("UNIT PASS");
    end else begin
      $display("UNIT FAIL");
    end
    $finish;
  end

endmodule
