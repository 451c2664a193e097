// Register ring and reset runs

`timescale 1ns / 1ps

module control_tests;

  import gap_recovery_tb_pkg::*;

  typedef struct {
    bit [15:0] address;
    bit [31:0] mask;
    bit [31:0] reset;
    string     name;
  } setting_t;

  bit background_run = 0;
  int duplicates = 0;

  task automatic cycles(int count);
    gap_recovery_tb.cycles(count);
  endtask

  // One frame served by this node; returns its status and data word
  task automatic frame(bit [1:0] op, bit [15:0] address, bit [31:0] data, output int status,
                       output bit [31:0] returned);
    gap_recovery_tb.ring.frame(op, address, data, status, returned);
  endtask

  task automatic expect_frame(bit [1:0] op, bit [15:0] address, bit [31:0] data, int expected, string what);
    int status;
    bit [31:0] returned;
    frame(op, address, data, status, returned);
    if (status != expected)
      fail($sformatf("%s: status %s, expected %s", what, gap_recovery_tb.ring.status_name(status),
                     gap_recovery_tb.ring.status_name(expected)));
  endtask

  // Fetch until the access completes
  task automatic complete_access(output int status, output bit [31:0] data, input int limit = 2000);
    for (int polls = 0; polls < limit; polls++) begin
      frame(OP_FETCH, 16'h0, 32'h0, status, data);
      if (status != STATUS_PENDING)
        return;
    end
    fail("ring access never completed");
  endtask

  // In-order traffic with gaps on channels 0 to 15, answered by the rewinder; numbering
  // carries on until a core reset
  bit [31:0] number[16];
  int        number_epoch = -1;

  task automatic background(int packets, int max_length = 16);
    bit [7:0] channel;
    if (number_epoch != epoch)
      for (int i = 0; i < 16; i++)
        number[i] = 32'(random_range(0, 1 << 20));
    number_epoch = epoch;
    background_run = 1;
    for (int i = 0; i < packets && background_run; i++) begin
      channel = 8'(random_range(0, 15));
      if (synced[channel] && random_range(0, 99) < 8) begin
        gap_recovery_tb.lose(channel, number[channel], 1, random_range(4, max_length));
        number[channel]++;
      end
      gap_recovery_tb.send(channel, number[channel], random_range(4, max_length), random_range(1, 16));
      number[channel]++;
      while (gap_recovery_tb.feed.pending() > 2 && background_run)
        @(posedge gap_recovery_tb.clk);
    end
    background_run = 0;
  endtask

  // Every register: reset value, read and write, errors, busy, other nodes' frames
  task automatic ring_access();
    setting_t settings[$];
    bit [15:0] unknown[7] = '{16'h008, 16'h00f, 16'h015, 16'h02c, 16'h032, 16'h100, 16'hffff};
    bit [15:0] read_only[7] = '{REG_BLOCK_ID, REG_STATE_LOW, REG_STATE_HIGH, REG_FEED_PACKETS, REG_SNAP_LOST,
                                REG_HOLD_FREE, REG_HEAP_COUNT};
    int status;
    bit [31:0] data;

    note("ring: fetch before any access");
    frame(OP_FETCH, 16'h0, 32'h0, status, data);
    if (status != STATUS_IDLE)
      fail($sformatf("first fetch returned %s, expected IDLE", gap_recovery_tb.ring.status_name(status)));

    settings.push_back('{REG_CONTROL, 32'h1, 32'h1, "CONTROL"});
    settings.push_back('{REG_TIMEOUT, 32'h3_ffff, 32'd1000, "TIMEOUT"});
    settings.push_back('{REG_PRESCALER, 32'hffff, 32'd900, "PRESCALER"});
    settings.push_back('{REG_RETRY_LIMIT, 32'h7, 32'd3, "RETRY_LIMIT"});
    settings.push_back('{REG_TOKEN_INTERVAL, 32'hffff, 32'd0, "TOKEN_INTERVAL"});
    settings.push_back('{REG_TOKEN_DEPTH, 32'hff, 32'd16, "TOKEN_DEPTH"});
    settings.push_back('{REG_COALESCE_GAP, 32'hff, 32'd4, "COALESCE_GAP"});
    settings.push_back('{REG_REARM_EDGE, 32'hffff_ffff, 32'd0, "REARM_EDGE"});
    settings.push_back('{REG_STATE_CHANNEL, 32'hff, 32'd0, "STATE_CHANNEL"});

    // Reset values
    note("ring: reset values");
    gap_recovery_tb.expect_register(REG_BLOCK_ID, BLOCK_ID_VALUE, "BLOCK_ID");

    // The unroll pragmas keep Verilator from copying these loops into one huge coroutine, which
    // slows the build of every mutant.
    /*verilator unroll_disable*/
    foreach (settings[i])
      gap_recovery_tb.expect_register(settings[i].address, settings[i].reset, settings[i].name);
    gap_recovery_tb.expect_register(REG_STATE_LOW, 32'h0, "STATE_LOW of channel 0");
    gap_recovery_tb.expect_register(REG_STATE_HIGH, 32'h8000_0000, "STATE_HIGH of channel 0");
    /*verilator unroll_disable*/
    for (int address = REG_FEED_PACKETS; address <= REG_SNAP_LOST; address++)
      gap_recovery_tb.expect_register(16'(address), 0, $sformatf("counter 0x%03h", address));
    gap_recovery_tb.expect_register(REG_HOLD_FREE, CELLS, "HOLD_FREE");
    gap_recovery_tb.expect_register(REG_HEAP_COUNT, 0, "HEAP_COUNT");

    // Read and write, with unused bits reading zero
    note("ring: read and write");
    /*verilator unroll_disable*/
    foreach (settings[i]) begin
      gap_recovery_tb.write_register(settings[i].address, 32'hffff_ffff);
      gap_recovery_tb.expect_register(settings[i].address, settings[i].mask, settings[i].name);
      gap_recovery_tb.write_register(settings[i].address, 32'h5a5a_5a5a);
      gap_recovery_tb.expect_register(settings[i].address, 32'h5a5a_5a5a & settings[i].mask, settings[i].name);
      gap_recovery_tb.write_register(settings[i].address, settings[i].reset);
      gap_recovery_tb.expect_register(settings[i].address, settings[i].reset, settings[i].name);
    end

    // Unknown addresses and read-only registers
    note("ring: address errors");
    /*verilator unroll_disable*/
    foreach (unknown[i]) begin
      gap_recovery_tb.ring.access(OP_READ, unknown[i], 32'h0, status, data);
      if (status != STATUS_ADDRESS_ERROR)
        fail($sformatf("read of 0x%04h ended with %s", unknown[i], gap_recovery_tb.ring.status_name(status)));
      gap_recovery_tb.ring.access(OP_WRITE, unknown[i], 32'h1, status, data);
      if (status != STATUS_ADDRESS_ERROR)
        fail($sformatf("write of 0x%04h ended with %s", unknown[i], gap_recovery_tb.ring.status_name(status)));
    end
    /*verilator unroll_disable*/
    foreach (read_only[i]) begin
      gap_recovery_tb.ring.access(OP_WRITE, read_only[i], 32'h0000_0077, status, data);
      if (status != STATUS_ADDRESS_ERROR)
        fail($sformatf("write of read-only 0x%03h ended with %s", read_only[i],
                       gap_recovery_tb.ring.status_name(status)));
    end
    gap_recovery_tb.ring.access(OP_READ, REG_REARM_CHANNEL, 32'h0, status, data);
    if (status != STATUS_ADDRESS_ERROR)
      fail($sformatf("read of the write-only REARM_CHANNEL ended with %s", gap_recovery_tb.ring.status_name(status)));
    gap_recovery_tb.expect_register(REG_BLOCK_ID, BLOCK_ID_VALUE, "BLOCK_ID after a write");
    gap_recovery_tb.expect_register(REG_HOLD_FREE, CELLS, "HOLD_FREE after a write");
    gap_recovery_tb.expect_register(REG_FEED_PACKETS, 0, "FEED_PACKETS after a write");

    // Probe passes its data word on
    frame(OP_PROBE, 16'h0, 32'h1234_5678, status, data);
    if (status != STATUS_OK || data != 32'h1234_5678)
      fail($sformatf("probe: status %s, data %08h", gap_recovery_tb.ring.status_name(status), data));

    gap_recovery_tb.prime_ingresses();
    ring_busy();
    counter_writes();
    other_nodes();
    back_to_back();
    gap_recovery_tb.settle(5000, "ring traffic");
    gap_recovery_tb.check_counters(.duplicates(duplicates), .range_drops(0), .escalations(0));
  endtask

  // A waiting re-arm holds the node busy; the re-arm of an idle channel takes effect at once
  task automatic ring_busy();
    int status;
    bit [31:0] data;
    note("ring: busy while a re-arm waits");
    gap_recovery_tb.send(90, 0);
    gap_recovery_tb.lose(90, 1);
    gap_recovery_tb.send(90, 2);
    gap_recovery_tb.wait_feed_idle();
    cycles(50);
    gap_recovery_tb.write_register(REG_REARM_EDGE, 700);
    expect_frame(OP_WRITE, REG_REARM_CHANNEL, 32'd90, STATUS_PENDING, "re-arm of channel 90 with a range open");
    expect_frame(OP_READ, REG_TIMEOUT, 32'h0, STATUS_BUSY, "read while the re-arm waits");
    expect_frame(OP_WRITE, REG_TIMEOUT, 32'd55, STATUS_BUSY, "write while the re-arm waits");
    ring_cycles(20);
    expect_frame(OP_FETCH, 16'h0, 32'h0, STATUS_PENDING, "fetch while the re-arm waits");
    gap_recovery_tb.fill(90, 1);
    complete_access(status, data);
    if (status != STATUS_OK || data != 0)
      fail($sformatf("re-arm completed with %s, data %08h", gap_recovery_tb.ring.status_name(status), data));
    rearm(90, 700);
    gap_recovery_tb.expect_register(REG_TIMEOUT, 1000, "TIMEOUT after a refused write");
    gap_recovery_tb.expect_state(90, 700, 1, 0, 0, 1, 1, "after the re-arm with its timer running");
    gap_recovery_tb.send(90, 700);

    gap_recovery_tb.send_run(91, 0, 2);
    gap_recovery_tb.settle(2000, "channel 91");
    gap_recovery_tb.rearm_channel(91, 50, 2000);
    gap_recovery_tb.expect_state(91, 50, 0, 0, 0, 0, 0, "after the re-arm of an in-order channel");
    gap_recovery_tb.send(91, 50);
    gap_recovery_tb.send(91, 2);
    duplicates++;
    gap_recovery_tb.settle(2000, "re-armed channels");
  endtask

  task automatic ring_cycles(int count);
    gap_recovery_tb.ring_cycles(count);
  endtask

  // Writes to a counter while it counts: refused, and the count goes on
  task automatic counter_writes();
    int status;
    bit [31:0] data;
    note("ring: counter writes under traffic");
    /*verilator unroll_disable*/
    for (int i = 0; i < 60; i++)
      gap_recovery_tb.send(92, 32'(i), 4);
    /*verilator unroll_disable*/
    for (int i = 0; i < 6; i++) begin
      gap_recovery_tb.ring.access(OP_WRITE, REG_FEED_PACKETS, 32'h0, status, data);
      if (status != STATUS_ADDRESS_ERROR)
        fail($sformatf("write of FEED_PACKETS under traffic ended with %s", gap_recovery_tb.ring.status_name(status)));
      gap_recovery_tb.ring.access(OP_WRITE, REG_OUT_PACKETS, 32'h0, status, data);
      if (status != STATUS_ADDRESS_ERROR)
        fail($sformatf("write of OUT_PACKETS under traffic ended with %s", gap_recovery_tb.ring.status_name(status)));
    end
    gap_recovery_tb.settle(2000, "counter traffic");
    gap_recovery_tb.expect_register(REG_FEED_PACKETS, count_feed_headers, "FEED_PACKETS");
    gap_recovery_tb.expect_register(REG_OUT_PACKETS, count_out_packets, "OUT_PACKETS");
  endtask

  // Frames for other nodes pass with the hop count lowered; served frames pass unchanged
  task automatic other_nodes();
    note("ring: frames for other nodes and served frames");
    gap_recovery_tb.ring.acquire();
    /*verilator unroll_disable*/
    for (int hop = 1; hop < 16; hop++)
      gap_recovery_tb.ring.send_frame(gap_recovery_tb.ring.header(2'(hop % 4), REG_TIMEOUT, 4'(hop), 0, 0,
                                                                   6'(hop * 5)), 32'h0000_0100 + hop);
    gap_recovery_tb.ring.send_frame(gap_recovery_tb.ring.header(OP_WRITE, REG_TIMEOUT, 4'd0, 1, 3'd2), 32'd77);
    gap_recovery_tb.ring.send_frame(gap_recovery_tb.ring.header(OP_READ, REG_BLOCK_ID, 4'd5, 1, 3'd0), 32'hffff_ffff);
    gap_recovery_tb.ring.send_frame(gap_recovery_tb.ring.header(OP_FETCH, 16'h0, 4'd0, 1, 3'd6, 6'h2a), 32'h1357);
    ring_cycles(50);
    gap_recovery_tb.ring.release_lock();
    gap_recovery_tb.expect_register(REG_TIMEOUT, 1000, "TIMEOUT after frames for other nodes");
  endtask

  // Frames on consecutive cycles, mixing this node's and others'
  task automatic back_to_back();
    int status;
    bit [31:0] data;
    note("ring: back-to-back frames");
    gap_recovery_tb.ring.acquire();
    gap_recovery_tb.ring.responses.delete();
    gap_recovery_tb.ring.send_frame(gap_recovery_tb.ring.header(OP_READ, REG_TIMEOUT, 4'd3), 32'h0);
    gap_recovery_tb.ring.send_frame(gap_recovery_tb.ring.header(OP_PROBE, 16'h0), 32'habcd);
    gap_recovery_tb.ring.send_frame(gap_recovery_tb.ring.header(OP_WRITE, REG_TIMEOUT, 4'd1), 32'h9);
    gap_recovery_tb.ring.send_frame(gap_recovery_tb.ring.header(OP_READ, REG_BLOCK_ID), 32'h0);
    gap_recovery_tb.ring.send_frame(gap_recovery_tb.ring.header(OP_READ, REG_PRESCALER), 32'h0);
    gap_recovery_tb.ring.send_frame(gap_recovery_tb.ring.header(OP_FETCH, 16'h0), 32'h0);
    ring_cycles(20);
    if (gap_recovery_tb.ring.responses.size() != 4) begin
      fail($sformatf("%0d responses to four back-to-back frames for this node",
                     gap_recovery_tb.ring.responses.size()));
    end else begin
      if (gap_recovery_tb.ring.responses[0].header[24:22] != STATUS_OK)
        fail("back-to-back probe not answered OK");
      if (gap_recovery_tb.ring.responses[1].header[24:22] != STATUS_PENDING)
        fail("back-to-back read of BLOCK_ID not started");
      if (!(gap_recovery_tb.ring.responses[2].header[24:22] inside {STATUS_BUSY, STATUS_PENDING}))
        fail("back-to-back second read neither busy nor started");
      if (!(gap_recovery_tb.ring.responses[3].header[24:22] inside {STATUS_PENDING, STATUS_OK}))
        fail("back-to-back fetch neither pending nor complete");
    end
    gap_recovery_tb.ring.responses.delete();
    gap_recovery_tb.ring.release_lock();
    complete_access(status, data);
    if (status != STATUS_OK || !(data inside {BLOCK_ID_VALUE, 32'd900}))
      fail($sformatf("back-to-back read completed with %s, data %08h", gap_recovery_tb.ring.status_name(status), data));
  endtask

  // Send frames of one kind back to back until the node answers something other than NOT_READY
  task automatic first_answer(bit [1:0] op, bit [15:0] address, output int status, output bit [31:0] data,
                              output int refused);
    bit answered;
    refused = 0;
    answered = 0;
    gap_recovery_tb.ring.acquire();
    gap_recovery_tb.ring.responses.delete();
    while (!answered && refused < 400) begin
      if (gap_recovery_tb.ring.send_queue.size() < 4)
        gap_recovery_tb.ring.send_frame(gap_recovery_tb.ring.header(op, address), 32'h0);
      @(posedge gap_recovery_tb.ring_clk);
      while (gap_recovery_tb.ring.responses.size() > 0 && !answered) begin
        status = int'(gap_recovery_tb.ring.responses[0].header[24:22]);
        data = gap_recovery_tb.ring.responses[0].data;
        void'(gap_recovery_tb.ring.responses.pop_front());
        if (status == STATUS_NOT_READY)
          refused++;
        else
          answered = 1;
      end
    end

    // Frames still in flight find the access started and answer BUSY or PENDING
    while (gap_recovery_tb.ring.send_queue.size() > 0)
      @(posedge gap_recovery_tb.ring_clk);
    ring_cycles(4);
    foreach (gap_recovery_tb.ring.responses[i])
      if (op != OP_FETCH && !(gap_recovery_tb.ring.responses[i].header[24:22] inside {STATUS_BUSY, STATUS_PENDING}))
        fail($sformatf("frame behind the first accepted one answered %s",
                       gap_recovery_tb.ring.status_name(gap_recovery_tb.ring.responses[i].header[24:22])));
    gap_recovery_tb.ring.responses.delete();
    gap_recovery_tb.ring.release_lock();
    if (!answered)
      fail("the ring node never left NOT_READY");
  endtask

  // Core reset in mid-traffic with both ingresses in mid-packet and a ring access in flight
  task automatic core_reset_test();
    int status;
    bit [31:0] data;
    int refused;
    int waited;

    gap_recovery_tb.configure(.prescaler(1), .timeout(2000), .retry_limit(7));
    gap_recovery_tb.rewinder.set_mode(ANSWER_ALL);
    gap_recovery_tb.rewinder.delay_min = 10;
    gap_recovery_tb.rewinder.delay_max = 40;
    /*verilator unroll_disable*/
    for (int round = 0; round < 2; round++) begin
      note($sformatf("core reset %0d: traffic", round + 1));
      gap_recovery_tb.rewinder.answer_mode[120 + round] = ANSWER_NONE;
      gap_recovery_tb.send(8'(120 + round), 0);
      gap_recovery_tb.lose(8'(120 + round), 1);
      gap_recovery_tb.send(8'(120 + round), 2);

      // A range whose fills only arrive after the reset
      gap_recovery_tb.rewinder.answer_mode[122 + round] = ANSWER_NONE;
      gap_recovery_tb.send(8'(122 + round), 0);
      gap_recovery_tb.lose(8'(122 + round), 1, 3);
      gap_recovery_tb.send(8'(122 + round), 4);
      fork
        background(round == 0 ? 400 : 200, 64);
      join_none
      cycles(300);

      // A re-arm that waits for channel 120's range stays in flight
      gap_recovery_tb.write_register(REG_REARM_EDGE, 300);
      expect_frame(OP_WRITE, REG_REARM_CHANNEL, 32'(120 + round), STATUS_PENDING, "re-arm before the core reset");

      // Wait for mid-packet on the fill stream, and on the feed in the first round
      waited = 0;
      while (waited < 40_000 && !(gap_recovery_tb.rewinder.fill.mid_packet()
                                  && (round == 1 || gap_recovery_tb.feed.mid_packet()))) begin
        @(posedge gap_recovery_tb.clk);
        waited++;
      end
      if (waited >= 40_000)
        fail("no cycle with both streams in mid-packet");
      background_run = 0;
      gap_recovery_tb.feed.flush();
      note($sformatf("core reset %0d: asserting rst_n", round + 1));
      fork
        gap_recovery_tb.core_reset_pulse(40);
        begin
          ring_cycles(2);
          expect_frame(OP_PROBE, 16'h0, 32'h0, STATUS_NOT_READY, "probe during the core reset");
          expect_frame(OP_READ, REG_BLOCK_ID, 32'h0, STATUS_NOT_READY, "read during the core reset");
          expect_frame(OP_FETCH, 16'h0, 32'h0, STATUS_ABORTED, "fetch during the core reset");
          expect_frame(OP_FETCH, 16'h0, 32'h0, STATUS_ABORTED, "second fetch during the core reset");
        end
      join

      // A fetch during the initialisation still returns the abandoned re-arm
      first_answer(OP_FETCH, 16'h0, status, data, refused);
      note($sformatf("core reset %0d: fetch answered %s after %0d NOT_READY", round + 1,
                     gap_recovery_tb.ring.status_name(status), refused));
      if (status != STATUS_ABORTED || refused != 0)
        fail($sformatf("fetch after the core reset returned %s after %0d NOT_READY, expected ABORTED at once",
                       gap_recovery_tb.ring.status_name(status), refused));

      // A read sent on every ring cycle pair is taken at the first chance after the initialisation
      first_answer(OP_READ, REG_BLOCK_ID, status, data, refused);
      note($sformatf("core reset %0d: read answered %s after %0d NOT_READY; initialisation took %0d cycles",
                     round + 1, gap_recovery_tb.ring.status_name(status), refused, gap_recovery_tb.init_cycles));
      if (status != STATUS_PENDING)
        fail($sformatf("first read after the core reset returned %s, expected PENDING",
                       gap_recovery_tb.ring.status_name(status)));
      complete_access(status, data);
      if (status != STATUS_OK || data != BLOCK_ID_VALUE)
        fail($sformatf("first read after the core reset: %s, data %08h", gap_recovery_tb.ring.status_name(status),
                       data));
      if (gap_recovery_tb.init_cycles < 256 || gap_recovery_tb.init_cycles > 270)
        fail($sformatf("feed_tready rose %0d cycles after the reset, expected 256 and a few for the synchronizer",
                       gap_recovery_tb.init_cycles));
      if (round == 0 && gap_recovery_tb.feed.first_after_reset != gap_recovery_tb.release_cycle
                                                                  + gap_recovery_tb.init_cycles - 1)
        fail($sformatf("the held feed beat was taken at cycle %0d, not in the first ready cycle %0d",
                       gap_recovery_tb.feed.first_after_reset,
                       gap_recovery_tb.release_cycle + gap_recovery_tb.init_cycles - 1));

      // Everything back at its reset value
      gap_recovery_tb.expect_register(REG_TIMEOUT, 1000, "TIMEOUT after the core reset");
      gap_recovery_tb.expect_register(REG_PRESCALER, 900, "PRESCALER after the core reset");
      gap_recovery_tb.expect_register(REG_HOLD_FREE, CELLS, "HOLD_FREE after the core reset");
      gap_recovery_tb.expect_register(REG_HEAP_COUNT, 0, "HEAP_COUNT after the core reset");
      gap_recovery_tb.expect_register(REG_FEED_PACKETS, 0, "FEED_PACKETS after the core reset");
      gap_recovery_tb.expect_register(REG_STATE_CHANNEL, 0, "STATE_CHANNEL after the core reset");
      gap_recovery_tb.expect_register(REG_STATE_HIGH, 32'h8000_0000, "STATE_HIGH of channel 0 after the core reset");

      // Traffic after the reset: every channel takes its first packet's number
      gap_recovery_tb.prime_ingresses();
      gap_recovery_tb.configure(.prescaler(1), .timeout(2000), .retry_limit(7));
      gap_recovery_tb.send(8'(124 + round), 77_777);
      gap_recovery_tb.send(8'(124 + round), 77_778);

      // Fills asked for before the reset are dropped on the unsynchronized channel and at its live
      // edge, and the feed packet beyond them waits for the new request's fill
      note($sformatf("core reset %0d: stale fills", round + 1));
      gap_recovery_tb.rewinder.answer_mode[122 + round] = ANSWER_ALL;
      gap_recovery_tb.fill(8'(122 + round), 2);
      cycles(40);
      gap_recovery_tb.send(8'(122 + round), 1);
      gap_recovery_tb.wait_feed_idle();
      cycles(20);
      gap_recovery_tb.fill(8'(122 + round), 2);
      cycles(40);
      gap_recovery_tb.lose(8'(122 + round), 2);
      gap_recovery_tb.send(8'(122 + round), 3);
      gap_recovery_tb.settle(2000, "stale fills");
      gap_recovery_tb.check_counters(.duplicates(0), .range_drops(2), .escalations(0));

      // The channel that held packet 2 behind a gap before the reset now starts at 2
      gap_recovery_tb.send(8'(120 + round), 2);
      gap_recovery_tb.send(8'(120 + round), 3);
      fork
        background(150, 32);
      join
      gap_recovery_tb.settle(30_000, "traffic after the core reset");
      gap_recovery_tb.check_counters(.escalations(0));
      gap_recovery_tb.check_conservation();
    end
    first_core_cycle();
  endtask

  // Quiet core reset with an access on every core port in the first cycle that it allows. The
  // feed beat waits from the first cycle after rst_n rises; the fill beat and the three ready
  // inputs arrive exactly in the first cycle after the initialisation, measured in the rounds above.
  task automatic first_core_cycle();
    packet_t packet;
    int init_length;
    longint ready_cycle;
    int first_request;
    int index;
    int offered;

    note("core reset 3: accesses in the first cycle after the reset");
    gap_recovery_tb.settle(30_000, "traffic before the quiet core reset");
    init_length = gap_recovery_tb.init_cycles;
    gap_recovery_tb.sink.hold_low = 1;
    gap_recovery_tb.rewinder.hold_low = 1;
    gap_recovery_tb.snapshot.hold_low = 1;
    cycles(4);

    // Reset, with the feed beat put up in the cycle before rst_n rises
    @(negedge gap_recovery_tb.clk);
    gap_recovery_tb.rst_n = 0;
    cycles(20);
    core_reset();
    gap_recovery_tb.rewinder.flush();
    @(negedge gap_recovery_tb.clk);
    gap_recovery_tb.feed.push(make_packet(8'hff, 32'hdead_3000, 4));
    @(negedge gap_recovery_tb.clk);
    gap_recovery_tb.rst_n = 1;
    @(posedge gap_recovery_tb.clk);
    ready_cycle = cycle + init_length - 1;
    note($sformatf("core reset 3: rst_n high at cycle %0d, first ready cycle expected at %0d", cycle, ready_cycle));

    // Fill beat valid from the first ready cycle, not before
    packet = make_packet(8'hfe, 32'hdead_b000, 4);
    packet.not_before = ready_cycle - 1;
    gap_recovery_tb.rewinder.fill.push(packet);

    // Ready inputs high from the first ready cycle
    while (cycle < ready_cycle - 2)
      @(posedge gap_recovery_tb.clk);
    @(negedge gap_recovery_tb.clk);
    gap_recovery_tb.sink.hold_low = 0;
    gap_recovery_tb.rewinder.hold_low = 0;
    gap_recovery_tb.snapshot.hold_low = 0;

    // Nothing is offered while every channel is unsynchronized and the heap is empty
    offered = 0;
    while (cycle < ready_cycle + 32) begin
      @(posedge gap_recovery_tb.clk);
      if (gap_recovery_tb.out_tvalid || gap_recovery_tb.rewind_valid || gap_recovery_tb.snap_valid)
        offered++;
    end
    if (offered != 0)
      fail($sformatf("%0d cycles with a valid output in the 32 cycles after the initialisation", offered));

    // Both waiting beats are taken in the first ready cycle and dropped as partial packets
    note($sformatf("core reset 3: feed beat taken at %0d, fill beat at %0d", gap_recovery_tb.feed.first_after_reset,
                   gap_recovery_tb.rewinder.fill.first_after_reset));
    if (gap_recovery_tb.feed.first_after_reset != ready_cycle)
      fail($sformatf("feed beat waiting since the reset taken at cycle %0d, expected the first ready cycle %0d",
                     gap_recovery_tb.feed.first_after_reset, ready_cycle));
    if (gap_recovery_tb.rewinder.fill.first_after_reset != ready_cycle)
      fail($sformatf("fill beat offered in the first ready cycle taken at cycle %0d, expected %0d",
                     gap_recovery_tb.rewinder.fill.first_after_reset, ready_cycle));
    gap_recovery_tb.wait_core_ready();
    gap_recovery_tb.expect_register(REG_RESET_BEATS, 8, "RESET_BEATS after the quiet core reset");

    // First packet, request and snapshot message after the reset
    first_request = requests.size();
    gap_recovery_tb.send(126, 500);
    gap_recovery_tb.lose(126, 501);
    gap_recovery_tb.send(126, 502);
    gap_recovery_tb.send(127, 0);
    expect_escalation(127, REASON_FAR_AHEAD, 0, 16'd1);
    gap_recovery_tb.send(127, 40_000);
    gap_recovery_tb.wait_request(126, first_request, index, 20_000);
    gap_recovery_tb.expect_request(index, 126, KIND_NEW_GAP, 501, 1);
    gap_recovery_tb.wait_escalated(127, 20_000);
    gap_recovery_tb.settle(20_000, "traffic after the quiet core reset");
    gap_recovery_tb.check_counters(.duplicates(0), .range_drops(0), .escalated_drops(1), .escalations(1));
  endtask

  // Ring reset in mid-access, and with a re-arm held in the core by out_tready low
  task automatic ring_reset_test();
    int status;
    bit [31:0] data;
    int waited;

    gap_recovery_tb.configure(.prescaler(1), .timeout(3000), .retry_limit(7));
    gap_recovery_tb.write_register(REG_COALESCE_GAP, 32'h5a);
    escalation_grace = 1_000_000;
    gap_recovery_tb.rewinder.set_mode(ANSWER_ALL);
    first_ring_cycle();
    fork
      background(600, 24);
    join_none
    cycles(500);

    // A plain read in flight
    note("ring reset: during a read");
    expect_frame(OP_READ, REG_PRESCALER, 32'h0, STATUS_PENDING, "read before the ring reset");
    pulse_ring_reset();
    expect_frame(OP_FETCH, 16'h0, 32'h0, STATUS_IDLE, "first fetch after the ring reset");
    expect_frame(OP_READ, REG_COALESCE_GAP, 32'h0, STATUS_PENDING, "first read after the ring reset");
    complete_access(status, data);
    if (status != STATUS_OK || data != 32'h5a)
      fail($sformatf("first read after the ring reset: %s, data %08h, expected COALESCE_GAP 0x5a",
                     gap_recovery_tb.ring.status_name(status), data));

    // A re-arm that waits for the release, which waits for out_tready
    note("ring reset: during a re-arm held by out_tready");
    background_run = 0;
    gap_recovery_tb.settle(20_000, "traffic before the re-arm case");
    gap_recovery_tb.rewinder.answer_mode[80] = ANSWER_NONE;
    gap_recovery_tb.rewinder.answer_mode[81] = ANSWER_NONE;
    gap_recovery_tb.send(80, 0);
    gap_recovery_tb.lose(80, 1, 2);
    gap_recovery_tb.send(80, 3);
    gap_recovery_tb.send(81, 0);
    gap_recovery_tb.lose(81, 1);
    gap_recovery_tb.send(81, 2, 64);
    gap_recovery_tb.wait_feed_idle();
    cycles(60);

    // Stop the output inside a drained packet of channel 81, so that the fill of channel 80 waits
    // ungranted behind it
    gap_recovery_tb.fill(81, 1);
    waited = 0;
    while (!(gap_recovery_tb.sink.in_packet && gap_recovery_tb.sink.channel == 81 && gap_recovery_tb.sink.number == 2)
           && waited < 2000) begin
      @(posedge gap_recovery_tb.clk);
      waited++;
    end
    if (waited >= 2000)
      fail("the drained packet of channel 81 never started");
    gap_recovery_tb.sink.hold_low = 1;
    gap_recovery_tb.fill(80, 1);
    cycles(60);

    // A fifth range escalates channel 80; its release waits for the fill to be granted
    expect_escalation(80, REASON_FIFTH_RANGE, 0, 16'd2);
    /*verilator unroll_disable*/
    for (int k = 0; k < 4; k++) begin
      gap_recovery_tb.lose(80, 32'(4 + 2 * k));
      gap_recovery_tb.send(80, 32'(5 + 2 * k));
    end
    gap_recovery_tb.wait_escalated(80, 2000);
    gap_recovery_tb.write_register(REG_REARM_EDGE, 900);
    expect_frame(OP_WRITE, REG_REARM_CHANNEL, 32'd80, STATUS_PENDING, "re-arm before the ring reset");
    ring_cycles(30);
    expect_frame(OP_FETCH, 16'h0, 32'h0, STATUS_PENDING, "fetch of the held re-arm");
    pulse_ring_reset();
    expect_frame(OP_FETCH, 16'h0, 32'h0, STATUS_IDLE, "fetch after the second ring reset");
    expect_frame(OP_READ, REG_COALESCE_GAP, 32'h0, STATUS_PENDING, "read after the second ring reset");
    ring_cycles(30);
    expect_frame(OP_FETCH, 16'h0, 32'h0, STATUS_PENDING, "fetch while the core finishes the old re-arm");
    gap_recovery_tb.sink.hold_low = 0;
    complete_access(status, data);
    if (status != STATUS_OK || data != 32'h5a)
      fail($sformatf("read after the ring reset returned %s, data %08h: not its own result",
                     gap_recovery_tb.ring.status_name(status), data));

    // The old re-arm took effect
    rearm(80, 900);
    gap_recovery_tb.send(80, 900);
    gap_recovery_tb.send(80, 901);
    fork
      background(200, 16);
    join
    gap_recovery_tb.settle(20_000, "traffic after the ring resets");
    gap_recovery_tb.check_counters(.escalations(1));
  endtask

  // Ring reset with frames queued so that the first header is sampled on the given edge after
  // ring_rst_n rises; returns every word that came out in the next 16 ring cycles
  task automatic reset_with_frames(int edge_number, bit [31:0] words[$], output bit [31:0] out_words[$]);
    gap_recovery_tb.ring.acquire();
    @(negedge gap_recovery_tb.ring_clk);
    gap_recovery_tb.ring_rst_n = 0;
    ring_cycles(4);

    // Queue the words so that the first is sampled on the given edge, where edge 0 is the last
    // edge with ring_rst_n low
    @(negedge gap_recovery_tb.ring_clk);
    gap_recovery_tb.ring.resync();
    gap_recovery_tb.ring.capture = 1;
    gap_recovery_tb.ring.header_edge = -1;
    if (edge_number == 2)
      gap_recovery_tb.ring_rst_n = 1;
    foreach (words[i])
      gap_recovery_tb.ring.send_queue.push_back(words[i]);
    repeat (2 - edge_number)
      @(negedge gap_recovery_tb.ring_clk);
    gap_recovery_tb.ring_rst_n = 1;
    ring_cycles(3);

    // Check that the first header was sampled where the case means it
    if (gap_recovery_tb.ring.header_edge != edge_number)
      fail($sformatf("ring reset case: first header sampled on edge %0d after the rise, meant for edge %0d",
                     gap_recovery_tb.ring.header_edge, edge_number));
    ring_cycles(13);

    out_words = gap_recovery_tb.ring.captured;
    foreach (out_words[i])
      note($sformatf("ring reset: word %0d out %08h", i, out_words[i]));
    gap_recovery_tb.ring.capture = 0;
    gap_recovery_tb.ring.resync();
    gap_recovery_tb.ring.release_lock();
  endtask

  // Frames whose header is sampled on the first and on the second ring_clk edge after
  // ring_rst_n rises
  task automatic first_ring_cycle();
    int status;
    bit [31:0] data;
    bit [31:0] out_words[$];
    bit [31:0] read_header;
    bit [31:0] probe_header;

    read_header = gap_recovery_tb.ring.header(OP_READ, REG_COALESCE_GAP);
    probe_header = gap_recovery_tb.ring.header(OP_PROBE, 16'h0);

    // Drop the read on edge 1 whole, and serve the probe right behind it
    note("ring reset: read frame with its header on the first edge after the rise");
    reset_with_frames(1, '{read_header, 32'h0000_c0de, probe_header, 32'h0000_beef}, out_words);
    if (out_words.size() != 2
        || out_words[0] != gap_recovery_tb.ring.header(OP_PROBE, 16'h0, 4'd0, 1, 3'(STATUS_OK))
        || out_words[1] != 32'h0000_beef)
      fail($sformatf("read frame on the first edge after the ring reset and probe behind it: %0d words out, expected the served probe only",
                     out_words.size()));
    expect_frame(OP_FETCH, 16'h0, 32'h0, STATUS_IDLE, "fetch after the read dropped in the ring reset");
    expect_frame(OP_PROBE, 16'h0, 32'h0, STATUS_OK, "probe after the read dropped in the ring reset");
    expect_frame(OP_READ, REG_COALESCE_GAP, 32'h0, STATUS_PENDING, "read after the read dropped in the ring reset");
    complete_access(status, data);
    if (status != STATUS_OK || data != 32'h5a)
      fail($sformatf("read after the read dropped in the ring reset: %s, data %08h, expected OK 0x5a",
                     gap_recovery_tb.ring.status_name(status), data));

    // Serve the read on edge 2 in full
    note("ring reset: read frame with its header on the second edge after the rise");
    reset_with_frames(2, '{read_header, 32'h0000_c0de}, out_words);
    if (out_words.size() != 2
        || out_words[0] != gap_recovery_tb.ring.header(OP_READ, REG_COALESCE_GAP, 4'd0, 1, 3'(STATUS_PENDING))
        || out_words[1] != 32'h0000_c0de)
      fail($sformatf("read frame on the second edge after the ring reset: %0d words out, expected the served read",
                     out_words.size()));
    complete_access(status, data);
    if (status != STATUS_OK || data != 32'h5a)
      fail($sformatf("read served on the second edge after the ring reset: %s, data %08h, expected OK 0x5a",
                     gap_recovery_tb.ring.status_name(status), data));
    expect_frame(OP_PROBE, 16'h0, 32'h0, STATUS_OK, "probe after the read on the second edge");

    // Drop a frame cut by the rise whole, with its data word on edge 1. The words behind it keep
    // their framing, so 0x0000beef is served as a probe and the read header travels as its data
    // word. The probe 0x0000c0de is served with no data word, because the idle cycle behind it
    // ends its frame.
    note("ring reset: frame cut by the rise of ring_rst_n");
    reset_with_frames(0, '{read_header, probe_header, 32'h0000_beef, read_header, 32'h0000_c0de}, out_words);
    if (out_words.size() != 3
        || out_words[0] != gap_recovery_tb.ring.header(OP_PROBE, 16'hbeef, 4'd0, 1, 3'(STATUS_OK))
        || out_words[1] != read_header
        || out_words[2] != gap_recovery_tb.ring.header(OP_PROBE, 16'hc0de, 4'd0, 1, 3'(STATUS_OK)))
      fail($sformatf("frame cut by the rise of ring_rst_n: %0d words out, expected probe 0x0000beef served, the read header as its data word and probe 0x0000c0de served",
                     out_words.size()));

    // Check that the read header was not served
    expect_frame(OP_FETCH, 16'h0, 32'h0, STATUS_IDLE, "fetch after the frame cut by the ring reset");
    expect_frame(OP_READ, REG_COALESCE_GAP, 32'h0, STATUS_PENDING, "read after the frame cut by the ring reset");
    complete_access(status, data);
    if (status != STATUS_OK || data != 32'h5a)
      fail($sformatf("read after the frame cut by the ring reset: %s, data %08h, expected OK 0x5a",
                     gap_recovery_tb.ring.status_name(status), data));
  endtask

  // Ring reset for a few ring cycles, with frames sent into it
  task automatic pulse_ring_reset();
    gap_recovery_tb.ring.acquire();
    @(negedge gap_recovery_tb.ring_clk);
    gap_recovery_tb.ring_rst_n = 0;
    ring_cycles(3);
    gap_recovery_tb.ring.send_frame(gap_recovery_tb.ring.header(OP_READ, REG_BLOCK_ID), 32'h0);
    ring_cycles(5);
    @(negedge gap_recovery_tb.ring_clk);
    gap_recovery_tb.ring_rst_n = 1;
    gap_recovery_tb.ring.resync();
    ring_cycles(4);
    gap_recovery_tb.ring.release_lock();
  endtask

  // Start the run that the top selects
  initial begin
    wait (gap_recovery_tb.test_started);
    if (gap_recovery_tb.test_name == "ring") begin
      ring_access();
      gap_recovery_tb.test_finished = 1;
    end
  end

  initial begin
    wait (gap_recovery_tb.test_started);
    if (gap_recovery_tb.test_name == "core_reset") begin
      core_reset_test();
      gap_recovery_tb.test_finished = 1;
    end
  end

  initial begin
    wait (gap_recovery_tb.test_started);
    if (gap_recovery_tb.test_name == "ring_reset") begin
      ring_reset_test();
      gap_recovery_tb.test_finished = 1;
    end
  end

endmodule
