// Workload, latency and backpressure runs

`timescale 1ns / 1ps

module traffic_tests;

  import gap_recovery_tb_pkg::*;

  // Offered rate of a 100G line in beats per cycle
  localparam real LINE_RATE = 0.87;

  // Cycles that a feed stall may last beyond the recovery packet causing it, for the header
  // decision and the FIFO refill
  localparam int STALL_MARGIN = 12;

  bit [31:0] next_number[256];
  bit [31:0] sent_numbers[256][$];

  function automatic void start_channels();
    for (int i = 0; i < 256; i++) begin
      next_number[i] = random32();
      sent_numbers[i].delete();
    end
  endfunction

  // Send the next packet of a channel, remembering it for duplicates
  function automatic void send_next(bit [7:0] channel, int length, longint not_before = 0);
    gap_recovery_tb.send(channel, next_number[channel], length, random_range(1, 16), 0, not_before);
    sent_numbers[channel].push_back(next_number[channel]);
    if (sent_numbers[channel].size() > 32)
      void'(sent_numbers[channel].pop_front());
    next_number[channel]++;
  endfunction

  // Skip packets of a synchronized channel so that they must be recovered
  function automatic void lose_next(bit [7:0] channel, int count, int max_length);
    for (int i = 0; i < count; i++)
      gap_recovery_tb.lose(channel, next_number[channel] + i, 1, random_range(4, max_length), random_range(1, 16));
    next_number[channel] += count;
  endfunction

  // In-order throughput, then a recovery phase at line rate with losses
  task automatic workload();
    longint beats;
    longint span;
    real    gbps;
    real    rate;
    real    offered_beats;
    longint start;
    int     stall_limit;
    bit [7:0] channel;
    int     length;
    int     lost_packets;

    start_channels();
    gap_recovery_tb.configure(.prescaler(1), .timeout(1500), .retry_limit(7));
    gap_recovery_tb.rewinder.set_mode(ANSWER_ALL);
    gap_recovery_tb.rewinder.delay_min = 60;
    gap_recovery_tb.rewinder.delay_max = 200;
    gap_recovery_tb.rewinder.order = ORDER_SHUFFLED;

    // In-order phase at one beat per cycle
    note("workload: in-order phase");
    for (int i = 0; i < 1200; i++)
      send_next(8'(random_range(0, 255)), random_range(4, 16));
    gap_recovery_tb.feed.open_window();
    gap_recovery_tb.wait_feed_idle();
    gap_recovery_tb.feed.close_window();
    beats = gap_recovery_tb.feed.window_beats;
    span = gap_recovery_tb.feed.window_last - gap_recovery_tb.feed.window_first + 1;
    gbps = real'(beats) * 128.0 / (real'(span) * gap_recovery_tb.period_ns);
    note($sformatf("in-order phase: %0d beats in %0d cycles, longest feed stall %0d cycles", beats, span,
                   gap_recovery_tb.feed.stall_worst));
    $display("FIGURE feed_gbps %0.2f", gbps);
    if (gbps < 115.0)
      fail($sformatf("in-order feed rate %0.2f Gb/s is below one beat per cycle", gbps));
    gap_recovery_tb.settle(20_000, "in-order phase");

    // Recovery phase at line rate, with losses on 32 channels
    note("workload: recovery phase");
    start = cycle + 20;
    offered_beats = 0.0;
    lost_packets = 0;
    for (int i = 0; i < 1500; i++) begin
      channel = 8'(random_range(16, 47));
      if (synced[channel] && random_range(0, 99) < 3) begin
        length = random_range(1, 3);
        lose_next(channel, length, 16);
        lost_packets += length;
      end
      length = random_range(4, 16);
      send_next(channel, length, start + longint'(offered_beats / LINE_RATE));
      offered_beats += length;
    end
    gap_recovery_tb.feed.open_window();
    gap_recovery_tb.wait_feed_idle();
    gap_recovery_tb.feed.close_window();
    beats = gap_recovery_tb.feed.window_beats;
    span = gap_recovery_tb.feed.window_last - gap_recovery_tb.feed.window_first + 1;
    rate = real'(beats) / real'(span);
    stall_limit = 16 + STALL_MARGIN;
    note($sformatf("recovery phase: %0d packets lost, feed rate %0.3f beats per cycle (offered %0.3f)", lost_packets,
                   rate, LINE_RATE));
    note($sformatf("recovery phase: longest feed_tready low %0d cycles, longest beat held back %0d cycles at cycle %0d (limit %0d)",
                   gap_recovery_tb.feed.ready_low_worst, gap_recovery_tb.feed.stall_worst,
                   gap_recovery_tb.feed.stall_worst_cycle, stall_limit));
    if (gap_recovery_tb.feed.ready_low_worst > stall_limit)
      fail($sformatf("feed_tready low for %0d cycles, longer than one recovery packet",
                     gap_recovery_tb.feed.ready_low_worst));
    if (rate < 0.97 * LINE_RATE)
      fail($sformatf("feed rate %0.3f beats per cycle fell behind the line", rate));

    gap_recovery_tb.settle(60_000, "recovery phase");
    gap_recovery_tb.check_counters(.escalations(0), .escalated_drops(0));
    gap_recovery_tb.check_conservation();
  endtask

  // Idle in-order latency at eight start offsets
  task automatic latency();
    int worst;
    longint base;
    bit [7:0] channel;

    channel = 8'd100;
    gap_recovery_tb.send(channel, 32'd0, 4);
    gap_recovery_tb.settle(2000, "latency set-up");
    latency_enable = 1;
    worst = 0;

    // The unroll pragmas keep Verilator from copying these loops into one huge coroutine, which
    // slows the build of every mutant.
    /*verilator unroll_disable*/
    for (int phase = 0; phase < 8; phase++) begin
      gap_recovery_tb.cycles(40);
      while (cycle % 8 != 0)
        @(posedge gap_recovery_tb.clk);
      base = cycle + 8;
      latency_last = -1;
      gap_recovery_tb.send(channel, 32'(phase + 1), 4 + phase, 16, 0, base + phase);
      gap_recovery_tb.settle(2000, "latency packet");
      note($sformatf("header at offset %0d: latency %0d cycles", phase, latency_last));
      if (latency_last > worst)
        worst = latency_last;
    end
    latency_enable = 0;
    $display("FIGURE idle_latency_cycles %0d", worst);
    if (worst > 7)
      fail($sformatf("idle latency %0d cycles exceeds 7", worst));
    gap_recovery_tb.check_counters(.duplicates(0), .range_drops(0), .escalations(0));
  endtask

  // Random backpressure on every output with gaps, late packets and duplicates
  task automatic backpressure();
    bit [7:0] channel;
    int choice;
    int count;
    int length;
    longint start;
    longint not_before;
    real offered_beats;

    start_channels();
    gap_recovery_tb.configure(.prescaler(1), .timeout(2500), .retry_limit(7));
    check_escalated_requests = 0;
    escalation_grace = 4000;
    gap_recovery_tb.rewinder.set_mode(ANSWER_ALL);
    gap_recovery_tb.rewinder.delay_min = 30;
    gap_recovery_tb.rewinder.delay_max = 300;
    gap_recovery_tb.rewinder.order = ORDER_SHUFFLED;
    gap_recovery_tb.rewinder.skip_percent = 10;
    gap_recovery_tb.sink.ready_percent = 60;
    gap_recovery_tb.rewinder.ready_percent = 40;
    gap_recovery_tb.snapshot.ready_percent = 30;

    // Four channels escalate on a fifth range while the snapshot link is held back
    note("backpressure: escalations");
    /*verilator unroll_disable*/
    for (int i = 250; i < 254; i++) begin
      gap_recovery_tb.rewinder.answer_mode[i] = ANSWER_NONE;
      expect_escalation(8'(i), REASON_FIFTH_RANGE, 0, 16'd1);
      gap_recovery_tb.send(8'(i), 32'd0);
      /*verilator unroll_disable*/
      for (int k = 0; k < 5; k++) begin
        gap_recovery_tb.lose(8'(i), 32'(2 * k + 1));
        gap_recovery_tb.send(8'(i), 32'(2 * k + 2), 4 + k);
      end
    end


    // Mixed traffic on 48 channels, offered below the output's share of ready cycles; a busier
    // feed would starve the drains, since the feed always goes first, and fill the hold buffer
    note("backpressure: traffic");
    start = cycle + 20;
    offered_beats = 0.0;
    for (int i = 0; i < 1200; i++) begin
      channel = 8'(random_range(64, 111));
      choice = random_range(0, 99);
      length = random_range(4, 24);
      not_before = start + longint'(offered_beats / 0.3);
      offered_beats += length;
      if (sent_numbers[channel].size() == 0) begin
        send_next(channel, length, not_before);
        continue;
      end
      if (choice < 5) begin
        count = random_range(1, 4);
        lose_next(channel, count, 24);
      end else if (choice < 7 && sent_numbers[channel].size() > 2) begin
        count = random_range(0, sent_numbers[channel].size() - 1);
        gap_recovery_tb.send(channel, sent_numbers[channel][count], shapes[key(channel, sent_numbers[channel][count])].length,
                             shapes[key(channel, sent_numbers[channel][count])].last_bytes);
        continue;
      end else if (choice < 8 && lost[channel].size() > 0) begin
        count = random_range(0, lost[channel].size() - 1);
        gap_recovery_tb.feed.push(packet_of(channel, lost[channel][count].first));
        continue;
      end
      send_next(channel, length, not_before);
    end
    gap_recovery_tb.wait_feed_idle();
    note("backpressure: feed done, settling");
    gap_recovery_tb.settle(150_000, "backpressure traffic");

    // Clear the backpressure and count
    gap_recovery_tb.sink.ready_percent = 100;
    gap_recovery_tb.rewinder.ready_percent = 100;
    gap_recovery_tb.snapshot.ready_percent = 100;
    gap_recovery_tb.cycles(200);
    gap_recovery_tb.check_counters(.escalations(4), .snap_lost(0));
    check_released(16);
  endtask

  // Conservation with escalations: released held packets end uncounted, and the packet that
  // escalated its channel is an escalated drop
  task automatic check_released(int held);
    bit [31:0] feed_packets;
    bit [31:0] fill_packets;
    bit [31:0] out_packets;
    bit [31:0] duplicates;
    bit [31:0] range_drops;
    bit [31:0] escalated_drops;
    int        ended;
    gap_recovery_tb.read_register(REG_FEED_PACKETS, feed_packets);
    gap_recovery_tb.read_register(REG_FILL_PACKETS, fill_packets);
    gap_recovery_tb.read_register(REG_OUT_PACKETS, out_packets);
    gap_recovery_tb.read_register(REG_DUPLICATES, duplicates);
    gap_recovery_tb.read_register(REG_RANGE_DROPS, range_drops);
    gap_recovery_tb.read_register(REG_ESCALATED_DROPS, escalated_drops);
    note($sformatf("counters: feed %0d, fill %0d, out %0d, duplicates %0d, range drops %0d, escalated drops %0d",
                   feed_packets, fill_packets, out_packets, duplicates, range_drops, escalated_drops));
    ended = out_packets + duplicates + range_drops + escalated_drops + held;
    if (feed_packets + fill_packets != ended)
      fail($sformatf("packets not conserved: %0d fed and %0d filled, %0d out, %0d dropped, %0d held packets released",
                     feed_packets, fill_packets, out_packets, duplicates + range_drops + escalated_drops, held));
  endtask

  // Start the run that the top selects
  initial begin
    wait (gap_recovery_tb.test_started);
    if (gap_recovery_tb.test_name == "workload") begin
      workload();
      gap_recovery_tb.test_finished = 1;
    end
  end

  initial begin
    wait (gap_recovery_tb.test_started);
    if (gap_recovery_tb.test_name == "latency") begin
      latency();
      gap_recovery_tb.test_finished = 1;
    end
  end

  initial begin
    wait (gap_recovery_tb.test_started);
    if (gap_recovery_tb.test_name == "backpressure") begin
      backpressure();
      gap_recovery_tb.test_finished = 1;
    end
  end

endmodule
