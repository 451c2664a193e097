// Gap and fill cases

`timescale 1ns / 1ps

module gap_tests;

  import gap_recovery_tb_pkg::*;

  int duplicates = 0;
  int range_drops = 0;
  int escalated_drops = 0;
  int escalating_drops = 0;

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
    gap_recovery_tb.expect_request(requests.size() - 1, channel, KIND_NEW_GAP, first, count);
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
  endtask

  // A gap of more than 65,535 packets is asked for in a cut request
  task automatic huge_gap();
    note("gaps: request cut to 65,535 packets");
    gap_recovery_tb.send(16, 0);
    mark_lost(16, 1, 70_000);
    gap_recovery_tb.send(16, 70_001);
    gap_recovery_tb.wait_feed_idle();
    cycles(60);
    gap_recovery_tb.expect_request(requests.size() - 1, 16, KIND_NEW_GAP, 1, 65_535);

    // Four more ranges escalate the channel, which releases its list
    expect_escalation(16, REASON_FIFTH_RANGE, 0, 16'd1);
    /*verilator unroll_disable*/
    for (int k = 0; k < 4; k++) begin
      gap_recovery_tb.lose(16, 32'(70_002 + 2 * k));
      gap_recovery_tb.send(16, 32'(70_003 + 2 * k));
      cycles(40);
    end
    gap_recovery_tb.wait_escalated(16);
    escalating_drops++;
    cycles(200);
  endtask

  task automatic gaps();
    split_trim_close();
    fifth_range();
    later_ranges();
    duplicates_and_wrap();
    long_packets();
    feed_during_drain();
    two_ranges();
    range_start_fills();
    drain_end_sweep();
    range_start_with_list();
    late_feed_at_start();
    drain_pending();
    fifth_split();
    malformed();
    huge_gap();

    // Whether a packet that escalates its channel counts as an escalated drop is left open
    gap_recovery_tb.check_counters(duplicates, range_drops, -1, 2, 0);
    gap_recovery_tb.expect_register_between(REG_ESCALATED_DROPS, escalated_drops, escalated_drops + escalating_drops,
                                            "ESCALATED_DROPS");
  endtask

  // Start the run that the top selects
  initial begin
    wait (gap_recovery_tb.test_started);
    if (gap_recovery_tb.test_name == "gaps") begin
      gaps();
      gap_recovery_tb.test_finished = 1;
    end
  end

endmodule
