// New-gap, reset edge, feed priority and drain end runs

`timescale 1ns / 1ps

module rule_tests;

  import gap_recovery_tb_pkg::*;

  // A feed decision is registered at most 4 cycles after its header is taken, and a grant shows
  // at the output one cycle later. A recovery packet that starts more than this many cycles after
  // a feed header was taken was granted after that header's decision.
  localparam int DECIDED = 8;

  int duplicates = 0;

  task automatic cycles(int count);
    gap_recovery_tb.cycles(count);
  endtask

  // New-gap requests of a channel from request index first on
  function automatic string new_gaps_seen(bit [7:0] channel, int first, output int count);
    string seen;
    seen = "";
    count = 0;
    for (int i = first; i < requests.size(); i++)
      if (requests[i].channel == channel && requests[i].kind == KIND_NEW_GAP) begin
        seen = {seen, $sformatf(" [%0d, %0d] at cycle %0d", requests[i].first,
                                requests[i].first + requests[i].count - 1, requests[i].cycle)};
        count++;
      end
    return seen;
  endfunction

  task automatic wait_new_gaps(bit [7:0] channel, int first, int count, int limit);
    int seen;
    int waited;
    waited = 0;
    void'(new_gaps_seen(channel, first, seen));
    while (seen < count && waited < limit) begin
      cycles(8);
      waited += 8;
      void'(new_gaps_seen(channel, first, seen));
    end

    // Give a repeated request time to show
    cycles(200);
  endtask

  // One new-gap request for each range, oldest first, and none repeated
  function automatic void expect_new_gaps(bit [7:0] channel, int first, range_t ranges[$], string when);
    string seen;
    string wanted;
    int count;
    int index;
    bit match;
    seen = new_gaps_seen(channel, first, count);
    wanted = "";
    foreach (ranges[i])
      wanted = {wanted, $sformatf(" [%0d, %0d]", ranges[i].first, ranges[i].last)};
    note($sformatf("new gaps %s: channel %0d asked for%s", when, channel, count > 0 ? seen : " nothing"));
    match = count == ranges.size();
    index = 0;
    for (int i = first; i < requests.size() && match; i++)
      if (requests[i].channel == channel && requests[i].kind == KIND_NEW_GAP) begin
        if (requests[i].first != ranges[index].first
            || requests[i].first + requests[i].count - 1 != ranges[index].last)
          match = 0;
        index++;
      end
    if (!match)
      fail($sformatf("new gaps %s: channel %0d sent kind-1 requests%s; every range opened needs exactly one, oldest first:%s",
                     when, channel, count > 0 ? seen : " none", wanted));
  endfunction

  // Two or three ranges opened with their headers a few cycles apart
  task automatic new_gaps_spaced();
    int spacings[7] = '{4, 5, 6, 7, 8, 12, 16};
    bit [7:0] channel;
    int first;
    longint start;
    range_t ranges[$];

    note("new gaps: two ranges with headers 4 to 16 cycles apart");
    /*verilator unroll_disable*/
    foreach (spacings[i]) begin
      channel = 8'(60 + i);
      gap_recovery_tb.send(channel, 10);
      gap_recovery_tb.wait_feed_idle();
      cycles(20);
      first = requests.size();
      start = cycle + 10;
      gap_recovery_tb.lose(channel, 11);
      gap_recovery_tb.send(channel, 12, 4, 16, 0, start);
      gap_recovery_tb.lose(channel, 13);
      gap_recovery_tb.send(channel, 14, 4, 16, 0, start + spacings[i]);
      ranges = '{'{11, 11}, '{13, 13}};
      wait_new_gaps(channel, first, 2, 2000);
      expect_new_gaps(channel, first, ranges, $sformatf("with headers %0d cycles apart", spacings[i]));

      // Check that the second request marked the running timer
      if (i == 0)
        gap_recovery_tb.expect_state(channel, 15, 2, 2, 1, 1, 1, "after two new gaps");
      gap_recovery_tb.fill(channel, 11);
      gap_recovery_tb.fill(channel, 13, cycle + 40);
      gap_recovery_tb.settle(3000, $sformatf("ranges %0d cycles apart", spacings[i]));
    end

    // Three ranges, one of two packets, on back-to-back headers
    note("new gaps: three ranges on back-to-back headers");
    channel = 8'(67);
    gap_recovery_tb.send(channel, 10);
    gap_recovery_tb.wait_feed_idle();
    cycles(20);
    first = requests.size();
    start = cycle + 10;
    gap_recovery_tb.lose(channel, 11, 2);
    gap_recovery_tb.send(channel, 13, 4, 16, 0, start);
    gap_recovery_tb.lose(channel, 14);
    gap_recovery_tb.send(channel, 15);
    gap_recovery_tb.lose(channel, 16);
    gap_recovery_tb.send(channel, 17);
    ranges = '{'{11, 12}, '{14, 14}, '{16, 16}};
    wait_new_gaps(channel, first, 3, 2000);
    expect_new_gaps(channel, first, ranges, "on back-to-back headers");
    gap_recovery_tb.fill(channel, 11);
    gap_recovery_tb.fill(channel, 12);
    gap_recovery_tb.fill(channel, 14, cycle + 60);
    gap_recovery_tb.fill(channel, 16, cycle + 100);
    gap_recovery_tb.settle(3000, "three ranges");
  endtask

  // Ranges that open while the bucket is empty or CONTROL bit 0 is clear
  task automatic new_gaps_held();
    bit [7:0] channel;
    int first;
    longint start;
    range_t ranges[$];

    // Spend the only token on the first range
    note("new gaps: three ranges behind a bucket of one token every 1,500 cycles");
    channel = 8'(70);
    gap_recovery_tb.send(channel, 10);
    gap_recovery_tb.wait_feed_idle();
    gap_recovery_tb.write_register(REG_TOKEN_DEPTH, 1);
    gap_recovery_tb.write_register(REG_TOKEN_INTERVAL, 1500);
    first = requests.size();
    gap_recovery_tb.lose(channel, 11);
    gap_recovery_tb.send(channel, 12);
    wait_new_gaps(channel, first, 1, 2000);

    // Open three more ranges 20 cycles apart; four tokens come in 6,000 cycles
    start = cycle + 10;
    /*verilator unroll_disable*/
    for (int k = 0; k < 3; k++) begin
      gap_recovery_tb.lose(channel, 32'(13 + 2 * k));
      gap_recovery_tb.send(channel, 32'(14 + 2 * k), 4, 16, 0, start + 20 * k);
    end
    ranges = '{'{11, 11}, '{13, 13}, '{15, 15}, '{17, 17}};
    wait_new_gaps(channel, first, 4, 6000);
    expect_new_gaps(channel, first, ranges, "behind the token bucket");
    gap_recovery_tb.write_register(REG_TOKEN_INTERVAL, 0);
    gap_recovery_tb.write_register(REG_TOKEN_DEPTH, 16);
    for (int k = 0; k < 4; k++)
      gap_recovery_tb.fill(channel, 32'(11 + 2 * k), cycle + 60 * k);
    gap_recovery_tb.settle(3000, "ranges behind the token bucket");

    // Hold requests back with CONTROL bit 0 while three ranges open
    note("new gaps: three ranges while CONTROL bit 0 is clear");
    channel = 8'(71);
    gap_recovery_tb.send(channel, 10);
    gap_recovery_tb.wait_feed_idle();
    gap_recovery_tb.write_register(REG_CONTROL, 0);
    first = requests.size();
    start = cycle + 10;
    /*verilator unroll_disable*/
    for (int k = 0; k < 3; k++) begin
      gap_recovery_tb.lose(channel, 32'(11 + 2 * k));
      gap_recovery_tb.send(channel, 32'(12 + 2 * k), 4, 16, 0, start + 20 * k);
    end
    gap_recovery_tb.wait_feed_idle();
    cycles(300);
    if (requests.size() != first)
      fail($sformatf("new gaps: %0d requests sent while CONTROL bit 0 was clear", requests.size() - first));
    gap_recovery_tb.write_register(REG_CONTROL, 1);
    ranges = '{'{11, 11}, '{13, 13}, '{15, 15}};
    wait_new_gaps(channel, first, 3, 2000);
    expect_new_gaps(channel, first, ranges, "after CONTROL bit 0 was set again");
    for (int k = 0; k < 3; k++)
      gap_recovery_tb.fill(channel, 32'(11 + 2 * k), cycle + 60 * k);
    gap_recovery_tb.settle(3000, "ranges held by CONTROL");
  endtask

  task automatic new_gaps();
    gap_recovery_tb.configure(.prescaler(1), .timeout(20_000), .retry_limit(3));
    new_gaps_spaced();
    new_gaps_held();
    gap_recovery_tb.check_counters(.duplicates(0), .range_drops(0), .escalations(0));
  endtask

  // Port levels at every clk edge while rst_n is low
  bit    watch_core = 0;
  int    core_edges = 0;
  string core_case = "";

  always @(posedge gap_recovery_tb.clk) begin
    if (!watch_core || gap_recovery_tb.rst_n) begin
      core_edges = 0;
    end else begin
      core_edges++;
      if (gap_recovery_tb.feed_tready || gap_recovery_tb.fill_tready || gap_recovery_tb.out_tvalid
          || gap_recovery_tb.rewind_valid || gap_recovery_tb.snap_valid)
        fail($sformatf("reset edge, %s: clk edge %0d with rst_n low has feed_tready %0d, fill_tready %0d, out_tvalid %0d, rewind_valid %0d, snap_valid %0d; all must be low while rst_n is low",
                       core_case, core_edges, gap_recovery_tb.feed_tready, gap_recovery_tb.fill_tready,
                       gap_recovery_tb.out_tvalid, gap_recovery_tb.rewind_valid, gap_recovery_tb.snap_valid));
      if (gap_recovery_tb.feed_tvalid && gap_recovery_tb.feed_tready)
        fail($sformatf("reset edge, %s: a feed beat was transferred at clk edge %0d with rst_n low", core_case,
                       core_edges));
      if (gap_recovery_tb.out_tvalid && gap_recovery_tb.out_tready)
        fail($sformatf("reset edge, %s: an output beat was transferred at clk edge %0d with rst_n low", core_case,
                       core_edges));
    end
  end

  // Ring output at every ring_clk edge while ring_rst_n is low
  bit    watch_ring = 0;
  int    ring_edges = 0;
  string ring_case = "";

  always @(posedge gap_recovery_tb.ring_clk) begin
    if (!watch_ring || gap_recovery_tb.ring_rst_n) begin
      ring_edges = 0;
    end else begin
      ring_edges++;
      if (gap_recovery_tb.ring_out_valid)
        fail($sformatf("reset edge, %s: ring_clk edge %0d with ring_rst_n low has ring_out_valid 1 (word %08h); it must be low while ring_rst_n is low",
                       ring_case, ring_edges, gap_recovery_tb.ring_out_data));
    end
  end

  // Core reset falling at a given time after a clk edge, with every core port busy
  task automatic core_reset_at(int phase_ps, int round);
    bit [7:0] streamed;
    bit [7:0] waiting;
    bit [7:0] escalating;
    int waited;
    bit busy;

    streamed = 8'(10 + round);
    waiting = 8'(30 + round);
    escalating = 8'(50 + round);
    core_case = $sformatf("rst_n falling %0d ps after a clk edge", phase_ps);
    note($sformatf("reset edge: %s", core_case));

    // Keep a request and a snapshot message waiting
    gap_recovery_tb.rewinder.hold_low = 1;
    gap_recovery_tb.snapshot.hold_low = 1;
    gap_recovery_tb.send(waiting, 0);
    gap_recovery_tb.lose(waiting, 1);
    gap_recovery_tb.send(waiting, 2);
    expect_escalation(escalating, REASON_FAR_AHEAD, 0, 16'd1);
    gap_recovery_tb.send(escalating, 0);
    gap_recovery_tb.send(escalating, 40_000);

    // Stream 8-beat packets at one beat a cycle
    for (int i = 0; i < 40; i++)
      gap_recovery_tb.send(streamed, 32'(i), 8);

    // Wait for an edge with all five ports high and a feed beat taken
    waited = 0;
    busy = 0;
    while (!busy && waited < 2000) begin
      @(posedge gap_recovery_tb.clk);
      waited++;
      busy = gap_recovery_tb.feed_tvalid && gap_recovery_tb.feed_tready && gap_recovery_tb.fill_tready
             && gap_recovery_tb.out_tvalid && gap_recovery_tb.out_tready && gap_recovery_tb.rewind_valid
             && gap_recovery_tb.snap_valid && out_count[streamed] >= 4;
    end
    if (!busy)
      fail($sformatf("reset edge, %s: the core ports never were all busy", core_case));

    // Drop rst_n inside the cycle
    #(real'(phase_ps) / 1000.0);
    gap_recovery_tb.rst_n = 0;
    cycles(12);
    core_reset();
    gap_recovery_tb.rewinder.flush();
    gap_recovery_tb.feed.flush();
    gap_recovery_tb.rewinder.hold_low = 0;
    gap_recovery_tb.snapshot.hold_low = 0;
    @(negedge gap_recovery_tb.clk);
    gap_recovery_tb.rst_n = 1;

    // Count the beats dropped after the reset
    gap_recovery_tb.wait_core_ready();
    gap_recovery_tb.prime_ingresses();
    gap_recovery_tb.expect_register(REG_RESET_BEATS, count_reset_beats, "RESET_BEATS after the reset");
    gap_recovery_tb.send_run(streamed, 100, 2);
    gap_recovery_tb.settle(3000, core_case);
    gap_recovery_tb.check_counters(.duplicates(0), .range_drops(0), .escalations(0));
  endtask

  // Ring reset falling at a given time after a ring_clk edge, with frames passing on every cycle
  task automatic ring_reset_at(int phase_ps);
    ring_case = $sformatf("ring_rst_n falling %0d ps after a ring_clk edge", phase_ps);
    note($sformatf("reset edge: %s", ring_case));
    gap_recovery_tb.ring.acquire();

    // Send frames for other nodes back to back
    for (int k = 0; k < 24; k++)
      gap_recovery_tb.ring.send_frame(gap_recovery_tb.ring.header(OP_READ, REG_TIMEOUT, 4'(1 + k % 15)),
                                      32'h0000_0100 + k);
    gap_recovery_tb.ring_cycles(8);
    if (!gap_recovery_tb.ring_out_valid)
      fail($sformatf("reset edge, %s: no ring traffic before the reset", ring_case));

    // Drop ring_rst_n inside the cycle
    @(posedge gap_recovery_tb.ring_clk);
    #(real'(phase_ps) / 1000.0);
    gap_recovery_tb.ring_rst_n = 0;
    gap_recovery_tb.ring_cycles(6);
    @(negedge gap_recovery_tb.ring_clk);
    gap_recovery_tb.ring_rst_n = 1;
    while (gap_recovery_tb.ring.send_queue.size() > 0)
      @(posedge gap_recovery_tb.ring_clk);
    gap_recovery_tb.ring_cycles(4);
    gap_recovery_tb.ring.resync();
    gap_recovery_tb.ring.release_lock();
    gap_recovery_tb.expect_register(REG_COALESCE_GAP, 4, ring_case);
  endtask

  task automatic reset_edge();
    int core_phases[8] = '{100, 220, 340, 460, 580, 700, 820, 940};
    int ring_phases[8] = '{500, 1700, 2900, 4100, 5300, 6500, 7700, 8900};
    watch_core = 1;
    watch_ring = 1;
    /*verilator unroll_disable*/
    foreach (core_phases[i])
      core_reset_at(core_phases[i], i);
    /*verilator unroll_disable*/
    foreach (ring_phases[i])
      ring_reset_at(ring_phases[i]);
  endtask

  // Wait for the first beat of a packet to leave
  task automatic wait_output(bit [7:0] channel, bit [31:0] number, output longint start);
    int waited;
    waited = 0;
    while (!out_first_cycle.exists(key(channel, number)) && waited < 4000) begin
      @(posedge gap_recovery_tb.clk);
      waited++;
    end
    start = -1;
    if (out_first_cycle.exists(key(channel, number)))
      start = out_first_cycle[key(channel, number)];
    else
      fail($sformatf("packet %0d of channel %0d never left", number, channel));
  endtask

  // A recovery packet may not start between a feed packet's decision and its grant
  function automatic void expect_feed_first(bit [7:0] channel, bit [31:0] number, bit [7:0] other,
                                            bit [31:0] other_number, string what, string when);
    longint header;
    longint start;
    longint other_start;
    if (!feed_first_cycle.exists(key(channel, number)) || !out_first_cycle.exists(key(channel, number))
        || !out_first_cycle.exists(key(other, other_number)))
      return;
    header = feed_first_cycle[key(channel, number)];
    start = out_first_cycle[key(channel, number)];
    other_start = out_first_cycle[key(other, other_number)];
    if (other_start < start && other_start > header + DECIDED)
      fail($sformatf("feed priority %s: channel %0d packet %0d, header taken at cycle %0d, left at %0d after %s %0d of channel %0d left at %0d; a decided feed packet goes before every waiting fill and drained packet",
                     when, channel, number, header, start, what, other_number, other, other_start));
  endfunction

  // Three 128-beat packets drained while feed packets arrive around one that does not go out
  task automatic priority_case(int index, int delay, int kind);
    bit [7:0] drained;
    bit [7:0] first_channel;
    bit [7:0] second_channel;
    longint start;
    string when;

    drained = 8'(100 + index);
    first_channel = 8'(140 + index);
    second_channel = 8'(180 + index);
    case (kind)
      0:       when = "a duplicate of 3 beats";
      1:       when = "a held packet of 3 beats";
      default: when = "a held packet of 1 beat";
    endcase
    when = $sformatf("%0d cycles into the drained packet, behind %s", delay, when);
    gap_recovery_tb.send(drained, 0);
    gap_recovery_tb.lose(drained, 1);
    for (int i = 2; i <= 4; i++)
      gap_recovery_tb.send(drained, 32'(i), 128);
    gap_recovery_tb.send(first_channel, 0);
    gap_recovery_tb.send(second_channel, 0);
    gap_recovery_tb.wait_feed_idle();
    cycles(40);

    // Send the feed packets while the first drained packet is on the output
    gap_recovery_tb.fill(drained, 1);
    wait_output(drained, 2, start);
    gap_recovery_tb.send(first_channel, 1, 4, 16, 0, start + delay);
    if (kind == 0) begin
      gap_recovery_tb.send(first_channel, 0, 4, 16, 3);
      duplicates++;
    end else begin
      gap_recovery_tb.lose(first_channel, 2);
      gap_recovery_tb.send(first_channel, 3, 4, 16, kind == 1 ? 3 : 1);
    end
    gap_recovery_tb.send(second_channel, 1, 9);
    wait_output(drained, 4, start);
    if (kind != 0)
      gap_recovery_tb.fill(first_channel, 2);
    gap_recovery_tb.settle(3000, when);

    // Check the order at the output
    note($sformatf("feed priority %s: feed headers at %0d and %0d, out at %0d and %0d; drained 3 out at %0d",
                   when, feed_first_cycle[key(first_channel, 1)], feed_first_cycle[key(second_channel, 1)],
                   out_first_cycle[key(first_channel, 1)], out_first_cycle[key(second_channel, 1)],
                   out_first_cycle[key(drained, 3)]));
    for (int i = 3; i <= 4; i++) begin
      expect_feed_first(first_channel, 1, drained, 32'(i), "drained packet", when);
      expect_feed_first(second_channel, 1, drained, 32'(i), "drained packet", when);
    end
  endtask

  // Short feed packets of two channels around one that does not go out, and a fill of the second
  task automatic order_case(int index, int first_beats, int other_beats, bit held);
    bit [7:0] drained;
    bit [7:0] first_channel;
    bit [7:0] second_channel;
    longint start;
    string when;
    int waited;

    drained = 8'(100 + index);
    first_channel = 8'(140 + index);
    second_channel = 8'(180 + index);
    when = held ? "held packet" : "duplicate";
    when = $sformatf("with %0d beats and %0d beats of a %s", first_beats, other_beats, when);
    gap_recovery_tb.send(drained, 0);
    gap_recovery_tb.lose(drained, 1);
    gap_recovery_tb.send(drained, 2, 128);
    gap_recovery_tb.send(first_channel, 0);
    gap_recovery_tb.send(second_channel, 0);
    gap_recovery_tb.wait_feed_idle();
    cycles(40);

    // Send the feed packets while the drained packet is on the output
    gap_recovery_tb.fill(drained, 1);
    wait_output(drained, 2, start);
    gap_recovery_tb.send(first_channel, 1, 4, 16, first_beats, start + 10 + 4 * index % 40);
    if (held) begin
      gap_recovery_tb.lose(first_channel, 2);
      gap_recovery_tb.send(first_channel, 3, 4, 16, other_beats);
    end else begin
      gap_recovery_tb.send(first_channel, 0, 4, 16, other_beats);
      duplicates++;
    end
    gap_recovery_tb.send(second_channel, 1, 4, 16, 1);
    gap_recovery_tb.lose(second_channel, 2, 2);
    gap_recovery_tb.send(second_channel, 4, 4, 16, 1);

    // Fill the start of the new range 8 cycles after its header
    waited = 0;
    while (!feed_first_cycle.exists(key(second_channel, 4)) && waited < 2000) begin
      @(posedge gap_recovery_tb.clk);
      waited++;
    end
    gap_recovery_tb.fill(second_channel, 2, cycle + 8);
    cycles(200);
    gap_recovery_tb.fill(second_channel, 3);
    if (held)
      gap_recovery_tb.fill(first_channel, 2);
    gap_recovery_tb.settle(3000, when);

    // Check the order of the second channel
    note($sformatf("feed order %s: channel %0d packets 1 and 2 out at %0d and %0d", when, second_channel,
                   out_first_cycle[key(second_channel, 1)], out_first_cycle[key(second_channel, 2)]));
    if (out_first_cycle[key(second_channel, 2)] < out_first_cycle[key(second_channel, 1)])
      fail($sformatf("feed order %s: channel %0d sent fill 2 at cycle %0d before feed packet 1 at %0d, header taken at %0d; every channel leaves in sequence order",
                     when, second_channel, out_first_cycle[key(second_channel, 2)],
                     out_first_cycle[key(second_channel, 1)], feed_first_cycle[key(second_channel, 1)]));
    expect_feed_first(second_channel, 1, second_channel, 2, "fill", when);
  endtask

  task automatic feed_priority();
    int delays[4] = '{2, 30, 58, 86};
    int index;
    note("feed priority: feed packets behind a duplicate or a held packet while three packets drain");
    index = 0;
    /*verilator unroll_disable*/
    for (int i = 0; i < 12; i++)
      priority_case(i, delays[i % 4], i / 4);
    index = 12;

    note("feed priority: channel order behind a duplicate or a held packet");
    /*verilator unroll_disable*/
    for (int i = 0; i < 16; i++)
      order_case(index + i, 1 + i % 4, i % 8 < 4 ? 1 : 4, i >= 8);
    gap_recovery_tb.check_counters(.duplicates(duplicates), .range_drops(0), .escalations(0));
  endtask

  // Channel 30 keeps 225 of the 256 cells for the whole drain end run, so that a 122-beat packet
  // cannot find its 31 cells while the two lists of a case are held
  localparam bit [7:0] FILLER = 8'd30;

  // In-order 8-beat feed on channels 120 to 124 at one beat a cycle, with one pause
  bit        stream_on = 0;
  bit        stream_busy = 0;
  bit [31:0] stream_number[5];
  longint    stream_next = 0;
  longint    stream_pause_at = 0;
  int        stream_pause = 0;
  longint    stream_stop_at = 0;
  int        drain_end_exercised = 0;

  task automatic stream();
    int index;
    stream_busy = 1;
    index = 0;
    while (stream_on && stream_next < stream_stop_at) begin
      if (gap_recovery_tb.feed.pending() < 3) begin
        if (stream_pause > 0 && stream_next >= stream_pause_at) begin
          stream_next += stream_pause;
          stream_pause = 0;
        end
        gap_recovery_tb.send(8'(120 + index), stream_number[index], 8, 16, 0, stream_next);
        stream_number[index]++;
        index = (index + 1) % 5;
        stream_next += 8;
      end
      @(posedge gap_recovery_tb.clk);
    end
    stream_busy = 0;
  endtask

  // Wait for the first beat of a packet in the output register, taken or not
  task automatic wait_offered(bit [7:0] channel, bit [31:0] number, output longint seen);
    int waited;
    waited = 0;
    seen = -1;
    while (seen < 0 && waited < 4000) begin
      @(posedge gap_recovery_tb.clk);
      waited++;
      if (gap_recovery_tb.out_tvalid && gap_recovery_tb.out_tdata[7:0] == channel
          && gap_recovery_tb.out_tdata[47:16] == number)
        seen = cycle;
    end
    if (seen < 0)
      fail($sformatf("packet %0d of channel %0d never reached the output", number, channel));
  endtask

  // Wait until the channels of a case and the stream have sent everything, with channel 30 still held
  task automatic wait_case(bit [7:0] channel, bit [7:0] other, string when);
    int waited;
    bit quiet;
    waited = 0;
    quiet = 0;
    while (!quiet && waited < 5000) begin
      cycles(16);
      waited += 16;
      quiet = gap_recovery_tb.feed.idle() && gap_recovery_tb.rewinder.pending() == 0 && complete(channel)
              && complete(other);
      for (int i = 120; i < 125; i++)
        quiet &= complete(8'(i));
    end
    if (!quiet) begin
      fail($sformatf("drain end %s did not settle within 5000 cycles", when));
      check_complete(channel);
      check_complete(other);
    end
    cycles(40);
  endtask

  // One drain of channel A ends while a fill of channel B waits behind its last packet. With
  // stopped set, out_tready falls as A's last packet is granted. Otherwise the feed takes the
  // output back after a pause of the given length, so that the fill may wait behind it.
  task automatic drain_end_case(int index, bit stopped, int pause, int fill_offset, int delay);
    bit [7:0] channel;
    bit [7:0] other;
    longint granted;
    longint header;
    longint other_start;
    bit exercised;
    string when;
    string waiting;

    channel = 8'(40 + index);
    other = 8'(70 + index);
    if (stopped)
      when = $sformatf("with out_tready low from the last grant, packet 104 %0d cycles later", delay);
    else
      when = $sformatf("with a feed pause of %0d cycles, packet 104 %0d cycles after the last grant", pause, delay);
    note($sformatf("drain end: channel %0d %s", channel, when));

    // Hold 102 and 103 behind 101, and five packets of the other channel behind 501
    gap_recovery_tb.send(channel, 100);
    gap_recovery_tb.lose(channel, 101);
    gap_recovery_tb.send(channel, 102, 5);
    gap_recovery_tb.send(channel, 103, 4);
    gap_recovery_tb.send(other, 500);
    gap_recovery_tb.lose(other, 501);
    for (int k = 0; k < 5; k++)
      gap_recovery_tb.send(other, 32'(502 + k), 4 + k);
    gap_recovery_tb.wait_feed_idle();
    cycles(60);

    // Let the check below report an escalation of channel A
    expect_escalation(channel);

    // Queue the other fill behind 103, then hold it back after 103 is granted
    if (stopped) begin
      gap_recovery_tb.sink.hold_low = 1;
      cycles(4);
      gap_recovery_tb.fill(channel, 101);
      cycles(40);
      gap_recovery_tb.fill(other, 501);
      cycles(40);
      gap_recovery_tb.sink.hold_low = 0;
      wait_offered(channel, 103, granted);
      gap_recovery_tb.sink.hold_low = 1;
    end else begin
      stream_next = cycle + 10;
      stream_pause_at = stream_next + 160;
      stream_pause = pause;
      stream_stop_at = stream_pause_at + pause + 320;
      stream_on = 1;
      fork
        stream();
      join_none
      gap_recovery_tb.fill(channel, 101, stream_next + 20);
      gap_recovery_tb.fill(other, 501, stream_next + 20 + fill_offset);
      wait_output(channel, 103, granted);
    end

    // Send the next in-order packet of channel A
    if (granted >= 0) begin
      while (cycle < granted + delay)
        @(posedge gap_recovery_tb.clk);
      gap_recovery_tb.send(channel, 104, 122);
      while (!feed_first_cycle.exists(key(channel, 104)) && cycle < granted + 2000)
        @(posedge gap_recovery_tb.clk);
      cycles(40);
    end
    gap_recovery_tb.sink.hold_low = 0;
    stream_on = 0;
    wait (!stream_busy);
    wait_case(channel, other, when);

    // Check that 104 went straight out
    header = feed_first_cycle.exists(key(channel, 104)) ? feed_first_cycle[key(channel, 104)] : -1;
    other_start = out_first_cycle.exists(key(other, 501)) ? out_first_cycle[key(other, 501)] : -1;
    exercised = fill_first_cycle[key(other, 501)] < granted && other_start > header;
    waiting = exercised ? ", the fill still waiting" : "";
    note($sformatf("drain end %s: 103 at output %0d, fill 501 of channel %0d header %0d out %0d, 104 header %0d out %0d%s",
                   when, granted, other, fill_first_cycle[key(other, 501)], other_start, header,
                   out_first_cycle.exists(key(channel, 104)) ? out_first_cycle[key(channel, 104)] : -1, waiting));
    if (exercised)
      drain_end_exercised++;
    if (escalated[channel])
      fail($sformatf("drain end %s: channel %0d escalated on its in-order packet 104 taken at cycle %0d, %0d cycles after its last drained packet 103 reached the output at %0d, while the fill of channel %0d queued behind 103 left only at %0d; the drain must end a few cycles after its own last grant",
                     when, channel, header, header - granted, granted, other, other_start));
    else if (!out_first_cycle.exists(key(channel, 104)))
      fail($sformatf("drain end %s: packet 104 of channel %0d never left", when, channel));
    gap_recovery_tb.expect_hold_free(CELLS - 225, "after the case");
  endtask

  task automatic drain_end();

    // Take 225 cells for the whole run
    note("drain end: channel 30 takes 225 cells");
    gap_recovery_tb.send(FILLER, 0);
    gap_recovery_tb.lose(FILLER, 1);
    for (int i = 2; i <= 8; i++)
      gap_recovery_tb.send(FILLER, 32'(i), 128);
    gap_recovery_tb.wait_feed_idle();
    cycles(60);
    gap_recovery_tb.expect_hold_free(CELLS - 225, "with channel 30 holding seven 128-beat packets");

    // Stop the output three times, then sweep the feed's pause across the window in which 101, 102
    // and 103 leave and the other fill does not
    /*verilator unroll_disable*/
    for (int i = 0; i < 10; i++) begin
      if (i == 3)
        drain_end_exercised = 0;
      drain_end_case(i, i < 3, i < 3 ? 0 : 7 + i, 15 * i - 5, i < 3 ? 70 + 25 * i : 46 + 8 * i);
    end
    note($sformatf("drain end: %0d of 7 cases under feed had the other fill still waiting when 104 came",
                   drain_end_exercised));
    if (drain_end_exercised == 0)
      fail("drain end: the sweep under feed never held the other fill back past packet 104");

    gap_recovery_tb.fill(FILLER, 1);
    gap_recovery_tb.settle(20_000, "channel 30");
    gap_recovery_tb.check_counters(.duplicates(0), .range_drops(0), .escalated_drops(0), .escalations(0));
  endtask

  // Start the checks that share a run, once the top has reset the core after its first part
  initial begin
    wait (gap_recovery_tb.rules_started);
    if (gap_recovery_tb.test_name == "retries") begin
      new_gaps();
      gap_recovery_tb.test_finished = 1;
    end
  end

  initial begin
    wait (gap_recovery_tb.rules_started);
    if (gap_recovery_tb.test_name == "core_reset") begin
      reset_edge();
      gap_recovery_tb.test_finished = 1;
    end
  end

  initial begin
    wait (gap_recovery_tb.rules_started);
    if (gap_recovery_tb.test_name == "races") begin
      feed_priority();
      gap_recovery_tb.test_finished = 1;
    end
  end

  initial begin
    wait (gap_recovery_tb.rules_started);
    if (gap_recovery_tb.test_name == "hold") begin
      drain_end();
      gap_recovery_tb.test_finished = 1;
    end
  end

endmodule
