// Retry, hold buffer, heap and stall runs

`timescale 1ns / 1ps

module recovery_tests;

  import gap_recovery_tb_pkg::*;

  localparam int STALL_MARGIN = 12;

  bit background_run = 0;
  int escalations = 0;
  int retries_part = 0;
  bit rearm_done = 0;

  task automatic cycles(int count);
    gap_recovery_tb.cycles(count);
  endtask

  // In-order traffic with small gaps on channels 40 to 47, answered by the rewinder
  task automatic background(int packets);
    bit [31:0] number[8];
    bit [7:0] channel;
    int index;
    for (int i = 0; i < 8; i++) begin
      number[i] = 32'd5000;
      gap_recovery_tb.rewinder.answer_mode[40 + i] = ANSWER_ALL;
    end
    background_run = 1;
    for (int i = 0; i < packets && background_run; i++) begin
      index = random_range(0, 7);
      channel = 8'(40 + index);
      if (synced[channel] && random_range(0, 99) < 10) begin
        gap_recovery_tb.lose(channel, number[index], 1, random_range(4, 12));
        number[index]++;
      end
      gap_recovery_tb.send(channel, number[index], random_range(4, 16), random_range(1, 16));
      number[index]++;
      cycles(random_range(10, 30));
    end
    background_run = 0;
  endtask

  // Retries run out: reason 3 after RETRY_LIMIT retries spaced by the timeout
  task automatic retries_run_out();
    int index;
    int previous;
    longint spacing;
    note("retries: rewinder silent until the retries run out");
    expect_escalation(30, REASON_RETRIES, 3, 16'd1);
    gap_recovery_tb.send(30, 0);
    gap_recovery_tb.lose(30, 1, 2);
    gap_recovery_tb.send(30, 3);
    gap_recovery_tb.wait_request(30, 0, index, 2000);
    gap_recovery_tb.expect_request(index, 30, KIND_NEW_GAP, 1, 2);

    // The unroll pragmas keep Verilator from copying these loops into one huge coroutine, which
    // slows the build of every mutant.
    /*verilator unroll_disable*/
    for (int retry = 1; retry <= 3; retry++) begin
      previous = index;
      gap_recovery_tb.wait_request(30, previous + 1, index, 2000);
      gap_recovery_tb.expect_request(index, 30, KIND_RETRY, 1, 2);
      spacing = requests[index].cycle - requests[previous].cycle;
      note($sformatf("retry %0d after %0d cycles", retry, spacing));
      if (spacing < 290 || spacing > 340)
        fail($sformatf("retry %0d came %0d cycles after the request before, timeout is 300", retry, spacing));
    end
    gap_recovery_tb.wait_escalated(30, 2000);
    escalations++;
    spacing = escalated_cycle[30] - requests[index].cycle;
    if (spacing < 290 || spacing > 360)
      fail($sformatf("escalation came %0d cycles after the last retry, timeout is 300", spacing));
    cycles(200);
    gap_recovery_tb.expect_hold_free(CELLS, "after the release of channel 30");

    // Re-arm through the ring; the retry that escalated left no timer, so the next gap starts one
    gap_recovery_tb.rearm_channel(30, 1000);
    gap_recovery_tb.expect_state(30, 1000, 4, 0, 0, 0, 0, "after the re-arm");
    gap_recovery_tb.rewinder.answer_mode[30] = ANSWER_RETRIES;
    gap_recovery_tb.send(30, 1000);
    gap_recovery_tb.send(30, 999);
    gap_recovery_tb.send(30, 1001);
    gap_recovery_tb.lose(30, 1002);
    gap_recovery_tb.send(30, 1003);
    gap_recovery_tb.settle(5000, "traffic after re-arm");
  endtask

  // A new-gap request served after its ranges closed keeps the timer that still runs
  task automatic new_gap_keeps_timer();
    int index;
    longint started;
    longint spacing;
    note("retries: new gap served after its ranges closed");
    gap_recovery_tb.wait_heap_count(0);
    gap_recovery_tb.send(37, 0);
    gap_recovery_tb.lose(37, 1);
    gap_recovery_tb.send(37, 2);
    gap_recovery_tb.wait_request(37, requests.size(), index, 2000);
    started = requests[index].cycle;

    // Hold the second gap's request back until both ranges have closed
    gap_recovery_tb.write_register(REG_CONTROL, 0);
    gap_recovery_tb.lose(37, 3);
    gap_recovery_tb.send(37, 4);
    gap_recovery_tb.wait_feed_idle();
    cycles(50);
    gap_recovery_tb.fill(37, 1);
    cycles(100);
    gap_recovery_tb.fill(37, 3);
    gap_recovery_tb.settle(2000, "both ranges of channel 37");
    gap_recovery_tb.write_register(REG_CONTROL, 1);
    cycles(100);
    if (gap_recovery_tb.request_count(37) != 1)
      fail($sformatf("channel 37 sent %0d requests, its second gap closed before it could be asked for",
                     gap_recovery_tb.request_count(37)));
    gap_recovery_tb.expect_state(37, 5, 1, 0, 0, 1, 0, "after the empty new gap");
    gap_recovery_tb.wait_heap_count(1, 0);

    // A third gap marks the running timer instead of starting another
    gap_recovery_tb.lose(37, 5);
    gap_recovery_tb.send(37, 6);
    gap_recovery_tb.wait_request(37, index + 1, index, 2000);
    gap_recovery_tb.expect_request(index, 37, KIND_NEW_GAP, 5, 1);
    gap_recovery_tb.wait_heap_count(1, 0);
    gap_recovery_tb.expect_state(37, 7, 2, 1, 1, 1, 1, "after the third gap");
    gap_recovery_tb.wait_request(37, index + 1, index, 8000);
    spacing = requests[index].cycle - started;
    note($sformatf("channel 37 retried %0d cycles after its first request", spacing));
    gap_recovery_tb.expect_request(index, 37, KIND_RETRY, 5, 1);
    if (spacing < 2 * 3000 - 20)
      fail($sformatf("channel 37 retried %0d cycles after its first request; the marked timer must run twice",
                     spacing));
    gap_recovery_tb.fill(37, 5);
    gap_recovery_tb.settle(2000, "channel 37");
  endtask

  // A re-arm keeps a running timer and marks it, so the timer restarts once instead of retrying
  task automatic rearm_marks_timer();
    int index;
    longint started;
    longint spacing;
    note("retries: re-arm with the timer still running");
    gap_recovery_tb.wait_heap_count(0);
    gap_recovery_tb.send(38, 0);
    gap_recovery_tb.lose(38, 1);
    gap_recovery_tb.send(38, 2);
    gap_recovery_tb.wait_request(38, requests.size(), index, 2000);
    started = requests[index].cycle;
    gap_recovery_tb.fill(38, 1);
    gap_recovery_tb.settle(2000, "channel 38 before its re-arm");
    gap_recovery_tb.rearm_channel(38, 50, 2000);
    gap_recovery_tb.expect_state(38, 50, 1, 0, 0, 1, 1, "after the re-arm");

    // The new gap's request finds the old timer armed
    gap_recovery_tb.send(38, 50);
    gap_recovery_tb.lose(38, 51);
    gap_recovery_tb.send(38, 52);
    gap_recovery_tb.wait_request(38, index + 1, index, 2000);
    gap_recovery_tb.expect_request(index, 38, KIND_NEW_GAP, 51, 1);
    gap_recovery_tb.wait_heap_count(1, 0);
    gap_recovery_tb.wait_request(38, index + 1, index, 8000);
    spacing = requests[index].cycle - started;
    note($sformatf("channel 38 retried %0d cycles after its first request", spacing));
    gap_recovery_tb.expect_request(index, 38, KIND_RETRY, 51, 1);
    if (spacing < 2 * 3000 - 20)
      fail($sformatf("channel 38 retried %0d cycles after its first request; the timer left from before the re-arm must restart once",
                     spacing));
    gap_recovery_tb.fill(38, 51);
    gap_recovery_tb.settle(2000, "channel 38");
  endtask

  // The token bucket is full when the limit is turned on and holds no more than its depth once the
  // depth is lowered, so it sends two requests at once and then one per interval. The new-gap
  // vector is served round robin, so a gap on a lower channel opened meanwhile comes last.
  task automatic token_bucket();
    bit [7:0] expected_order[6] = '{53, 54, 55, 56, 57, 48};
    int first;
    int waited;
    longint spacing;
    note("retries: token bucket of two tokens, one every 2,500 cycles");
    gap_recovery_tb.write_register(REG_TOKEN_INTERVAL, 2500);
    gap_recovery_tb.write_register(REG_TOKEN_DEPTH, 2);
    first = requests.size();
    for (int channel = 53; channel < 58; channel++) begin
      gap_recovery_tb.send(8'(channel), 0);
      gap_recovery_tb.lose(8'(channel), 1);
      gap_recovery_tb.send(8'(channel), 2);
    end
    gap_recovery_tb.send(48, 0);
    gap_recovery_tb.wait_feed_idle();
    gap_recovery_tb.lose(48, 1);
    gap_recovery_tb.send(48, 2);
    waited = 0;
    while (requests.size() < first + 6 && waited < 12_000) begin
      @(posedge gap_recovery_tb.clk);
      waited++;
    end
    if (requests.size() < first + 6) begin
      fail($sformatf("%0d of 6 new-gap requests sent under the token bucket", requests.size() - first));
    end else begin
      for (int i = first; i < first + 6; i++) begin
        if (requests[i].channel != expected_order[i - first])
          fail($sformatf("request %0d under the token bucket is for channel %0d, expected %0d", i - first + 1,
                         requests[i].channel, expected_order[i - first]));
        if (i == first)
          continue;
        spacing = requests[i].cycle - requests[i - 1].cycle;
        note($sformatf("request %0d after %0d cycles", i - first + 1, spacing));
        if (i == first + 1 && spacing > 40)
          fail($sformatf("second request %0d cycles after the first with a full bucket of two", spacing));
        if (i > first + 2 && (spacing < 2490 || spacing > 2510))
          fail($sformatf("request %0d came %0d cycles after the one before, one token every 2,500 cycles",
                         i - first + 1, spacing));
      end
    end
    gap_recovery_tb.write_register(REG_TOKEN_INTERVAL, 0);
    gap_recovery_tb.write_register(REG_TOKEN_DEPTH, 16);
    for (int channel = 53; channel < 58; channel++)
      gap_recovery_tb.fill(8'(channel), 1);
    gap_recovery_tb.fill(48, 1);
    gap_recovery_tb.settle(2000, "token bucket");
  endtask

  // The retry-due vector is served round robin as well. One token every 2,500 cycles holds the
  // retries back until three channels are due together, and round robin from the channel served
  // last takes the lowest of them last.
  task automatic retries_round_robin();
    bit [7:0] expected_order[4] = '{10, 20, 25, 5};
    int order[$];
    int waited;
    note("retries: retries due together are served round robin");
    gap_recovery_tb.write_register(REG_TIMEOUT, 3000);
    /*verilator unroll_disable*/
    foreach (expected_order[i]) begin
      gap_recovery_tb.send(expected_order[i], 0);
      gap_recovery_tb.lose(expected_order[i], 1);
      gap_recovery_tb.send(expected_order[i], 2);
      gap_recovery_tb.wait_feed_idle();
      cycles(i == 0 ? 10 : 500);
    end
    gap_recovery_tb.write_register(REG_TOKEN_DEPTH, 1);
    gap_recovery_tb.write_register(REG_TOKEN_INTERVAL, 2500);
    waited = 0;
    while (order.size() < 4 && waited < 15_000) begin
      cycles(16);
      waited += 16;
      order.delete();
      foreach (requests[i])
        if (requests[i].kind == KIND_RETRY && requests[i].channel inside {5, 10, 20, 25})
          order.push_back(requests[i].channel);
    end
    if (order.size() < 4) begin
      fail($sformatf("%0d of 4 retries sent", order.size()));
    end else begin
      note($sformatf("first retries for channels %0d, %0d, %0d and %0d", order[0], order[1], order[2], order[3]));
      /*verilator unroll_disable*/
      foreach (expected_order[i])
        if (order[i] != expected_order[i])
          fail($sformatf("retry %0d is for channel %0d, expected %0d", i + 1, order[i], expected_order[i]));
    end
    gap_recovery_tb.write_register(REG_TOKEN_INTERVAL, 0);
    gap_recovery_tb.write_register(REG_TOKEN_DEPTH, 16);
    foreach (expected_order[i])
      gap_recovery_tb.fill(expected_order[i], 1);
    gap_recovery_tb.settle(2000, "retries round robin");
    gap_recovery_tb.write_register(REG_TIMEOUT, 300);
  endtask

  // Timeouts count ticks of PRESCALER cycles, and a new PRESCALER takes effect from the next tick
  task automatic prescaler_ticks();
    int index;
    longint previous;
    longint spacing;
    note("retries: ticks of 400 cycles, then of 100 from the next tick");
    gap_recovery_tb.write_register(REG_PRESCALER, 400);
    gap_recovery_tb.write_register(REG_TIMEOUT, 3);
    gap_recovery_tb.send(39, 0);
    gap_recovery_tb.lose(39, 1);
    gap_recovery_tb.send(39, 2);
    gap_recovery_tb.wait_request(39, requests.size(), index, 2000);
    previous = requests[index].cycle;

    // The first timeout ends on the third tick boundary after the request
    wait_retry(39, 1, 1, index, 3000);
    spacing = requests[index].cycle - previous;
    note($sformatf("first retry %0d cycles after the new gap", spacing));
    if (spacing < 790 || spacing > 1210)
      fail($sformatf("first retry %0d cycles after the new gap, expected three ticks of 400 cycles", spacing));

    // Change the prescaler within the tick that the retry started
    previous = requests[index].cycle;
    gap_recovery_tb.write_register(REG_PRESCALER, 100);
    if (cycle - previous > 350)
      fail("the PRESCALER write took too long for the check that follows");
    wait_retry(39, 1, 2, index, 3000);
    spacing = requests[index].cycle - previous;
    note($sformatf("second retry %0d cycles after the first", spacing));
    if (spacing < 595 || spacing > 605)
      fail($sformatf("second retry %0d cycles after the first, expected one tick of 400 and two of 100", spacing));
    previous = requests[index].cycle;
    wait_retry(39, 1, 3, index, 3000);
    spacing = requests[index].cycle - previous;
    note($sformatf("third retry %0d cycles after the second", spacing));
    if (spacing < 295 || spacing > 305)
      fail($sformatf("third retry %0d cycles after the second, expected three ticks of 100", spacing));
    gap_recovery_tb.fill(39, 1);
    gap_recovery_tb.settle(2000, "prescaler ticks");
    gap_recovery_tb.write_register(REG_PRESCALER, 0);
    cycles(200);
  endtask

  // A retry asks for range 0 and for each later range at most COALESCE_GAP received packets past
  // the range before it
  task automatic coalesced_retry(bit [7:0] channel, int gap, int count);
    int index;
    note($sformatf("retries: ranges coalesced with COALESCE_GAP %0d", gap));
    gap_recovery_tb.write_register(REG_COALESCE_GAP, gap);
    gap_recovery_tb.rewinder.answer_mode[channel] = ANSWER_RETRIES;
    gap_recovery_tb.send(channel, 0);
    gap_recovery_tb.lose(channel, 1, 2);
    gap_recovery_tb.send(channel, 3);
    gap_recovery_tb.lose(channel, 4);
    gap_recovery_tb.send(channel, 5);
    gap_recovery_tb.lose(channel, 6, 14);
    gap_recovery_tb.send_run(channel, 20, 7);
    gap_recovery_tb.lose(channel, 27, 3);
    gap_recovery_tb.send(channel, 30);
    wait_retry(channel, 1, 1, index, 2000);
    gap_recovery_tb.expect_request(index, channel, KIND_RETRY, 1, count);
    gap_recovery_tb.settle(5000, "coalesced retry");
    gap_recovery_tb.write_register(REG_COALESCE_GAP, 4);
  endtask

  // Timers inserted while earlier ones pop keep their own channel. Both groups open their gaps
  // back to back, the second one timeout later and at an uneven pace, so that inserts meet pops.
  task automatic inserts_during_pops();
    longint start;
    note("retries: new timers inserted while earlier ones pop");
    for (int channel = 160; channel < 192; channel++)
      gap_recovery_tb.rewinder.answer_mode[channel] = ANSWER_RETRIES;
    start = cycle + 20;
    for (int channel = 160; channel < 176; channel++) begin
      gap_recovery_tb.send(8'(channel), 0, 4, 16, 0, start);
      gap_recovery_tb.lose(8'(channel), 1);
      gap_recovery_tb.send(8'(channel), 2);
    end
    for (int channel = 176; channel < 192; channel++) begin
      gap_recovery_tb.send(8'(channel), 0, 4 + 2 * (channel % 2), 16, 0, start + 290);
      gap_recovery_tb.lose(8'(channel), 1);
      gap_recovery_tb.send(8'(channel), 2, 4 + channel % 3);
    end
    gap_recovery_tb.settle(10_000, "timers inserted among pops");
    for (int channel = 160; channel < 192; channel++)
      if (gap_recovery_tb.request_count(8'(channel), KIND_RETRY) != 1)
        fail($sformatf("channel %0d sent %0d retries, expected one", channel,
                       gap_recovery_tb.request_count(8'(channel), KIND_RETRY)));
  endtask

  // A re-arm of a channel with a range open waits until the range closes
  task automatic rearm_waits();
    bit done;
    note("retries: re-arm waits for an open range");
    gap_recovery_tb.send(35, 0);
    gap_recovery_tb.lose(35, 1);
    gap_recovery_tb.send(35, 2);
    cycles(100);
    done = 0;
    fork
      begin
        gap_recovery_tb.rearm_channel(35, 500);
        done = 1;
      end
      begin
        cycles(250);
        if (done)
          fail("re-arm of channel 35 completed with a range open");
        gap_recovery_tb.fill(35, 1);
      end
    join
    gap_recovery_tb.send(35, 500);
    gap_recovery_tb.settle(3000, "re-arm after the range closed");
  endtask

  // Index of the nth retry of a channel that asks for first
  task automatic wait_retry(bit [7:0] channel, bit [31:0] first, int nth, output int index, input int limit = 4000);
    int seen;
    int waited;
    index = -1;
    waited = 0;
    while (index < 0 && waited <= limit) begin
      seen = 0;
      foreach (requests[i])
        if (index < 0 && requests[i].channel == channel && requests[i].kind == KIND_RETRY
            && requests[i].first == first) begin
          seen++;
          if (seen == nth)
            index = i;
        end
      if (index < 0) begin
        @(posedge gap_recovery_tb.clk);
        waited++;
      end
    end
    if (index < 0)
      fail($sformatf("channel %0d sent no retry %0d for %0d", channel, nth, first));
  endtask

  // Retries of a later range run out while the drain of the closed range 0 runs
  task automatic escalate_in_drain();
    int index;
    bit [31:0] sent;
    note("retries: escalation during a drain");
    gap_recovery_tb.expect_hold_free(CELLS, "before the drain case");

    expect_escalation(31, REASON_RETRIES, 3, 16'd7);
    gap_recovery_tb.send(31, 0);
    gap_recovery_tb.lose(31, 1);
    for (int i = 2; i <= 6; i++)
      gap_recovery_tb.send(31, i, 64, 16);
    gap_recovery_tb.lose(31, 7);
    gap_recovery_tb.send(31, 8);
    gap_recovery_tb.send(36, 0);
    gap_recovery_tb.wait_feed_idle();
    cycles(50);

    // Drain slowly so that the four timeouts of range [7, 7] end inside it
    gap_recovery_tb.sink.ready_percent = 10;
    gap_recovery_tb.fill(31, 1);
    wait_retry(31, 7, 2, index);

    // Packets appended during the drain move the tail that the release must reach
    gap_recovery_tb.send(31, 9);
    gap_recovery_tb.send(31, 10, 32);

    // Another channel holds cells while the list of channel 31 is released
    gap_recovery_tb.lose(36, 1);
    for (int i = 2; i <= 4; i++)
      gap_recovery_tb.send(36, i, 8, 16);
    gap_recovery_tb.wait_escalated(31, 2000);
    escalations++;
    sent = next_out[31];
    note($sformatf("channel 31 escalated with output up to %0d", sent - 1));
    if (sent > 6)
      fail("channel 31 drained every packet before it escalated, so the case did not hit a drain");
    cycles(100);
    gap_recovery_tb.fill(36, 1);
    gap_recovery_tb.sink.ready_percent = 100;
    gap_recovery_tb.settle(20_000, "drain case");
    if (next_out[31] > sent + 2)
      fail($sformatf("channel 31 sent packets up to %0d after it escalated at %0d", next_out[31] - 1, sent));
    gap_recovery_tb.expect_hold_free(CELLS, "after the drain case");
  endtask

  // Retries run out while the writer stores a long feed packet and a long fill put at the head
  task automatic escalate_in_write();
    int index;
    int waited;
    packet_t packet;
    note("retries: escalation during a long write");
    gap_recovery_tb.expect_hold_free(CELLS, "before the write case");
    fork
      background(300);
    join_none

    expect_escalation(32, REASON_RETRIES, 3, 16'd1);
    expect_escalation(34, REASON_RETRIES, 3, 16'd1);
    gap_recovery_tb.send(32, 0);
    gap_recovery_tb.send(33, 0);
    gap_recovery_tb.send(34, 0);
    gap_recovery_tb.lose(32, 1);
    gap_recovery_tb.send(32, 2);
    gap_recovery_tb.lose(34, 1);
    gap_recovery_tb.lose(34, 2, 1, 128, 3);
    gap_recovery_tb.lose(34, 3);
    gap_recovery_tb.send(34, 4);

    // A third channel holds cells from the second retry on
    wait_retry(32, 1, 2, index);
    gap_recovery_tb.lose(33, 1);
    for (int i = 2; i <= 5; i++)
      gap_recovery_tb.send(33, i, 16, 5);

    // Start each long write 64 cycles before the retry that escalates. The feed packet comes with
    // idle cycles between its beats, so that the escalation may also meet a writer waiting for one.
    wait_retry(32, 1, 3, index);
    packet = make_packet(32, 3, 128, 9);
    packet.not_before = requests[index].cycle + 300 - 64;
    packet.beat_gap = 2;
    gap_recovery_tb.feed.push(packet);
    wait_retry(34, 1, 3, index);
    gap_recovery_tb.fill(34, 2, requests[index].cycle + 300 - 64);

    gap_recovery_tb.wait_escalated(32, 2000);
    gap_recovery_tb.wait_escalated(34, 2000);
    escalations += 2;
    waited = 0;
    while (!(feed_last_cycle.exists(key(32, 3)) && fill_last_cycle.exists(key(34, 2))) && waited < 2000) begin
      @(posedge gap_recovery_tb.clk);
      waited++;
    end
    expect_inside_write(32, 3, 0, "channel 32 feed packet of 128 beats");
    expect_inside_write(34, 2, 1, "channel 34 fill of 128 beats put at the head");
    cycles(150);
    gap_recovery_tb.fill(33, 1);
    background_run = 0;
    gap_recovery_tb.settle(20_000, "write case");
    gap_recovery_tb.expect_hold_free(CELLS, "after the write case");
  endtask

  // An escalation must fall between a packet's first and last beat at the ingress
  function automatic void expect_inside_write(bit [7:0] channel, bit [31:0] number, bit fill, string what);
    longint first;
    longint last;
    if (fill) begin
      first = fill_first_cycle.exists(key(channel, number)) ? fill_first_cycle[key(channel, number)] : -1;
      last = fill_last_cycle.exists(key(channel, number)) ? fill_last_cycle[key(channel, number)] : -1;
    end else begin
      first = feed_first_cycle.exists(key(channel, number)) ? feed_first_cycle[key(channel, number)] : -1;
      last = feed_last_cycle.exists(key(channel, number)) ? feed_last_cycle[key(channel, number)] : -1;
    end
    note($sformatf("%s: beats taken from cycle %0d to %0d, snapshot message at %0d", what, first, last,
                   escalated_cycle[channel]));
    if (first < 0 || escalated_cycle[channel] < first || escalated_cycle[channel] > last + 8)
      fail($sformatf("%s: the escalation did not fall inside the write", what));
  endfunction

  task automatic retries_first();

    // A prescaler of 0 counts as 1
    gap_recovery_tb.configure(.prescaler(0), .timeout(300), .retry_limit(3));
    escalation_grace = 5000;

    // Let the tick that was running at the old prescaler end before timing anything
    cycles(1000);
    retries_run_out();
    rearm_waits();
    gap_recovery_tb.write_register(REG_TIMEOUT, 3000);
    new_gap_keeps_timer();
    rearm_marks_timer();
  endtask

  task automatic retries_second();
    gap_recovery_tb.write_register(REG_TIMEOUT, 20_000);
    token_bucket();
    prescaler_ticks();
    gap_recovery_tb.write_register(REG_TIMEOUT, 300);
    coalesced_retry(58, 6, 19);
    coalesced_retry(59, 7, 29);
    inserts_during_pops();
    retries_round_robin();
  endtask

  task automatic retries_third();
    escalate_in_drain();
    escalate_in_write();
    gap_recovery_tb.check_counters(.escalations(escalations), .snap_lost(0));
  endtask

  // Hold buffer full, then held packets drained at once under full-rate feed
  task automatic hold();
    bit [31:0] number[8];
    bit [31:0] in_order[32];
    bit [7:0] channel;
    longint beats;
    longint span;
    int stall_limit;
    longint group_start;
    int group_beats;
    int length;

    // The timeout outlasts this part, so channel 50's timer is still in the heap at its re-arm
    note("hold: filling the hold buffer");
    gap_recovery_tb.configure(.prescaler(1), .timeout(20_000), .retry_limit(7));
    gap_recovery_tb.send(50, 0);
    gap_recovery_tb.lose(50, 1);
    for (int i = 2; i <= 8; i++)
      gap_recovery_tb.send(50, i, 128, 16);
    gap_recovery_tb.send_run(51, 0, 4);
    gap_recovery_tb.send(52, 0);
    gap_recovery_tb.send(53, 0);
    gap_recovery_tb.lose(53, 1);
    gap_recovery_tb.send(53, 2, 64);
    gap_recovery_tb.wait_feed_idle();
    cycles(50);
    gap_recovery_tb.expect_hold_free(CELLS - 242, "with seven 128-beat packets and one of 64 beats held");

    // An ahead packet too long for the free cells escalates a channel that holds no list. Its
    // re-arm must wait for the release end that the escalation queued, which waits here behind
    // a drain that the stopped output holds up.
    note("hold: escalation of a channel without a list, re-armed at once");
    gap_recovery_tb.stop_output_in_drain(53, 2);
    expect_escalation(52, REASON_HOLD_FULL, 0, 16'd1);
    gap_recovery_tb.lose(52, 1);
    gap_recovery_tb.send(52, 2, 128, 16);
    gap_recovery_tb.wait_escalated(52, 2000);
    rearm_done = 0;
    fork
      begin
        gap_recovery_tb.rearm_channel(52, 300);
        rearm_done = 1;
      end
    join_none
    cycles(400);
    if (rearm_done)
      fail("the re-arm of channel 52 completed before the drain engine released it");
    gap_recovery_tb.sink.hold_low = 0;
    wait (rearm_done);
    gap_recovery_tb.expect_state(52, 300, 0, 0, 0, 0, 0, "after the re-arm");
    gap_recovery_tb.send_run(52, 300, 2);
    gap_recovery_tb.wait_feed_idle();
    cycles(100);
    gap_recovery_tb.check_complete(52);
    gap_recovery_tb.check_complete(53);
    gap_recovery_tb.expect_hold_free(CELLS - 225, "after channel 52 escalated and was re-armed");

    // The hold buffer runs out for a channel with a list and a running timer
    expect_escalation(50, REASON_HOLD_FULL, 0, 16'd1);
    gap_recovery_tb.send(50, 9, 128, 16);
    gap_recovery_tb.send_run(51, 4, 4);
    gap_recovery_tb.wait_escalated(50, 2000);
    cycles(600);
    gap_recovery_tb.expect_hold_free(CELLS, "after the release");
    gap_recovery_tb.rearm_channel(50, 2000);
    gap_recovery_tb.expect_hold_free(CELLS, "after the re-arm");

    // The re-arm keeps the timer and marks it, so the next gap starts no second one
    gap_recovery_tb.expect_state(50, 2000, 1, 0, 0, 1, 1, "after the re-arm");
    gap_recovery_tb.rewinder.answer_mode[50] = ANSWER_ALL;
    gap_recovery_tb.send_run(50, 2000, 3);
    gap_recovery_tb.lose(50, 2003);
    gap_recovery_tb.send(50, 2004, 128);
    gap_recovery_tb.settle(5000, "traffic after the re-arm");

    // One timer each for channels 50 and 53
    gap_recovery_tb.wait_heap_count(2, 0);

    // Bursts of 5-beat packets held on four channels at a time among full-rate in-order feed
    note("hold: 5-beat packets held and drained under full-rate feed");
    for (int i = 0; i < 8; i++) begin
      gap_recovery_tb.rewinder.answer_mode[60 + i] = ANSWER_ALL;
      gap_recovery_tb.send(8'(60 + i), 0, 5);
      number[i] = 1;
    end
    for (int i = 0; i < 32; i++)
      in_order[i] = 0;
    gap_recovery_tb.rewinder.delay_min = 30;
    gap_recovery_tb.rewinder.delay_max = 90;
    gap_recovery_tb.wait_feed_idle();
    gap_recovery_tb.settle(2000, "hold stress set-up");

    // Each burst runs at one beat per cycle; the pause after it lets the drains catch up,
    // because the fills add output beats that a full-rate feed never leaves free.
    group_start = cycle + 20;
    /*verilator unroll_disable*/
    for (int group = 0; group < 16; group++) begin
      group_beats = 0;
      /*verilator unroll_disable*/
      for (int i = 0; i < 4; i++) begin
        channel = 8'(60 + (group % 2) * 4 + i);
        gap_recovery_tb.lose(channel, number[channel - 60], 1, 5, 7);
        number[channel - 60]++;
      end
      /*verilator unroll_disable*/
      for (int step = 0; step < 24; step++) begin
        if (step % 6 == 0) begin
          /*verilator unroll_disable*/
          for (int i = 0; i < 4; i++) begin
            channel = 8'(60 + (group % 2) * 4 + i);
            gap_recovery_tb.send(channel, number[channel - 60], 5, random_range(1, 16), 0,
                                 group_beats == 0 ? group_start : 0);
            number[channel - 60]++;
            group_beats += 5;
          end
        end
        channel = 8'(random_range(0, 31));
        length = random_range(4, 8);
        gap_recovery_tb.send(100 + channel, in_order[channel], length, random_range(1, 16));
        in_order[channel]++;
        group_beats += length;
      end
      group_start += group_beats + 120;
    end
    gap_recovery_tb.feed.open_window();
    gap_recovery_tb.wait_feed_idle();
    gap_recovery_tb.feed.close_window();
    beats = gap_recovery_tb.feed.window_beats;
    span = gap_recovery_tb.feed.window_last - gap_recovery_tb.feed.window_first + 1;
    stall_limit = 5 + STALL_MARGIN;
    note($sformatf("hold stress: %0d beats in %0d cycles, longest feed_tready low %0d cycles, longest beat held back %0d cycles (limit %0d)",
                   beats, span, gap_recovery_tb.feed.ready_low_worst, gap_recovery_tb.feed.stall_worst, stall_limit));
    if (gap_recovery_tb.feed.ready_low_worst > stall_limit)
      fail($sformatf("feed_tready low for %0d cycles with 5-beat recovery packets", gap_recovery_tb.feed.ready_low_worst));
    gap_recovery_tb.settle(20_000, "hold stress");
    gap_recovery_tb.check_counters(.escalated_drops(2), .escalations(2), .snap_lost(0));
    drain_rate();
  endtask

  // Drained beats of one channel on the output, the first beat of each of its packets, and the
  // beats of other channels in between
  bit [7:0]  rate_channel = 0;
  bit [31:0] rate_first_number = 0;
  bit        rate_on = 0;
  bit        rate_in_packet = 0;
  bit        rate_mine = 0;
  longint    rate_first_cycle = 0;
  longint    rate_last_start = 0;
  longint    rate_beats = 0;
  longint    rate_beats_at_last_start = 0;
  longint    rate_other_beats = 0;
  longint    rate_other_at_last_start = 0;
  longint    rate_packets = 0;
  longint    rate_feed_packets = 0;

  always @(posedge gap_recovery_tb.clk) begin
    if (!gap_recovery_tb.rst_n) begin
      rate_in_packet = 0;
    end else if (gap_recovery_tb.out_tvalid && gap_recovery_tb.out_tready) begin
      if (!rate_in_packet) begin
        rate_mine = gap_recovery_tb.out_tdata[7:0] == rate_channel
                    && gap_recovery_tb.out_tdata[47:16] >= rate_first_number;
        if (rate_on && gap_recovery_tb.out_tdata[7:0] >= 8'd132 && gap_recovery_tb.out_tdata[7:0] <= 8'd163)
          rate_feed_packets++;
        if (rate_on && rate_mine) begin
          if (rate_packets == 0)
            rate_first_cycle = cycle;
          rate_last_start = cycle;
          rate_beats_at_last_start = rate_beats;
          rate_other_at_last_start = rate_other_beats;
          rate_packets++;
        end
      end
      if (rate_on && rate_mine)
        rate_beats++;
      else if (rate_on && rate_packets > 0)
        rate_other_beats++;
      rate_in_packet = !gap_recovery_tb.out_tlast;
    end
  end

  // In-order feed numbering on channels 132 to 163, kept across measurements so that no feed
  // packet is a duplicate
  bit [31:0] rate_feed_number[32];

  // Drain one held list of count packets of the given length, with 4-beat in-order feed every
  // feed_spacing cycles when feed_spacing is not zero. The rate runs from the first beat of
  // packet 4 to the first beat of the last packet, so every packet counted pays its own walk.
  // Packets 2 and 3 are left out because the engine starts them from the fill's drain end.
  task automatic measure_drain(bit [7:0] channel, int length, int last_bytes, int count, int feed_spacing,
                               output real beats_per_cycle, output real beats_per_free_cycle);
    longint span;
    longint start;
    longint feed_sent;
    bit [31:0] duplicates_before;
    bit [31:0] duplicates_after;

    gap_recovery_tb.rewinder.answer_mode[channel] = ANSWER_NONE;
    gap_recovery_tb.send(channel, 0, length, last_bytes);
    gap_recovery_tb.lose(channel, 1, 1, length, last_bytes);
    for (int i = 2; i < count + 2; i++)
      gap_recovery_tb.send(channel, i, length, last_bytes);
    gap_recovery_tb.wait_feed_idle();
    cycles(60);
    gap_recovery_tb.read_register(REG_DUPLICATES, duplicates_before);

    // Count from packet 4 on, once the list is in steady state
    rate_channel = channel;
    rate_first_number = 4;
    rate_beats = 0;
    rate_beats_at_last_start = 0;
    rate_other_beats = 0;
    rate_other_at_last_start = 0;
    rate_packets = 0;
    rate_feed_packets = 0;
    rate_on = 1;
    start = cycle + 10;
    gap_recovery_tb.fill(channel, 1, start);
    feed_sent = 0;
    if (feed_spacing > 0) begin
      for (int i = 0; i < 2 * count * length / feed_spacing + 8; i++) begin
        gap_recovery_tb.send(8'(132 + i % 32), rate_feed_number[i % 32], 4, 16, 0,
                             start + 20 + longint'(i) * feed_spacing);
        rate_feed_number[i % 32]++;
        feed_sent++;
      end
    end
    gap_recovery_tb.settle(40_000, "drain rate");
    rate_on = 0;

    // Check that every packet came out, and no feed packet was taken for a duplicate
    gap_recovery_tb.read_register(REG_DUPLICATES, duplicates_after);
    if (rate_packets != count - 2)
      fail($sformatf("drain rate: %0d packets of channel %0d counted, expected %0d", rate_packets, channel, count - 2));
    if (rate_feed_packets != feed_sent || duplicates_after != duplicates_before)
      fail($sformatf("drain rate: %0d of %0d feed packets out, %0d duplicates", rate_feed_packets, feed_sent,
                     duplicates_after - duplicates_before));

    span = rate_last_start - rate_first_cycle;
    beats_per_cycle = real'(rate_beats_at_last_start) / real'(span);
    beats_per_free_cycle = real'(rate_beats_at_last_start) / real'(span - rate_other_at_last_start);
    note($sformatf("drain rate: channel %0d, %0d-beat packets, feed every %0d cycles: %0d beats in %0d cycles beside %0d feed beats, %.3f beats a cycle, %.3f beats a free cycle",
                   channel, length, feed_spacing, rate_beats_at_last_start, span, rate_other_at_last_start,
                   beats_per_cycle, beats_per_free_cycle));
  endtask

  // Sustained drain rate with the output idle and under in-order feed. The required rate is the
  // payload beats a 100 Gb/s port delivers per 1.111 ns cycle for the shortest frame of each
  // length, with 20 bytes of preamble and gap per frame. The 5-, 9- and 13-beat packets are
  // measured only, because their short last cell is a known slow case of the drain engine.
  task automatic drain_rate();
    real beats_per_cycle;
    real beats_per_free_cycle;
    int lengths[10] = '{4, 8, 16, 32, 64, 80, 95, 5, 9, 13};
    int bytes[10] = '{64, 128, 256, 512, 1024, 1280, 1518, 65, 129, 193};
    int counts[10] = '{40, 30, 20, 10, 7, 6, 6, 40, 24, 18};
    bit checked[10] = '{1, 1, 1, 1, 1, 1, 1, 0, 0, 0};
    real required;
    string verdict;

    note("hold: drain rate");
    for (int i = 0; i < 32; i++)
      rate_feed_number[i] = 0;
    foreach (lengths[i]) begin
      required = real'(lengths[i]) * 1.111 / (real'(bytes[i] + 20) * 8.0 / 100.0);
      measure_drain(8'(70 + i), lengths[i], bytes[i] - 16 * (lengths[i] - 1), counts[i], 0, beats_per_cycle,
                    beats_per_free_cycle);
      verdict = checked[i] ? "checked" : "not checked";
      note($sformatf("drain rate: %0d bytes (%0d beats), required %.3f, idle output %.3f beats a cycle, %s",
                     bytes[i], lengths[i], required, beats_per_cycle, verdict));
      if (checked[i] && beats_per_cycle < required)
        fail($sformatf("drain rate of %0d-beat packets is %.3f beats a cycle, below the %.3f of a 100 Gb/s port",
                       lengths[i], beats_per_cycle, required));
    end
    foreach (lengths[i]) begin
      measure_drain(8'(90 + i), lengths[i], bytes[i] - 16 * (lengths[i] - 1), counts[i], 8, beats_per_cycle,
                    beats_per_free_cycle);
      note($sformatf("drain rate: %0d bytes (%0d beats) under in-order feed, %.3f beats a free cycle",
                     bytes[i], lengths[i], beats_per_free_cycle));
    end
  endtask

  // Highest HEAP_COUNT read while the heap fills
  bit polling = 0;
  bit poll_busy = 0;
  int capacity = 0;

  task automatic poll_heap_count();
    bit [31:0] value;
    poll_busy = 1;
    while (polling) begin
      gap_recovery_tb.read_register(REG_HEAP_COUNT, value);
      if (value > capacity)
        capacity = value;
      cycles(50);
    end
    poll_busy = 0;
  endtask

  // Stale timers fill the heap; new gaps must wait for entries and none escalates
  task automatic heap();
    bit [31:0] count;
    int first_requests;
    int closed_late;
    longint start;
    bit [7:0] channel;

    // Pace the channels so that the output carries each gap's packets, fill and drain
    note("heap: gaps opened and closed on every channel");
    gap_recovery_tb.configure(.prescaler(1), .timeout(10_000), .retry_limit(3));
    capacity = 0;
    polling = 1;
    fork
      poll_heap_count();
    join_none
    gap_recovery_tb.rewinder.set_mode(ANSWER_ALL);
    gap_recovery_tb.rewinder.delay_min = 20;
    gap_recovery_tb.rewinder.delay_max = 40;

    // Every eighth of the first channels is answered only on its retry, so its timer must pop
    // from the full heap with the right channel
    for (int index = 3; index < 100; index += 8)
      gap_recovery_tb.rewinder.answer_mode[index] = ANSWER_RETRIES;
    closed_late = 0;
    start = cycle + 10;
    for (int index = 0; index < 256 + 8; index++) begin
      if (index < 256) begin
        gap_recovery_tb.send(8'(index), 0, 4, 16, 0, start + 24 * index);
        gap_recovery_tb.lose(8'(index), 1);
        gap_recovery_tb.send(8'(index), 2);
      end
      while (cycle < start + 24 * index + 24)
        @(posedge gap_recovery_tb.clk);

      // A channel still waiting for its request gets the lost packet late on the feed, so that
      // waiting channels do not fill the hold buffer when the heap holds only 127 timers.
      if (index >= 8 && gap_recovery_tb.request_count(8'(index - 8)) == 0) begin
        gap_recovery_tb.send(8'(index - 8), 1);
        closed_late++;
      end
    end
    gap_recovery_tb.wait_feed_idle();
    cycles(300);
    polling = 0;
    wait (!poll_busy);
    gap_recovery_tb.read_register(REG_HEAP_COUNT, count);
    first_requests = requests.size();
    note($sformatf("HEAP_COUNT %0d with %0d requests sent, %0d gaps closed by a late feed packet, highest level seen %0d",
                   count, first_requests, closed_late, capacity));

    // The parameter sets the capacity, so take it from the level where the count stopped
    if (capacity != 127 && capacity != 255)
      fail($sformatf("HEAP_COUNT saturated at %0d, expected a full heap of 127 or 255", capacity));
    if (count != capacity)
      fail($sformatf("HEAP_COUNT fell from %0d to %0d with every timer still running", capacity, count));
    if (first_requests != capacity || closed_late != 256 - capacity)
      fail($sformatf("%0d requests sent and %0d channels waiting with %0d timers in the heap", first_requests,
                     closed_late, capacity));

    // New gaps on the last 64 channels, among them those that were left without a timer
    note("heap: new gaps while the heap is full");
    /*verilator unroll_disable*/
    for (int index = 0; index < 64; index++) begin
      channel = 8'(255 - index);
      gap_recovery_tb.send(channel, 3);
      gap_recovery_tb.lose(channel, 4);
      gap_recovery_tb.send(channel, 5);
    end
    gap_recovery_tb.wait_feed_idle();
    cycles(500);
    if (requests.size() != first_requests)
      note($sformatf("%0d requests went out while the heap was full", requests.size() - first_requests));
    gap_recovery_tb.settle(40_000, "heap traffic");
    /*verilator unroll_disable*/
    for (int index = 0; index < 64; index++)
      if (gap_recovery_tb.request_count(8'(255 - index)) == 0)
        fail($sformatf("channel %0d never sent a request for its new gap", 255 - index));

    // Every timer runs out at last
    cycles(25_000);
    /*verilator unroll_disable*/
    for (int index = 0; index < 256; index++)
      if (gap_recovery_tb.request_count(8'(index), KIND_RETRY) != (index < 100 && index % 8 == 3 ? 1 : 0))
        fail($sformatf("channel %0d sent %0d retries", index, gap_recovery_tb.request_count(8'(index), KIND_RETRY)));
    gap_recovery_tb.read_register(REG_HEAP_COUNT, count);
    note($sformatf("HEAP_COUNT %0d after the timeouts", count));
    if (count != 0)
      fail($sformatf("HEAP_COUNT %0d after every timer ran out", count));
    gap_recovery_tb.check_counters(.escalations(0));
    gap_recovery_tb.check_conservation();
  endtask

  // Rewinder link held low past the tick wrap, then the snapshot link held low
  task automatic stall();
    int index;

    note("stall: rewind_ready low for more than 2^19 ticks");
    gap_recovery_tb.configure(.prescaler(1), .timeout(1000), .retry_limit(3));
    gap_recovery_tb.rewinder.set_mode(ANSWER_ALL);
    gap_recovery_tb.rewinder.hold_low = 1;
    /*verilator unroll_disable*/
    for (int channel = 70; channel < 78; channel++) begin
      gap_recovery_tb.send(8'(channel), 0);
      gap_recovery_tb.lose(8'(channel), 1);
      gap_recovery_tb.send(8'(channel), 2);
      if (channel < 74) begin
        gap_recovery_tb.lose(8'(channel), 3, 2);
        gap_recovery_tb.send(8'(channel), 5);
      end
    end
    cycles(1 << 19);
    cycles(20_000);
    note($sformatf("stall: releasing rewind_ready, %0d requests so far", requests.size()));
    gap_recovery_tb.rewinder.hold_low = 0;
    gap_recovery_tb.settle(30_000, "ranges after the rewinder stall");

    note("stall: snap_ready low during 20 escalations");
    gap_recovery_tb.snapshot.hold_low = 1;
    /*verilator unroll_disable*/
    for (int channel = 180; channel < 200; channel++) begin
      gap_recovery_tb.rewinder.answer_mode[channel] = ANSWER_NONE;
      if (channel < 196)
        expect_escalation(8'(channel), REASON_FIFTH_RANGE, 0, 16'd1);
      else
        expect_escalation(8'(channel));
      gap_recovery_tb.send(8'(channel), 0);
      /*verilator unroll_disable*/
      for (int k = 0; k < 5; k++) begin
        gap_recovery_tb.lose(8'(channel), 32'(2 * k + 1));
        gap_recovery_tb.send(8'(channel), 32'(2 * k + 2));
      end
      gap_recovery_tb.wait_feed_idle();
      cycles(30);
    end
    cycles(500);
    gap_recovery_tb.expect_register(REG_ESCALATIONS, 20, "ESCALATIONS");
    gap_recovery_tb.expect_register(REG_SNAP_LOST, 4, "SNAP_LOST");
    index = snapshots.size();
    gap_recovery_tb.snapshot.hold_low = 0;
    cycles(200);
    if (snapshots.size() - index != 16)
      fail($sformatf("%0d snapshot messages came after the link was released, expected 16", snapshots.size() - index));
    for (int i = index; i < snapshots.size(); i++)
      if (snapshots[i].channel != 180 + i - index)
        fail($sformatf("snapshot message %0d is for channel %0d, expected %0d", i - index, snapshots[i].channel,
                       180 + i - index));
    /*verilator unroll_disable*/
    for (int channel = 196; channel < 200; channel++)
      mark_escalated(8'(channel));
    cycles(200);
    gap_recovery_tb.check_counters(.escalated_drops(20), .escalations(20), .snap_lost(4));
  endtask

  // Start the run that the top selects
  initial begin
    wait (gap_recovery_tb.test_started);
    if (gap_recovery_tb.test_name == "retries") begin
      retries_first();
      retries_part = 2;
    end
  end

  // Go on in processes of their own, because Verilator compiles each process with every task it
  // calls inlined, and one large coroutine takes minutes to compile
  initial begin
    wait (retries_part == 2);
    retries_second();
    retries_part = 3;
  end

  initial begin
    wait (retries_part == 3);
    retries_third();
    gap_recovery_tb.test_finished = 1;
  end

  initial begin
    wait (gap_recovery_tb.test_started);
    if (gap_recovery_tb.test_name == "hold") begin
      hold();
      gap_recovery_tb.test_finished = 1;
    end
  end

  initial begin
    wait (gap_recovery_tb.test_started);
    if (gap_recovery_tb.test_name == "heap") begin
      heap();
      gap_recovery_tb.test_finished = 1;
    end
  end

  initial begin
    wait (gap_recovery_tb.test_started);
    if (gap_recovery_tb.test_name == "stall") begin
      stall();
      gap_recovery_tb.test_finished = 1;
    end
  end

endmodule
