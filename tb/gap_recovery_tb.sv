// Gap-recovery top-level testbench

`timescale 1ns / 1ps

module gap_recovery_tb;

  import gap_recovery_tb_pkg::*;

  // Clocks and resets
  realtime period_ns = 1.111;
  logic    clk = 0;
  logic    ring_clk = 0;
  logic    rst_n = 0;
  logic    ring_rst_n = 0;
  string   test_name = "";
  bit      test_started = 0;
  bit      test_finished = 0;
  bit      rules_started = 0;

  // Feed, fill and output streams
  logic [127:0] feed_tdata;
  logic [15:0]  feed_tkeep;
  logic         feed_tlast;
  logic         feed_tvalid;
  logic         feed_tready;
  logic [127:0] fill_tdata;
  logic [15:0]  fill_tkeep;
  logic         fill_tlast;
  logic         fill_tvalid;
  logic         fill_tready;
  logic [127:0] out_tdata;
  logic [15:0]  out_tkeep;
  logic         out_tlast;
  logic         out_tvalid;
  logic         out_tready;

  // Rewinder and snapshot links
  logic [63:0]  rewind_data;
  logic         rewind_valid;
  logic         rewind_ready;
  logic [31:0]  snap_data;
  logic         snap_valid;
  logic         snap_ready;

  // Register ring
  logic [31:0]  ring_in_data;
  logic         ring_in_valid;
  logic [31:0]  ring_out_data;
  logic         ring_out_valid;

  // Scan chains, idle in functional mode
  logic [7:0]   scan_out;
  logic         scan_ring_out;

  gap_recovery dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .feed_tdata     (feed_tdata),
    .feed_tkeep     (feed_tkeep),
    .feed_tlast     (feed_tlast),
    .feed_tvalid    (feed_tvalid),
    .feed_tready    (feed_tready),
    .fill_tdata     (fill_tdata),
    .fill_tkeep     (fill_tkeep),
    .fill_tlast     (fill_tlast),
    .fill_tvalid    (fill_tvalid),
    .fill_tready    (fill_tready),
    .out_tdata      (out_tdata),
    .out_tkeep      (out_tkeep),
    .out_tlast      (out_tlast),
    .out_tvalid     (out_tvalid),
    .out_tready     (out_tready),
    .rewind_data    (rewind_data),
    .rewind_valid   (rewind_valid),
    .rewind_ready   (rewind_ready),
    .snap_data      (snap_data),
    .snap_valid     (snap_valid),
    .snap_ready     (snap_ready),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .scan_en        (1'b0),
    .scan_mode      (1'b0),
    .scan_in        (8'h00),
    .scan_ring_in   (1'b0),
    .scan_out       (scan_out),
    .scan_ring_out  (scan_ring_out)
  );

  // Drivers and monitors
  stream_source feed (
    .clk    (clk),
    .rst_n  (rst_n),
    .tdata  (feed_tdata),
    .tkeep  (feed_tkeep),
    .tlast  (feed_tlast),
    .tvalid (feed_tvalid),
    .tready (feed_tready)
  );

  stream_sink sink (
    .clk    (clk),
    .rst_n  (rst_n),
    .tdata  (out_tdata),
    .tkeep  (out_tkeep),
    .tlast  (out_tlast),
    .tvalid (out_tvalid),
    .tready (out_tready)
  );

  rewinder_model rewinder (
    .clk          (clk),
    .rst_n        (rst_n),
    .rewind_data  (rewind_data),
    .rewind_valid (rewind_valid),
    .rewind_ready (rewind_ready),
    .fill_tdata   (fill_tdata),
    .fill_tkeep   (fill_tkeep),
    .fill_tlast   (fill_tlast),
    .fill_tvalid  (fill_tvalid),
    .fill_tready  (fill_tready)
  );

  snapshot_sink snapshot (
    .clk        (clk),
    .rst_n      (rst_n),
    .snap_data  (snap_data),
    .snap_valid (snap_valid),
    .snap_ready (snap_ready)
  );

  ring_master ring (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid)
  );

  // Tests
  traffic_tests traffic ();
  gap_tests gap ();
  recovery_tests recovery ();
  control_tests control ();
  rule_tests rules ();

  // Generate both clocks; the ring clock starts at an odd offset
  initial begin
    int period_ps;
    realtime high_ns;
    realtime low_ns;
    void'($value$plusargs("period_ns=%f", period_ns));
    period_ps = int'(period_ns * 1000.0);
    high_ns = (period_ps / 2) / 1000.0;
    low_ns = (period_ps - period_ps / 2) / 1000.0;
    fork
      forever begin
        #(low_ns);
        gap_recovery_tb_pkg::cycle++;
        clk = 1;
        #(high_ns);
        clk = 0;
      end
      begin
        #3.7;
        forever begin
          ring_clk = 1;
          #5.0;
          ring_clk = 0;
          #5.0;
        end
      end
    join_none
  end

  // Watch the core ports through a reset and the initialisation
  int     reset_low_cycles = 0;
  int     since_release = 0;
  longint release_cycle = 0;
  int     init_cycles = 0;
  bit     init_reported = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_low_cycles++;
      since_release = 0;
      init_cycles = 0;
      init_reported = 0;
    end else begin
      reset_low_cycles = 0;
      if (since_release == 0)
        release_cycle = cycle;
      if (since_release < 1_000_000)
        since_release++;
      if (init_cycles == 0 && feed_tready)
        init_cycles = since_release;
    end
    if (((!rst_n && reset_low_cycles > 3) || (rst_n && since_release <= 256))
        && (feed_tready || fill_tready || out_tvalid || rewind_valid || snap_valid) && !init_reported) begin
      init_reported = 1;
      fail($sformatf("a port offers or takes a transfer during reset or initialisation (%0d cycles after release):%s%s%s%s%s",
                     since_release, feed_tready ? " feed_tready" : "", fill_tready ? " fill_tready" : "",
                     out_tvalid ? " out_tvalid" : "", rewind_valid ? " rewind_valid" : "",
                     snap_valid ? " snap_valid" : ""));
    end
  end

  // Waits
  task automatic cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic ring_cycles(int count);
    repeat (count) @(posedge ring_clk);
  endtask

  // Wait for a condition that a test polls, failing after a limit
  task automatic wait_feed_idle(int limit = 200_000);
    int waited;
    waited = 0;
    while (!feed.idle() && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (!feed.idle())
      fail("feed did not go idle");
  endtask

  // Wait until every packet fed has come out and the rewinder has nothing left to send. A call
  // hands its arguments to the process below and waits, so that Verilator compiles the wait once
  // and not into every test that calls it.
  int    settle_asked = 0;
  int    settle_done = 0;
  int    settle_limit;
  string settle_what;

  task automatic settle(int limit = 200_000, string what = "traffic");
    settle_limit = limit;
    settle_what = what;
    settle_asked++;
    wait (settle_done == settle_asked);
  endtask

  initial forever begin
    int waited;
    bit quiet;
    wait (settle_asked != settle_done);
    waited = 0;
    quiet = 0;
    while (!quiet && waited < settle_limit) begin
      repeat (16) @(posedge clk);
      waited += 16;
      quiet = feed.idle() && rewinder.pending() == 0 && all_complete();
    end
    if (!quiet) begin
      fail($sformatf("%s did not settle within %0d cycles (feed %0d, rewinder %0d)", settle_what, settle_limit,
                     feed.pending(), rewinder.pending()));
      for (int i = 0; i < 256; i++)
        check_complete(8'(i));
    end
    repeat (40) @(posedge clk);
    settle_done++;
  end

  // Core reset with the ring left running; counts from here on start at zero
  task automatic core_reset_pulse(int low_cycles = 20);
    @(negedge clk);
    rst_n = 0;
    repeat (low_cycles) @(posedge clk);
    core_reset();
    rewinder.flush();
    @(negedge clk);
    rst_n = 1;
  endtask

  // Wait for the end of the initialisation through the probe
  task automatic wait_core_ready();
    int status;
    bit [31:0] data;
    for (int tries = 0; tries < 200; tries++) begin
      ring.access(OP_PROBE, 16'h0, 32'h0, status, data);
      if (status == STATUS_OK)
        return;
      if (status != STATUS_NOT_READY)
        fail($sformatf("probe returned %s", ring.status_name(status)));
    end
    fail("core never became ready");
  endtask

  // Send a packet through each idle ingress to be dropped as the reset's partial packet
  task automatic prime_ingresses();
    packet_t packet;
    if (feed.dropping && feed.idle()) begin
      packet = make_packet(8'hff, 32'hdead_0000 + epoch, 4);
      feed.push(packet);
    end
    if (rewinder.fill.dropping && rewinder.fill.idle()) begin
      packet = make_packet(8'hff, 32'hdead_8000 + epoch, 4);
      rewinder.fill.push(packet);
    end
    while (feed.dropping || rewinder.fill.dropping)
      @(posedge clk);
  endtask

  // Packets
  function automatic void send(bit [7:0] channel, bit [31:0] number, int length = 4, int last_bytes = 16,
                               int beats = 0, longint not_before = 0);
    packet_t packet;
    packet = make_packet(channel, number, length, last_bytes, beats);
    packet.not_before = not_before;
    feed.push(packet);
  endfunction

  function automatic void send_run(bit [7:0] channel, bit [31:0] first, int count, int length = 4);
    for (int i = 0; i < count; i++)
      send(channel, first + i, length);
  endfunction

  // Keep packets off the feed; their shape stays known to the rewinder
  function automatic void lose(bit [7:0] channel, bit [31:0] first, int count = 1, int length = 4,
                               int last_bytes = 16);
    for (int i = 0; i < count; i++)
      void'(make_packet(channel, first + i, length, last_bytes));
    mark_lost(channel, first, first + count - 1);
  endfunction

  function automatic void fill(bit [7:0] channel, bit [31:0] number, longint not_before = 0);
    packet_t packet;
    packet = packet_of(channel, number);
    packet.not_before = not_before;
    rewinder.fill.push(packet);
  endfunction

  // Stop the output inside a drained packet of a channel, so that recovery entries queue behind it
  task automatic stop_output_in_drain(bit [7:0] channel, bit [31:0] number);
    int waited;
    fill(channel, number - 1);
    waited = 0;
    while (!(sink.in_packet && sink.channel == channel && sink.number == number) && waited < 2000) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= 2000)
      fail($sformatf("drained packet %0d of channel %0d never started", number, channel));
    sink.hold_low = 1;
  endtask

  // Register accesses run one at a time in the process below. A call queues its access and waits,
  // so that Verilator compiles the access and its checks once instead of at every call.
  typedef enum {ACCESS_WRITE, ACCESS_READ, ACCESS_CHECK} access_kind_t;

  typedef struct {
    access_kind_t kind;
    bit [15:0]    address;
    bit [31:0]    value;
    int           patience;
    string        name;
  } access_t;

  access_t   accesses[$];
  bit [31:0] access_results[$];
  int        accesses_posted = 0;

  task automatic register_access(access_kind_t kind, bit [15:0] address, bit [31:0] value, int patience,
                                 string name, output bit [31:0] result);
    int ticket;
    ticket = accesses_posted++;
    accesses.push_back('{kind, address, value, patience, name});
    while (access_results.size() <= ticket)
      @(posedge ring_clk);
    result = access_results[ticket];
  endtask

  initial forever begin
    access_t access;
    bit [31:0] result;
    while (accesses.size() == 0)
      @(posedge ring_clk);
    access = accesses.pop_front();
    result = 0;
    case (access.kind)
      ACCESS_WRITE: ring.write(access.address, access.value, access.patience);
      ACCESS_READ:  ring.read(access.address, result);
      default:      ring.check(access.address, access.value, access.name);
    endcase
    access_results.push_back(result);
  end

  task automatic write_register(bit [15:0] address, bit [31:0] value, int patience = 4000);
    bit [31:0] unused;
    register_access(ACCESS_WRITE, address, value, patience, "", unused);
  endtask

  task automatic read_register(bit [15:0] address, output bit [31:0] value);
    register_access(ACCESS_READ, address, 0, 0, "", value);
  endtask

  task automatic expect_register(bit [15:0] address, bit [31:0] value, string name);
    bit [31:0] unused;
    register_access(ACCESS_CHECK, address, value, 0, name, unused);
  endtask

  task automatic configure(int prescaler = 900, int timeout = 1000, int retry_limit = 3, int coalesce = 4);
    write_register(REG_PRESCALER, prescaler);
    write_register(REG_TIMEOUT, timeout);
    write_register(REG_RETRY_LIMIT, retry_limit);
    write_register(REG_COALESCE_GAP, coalesce);
  endtask

  // Re-arm a channel through the ring; the write completes when the re-arm has taken effect
  task automatic rearm_channel(bit [7:0] channel, bit [31:0] edge_number, int patience = 40_000);
    write_register(REG_REARM_EDGE, edge_number);
    write_register(REG_REARM_CHANNEL, channel, patience);
    rearm(channel, edge_number);
    note($sformatf("channel %0d re-armed at %0d", channel, edge_number));
  endtask

  task automatic read_state(bit [7:0] channel, output bit [63:0] word);
    bit [31:0] low;
    bit [31:0] high;
    write_register(REG_STATE_CHANNEL, channel);
    read_register(REG_STATE_LOW, low);
    read_register(REG_STATE_HIGH, high);
    word = {high, low};
  endtask

  // Compare a state word; head and tail are left out, and every flag not given must be clear
  task automatic expect_state(bit [7:0] channel, bit [31:0] live_edge, int tag, int ranges, bit held,
                              bit timer_armed, bit rerequested, string when);
    bit [63:0] word;
    bit [63:0] expected;
    bit [63:0] mask;
    read_state(channel, word);
    expected = 64'(live_edge);
    expected[STATE_TAG +: 4] = 4'(tag);
    expected[STATE_RANGE_COUNT +: 3] = 3'(ranges);
    expected[STATE_HELD] = held;
    expected[STATE_TIMER_ARMED] = timer_armed;
    expected[STATE_REREQUESTED] = rerequested;
    mask = ~(64'hffff << 32);
    note($sformatf("channel %0d state word %016h %s", channel, word, when));
    if ((word & mask) != (expected & mask))
      fail($sformatf("channel %0d %s: state word %016h, expected %016h outside head and tail", channel, when, word,
                     expected));
  endtask

  // Poll until HEAP_COUNT reads a value
  task automatic wait_heap_count(int expected, int limit = 20_000);
    bit [31:0] value;
    longint deadline;
    deadline = cycle + limit;
    read_register(REG_HEAP_COUNT, value);
    while (value != expected && cycle < deadline) begin
      cycles(100);
      read_register(REG_HEAP_COUNT, value);
    end
    if (value != expected)
      fail($sformatf("HEAP_COUNT reads %0d, expected %0d", value, expected));
  endtask

  task automatic expect_hold_free(int cells, string when);
    bit [31:0] value;
    read_register(REG_HOLD_FREE, value);
    note($sformatf("HOLD_FREE %0d %s", value, when));
    if (value != cells)
      fail($sformatf("HOLD_FREE reads %0d %s, expected %0d", value, when, cells));
  endtask

  // Counters that the bench counts itself, and those a test gives (-1 leaves one unchecked)
  task automatic check_counters(int duplicates = -1, int range_drops = -1, int escalated_drops = -1,
                                int escalations = -1, int snap_lost = -1);
    expect_register(REG_FEED_PACKETS, count_feed_headers, "FEED_PACKETS");
    expect_register(REG_FILL_PACKETS, count_fill_headers, "FILL_PACKETS");
    expect_register(REG_OUT_PACKETS, count_out_packets, "OUT_PACKETS");
    expect_register(REG_REQUESTS, count_requests, "REQUESTS");
    expect_register(REG_RETRIES, count_retries, "RETRIES");
    expect_register(REG_RESET_BEATS, count_reset_beats, "RESET_BEATS");
    expect_register(REG_MALFORMED_BEATS, count_malformed_beats, "MALFORMED_BEATS");
    if (duplicates >= 0)
      expect_register(REG_DUPLICATES, duplicates, "DUPLICATES");
    if (range_drops >= 0)
      expect_register(REG_RANGE_DROPS, range_drops, "RANGE_DROPS");
    if (escalated_drops >= 0)
      expect_register(REG_ESCALATED_DROPS, escalated_drops, "ESCALATED_DROPS");
    if (escalations >= 0)
      expect_register(REG_ESCALATIONS, escalations, "ESCALATIONS");
    if (snap_lost >= 0)
      expect_register(REG_SNAP_LOST, snap_lost, "SNAP_LOST");
  endtask

  // With no escalation every accepted header ends once: sent, a duplicate or a range drop
  task automatic check_conservation();
    bit [31:0] feed_packets;
    bit [31:0] fill_packets;
    bit [31:0] out_packets;
    bit [31:0] duplicates;
    bit [31:0] range_drops;
    bit [31:0] escalated_drops;
    read_register(REG_FEED_PACKETS, feed_packets);
    read_register(REG_FILL_PACKETS, fill_packets);
    read_register(REG_OUT_PACKETS, out_packets);
    read_register(REG_DUPLICATES, duplicates);
    read_register(REG_RANGE_DROPS, range_drops);
    read_register(REG_ESCALATED_DROPS, escalated_drops);
    note($sformatf("counters: feed %0d, fill %0d, out %0d, duplicates %0d, range drops %0d", feed_packets,
                   fill_packets, out_packets, duplicates, range_drops));
    if (feed_packets + fill_packets != out_packets + duplicates + range_drops + escalated_drops)
      fail($sformatf("packets not conserved: %0d fed and %0d filled, %0d out, %0d duplicates, %0d range drops",
                     feed_packets, fill_packets, out_packets, duplicates, range_drops));
  endtask

  // Requests of one channel seen so far
  function automatic int request_count(bit [7:0] channel, int kind = 0);
    int count;
    count = 0;
    foreach (requests[i])
      if (requests[i].channel == channel && (kind == 0 || requests[i].kind == kind))
        count++;
    return count;
  endfunction

  // Index of the latest request of a channel, or -1
  function automatic int last_request(bit [7:0] channel);
    for (int i = requests.size() - 1; i >= 0; i--)
      if (requests[i].channel == channel)
        return i;
    return -1;
  endfunction

  function automatic void expect_request(int index, bit [7:0] channel, int kind, bit [31:0] first, int count);
    request_t request;
    if (index < 0 || index >= requests.size()) begin
      fail($sformatf("request %0d of channel %0d (kind %0d, %0d+%0d) never came", index, channel, kind, first, count));
      return;
    end
    request = requests[index];
    if (request.channel != channel || request.kind != kind || request.first != first || request.count != count)
      fail($sformatf("request: channel %0d kind %0d first %0d count %0d; expected channel %0d kind %0d first %0d count %0d",
                     request.channel, request.kind, request.first, request.count, channel, kind, first, count));
  endfunction

  // Index of the next request of a channel, waiting for it
  task automatic wait_request(bit [7:0] channel, int after, output int index, input int limit = 100_000);
    int waited;
    waited = 0;
    index = -1;
    while (index < 0 && waited <= limit) begin
      for (int i = after; i < requests.size(); i++)
        if (index < 0 && requests[i].channel == channel)
          index = i;
      if (index < 0) begin
        @(posedge clk);
        waited++;
      end
    end
    if (index < 0)
      fail($sformatf("no request for channel %0d within %0d cycles", channel, limit));
  endtask

  // Wait for the snapshot message of a channel
  task automatic wait_escalated(bit [7:0] channel, int limit = 20_000);
    int waited;
    waited = 0;
    while (!escalated[channel] && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (!escalated[channel])
      fail($sformatf("channel %0d did not escalate within %0d cycles", channel, limit));
  endtask

  // End of every run: nothing left held, then the verdict
  task automatic check_run_end(string what);
    expect_hold_free(CELLS, what);
    note($sformatf("%0d packets out, %0d requests, %0d snapshot messages, %0d errors", count_out_packets,
                   count_requests, count_snapshots, errors));
    if (expected_snapshots.size() != 0)
      fail($sformatf("%0d expected snapshot messages never came, first for channel %0d", expected_snapshots.size(),
                     expected_snapshots[0].channel));
  endtask

  task automatic finish_run();
    check_run_end("at the end");
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  endtask

  // Watchdog
  task automatic arm_watchdog(realtime limit_ns);
    fork
      begin
        #(limit_ns);
        fail($sformatf("watchdog: test %s still running after %0.0f ns", test_name, limit_ns));
        $display("BENCH FAIL (watchdog)");
        $finish;
      end
    join_none
  endtask

  // Run one test
  initial begin
    realtime limit_ns;
    core_reset();
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    limit_ns = 400_000;
    if (test_name == "stall")
      limit_ns = 1_200_000;
    arm_watchdog(limit_ns);
    note($sformatf("test %s, core clock %0.3f ns", test_name, period_ns));

    // Both resets at once, then the initialisation
    rst_n = 0;
    ring_rst_n = 0;
    #100;
    @(negedge ring_clk);
    ring_rst_n = 1;
    @(negedge clk);
    rst_n = 1;
    ring_cycles(4);
    wait_core_ready();

    // The ring run reads the reset values first and primes the ingresses itself
    if (test_name != "ring") begin
      prime_ingresses();
      note("core ready, ingresses primed");
    end

    // Each run is a process of its own in the module that holds it
    if (test_name inside {"workload", "latency", "backpressure", "gaps", "races", "retries", "hold", "heap", "stall",
                          "ring", "core_reset", "ring_reset"}) begin
      test_started = 1;
      wait (test_finished);

      // Go on with the rule checks that share the run, from a core reset
      if (test_name inside {"retries", "races", "hold", "core_reset"}) begin
        check_run_end($sformatf("at the end of the %s part", test_name));
        core_reset_pulse();
        feed_first_cycle.delete();
        out_first_cycle.delete();
        wait_core_ready();
        prime_ingresses();
        note($sformatf("core reset after the %s part, ingresses primed", test_name));
        test_finished = 0;
        rules_started = 1;
        wait (test_finished);
      end
    end else begin
      fail($sformatf("unknown test %s", test_name));
    end
    finish_run();
  end

endmodule
