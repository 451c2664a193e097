// Gap and fill cases

`timescale 1ns / 1ps

module gap_tests;

  import gap_recovery_tb_pkg::*;

  int duplicates = 0;
  int range_drops = 0;
  int escalated_drops = 0;
  int escalating_drops = 0;
  int race_escalations = 0;
  bit [31:0] filler_number = 0;
  int gaps_part = 0;
  bit rearm_done = 0;
  int races_part = 0;

  task automatic cycles(int count);
    gap_recovery_tb.cycles(count);
  endtask

  // Wait until a channel has a new request beyond the ones already seen
  task automatic wait_new_request(bit [7:0] channel, int seen);
    int waited;
    waited = 0;
    while (gap_recovery_tb.request_count(channel) <= seen && waited < 2000) begin
      @(posedge gap_recovery_tb.clk);
      waited++;
    end
    if (gap_recovery_tb.request_count(channel) <= seen)
      fail($sformatf("channel %0d sent no request for its new gap", channel));
  endtask

  // Open a gap of count packets before number, and wait for its new-gap request
  task automatic open_gap(bit [7:0] channel, bit [31:0] first, int count, int length = 4);
    int seen;
    seen = gap_recovery_tb.request_count(channel);
    gap_recovery_tb.lose(channel, first, count);
    gap_recovery_tb.send(channel, first + count, length);
    wait_new_request(channel, seen);
    gap_recovery_tb.expect_request(gap_recovery_tb.last_request(channel), channel, KIND_NEW_GAP, first, count);
  endtask

  // Send a fill and give it time to be decided
  task automatic fill_now(bit [7:0] channel, bit [31:0] number, int settle_cycles = 30);
    gap_recovery_tb.fill(channel, number);
    cycles(settle_cycles);
  endtask

  task automatic expect_sent(bit [7:0] channel, bit [31:0] next, string when);
    if (next_out[channel] != next)
      fail($sformatf("channel %0d %s: next output %0d, expected %0d", channel, when, next_out[channel], next));
  endtask

  task automatic expect_ranges(bit [7:0] channel, int ranges, bit held, string when);
    bit [63:0] word;
    gap_recovery_tb.read_state(channel, word);
    if (word[STATE_RANGE_COUNT +: 3] != ranges || word[STATE_HELD] != held || word[STATE_UNSYNCED])
      fail($sformatf("channel %0d %s: state word %016h has %0d ranges, held %0d; expected %0d ranges, held %0d",
                     channel, when, word, word[STATE_RANGE_COUNT +: 3], word[STATE_HELD], ranges, held));
  endtask

  // Split, trim and close one range
  task automatic split_trim_close();
    note("gaps: split, trim and close");
    gap_recovery_tb.send(1, 0);
    open_gap(1, 1, 9);
    fill_now(1, 5);
    expect_ranges(1, 2, 1, "after the split");
    fill_now(1, 4);
    fill_now(1, 1);
    fill_now(1, 3);
    expect_sent(1, 2, "before range 0 closes");
    fill_now(1, 2, 60);
    expect_sent(1, 6, "after range 0 closed");
    expect_ranges(1, 1, 1, "after the first range closed");
    for (int i = 6; i <= 9; i++)
      fill_now(1, i);
    gap_recovery_tb.settle(5000, "split case");
    expect_ranges(1, 0, 0, "after both ranges closed");
  endtask

  // A fifth range escalates, later packets are dropped, a re-arm starts over
  task automatic fifth_range();
    note("gaps: fifth range");
    gap_recovery_tb.send(2, 0);

    // The unroll pragmas keep Verilator from copying these loops into one huge coroutine, which
    // slows the build of every mutant.
    /*verilator unroll_disable*/
    for (int k = 0; k < 4; k++)
      open_gap(2, 32'(2 * k + 1), 1);
    expect_escalation(2, REASON_FIFTH_RANGE, 0, 16'd1);
    gap_recovery_tb.lose(2, 9);
    gap_recovery_tb.send(2, 10);
    escalating_drops++;
    gap_recovery_tb.wait_escalated(2);
    gap_recovery_tb.send(2, 11);
    escalated_drops++;
    cycles(200);
    gap_recovery_tb.expect_hold_free(CELLS, "after the release of channel 2");
    gap_recovery_tb.rearm_channel(2, 100);
    gap_recovery_tb.send_run(2, 100, 2);
    gap_recovery_tb.settle(5000, "fifth range case");
  endtask

  // Fills inside ranges 1 to 3 are dropped; the ranges stay for the next retry
  task automatic later_ranges();
    note("gaps: fills inside ranges 1 to 3");
    gap_recovery_tb.send(3, 0);
    open_gap(3, 1, 1);
    open_gap(3, 3, 2);
    open_gap(3, 6, 1);
    fill_now(3, 3);
    fill_now(3, 4);
    fill_now(3, 6);
    range_drops += 3;
    expect_ranges(3, 3, 1, "after fills in ranges 1 and 2");
    fill_now(3, 1, 60);
    expect_sent(3, 3, "after range 0 closed");
    fill_now(3, 3);
    fill_now(3, 4, 60);
    fill_now(3, 6);
    gap_recovery_tb.settle(5000, "later ranges case");
  endtask

  // Duplicates, fills outside range 0, an unsynchronized channel and sequence wrap
  task automatic duplicates_and_wrap();
    note("gaps: duplicates, fills outside range 0, wrap");
    gap_recovery_tb.send_run(4, 0, 3);
    gap_recovery_tb.send(4, 1);
    gap_recovery_tb.send(4, 0);
    gap_recovery_tb.send(4, 3);
    duplicates += 2;
    gap_recovery_tb.settle(2000, "duplicates");
    void'(make_packet(4, 2));
    fill_now(4, 2);
    duplicates++;
    void'(make_packet(4, 4));
    void'(make_packet(4, 9));
    fill_now(4, 4);
    fill_now(4, 9);
    range_drops += 2;
    gap_recovery_tb.send(4, 4);

    void'(make_packet(200, 7));
    fill_now(200, 7);
    range_drops++;

    gap_recovery_tb.send(5, 32'hffff_fffd);
    open_gap(5, 32'hffff_fffe, 3);
    fill_now(5, 0);
    fill_now(5, 32'hffff_ffff);
    fill_now(5, 32'hffff_fffe);
    gap_recovery_tb.send(5, 2);
    gap_recovery_tb.send(5, 32'h8000_0003);
    duplicates++;
    gap_recovery_tb.settle(5000, "duplicates and wrap");
  endtask

  // Long and odd-length packets held behind a gap and drained
  task automatic long_packets();
    note("gaps: long and odd-length packets behind a gap");
    gap_recovery_tb.send(6, 0);
    gap_recovery_tb.lose(6, 1, 1, 37, 3);
    gap_recovery_tb.send(6, 2, 128, 7);
    gap_recovery_tb.send(6, 3, 5, 1);
    gap_recovery_tb.send(6, 4, 6, 9);
    gap_recovery_tb.send(6, 5, 7, 16);
    gap_recovery_tb.send(6, 6, 8, 12);
    gap_recovery_tb.send(6, 7, 9, 16, 11);
    gap_recovery_tb.wait_feed_idle();
    cycles(60);
    gap_recovery_tb.expect_request(requests.size() - 1, 6, KIND_NEW_GAP, 1, 1);
    gap_recovery_tb.expect_hold_free(CELLS - 44, "with 44 cells held on channel 6");
    fill_now(6, 1);
    gap_recovery_tb.settle(5000, "long packets");

    // Fills of several cells put at the head
    gap_recovery_tb.send(7, 0);
    gap_recovery_tb.lose(7, 1, 1, 4);
    gap_recovery_tb.lose(7, 2, 1, 17, 5);
    gap_recovery_tb.lose(7, 3, 1, 70, 11);
    gap_recovery_tb.lose(7, 4, 1, 4);
    gap_recovery_tb.lose(7, 5, 1, 9, 5);
    gap_recovery_tb.send(7, 6);
    gap_recovery_tb.wait_feed_idle();
    cycles(60);
    fill_now(7, 5, 40);
    fill_now(7, 3, 100);
    fill_now(7, 2, 60);
    gap_recovery_tb.expect_hold_free(CELLS - 28, "with 28 cells held on channel 7");
    fill_now(7, 1, 300);
    expect_sent(7, 4, "after fill 1");
    fill_now(7, 4);
    gap_recovery_tb.settle(5000, "fills of several cells");
  endtask

  // A gap of three closed while in-order feed arrives during the drain
  task automatic feed_during_drain();
    longint start;
    note("gaps: gap of three with in-order feed during the drain");
    gap_recovery_tb.send(8, 99);
    gap_recovery_tb.lose(8, 100, 3);
    for (int i = 103; i <= 105; i++)
      gap_recovery_tb.send(8, i, 32);
    gap_recovery_tb.wait_feed_idle();
    cycles(60);
    fill_now(8, 100);
    fill_now(8, 101);
    start = cycle + 10;
    gap_recovery_tb.fill(8, 102, start);
    for (int i = 106; i <= 110; i++)
      gap_recovery_tb.send(8, i, 4, 16, 0, start + 6);
    gap_recovery_tb.settle(5000, "feed during drain");
  endtask

  // Two ranges, each closed by its own fills
  task automatic two_ranges();
    note("gaps: two ranges with their fills");
    gap_recovery_tb.send(9, 0);
    open_gap(9, 1, 2);
    open_gap(9, 4, 2);
    gap_recovery_tb.send(9, 7);
    cycles(20);
    fill_now(9, 2);
    fill_now(9, 1, 60);
    expect_sent(9, 4, "after the first range closed");
    fill_now(9, 5);
    fill_now(9, 4);
    gap_recovery_tb.settle(5000, "two ranges");
  endtask

  // Case (a): fills 10, 11, 12 in order with 13 held, then a late feed 10
  task automatic range_start_fills();
    note("gaps: case (a), fills at range 0's start");
    gap_recovery_tb.send(10, 9);
    open_gap(10, 10, 3);
    fill_now(10, 10, 20);
    fill_now(10, 11, 20);
    fill_now(10, 12, 20);
    gap_recovery_tb.settle(5000, "case (a)");
    expect_sent(10, 14, "after case (a)");
    gap_recovery_tb.send(10, 10);
    duplicates++;
    gap_recovery_tb.settle(2000, "case (a) duplicate");
  endtask

  // Case (b): feed header swept across the end of the drain that fill 1 starts
  task automatic drain_end_sweep();
    longint start;
    bit [7:0] channel;
    note("gaps: case (b), feed header swept across the drain's end");
    /*verilator unroll_disable*/
    for (int offset = -6; offset <= 34; offset++) begin
      channel = 8'(20 + offset + 6);
      gap_recovery_tb.send(channel, 0);
      open_gap(channel, 1, 1);
      gap_recovery_tb.wait_feed_idle();
      cycles(10);
      start = cycle + 10;
      gap_recovery_tb.fill(channel, 1, start);
      gap_recovery_tb.send(channel, 3, 4, 16, 0, start + offset);
      gap_recovery_tb.send(channel, 4, 4, 16, 0, start + 40);
      gap_recovery_tb.send(channel, 5, 6, 16, 0, start + 44);
      gap_recovery_tb.settle(3000, $sformatf("case (b) at offset %0d", offset));
      if (offset == -6 || offset == 34)
        note($sformatf("case (b): fill 1 left at %0d and the drained 2 at %0d cycles after the fill started, feed 3 offered at %0d",
                       out_first_cycle[key(channel, 1)] - start, out_first_cycle[key(channel, 2)] - start, offset));
    end
  endtask

  // Case (c): a fill at range 0's start goes out ahead of the held list
  task automatic range_start_with_list();
    note("gaps: case (c), fill at range 0's start with a held list");
    gap_recovery_tb.send(11, 0);
    open_gap(11, 1, 2);
    fill_now(11, 2);
    expect_sent(11, 1, "with 2 and 3 held");
    fill_now(11, 1);
    gap_recovery_tb.settle(2000, "case (c)");
  endtask

  // A late feed packet at range 0's start waits behind the channel's queued fill
  task automatic late_feed_at_start();
    note("gaps: late feed packet at range 0's start behind a queued fill");
    gap_recovery_tb.send(12, 0);
    open_gap(12, 1, 2);
    gap_recovery_tb.cycles(20);
    gap_recovery_tb.sink.hold_low = 1;
    cycles(4);
    fill_now(12, 1);
    gap_recovery_tb.feed.push(packet_of(12, 2));
    cycles(40);
    gap_recovery_tb.sink.hold_low = 0;
    gap_recovery_tb.settle(2000, "late feed at range 0's start");
  endtask

  // Late feed packets inside range 0 are held at the head and leave only with a drain
  task automatic feed_held_at_head();
    note("gaps: late feed packets inside range 0 held at the head");
    gap_recovery_tb.send(90, 0);
    open_gap(90, 1, 9);
    gap_recovery_tb.feed.push(packet_of(90, 5));
    gap_recovery_tb.feed.push(packet_of(90, 4));
    gap_recovery_tb.wait_feed_idle();
    cycles(60);
    expect_sent(90, 1, "with 4 and 5 late on the feed");
    expect_ranges(90, 2, 1, "after 5 split range 0 and 4 trimmed its end");
    gap_recovery_tb.expect_hold_free(CELLS - 4, "with 4, 5 and 10 held on channel 90");
    for (int i = 1; i <= 3; i++)
      fill_now(90, i);
    cycles(60);
    expect_sent(90, 6, "after range 0 closed");
    for (int i = 6; i <= 9; i++)
      fill_now(90, i);
    gap_recovery_tb.settle(3000, "late feed packets held at the head");
  endtask

  // A late feed packet at range 0's start queues a drain, and a fill meeting it waits
  task automatic feed_trims_start_then_fill();
    longint start;
    bit [7:0] channel;
    note("gaps: late feed packet trims range 0's start as a fill arrives");
    /*verilator unroll_disable*/
    for (int offset = 0; offset < 8; offset++) begin

      // Fill at the new start
      channel = 8'(64 + 2 * offset);
      gap_recovery_tb.send(channel, 0);
      open_gap(channel, 1, 2);
      gap_recovery_tb.wait_feed_idle();
      start = cycle + 10;
      gap_recovery_tb.send(channel, 1, 4, 16, 0, start);
      gap_recovery_tb.fill(channel, 2, start + offset);

      // Fill inside range 0 behind the new start
      channel = 8'(65 + 2 * offset);
      gap_recovery_tb.send(channel, 0);
      open_gap(channel, 1, 3);
      gap_recovery_tb.wait_feed_idle();
      start = cycle + 10;
      gap_recovery_tb.send(channel, 1, 4, 16, 0, start);
      gap_recovery_tb.fill(channel, 3, start + offset);
      cycles(60);
      gap_recovery_tb.fill(channel, 2);
      gap_recovery_tb.settle(3000, $sformatf("range start trimmed by the feed at offset %0d", offset));
    end
  endtask

  // While a drain is pending a fill inside range 0 waits and a feed packet there is dropped
  task automatic drain_pending();
    note("gaps: fill and feed inside range 0 while a drain is pending");
    gap_recovery_tb.send(13, 0);
    open_gap(13, 1, 1);
    gap_recovery_tb.send(13, 3);
    open_gap(13, 4, 1);
    gap_recovery_tb.wait_feed_idle();
    cycles(20);
    gap_recovery_tb.sink.hold_low = 1;
    cycles(4);
    fill_now(13, 1, 40);
    gap_recovery_tb.feed.push(packet_of(13, 4));
    range_drops++;
    cycles(40);
    fill_now(13, 4, 60);
    expect_sent(13, 1, "while the output is held");
    gap_recovery_tb.sink.hold_low = 0;
    gap_recovery_tb.settle(2000, "drain pending");
  endtask

  // A split that would need a fifth range drops the fill; a trim at the end still works
  task automatic fifth_split();
    note("gaps: split needing a fifth range");
    gap_recovery_tb.send(14, 0);
    open_gap(14, 1, 3);
    open_gap(14, 5, 1);
    open_gap(14, 7, 1);
    open_gap(14, 9, 1);
    fill_now(14, 2);
    range_drops++;
    fill_now(14, 3);
    expect_ranges(14, 4, 1, "after the trim at range 0's end");
    fill_now(14, 1);
    fill_now(14, 2, 60);
    fill_now(14, 5, 60);
    fill_now(14, 7, 60);
    fill_now(14, 9);
    gap_recovery_tb.settle(3000, "fifth split");
  endtask

  // Bad lengths are dropped and counted; a packet longer than its length is cut
  task automatic malformed();
    packet_t packet;
    note("gaps: malformed lengths");
    gap_recovery_tb.send(15, 0);
    gap_recovery_tb.send(15, 1, 3);
    gap_recovery_tb.send(15, 1, 200, 16, 6);
    gap_recovery_tb.send(15, 1, 4, 16, 6);
    packet = make_packet(15, 77, 2, 16, 4);
    gap_recovery_tb.rewinder.fill.push(packet);
    gap_recovery_tb.send(15, 2, 5, 3);
    gap_recovery_tb.settle(2000, "malformed lengths");

    // Fills past and short of their length
    open_gap(15, 3, 2);
    packet = make_packet(15, 3, 5, 16, 9);
    gap_recovery_tb.rewinder.fill.push(packet);
    packet = make_packet(15, 4, 8, 5, 3);
    gap_recovery_tb.rewinder.fill.push(packet);
    gap_recovery_tb.settle(2000, "malformed fills");
  endtask

  // Ranges whose start lies just past a power of 16, so that every level of the compares decides
  task automatic compare_boundaries();
    bit [31:0] base;
    bit [7:0] channel;
    note("gaps: ranges starting at powers of 16");
    /*verilator unroll_disable*/
    for (int digit = 1; digit < 8; digit++) begin
      base = 32'd1 << (4 * digit);
      channel = 8'(80 + digit);
      gap_recovery_tb.send(channel, base - 2);
      gap_recovery_tb.send(channel, base - 1);
      open_gap(channel, base, 3);

      // Below range 0's start nothing is taken
      gap_recovery_tb.send(channel, base - 1);
      fill_now(channel, base - 2);
      duplicates += 2;
      fill_now(channel, base + 1);
      expect_ranges(channel, 2, 1, $sformatf("after the split at 0x%08h", base + 1));
      fill_now(channel, base);
      fill_now(channel, base + 2);
      gap_recovery_tb.settle(2000, $sformatf("range at 0x%08h", base));
    end
  endtask

  // Wait for the last request of a channel and compare it
  task automatic expect_last_request(bit [7:0] channel, int kind, bit [31:0] first, int count);
    gap_recovery_tb.wait_feed_idle();
    cycles(60);
    gap_recovery_tb.expect_request(gap_recovery_tb.last_request(channel), channel, kind, first, count);
  endtask

  // Wait until a channel has sent every packet fed to it
  task automatic wait_complete(bit [7:0] channel, string what);
    int waited;
    waited = 0;
    while (!complete(channel) && waited < 3000) begin
      @(posedge gap_recovery_tb.clk);
      waited++;
    end
    if (!complete(channel))
      fail($sformatf("%s: channel %0d sent up to %0d of %0d", what, channel, next_out[channel] - 1,
                     feed_high[channel]));
    cycles(40);
  endtask

  // Ahead packets 2^15 or more beyond the expected value escalate with reason 4
  task automatic far_ahead();
    note("gaps: far-ahead packets");

    // A gap of 70,000 from the live edge escalates and asks for nothing
    expect_escalation(16, REASON_FAR_AHEAD, 0, 16'd1);
    gap_recovery_tb.send(16, 0);
    gap_recovery_tb.send(16, 70_001);
    escalating_drops++;
    gap_recovery_tb.wait_escalated(16);
    if (gap_recovery_tb.request_count(16) != 0)
      fail("channel 16 asked for a gap that escalated it");

    // The widest gap from the live edge is asked for whole, and the span then counts from range 0
    gap_recovery_tb.send(17, 0);
    mark_lost(17, 1, SPAN_LIMIT);
    gap_recovery_tb.send(17, SPAN_LIMIT + 1);
    expect_last_request(17, KIND_NEW_GAP, 1, SPAN_LIMIT);
    fill_now(17, 1);
    expect_sent(17, 2, "after fill 1");
    expect_escalation(17, REASON_FAR_AHEAD, 0, 16'd2);
    mark_lost(17, SPAN_LIMIT + 2, SPAN_LIMIT + 2);
    gap_recovery_tb.send(17, SPAN_LIMIT + 3);
    escalating_drops++;
    gap_recovery_tb.wait_escalated(17);

    // Measured from range 0's start: one past the bound escalates, fills after it are dropped
    gap_recovery_tb.send(18, 0);
    open_gap(18, 1, 1);
    expect_escalation(18, REASON_FAR_AHEAD, 0, 16'd1);
    gap_recovery_tb.send(18, SPAN_LIMIT + 2);
    escalating_drops++;
    gap_recovery_tb.wait_escalated(18);
    fill_now(18, 1);
    fill_now(18, 3);
    escalated_drops += 2;
    expect_sent(18, 1, "after its far-ahead escalation");

    // Just below the bound from range 0's start a range opens and recovers
    gap_recovery_tb.send(19, 0);
    open_gap(19, 1, 1);
    mark_lost(19, 3, SPAN_LIMIT);
    gap_recovery_tb.send(19, SPAN_LIMIT + 1);
    expect_last_request(19, KIND_NEW_GAP, 3, SPAN_LIMIT - 2);
    fill_now(19, 1, 60);
    fill_now(19, 3, 60);
    expect_sent(19, 4, "after fills 1 and 3");
    expect_ranges(19, 1, 1, "below the bound");

    // The bound moves with range 0, so a packet that reaches it escalates and releases the list
    expect_escalation(19, REASON_FAR_AHEAD, 0, 16'd4);
    mark_lost(19, SPAN_LIMIT + 2, SPAN_LIMIT + 4);
    gap_recovery_tb.send(19, SPAN_LIMIT + 5);
    escalating_drops++;
    gap_recovery_tb.wait_escalated(19);
    cycles(200);
    gap_recovery_tb.expect_hold_free(CELLS, "after the far-ahead escalations");
  endtask

  task automatic gaps_first();
    split_trim_close();
    fifth_range();
    later_ranges();
    duplicates_and_wrap();
    long_packets();
    feed_during_drain();
    two_ranges();
    range_start_fills();
    drain_end_sweep();
  endtask

  task automatic gaps_second();
    range_start_with_list();
    late_feed_at_start();
    feed_held_at_head();
    feed_trims_start_then_fill();
    drain_pending();
    fifth_split();
  endtask

  task automatic gaps_third();
    malformed();
    compare_boundaries();
    far_ahead();
    gap_recovery_tb.check_counters(duplicates, range_drops, escalated_drops + escalating_drops, 5, 0);
  endtask

  // A range opened while a drain runs moves the stop point, so the drain leaves what lies beyond
  task automatic range_opened_in_drain();
    longint start;
    bit [7:0] first_channel;
    bit [7:0] second_channel;
    note("races: range opened while a drain runs");
    /*verilator unroll_disable*/
    for (int offset = -6; offset < 34; offset++) begin
      first_channel = 8'(offset + 6);
      second_channel = 8'(offset + 70);
      gap_recovery_tb.send(first_channel, 0);
      gap_recovery_tb.lose(first_channel, 1);
      gap_recovery_tb.send(first_channel, 2, 8);
      gap_recovery_tb.send(first_channel, 3, 8);
      gap_recovery_tb.send(second_channel, 0);
      gap_recovery_tb.lose(second_channel, 1);
      gap_recovery_tb.send(second_channel, 2, 8);
      gap_recovery_tb.send(second_channel, 3, 8);
      gap_recovery_tb.wait_feed_idle();
      cycles(30);

      // The first channel opens [4, 4] with no range left; the second appends 4 and opens [5, 5]
      start = cycle + 10;
      gap_recovery_tb.fill(first_channel, 1, start);
      gap_recovery_tb.fill(second_channel, 1, start + 4);
      gap_recovery_tb.lose(first_channel, 4);
      gap_recovery_tb.send(first_channel, 5, 4, 16, 0, start + offset);
      gap_recovery_tb.send(second_channel, 4, 4, 16, 0, start + offset + 4);
      gap_recovery_tb.lose(second_channel, 5);
      gap_recovery_tb.send(second_channel, 6, 4, 16, 0, start + offset + 8);
      cycles(offset + 100);
      expect_sent(first_channel, 4, $sformatf("with [4, 4] open at offset %0d", offset));
      expect_sent(second_channel, 5, $sformatf("with [5, 5] open at offset %0d", offset));
      gap_recovery_tb.fill(first_channel, 4);
      gap_recovery_tb.fill(second_channel, 5);
      gap_recovery_tb.settle(3000, $sformatf("range opened in a drain at offset %0d", offset));
    end
  endtask

  // A drain that reaches a head still being written waits for it instead of ending there. The
  // late packet arrives with idle cycles between its beats, so the drain catches up with the writer.
  task automatic drain_meets_unwritten_head();
    longint start;
    bit [7:0] channel;
    packet_t packet;
    note("races: drain reaching a head still being written");

    // Channel 250 takes the lower 140 cells and one more in each step, so that the drain follows
    // the writer through a band of high cells
    gap_recovery_tb.send(250, 0);
    gap_recovery_tb.lose(250, 1);
    for (int i = 2; i <= 5; i++)
      gap_recovery_tb.send(250, i, 128);
    gap_recovery_tb.send(250, 6, 44);
    gap_recovery_tb.wait_feed_idle();
    cycles(50);
    gap_recovery_tb.expect_hold_free(CELLS - 140, "with channel 250 holding 140 cells");
    filler_number = 7;
    /*verilator unroll_disable*/
    for (int offset = 4; offset <= 64; offset += 4) begin
      channel = 8'(140 + offset / 4);
      gap_recovery_tb.send(250, filler_number);
      filler_number++;
      gap_recovery_tb.send(channel, 0);
      gap_recovery_tb.lose(channel, 1);
      gap_recovery_tb.lose(channel, 2, 1, 64);
      gap_recovery_tb.lose(channel, 3);
      gap_recovery_tb.send(channel, 4);
      expect_last_request(channel, KIND_NEW_GAP, 1, 3);

      // The late 2 splits the range, and fill 1 closes [1, 1] while 2 is still being written
      start = cycle + 10;
      packet = packet_of(channel, 2);
      packet.not_before = start;
      packet.beat_gap = 6;
      gap_recovery_tb.feed.push(packet);
      gap_recovery_tb.fill(channel, 1, start + offset);
      gap_recovery_tb.fill(channel, 3, start + offset + 4);
      wait_complete(channel, $sformatf("unwritten head at offset %0d", offset));
    end
  endtask

  // An escalation that meets the drain end of the same list frees every cell once
  task automatic escalation_at_drain_end();
    longint start;
    bit [7:0] channel;
    int escalations;
    int index;
    note("races: escalation for cells as the drain ends");

    // Channel 250 takes every cell but two
    gap_recovery_tb.send_run(250, filler_number, 3, 128);
    gap_recovery_tb.send(250, filler_number + 3, 8);
    gap_recovery_tb.wait_feed_idle();
    cycles(50);
    gap_recovery_tb.expect_hold_free(2, "with channel 250 holding the rest");

    // The drain frees 3's cell, and an 8-beat append then needs two; the feed header comes after
    // the fill's, so the fill always closes the range first
    escalations = 0;
    /*verilator unroll_disable*/
    for (int offset = 3; offset <= 33; offset++) begin
      channel = 8'(197 + offset);
      gap_recovery_tb.send(channel, 0);
      gap_recovery_tb.send(channel, 1);
      open_gap(channel, 2, 1);
      gap_recovery_tb.wait_feed_idle();
      cycles(20);
      start = cycle + 10;
      expect_escalation(channel);
      gap_recovery_tb.fill(channel, 2, start);
      gap_recovery_tb.send(channel, 4, 8, 16, 0, start + offset);
      cycles(300);
      if (escalated[channel]) begin
        escalations++;
        escalating_drops++;
        index = snapshots.size() - 1;
        if (snapshots[index].channel != channel || snapshots[index].reason != REASON_HOLD_FULL
            || snapshots[index].number != 4)
          fail($sformatf("channel %0d escalated with reason %0d and sequence %0d, expected reason 2 at 4", channel,
                         snapshots[index].reason, snapshots[index].number));
      end else begin
        gap_recovery_tb.check_complete(channel);
      end
      gap_recovery_tb.expect_hold_free(2, $sformatf("after feed 4 at offset %0d", offset));
    end
    note($sformatf("races: %0d of 31 offsets escalated", escalations));
    if (escalations == 0 || escalations == 31)
      fail("the sweep never crossed the drain end");
    race_escalations += escalations;
    gap_recovery_tb.fill(250, 1);
    gap_recovery_tb.settle(5000, "channel 250");
  endtask

  // The release of an escalated channel waits until its queued fill has been granted, so a re-arm
  // cannot let the feed pass the fill. The output stops inside a drained packet short enough for
  // the drain buffers, so that the drain engine is free for the release.
  task automatic release_waits_for_fill();
    note("races: re-arm while a fill of the channel waits for the output");
    escalation_grace = 5000;
    gap_recovery_tb.send(240, 0);
    open_gap(240, 1, 1, 8);
    gap_recovery_tb.send(241, 0);
    open_gap(241, 1, 2);

    // Stop the output inside the drained 2 of channel 240, with fill 1 of channel 241 queued behind it
    gap_recovery_tb.stop_output_in_drain(240, 2);
    fill_now(241, 1, 40);
    expect_sent(241, 1, "with its fill queued behind the stopped output");

    // A fifth range escalates channel 241
    expect_escalation(241, REASON_FIFTH_RANGE, 0, 16'd2);
    /*verilator unroll_disable*/
    for (int k = 0; k < 4; k++) begin
      gap_recovery_tb.lose(241, 32'(4 + 2 * k));
      gap_recovery_tb.send(241, 32'(5 + 2 * k));
    end
    escalating_drops++;
    gap_recovery_tb.wait_escalated(241, 2000);

    // The re-arm waits for the release, and the feed packet at its edge meanwhile is dropped
    rearm_done = 0;
    fork
      begin
        gap_recovery_tb.rearm_channel(241, 100);
        rearm_done = 1;
      end
    join_none
    cycles(50);
    gap_recovery_tb.send(241, 100);
    escalated_drops++;
    cycles(300);
    if (rearm_done)
      fail("the re-arm of channel 241 completed before its queued fill was granted");
    gap_recovery_tb.sink.hold_low = 0;
    wait (rearm_done);
    if (!out_first_cycle.exists(key(241, 1)))
      fail("channel 241 was re-armed before fill 1 left");
    gap_recovery_tb.send_run(241, 100, 2);
    gap_recovery_tb.settle(3000, "channel 241 after its re-arm");
  endtask

  // The drain engine serves due channels round robin from the one after the channel it served last
  task automatic drain_round_robin();
    bit [7:0] due_channels[7] = '{45, 60, 104, 120, 160, 189, 235};
    bit [7:0] expected_order[7] = '{120, 160, 189, 235, 45, 60, 104};
    note("races: drains due on seven channels after a long drain");
    gap_recovery_tb.send(110, 0);
    gap_recovery_tb.lose(110, 1);
    for (int i = 2; i <= 4; i++)
      gap_recovery_tb.send(110, i, 64);
    /*verilator unroll_disable*/
    foreach (due_channels[i]) begin
      gap_recovery_tb.send(due_channels[i], 0);
      open_gap(due_channels[i], 1, 1);
    end
    gap_recovery_tb.wait_feed_idle();
    cycles(60);

    // All become due, in channel order, while channel 110 is drained
    gap_recovery_tb.stop_output_in_drain(110, 2);
    /*verilator unroll_disable*/
    foreach (due_channels[i])
      fill_now(due_channels[i], 1, 20);
    gap_recovery_tb.sink.hold_low = 0;
    gap_recovery_tb.settle(3000, "drain round robin");
    /*verilator unroll_disable*/
    for (int i = 1; i < 7; i++)
      if (out_first_cycle[key(expected_order[i], 2)] < out_first_cycle[key(expected_order[i - 1], 2)])
        fail($sformatf("the drain engine served channel %0d before %0d after serving 110", expected_order[i],
                       expected_order[i - 1]));
  endtask

  // Fill headers queue behind a fill that waits for a drain, up to the ingress's own limit
  task automatic fills_behind_waiting_fill();
    packet_t packet;
    note("races: short fills queued behind a waiting fill");
    gap_recovery_tb.send(112, 0);
    gap_recovery_tb.lose(112, 1);
    gap_recovery_tb.send(112, 2, 64);
    gap_recovery_tb.send(113, 0);
    open_gap(113, 1, 2);
    /*verilator unroll_disable*/
    for (int channel = 114; channel < 120; channel++) begin
      gap_recovery_tb.send(8'(channel), 0);
      gap_recovery_tb.lose(8'(channel), 1);
      gap_recovery_tb.send(8'(channel), 2);
    end
    gap_recovery_tb.wait_feed_idle();
    cycles(60);

    // A late 1 queues a drain that cannot end while the output is stopped, so fill 2 waits
    gap_recovery_tb.stop_output_in_drain(112, 2);
    gap_recovery_tb.feed.push(packet_of(113, 1));
    cycles(20);
    gap_recovery_tb.fill(113, 2);
    /*verilator unroll_disable*/
    for (int channel = 114; channel < 120; channel++) begin
      packet = make_packet(8'(channel), 1, 4, 16, 1);
      gap_recovery_tb.rewinder.fill.push(packet);
    end
    cycles(200);
    expect_sent(113, 1, "with its drain stopped");
    gap_recovery_tb.sink.hold_low = 0;
    gap_recovery_tb.settle(3000, "fills behind a waiting fill");
  endtask

  // A drain ends once its last packet has started on the output, even with out_tready low, so a
  // late feed packet inside range 0 right after it is held and not dropped
  task automatic drain_ends_at_grant();
    note("races: drain end while its packet waits for out_tready");
    gap_recovery_tb.send(121, 0);
    open_gap(121, 1, 3);
    gap_recovery_tb.wait_feed_idle();
    cycles(20);
    gap_recovery_tb.sink.hold_low = 1;
    cycles(4);
    gap_recovery_tb.feed.push(packet_of(121, 1));
    cycles(80);
    gap_recovery_tb.feed.push(packet_of(121, 3));
    cycles(60);
    gap_recovery_tb.sink.hold_low = 0;
    fill_now(121, 2);
    gap_recovery_tb.settle(2000, "drain end at the grant");
  endtask

  // Feed decisions queue while a drained packet holds the output: a direct packet waits with a
  // held one or a second direct one decided behind it. One packet more per round moves the pair
  // through every place of the ingress's decision queue.
  task automatic decisions_behind_drain();
    bit [31:0] direct_number;
    bit [31:0] held_number;
    bit [31:0] extra_number;
    bit [7:0] drained;
    longint start;
    note("races: feed decisions queued behind a drained packet");
    gap_recovery_tb.send(127, 0);
    open_gap(127, 1, 1);
    gap_recovery_tb.send(123, 0);
    direct_number = 1;
    held_number = 3;
    extra_number = 0;
    /*verilator unroll_disable*/
    for (int round = 0; round < 8; round++) begin
      drained = 8'(128 + round);
      gap_recovery_tb.send(drained, 0);
      gap_recovery_tb.lose(drained, 1);
      gap_recovery_tb.send(drained, 2, 64);
      gap_recovery_tb.send(124, extra_number);
      extra_number++;
      gap_recovery_tb.wait_feed_idle();
      cycles(60);
      start = cycle + 10;
      gap_recovery_tb.fill(drained, 1, start);
      gap_recovery_tb.send(123, direct_number, 4, 16, 0, start + 20);
      direct_number++;
      if (round < 4) begin
        gap_recovery_tb.send(127, held_number);
        held_number++;
      end else begin
        gap_recovery_tb.send(123, direct_number);
        direct_number++;
      end
      gap_recovery_tb.wait_feed_idle();
      cycles(100);
      gap_recovery_tb.check_complete(123);
      gap_recovery_tb.check_complete(drained);
    end
    fill_now(127, 1);
    gap_recovery_tb.settle(3000, "decisions behind a drained packet");
  endtask

  task automatic races_first();

    // Let timers run out during the run, because each gap takes one and the heap may hold only 127
    gap_recovery_tb.configure(.prescaler(1), .timeout(4000), .retry_limit(7));
    cycles(1000);
    race_escalations = 1;
    range_opened_in_drain();
    drain_meets_unwritten_head();
    escalation_at_drain_end();
  endtask

  task automatic races_second();
    release_waits_for_fill();
    drain_round_robin();
    fills_behind_waiting_fill();
    drain_ends_at_grant();
    decisions_behind_drain();
    gap_recovery_tb.check_counters(0, 0, escalated_drops + escalating_drops, race_escalations, 0);
  endtask

  // Start the run that the top selects
  initial begin
    wait (gap_recovery_tb.test_started);
    if (gap_recovery_tb.test_name == "gaps") begin
      gaps_first();
      gaps_part = 2;
    end
  end

  initial begin
    wait (gap_recovery_tb.test_started);
    if (gap_recovery_tb.test_name == "races") begin
      races_first();
      races_part = 2;
    end
  end

  // Go on in processes of their own, because Verilator compiles each process with every task it
  // calls inlined, and one large coroutine takes minutes to compile
  initial begin
    wait (gaps_part == 2);
    gaps_second();
    gaps_part = 3;
  end

  initial begin
    wait (gaps_part == 3);
    gaps_third();
    gap_recovery_tb.test_finished = 1;
  end

  initial begin
    wait (races_part == 2);
    races_second();
    gap_recovery_tb.test_finished = 1;
  end

endmodule
