// Register ring path unit test: node, bridge and control registers

`timescale 1ns/1ps

module ring_path_tb;

  localparam [1:0] OP_PROBE = 2'd0;
  localparam [1:0] OP_READ = 2'd1;
  localparam [1:0] OP_WRITE = 2'd2;
  localparam [1:0] OP_FETCH = 2'd3;

  localparam [2:0] OK = 3'd0;
  localparam [2:0] PENDING = 3'd1;
  localparam [2:0] BUSY = 3'd2;
  localparam [2:0] NOT_READY = 3'd3;
  localparam [2:0] ADDRESS_ERROR = 3'd4;
  localparam [2:0] ABORTED = 3'd5;
  localparam [2:0] IDLE = 3'd6;

  localparam INIT_CYCLES = 256;

  // Clocks: 1.111 ns core, 10 ns ring with its own phase
  logic        clk = 1'b0;
  logic        ring_clk = 1'b0;

  always #0.5555 clk = ~clk;

  initial begin
    #3.3;
    forever #5.0 ring_clk = ~ring_clk;
  end

  // Resets at the pins and their synchronizers
  logic        rst_n_pin = 1'b0;
  logic        ring_rst_n_pin = 1'b0;
  logic        rst_sync_n;
  logic        ring_rst_sync_n;

  reset_sync u_core_reset (
    .clk        (clk),
    .rst_n      (rst_n_pin),
    .scan_mode  (1'b0),
    .rst_sync_n (rst_sync_n)
  );

  reset_sync u_ring_reset (
    .clk        (ring_clk),
    .rst_n      (ring_rst_n_pin),
    .scan_mode  (1'b0),
    .rst_sync_n (ring_rst_sync_n)
  );

  // Ring side
  logic [31:0] ring_in_data = 32'd0;
  logic        ring_in_valid = 1'b0;
  logic [31:0] ring_out_data;
  logic        ring_out_valid;
  logic        req;
  logic [1:0]  req_op;
  logic [15:0] req_address;
  logic [31:0] req_wdata;
  logic        ring_ack;
  logic [31:0] ring_rdata;
  logic        ring_error;
  logic        ring_core_ready;

  // Core side
  logic        cmd_valid;
  logic [1:0]  cmd_op;
  logic [15:0] cmd_address;
  logic [31:0] cmd_wdata;
  logic        cmd_done;
  logic [31:0] cmd_rdata;
  logic        cmd_error;
  logic        core_ready = 1'b0;
  logic        requests_enabled;
  logic [17:0] timeout_ticks;
  logic [15:0] prescaler;
  logic [2:0]  retry_limit;
  logic [15:0] token_interval;
  logic [7:0]  token_depth;
  logic [7:0]  coalesce_gap;
  logic        op_valid;
  logic        op_rearm;
  logic [7:0]  op_channel;
  logic [31:0] op_edge;
  logic        op_ready = 1'b0;
  logic        result_valid = 1'b0;
  logic        result_wait = 1'b0;
  logic [63:0] result_state = 64'd0;
  logic [13:0] count_events = 14'd0;
  logic [8:0]  hold_free = 9'd256;
  logic [8:0]  heap_count = 9'd0;

  ring_node u_ring (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_sync_n),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .req            (req),
    .req_op         (req_op),
    .req_address    (req_address),
    .req_wdata      (req_wdata),
    .ack            (ring_ack),
    .ack_rdata      (ring_rdata),
    .ack_error      (ring_error),
    .core_ready     (ring_core_ready)
  );

  ring_bridge u_bridge (
    .clk             (clk),
    .rst_n           (rst_sync_n),
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_sync_n),
    .ring_req        (req),
    .ring_op         (req_op),
    .ring_address    (req_address),
    .ring_wdata      (req_wdata),
    .ring_ack        (ring_ack),
    .ring_rdata      (ring_rdata),
    .ring_error      (ring_error),
    .ring_core_ready (ring_core_ready),
    .cmd_valid       (cmd_valid),
    .cmd_op          (cmd_op),
    .cmd_address     (cmd_address),
    .cmd_wdata       (cmd_wdata),
    .cmd_done        (cmd_done),
    .cmd_rdata       (cmd_rdata),
    .cmd_error       (cmd_error),
    .core_ready      (core_ready)
  );

  control_registers u_control (
    .clk              (clk),
    .rst_n            (rst_sync_n),
    .init_done        (core_ready),
    .scan_en          (1'b0),
    .cmd_valid        (cmd_valid),
    .cmd_op           (cmd_op),
    .cmd_address      (cmd_address),
    .cmd_wdata        (cmd_wdata),
    .cmd_done         (cmd_done),
    .cmd_rdata        (cmd_rdata),
    .cmd_error        (cmd_error),
    .requests_enabled (requests_enabled),
    .timeout_ticks    (timeout_ticks),
    .prescaler        (prescaler),
    .retry_limit      (retry_limit),
    .token_interval   (token_interval),
    .token_depth      (token_depth),
    .coalesce_gap     (coalesce_gap),
    .op_valid         (op_valid),
    .op_rearm         (op_rearm),
    .op_channel       (op_channel),
    .op_edge          (op_edge),
    .op_ready         (op_ready),
    .result_valid     (result_valid),
    .result_wait      (result_wait),
    .result_state     (result_state),
    .count_events     (count_events),
    .hold_free        (hold_free),
    .heap_count       (heap_count)
  );

  int          errors = 0;

  task automatic fail(input string message);
    $display("ERROR at %t: %s", $time, message);
    errors++;
    if (errors > 10) begin
      $display("UNIT FAIL");
      $finish;
    end
  endtask

  // Core clock side: initialisation, update pipeline responder and counter events

  int          init_count = 0;
  logic        drive_core_ready = 1'b0;
  logic        drive_op_ready = 1'b0;
  logic        drive_result_valid = 1'b0;
  logic        drive_result_wait = 1'b0;
  logic [63:0] drive_result_state = 64'd0;
  logic [13:0] drive_events = 14'd0;
  logic        events_on = 1'b0;
  int          ready_percent = 60;
  int          wait_percent = 0;
  int          result_delay = -1;
  int          result_delay_max = 5;
  int          core_cycle = 0;
  int          wait_cycle = -1;
  logic        last_op_valid = 1'b0;
  logic        result_rearm = 1'b0;
  logic [7:0]  result_channel = 8'd0;
  longint      expected_count [12];
  int          rearms_done = 0;
  int          state_reads_done = 0;
  logic [7:0]  last_rearm_channel = 8'd0;
  logic [31:0] last_rearm_edge = 32'd0;
  logic [31:0] model_rearm_edge = 32'd0;
  logic [7:0]  model_state_channel = 8'd0;

  function automatic logic [63:0] state_word(input logic [7:0] channel);
    return {8'hA5, channel, 16'(channel * 16'd3), 32'(channel) * 32'd1234567};
  endfunction

  always @(posedge clk) begin
    if (!rst_sync_n) begin
      wait_cycle = -1;
      init_count = 0;
      drive_core_ready = 1'b0;
      result_delay = -1;
      drive_result_valid = 1'b0;
      for (int i = 0; i < 12; i++) begin
        expected_count[i] = 0;
      end
    end else begin
      if (init_count < INIT_CYCLES) begin
        init_count++;
      end else begin
        drive_core_ready = 1'b1;
      end

      // Count the events that the registers sample at this edge
      for (int i = 0; i < 9; i++) begin
        expected_count[i] += count_events[i];
      end
      expected_count[9] += count_events[9] + count_events[10];
      expected_count[10] += count_events[11] + count_events[12];
      expected_count[11] += count_events[13];

      // Take an operation and answer it a few cycles later
      if (op_valid && !core_ready) begin
        fail("operation offered while the core is not ready");
      end
      if (op_valid && !last_op_valid && wait_cycle >= 0 && core_cycle - wait_cycle < 16) begin
        fail($sformatf("re-arm offered again %0d cycles after it had to wait", core_cycle - wait_cycle));
      end
      last_op_valid = op_valid;
      core_cycle++;
      drive_result_valid = 1'b0;
      if (op_valid && op_ready) begin
        if (result_delay >= 0) begin
          fail("operation offered before the last one was answered");
        end
        result_delay = $urandom_range(result_delay_max, 1);
        result_rearm = op_rearm;
        result_channel = op_channel;
        if (op_rearm && op_edge != model_rearm_edge) begin
          fail($sformatf("re-arm edge %h, expected %h", op_edge, model_rearm_edge));
        end
        if (!op_rearm && op_channel != model_state_channel) begin
          fail($sformatf("state read of channel %0d, expected %0d", op_channel, model_state_channel));
        end
      end else if (result_delay > 0) begin
        result_delay--;
      end else if (result_delay == 0) begin
        result_delay = -1;
        drive_result_valid = 1'b1;
        drive_result_wait = result_rearm && $urandom_range(99, 0) < wait_percent;
        wait_cycle = drive_result_wait ? core_cycle + 1 : -1;
        drive_result_state = state_word(result_channel);
        if (!drive_result_wait) begin
          if (result_rearm) begin
            rearms_done++;
            last_rearm_channel = result_channel;
            last_rearm_edge = op_edge;
          end else begin
            state_reads_done++;
          end
        end
      end
    end
    drive_op_ready = $urandom_range(99, 0) < ready_percent;
    drive_events = events_on ? 14'($urandom()) & 14'($urandom()) : 14'd0;
  end

  always @(negedge clk) begin
    core_ready <= drive_core_ready;
    op_ready <= drive_op_ready & op_valid;
    result_valid <= drive_result_valid;
    result_wait <= drive_result_wait;
    result_state <= drive_result_state;
    count_events <= drive_events;
  end

  // Ring clock side: frame driver and monitor

  typedef struct {
    logic [31:0] word;
    int          frame;
    logic        header;
  } ring_word_t;

  ring_word_t  transmit[$];
  ring_word_t  in_flight[$];
  int          in_flight_cycle[$];
  int          ring_cycle = 0;
  int          next_frame = 0;
  logic [31:0] reply_header [int];
  logic [31:0] reply_data [int];
  logic        reply_lost [int];
  logic [31:0] sent_header [int];
  logic [31:0] sent_data [int];
  int          passing_percent = 20;
  int          idle_percent = 20;
  int          passing_frames = 0;
  int          served_frames = 0;
  logic        last_ring_reset = 1'b0;
  logic        ring_reset_acted = 1'b0;

  function automatic logic [31:0] header_word(input logic [3:0] hop, input logic [1:0] op, input logic served,
                                              input logic [15:0] address);
    return {hop, op, served, 3'd0, 6'd0, address};
  endfunction

  function automatic int queue_frame(input logic [31:0] header, input logic [31:0] data);
    ring_word_t word;
    int frame;
    frame = next_frame;
    next_frame++;
    sent_header[frame] = header;
    sent_data[frame] = data;
    word.frame = frame;
    word.word = header;
    word.header = 1'b1;
    transmit.push_back(word);
    word.word = data;
    word.header = 1'b0;
    transmit.push_back(word);
    return frame;
  endfunction

  // Drive one word a cycle; fill idle cycles with frames for other nodes
  always @(negedge ring_clk) begin
    ring_word_t word;
    logic [31:0] header;
    if (transmit.size() == 0 && ring_rst_sync_n && $urandom_range(99, 0) < passing_percent) begin
      if ($urandom_range(1, 0) == 1) begin
        header = header_word(4'($urandom_range(15, 1)), 2'($urandom()), 1'b0, 16'($urandom()));
      end else begin
        header = header_word(4'($urandom()), 2'($urandom()), 1'b1, 16'($urandom()));
        header[24:22] = 3'($urandom());
      end
      header[21:16] = 6'($urandom());
      void'(queue_frame(header, $urandom()));
      passing_frames++;
    end
    // Start a frame only with the ring out of reset, so that no data word arrives first
    if (transmit.size() != 0 && (!transmit[0].header || (ring_rst_n_pin && ring_rst_sync_n && $urandom_range(99, 0) >= idle_percent))) begin
      word = transmit.pop_front();
      ring_in_valid <= 1'b1;
      ring_in_data <= word.word;
      in_flight.push_back(word);
    end else begin
      ring_in_valid <= 1'b0;
      ring_in_data <= $urandom();
    end
  end

  // Check latency and changes of every word leaving the node
  always @(posedge ring_clk) begin
    ring_word_t word;
    int sent_cycle;
    logic [31:0] header;
    logic [31:0] expected;
    ring_cycle++;

    // Judge the output only once the ring reset has acted
    if (ring_out_valid && ring_reset_acted) begin
      if (in_flight_cycle.size() == 0) begin
        fail("ring output with no frame in flight");
      end else begin
        word = in_flight.pop_front();
        sent_cycle = in_flight_cycle.pop_front();
        if (ring_cycle - sent_cycle != 2) begin
          fail($sformatf("frame %0d left after %0d cycles", word.frame, ring_cycle - sent_cycle));
        end
        header = sent_header[word.frame];
        if (word.header) begin
          expected = header;
          if (!header[25] && header[31:28] != 4'd0) begin
            expected[31:28] = header[31:28] - 1'b1;
          end else if (!header[25]) begin
            expected[25] = 1'b1;
            expected[24:22] = ring_out_data[24:22];
            served_frames++;
          end
          if (ring_out_data != expected) begin
            fail($sformatf("header %h left as %h", header, ring_out_data));
          end
          reply_header[word.frame] = ring_out_data;
        end else begin
          if (header[31:25] != {4'd0, OP_FETCH, 1'b0} && ring_out_data != word.word) begin
            fail($sformatf("data word of frame %0d changed to %h", word.frame, ring_out_data));
          end
          reply_data[word.frame] = ring_out_data;
        end
      end
    end

    // Words sampled or held in the node while its reset is low are dropped
    if (!ring_rst_sync_n) begin
      if (last_ring_reset && ring_out_valid) begin
        fail("ring output valid during the ring reset");
      end
      while (in_flight_cycle.size() != 0) begin
        word = in_flight.pop_front();
        void'(in_flight_cycle.pop_front());
        reply_lost[word.frame] = 1'b1;
      end
      if (ring_in_valid) begin
        word = in_flight.pop_back();
        reply_lost[word.frame] = 1'b1;
      end
    end else begin
      if (ring_in_valid) begin
        in_flight_cycle.push_back(ring_cycle);
      end
      if (!ring_out_valid && in_flight_cycle.size() != 0 && ring_cycle - in_flight_cycle[0] >= 2) begin
        fail("frame dropped outside a ring reset");
      end
    end
    last_ring_reset = !ring_rst_sync_n;
    if (!ring_rst_sync_n) begin
      ring_reset_acted = 1'b1;
    end
  end

  // Send a frame to the node and wait for its reply; returns 0 when the ring reset dropped it
  task automatic exchange(input logic [1:0] op, input logic [15:0] address, input logic [31:0] data,
                          output logic [2:0] status, output logic [31:0] reply);
    int frame;
    frame = queue_frame(header_word(4'd0, op, 1'b0, address), data);
    while (!reply_data.exists(frame) && !reply_lost.exists(frame)) begin
      @(posedge ring_clk);
    end
    if (reply_lost.exists(frame)) begin
      status = 3'd7;
      reply = 32'd0;
    end else begin
      status = reply_header[frame][24:22];
      reply = reply_data[frame];
    end
  endtask

  // One register access: start it, then fetch until it is no longer pending
  task automatic access(input logic [1:0] op, input logic [15:0] address, input logic [31:0] data,
                        output logic [2:0] status, output logic [31:0] value);
    logic [31:0] reply;
    int          fetches;
    exchange(op, address, data, status, reply);
    value = 32'd0;
    fetches = 0;
    if (status == PENDING) begin
      do begin
        exchange(OP_FETCH, 16'($urandom()), $urandom(), status, value);
        fetches++;
        if (status == PENDING && value != 32'd0) begin
          fail($sformatf("pending fetch returned data %h", value));
        end
      end while (status == PENDING && fetches < 200);
      if (status != OK && value != 32'd0) begin
        fail($sformatf("fetch with status %0d returned data %h", status, value));
      end
      if (status == OK && op == OP_WRITE && value != 32'd0) begin
        fail($sformatf("fetch after a write returned data %h", value));
      end
    end
  endtask

  task automatic expect_read(input logic [15:0] address, input logic [31:0] expected);
    logic [2:0]  status;
    logic [31:0] value;
    access(OP_READ, address, 32'd0, status, value);
    if (status != OK || value != expected) begin
      fail($sformatf("read of %h: status %0d value %h, expected %h", address, status, value, expected));
    end
  endtask

  task automatic expect_write(input logic [15:0] address, input logic [31:0] data, input logic [2:0] expected);
    logic [2:0]  status;
    logic [31:0] value;
    access(OP_WRITE, address, data, status, value);
    if (status != expected) begin
      fail($sformatf("write of %h to %h: status %0d, expected %0d", data, address, status, expected));
    end
  endtask

  task automatic expect_status(input logic [1:0] op, input logic [15:0] address, input logic [2:0] expected);
    logic [2:0]  status;
    logic [31:0] value;
    access(op, address, 32'd0, status, value);
    if (status != expected) begin
      fail($sformatf("op %0d at %h: status %0d, expected %0d", op, address, status, expected));
    end
  endtask

  task automatic wait_core_ready();
    logic [2:0]  status;
    logic [31:0] value;
    int          probes;
    probes = 0;
    do begin
      exchange(OP_PROBE, 16'd0, 32'd0, status, value);
      probes++;
    end while (status != OK && probes < 1000);
    if (status != OK) begin
      fail("core never became ready");
    end
  endtask

  // Reset values of the settings
  task automatic check_settings_reset();
    expect_read(16'h000, 32'h4741_5001);
    expect_read(16'h001, 32'd1);
    expect_read(16'h002, 32'd1000);
    expect_read(16'h003, 32'd900);
    expect_read(16'h004, 32'd3);
    expect_read(16'h005, 32'd0);
    expect_read(16'h006, 32'd16);
    expect_read(16'h007, 32'd4);
    expect_read(16'h011, 32'd0);
    expect_read(16'h012, 32'd0);
    model_rearm_edge = 32'd0;
    model_state_channel = 8'd0;
  endtask

  task automatic check_counters();
    for (int i = 0; i < 12; i++) begin
      expect_read(16'h020 + 16'(i), 32'(expected_count[i]));
    end
  endtask

  task automatic stop_events();
    events_on = 1'b0;
    repeat (2) @(posedge ring_clk);
  endtask

  // Settings: writable bits, reset values and the outputs that carry them
  task automatic check_settings_write();
    logic [31:0] value;
    value = $urandom();
    expect_write(16'h001, value, OK);
    expect_read(16'h001, {31'd0, value[0]});
    value = $urandom();
    expect_write(16'h002, value, OK);
    expect_read(16'h002, {14'd0, value[17:0]});
    value = $urandom();
    expect_write(16'h003, value, OK);
    expect_read(16'h003, {16'd0, value[15:0]});
    value = $urandom();
    expect_write(16'h004, value, OK);
    expect_read(16'h004, {29'd0, value[2:0]});
    value = $urandom();
    expect_write(16'h005, value, OK);
    expect_read(16'h005, {16'd0, value[15:0]});
    value = $urandom();
    expect_write(16'h006, value, OK);
    expect_read(16'h006, {24'd0, value[7:0]});
    value = $urandom();
    expect_write(16'h007, value, OK);
    expect_read(16'h007, {24'd0, value[7:0]});
    value = $urandom();
    expect_write(16'h011, value, OK);
    expect_read(16'h011, value);
    model_rearm_edge = value;
    value = $urandom();
    expect_write(16'h012, value, OK);
    expect_read(16'h012, {24'd0, value[7:0]});
    model_state_channel = value[7:0];
  endtask

  // Settings as the other units see them
  task automatic check_settings_outputs();
    expect_read(16'h001, {31'd0, requests_enabled});
    expect_read(16'h002, {14'd0, timeout_ticks});
    expect_read(16'h003, {16'd0, prescaler});
    expect_read(16'h004, {29'd0, retry_limit});
    expect_read(16'h005, {16'd0, token_interval});
    expect_read(16'h006, {24'd0, token_depth});
    expect_read(16'h007, {24'd0, coalesce_gap});
  endtask

  initial begin
    logic [2:0]  status;
    logic [31:0] value;
    int          rearms;
    int          channel;

    $timeformat(-9, 0, " ns", 0);
    $display("ring path: node, bridge and control registers");
    #20;
    rst_n_pin = 1'b1;
    #7;
    ring_rst_n_pin = 1'b1;

    // Idle fetch after reset, then wait for the core
    exchange(OP_FETCH, 16'd0, 32'hFFFF_FFFF, status, value);
    if (status != IDLE && status != NOT_READY) begin
      fail($sformatf("first fetch returned %0d", status));
    end
    expect_status(OP_READ, 16'h000, NOT_READY);
    wait_core_ready();
    exchange(OP_FETCH, 16'd0, 32'hFFFF_FFFF, status, value);
    if (status != IDLE || value != 32'd0) begin
      fail($sformatf("fetch before any access returned %0d, %h", status, value));
    end
    $display("reset values at %t", $time);
    check_settings_reset();
    check_counters();
    hold_free = 9'd256;
    heap_count = 9'd17;
    expect_read(16'h030, 32'd256);
    expect_read(16'h031, 32'd17);

    // Settings
    $display("settings at %t", $time);
    check_settings_write();
    check_settings_outputs();

    // Address errors
    $display("address errors at %t", $time);
    expect_write(16'h000, 32'd5, ADDRESS_ERROR);
    expect_write(16'h013, 32'd5, ADDRESS_ERROR);
    expect_write(16'h014, 32'd5, ADDRESS_ERROR);
    expect_write(16'h025, 32'd5, ADDRESS_ERROR);
    expect_write(16'h030, 32'd5, ADDRESS_ERROR);
    expect_write(16'h031, 32'd5, ADDRESS_ERROR);
    expect_write(16'h008, 32'd5, ADDRESS_ERROR);
    expect_write(16'hFFFF, 32'd5, ADDRESS_ERROR);
    expect_status(OP_READ, 16'h010, ADDRESS_ERROR);
    expect_status(OP_READ, 16'h015, ADDRESS_ERROR);
    expect_status(OP_READ, 16'h02C, ADDRESS_ERROR);
    expect_status(OP_READ, 16'h100, ADDRESS_ERROR);

    // Counters, with a write to a counter while it counts
    $display("counters at %t", $time);
    events_on = 1'b1;
    repeat (20) @(posedge ring_clk);
    expect_write(16'h020, 32'd0, ADDRESS_ERROR);
    expect_write(16'h029, 32'd0, ADDRESS_ERROR);
    repeat (20) @(posedge ring_clk);
    stop_events();
    check_counters();

    // A second access while one is pending
    $display("busy at %t", $time);
    begin
      int first;
      int second;
      first = queue_frame(header_word(4'd0, OP_READ, 1'b0, 16'h003), 32'd0);
      second = queue_frame(header_word(4'd0, OP_READ, 1'b0, 16'h004), 32'd0);
      while (!reply_data.exists(second)) begin
        @(posedge ring_clk);
      end
      if (reply_header[first][24:22] != PENDING || reply_header[second][24:22] != BUSY) begin
        fail($sformatf("back-to-back reads returned %0d and %0d", reply_header[first][24:22], reply_header[second][24:22]));
      end
      do begin
        exchange(OP_FETCH, 16'd0, 32'd0, status, value);
      end while (status == PENDING);
      if (status != OK || value != {16'd0, prescaler}) begin
        fail($sformatf("fetch after the busy case returned %0d, %h", status, value));
      end
    end

    // State reads through the update pipeline
    $display("state reads at %t", $time);
    for (int i = 0; i < 6; i++) begin
      channel = $urandom_range(255, 0);
      expect_write(16'h012, channel, OK);
      model_state_channel = 8'(channel);
      expect_read(16'h013, state_word(8'(channel))[31:0]);
      expect_read(16'h014, state_word(8'(channel))[63:32]);
    end

    // Re-arms, some of which have to wait
    $display("re-arms at %t", $time);
    wait_percent = 70;
    for (int i = 0; i < 6; i++) begin
      value = $urandom();
      expect_write(16'h011, value, OK);
      model_rearm_edge = value;
      rearms = rearms_done;
      channel = $urandom_range(255, 0);
      expect_write(16'h010, channel, OK);
      if (rearms_done != rearms + 1 || last_rearm_channel != 8'(channel)) begin
        fail("re-arm completed before it took effect");
      end
    end
    wait_percent = 0;

    // Core reset alone, during a re-arm that waits
    $display("core reset at %t", $time);
    wait_percent = 100;
    begin
      int frame;
      frame = queue_frame(header_word(4'd0, OP_WRITE, 1'b0, 16'h010), 32'd9);
      repeat (12) @(posedge ring_clk);
      events_on = 1'b1;
      #3.7;
      rst_n_pin = 1'b0;
      repeat (3) @(posedge ring_clk);
      exchange(OP_FETCH, 16'd0, 32'd0, status, value);
      if (status != ABORTED) begin
        fail($sformatf("fetch of an access abandoned by a core reset returned %0d", status));
      end
      expect_status(OP_READ, 16'h001, NOT_READY);
      expect_status(OP_PROBE, 16'h000, NOT_READY);
      wait_percent = 0;
      #5.1;
      rst_n_pin = 1'b1;
      @(posedge ring_clk);
      expect_status(OP_WRITE, 16'h001, NOT_READY);
      wait_core_ready();
    end
    stop_events();
    check_settings_reset();
    check_counters();
    expect_read(16'h002, 32'd1000);

    // Ring reset alone, during a re-arm that waits, with the core running
    $display("ring reset at %t", $time);
    expect_write(16'h003, 32'd77, OK);
    wait_percent = 100;
    rearms = rearms_done;
    begin
      int frame;
      frame = queue_frame(header_word(4'd0, OP_WRITE, 1'b0, 16'h010), 32'd33);
      repeat (15) @(posedge ring_clk);
      events_on = 1'b1;
      #2.9;
      ring_rst_n_pin = 1'b0;
      repeat (4) @(posedge ring_clk);
      ring_rst_n_pin = 1'b1;
      wait (ring_rst_sync_n);
      @(negedge ring_clk);
      exchange(OP_FETCH, 16'd0, 32'd0, status, value);
      if (status != IDLE) begin
        fail($sformatf("fetch after a ring reset returned %0d", status));
      end

      // Let the new request reach the core while it still runs the old command
      frame = queue_frame(header_word(4'd0, OP_READ, 1'b0, 16'h003), 32'd0);
      while (!(u_bridge.request_core && u_bridge.busy)) begin
        @(posedge clk);
      end
      repeat (40) @(posedge clk);
      wait_percent = 0;
      do begin
        exchange(OP_FETCH, 16'd0, 32'd0, status, value);
      end while (status == PENDING);
      if (status != OK || value != 32'd77) begin
        fail($sformatf("read after a ring reset returned %0d, %h", status, value));
      end
      if (rearms_done != rearms + 1 || last_rearm_channel != 8'd33) begin
        fail("the core did not finish the access taken before the ring reset");
      end
    end
    stop_events();
    check_counters();

    // Access in the first cycle after the ring reset
    $display("access right after a ring reset at %t", $time);
    ring_rst_n_pin = 1'b0;
    repeat (3) @(posedge ring_clk);
    ring_rst_n_pin = 1'b1;
    wait (ring_rst_sync_n);
    @(negedge ring_clk);
    expect_read(16'h003, 32'd77);
    expect_write(16'h004, 32'd5, OK);
    expect_read(16'h004, 32'd5);

    // Short core reset while a re-arm waits: the restarted core must not take it again
    $display("short core reset at %t", $time);
    wait_percent = 100;
    rearms = rearms_done;
    begin
      int frame;
      frame = queue_frame(header_word(4'd0, OP_WRITE, 1'b0, 16'h010), 32'd44);
      repeat (12) @(posedge ring_clk);
      #0.3;
      rst_n_pin = 1'b0;
      #2.0;
      rst_n_pin = 1'b1;
      wait_percent = 0;
      exchange(OP_FETCH, 16'd0, 32'd0, status, value);
      while (status == PENDING) begin
        exchange(OP_FETCH, 16'd0, 32'd0, status, value);
      end
      if (status != ABORTED) begin
        fail($sformatf("fetch after a short core reset returned %0d", status));
      end
      wait_core_ready();
      repeat (50) @(posedge ring_clk);
      if (rearms_done != rearms) begin
        fail("an abandoned re-arm took effect");
      end
    end

    // Streams of reads and fetches with no gap, so that each request follows the last acknowledge closely
    $display("streaming at %t", $time);
    for (int i = 2; i < 8; i++) begin
      expect_write(16'(i), 32'(i * 3 + 1), OK);
    end
    begin
      int          frames [$];
      logic        is_read [$];
      logic [15:0] address [$];
      logic [15:0] started;
      logic        have_started;
      logic [31:0] expected;
      passing_percent = 0;
      result_delay_max = 60;
      for (int i = 0; i < 400; i++) begin
        if ($urandom_range(1, 0) == 0) begin
          address.push_back(16'($urandom_range(8, 2)));
          if (address[$] == 16'd8) begin
            address[$] = 16'h013;
          end
          is_read.push_back(1'b1);
          frames.push_back(queue_frame(header_word(4'd0, OP_READ, 1'b0, address[$]), 32'd0));
        end else begin
          address.push_back(16'd0);
          is_read.push_back(1'b0);
          frames.push_back(queue_frame(header_word(4'd0, OP_FETCH, 1'b0, 16'd0), 32'd0));
        end
      end
      while (!reply_data.exists(frames[$])) begin
        @(posedge ring_clk);
      end
      have_started = 1'b0;
      started = 16'd0;
      for (int i = 0; i < 400; i++) begin
        status = reply_header[frames[i]][24:22];
        value = reply_data[frames[i]];
        if (is_read[i]) begin
          if (status == PENDING) begin
            started = address[i];
            have_started = 1'b1;
          end else if (status != BUSY) begin
            fail($sformatf("streamed read returned %0d", status));
          end
        end else if (status != OK && value != 32'd0) begin
          fail($sformatf("streamed fetch with status %0d returned data %h", status, value));
        end else if (status == OK && have_started) begin
          expected = 32'(started * 3 + 1);
          if (started == 16'd4) begin
            expected = expected & 32'h7;
          end
          if (started == 16'h013) begin
            expected = state_word(model_state_channel)[31:0];
          end
          if (value != expected) begin
            fail($sformatf("streamed fetch returned %h for register %0d", value, started));
          end
        end
      end
      passing_percent = 20;
      result_delay_max = 5;
    end

    // Both resets at once, then traffic again
    $display("both resets at %t", $time);
    rst_n_pin = 1'b0;
    ring_rst_n_pin = 1'b0;
    #40;
    ring_rst_n_pin = 1'b1;
    #13;
    rst_n_pin = 1'b1;
    wait_core_ready();
    check_settings_reset();
    check_settings_write();

    repeat (10) @(posedge ring_clk);
    $display("total: %0d frames served, %0d passing frames, %0d re-arms, %0d state reads, %0d errors", served_frames,
             passing_frames, rearms_done, state_reads_done, errors);
    if (errors == 0) begin
      $display("UNIT PASS");
    end else begin
      $display("UNIT FAIL");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #2000000;
    fail("watchdog expired");
    $display("UNIT FAIL");
    $finish;
  end

endmodule
