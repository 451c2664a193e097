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

  // Start the run that the top selects
  initial begin
    wait (gap_recovery_tb.test_started);
    if (gap_recovery_tb.test_name == "new_gaps") begin
      new_gaps();
      gap_recovery_tb.test_finished = 1;
    end
  end

endmodule
