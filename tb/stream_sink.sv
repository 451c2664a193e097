// Output stream monitor

`timescale 1ns / 1ps

module stream_sink (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [127:0] tdata,
  input  logic [15:0]  tkeep,
  input  logic         tlast,
  input  logic         tvalid,
  output logic         tready
);

  import gap_recovery_tb_pkg::*;

  // Backpressure
  int      ready_percent = 100;
  bit      hold_low = 0;

  // Handshake rules
  bit           stalled = 0;
  bit [127:0]   stalled_data;
  bit [15:0]    stalled_keep;
  bit           stalled_last;
  int           reset_cycles = 0;

  // Packet in progress
  bit           in_packet = 0;
  bit [7:0]     channel;
  bit [31:0]    number;
  int           length;
  int           beat;
  int           expect_beats;
  bit [15:0]    expect_last_keep;
  longint       first_cycle;

  initial tready = 1;

  function automatic void take_beat();
    bit [39:0]  packet_key;
    shape_t     shape;
    bit [127:0] expected;
    bit [15:0]  keep;
    bit         last;
    int         latency;

    // Header
    if (!in_packet) begin
      channel = tdata[7:0];
      length = int'(tdata[15:8]);
      number = tdata[47:16];
      packet_key = key(channel, number);
      beat = 0;
      first_cycle = cycle;
      in_packet = 1;
      if (shapes.exists(packet_key)) begin
        shape = shapes[packet_key];
        if (shape.length != length)
          fail($sformatf("channel %0d packet %0d: length field %0d, sent %0d", channel, number, length,
                         shape.length));
        expect_beats = shape.beats < shape.length ? shape.beats : shape.length;
        expect_last_keep = shape.beats > shape.length ? 16'hffff : keep_bits(shape.last_bytes);
      end else begin
        fail($sformatf("output header names unknown packet %0d of channel %0d", number, channel));
        expect_beats = length;
        expect_last_keep = 16'hffff;
      end
      record_output_start(channel, number);
    end

    // Beat contents
    if (beat >= expect_beats)
      fail($sformatf("channel %0d packet %0d: beat %0d beyond its %0d beats", channel, number, beat, expect_beats));
    last = beat == expect_beats - 1;
    keep = last ? expect_last_keep : 16'hffff;
    if (tkeep != keep)
      fail($sformatf("channel %0d packet %0d beat %0d: tkeep %04h, expected %04h", channel, number, beat, tkeep,
                     keep));
    expected = beat_data(channel, number, length, beat);
    for (int i = 0; i < 16; i++)
      if (keep[i] && tdata[8*i +: 8] != expected[8*i +: 8]) begin
        fail($sformatf("channel %0d packet %0d beat %0d: byte %0d is %02h, expected %02h", channel, number,
                       beat, i, tdata[8*i +: 8], expected[8*i +: 8]));
        break;
      end
    if (tlast != last)
      fail($sformatf("channel %0d packet %0d: tlast %0d on beat %0d of %0d", channel, number, tlast, beat,
                     expect_beats));
    beat++;

    // Packet end
    if (tlast) begin
      in_packet = 0;
      record_output(channel, number);
      if (latency_enable && feed_first_cycle.exists(key(channel, number))) begin
        latency = int'(first_cycle - feed_first_cycle[key(channel, number)]);
        if (feed_last_cycle.exists(key(channel, number)) && int'(cycle - feed_last_cycle[key(channel, number)]) > latency)
          latency = int'(cycle - feed_last_cycle[key(channel, number)]);
        latency_last = latency;
        if (latency > latency_worst)
          latency_worst = latency;
      end
    end
  endfunction

  always @(posedge clk) begin
    if (!rst_n) begin
      // Outputs leave registers with a synchronous reset behind the synchronizer
      reset_cycles++;
      if (reset_cycles > 3 && tvalid)
        fail("out_tvalid high during core reset");
      in_packet = 0;
      stalled = 0;
    end else begin
      reset_cycles = 0;
      if (stalled) begin
        if (!tvalid)
          fail("out_tvalid fell before the transfer");
        else if (tdata != stalled_data || tkeep != stalled_keep || tlast != stalled_last)
          fail("output beat changed while out_tready was low");
      end
      if (tvalid && tready)
        take_beat();
      stalled = tvalid && !tready;
      stalled_data = tdata;
      stalled_keep = tkeep;
      stalled_last = tlast;
    end

    if (hold_low)
      tready <= 0;
    else if (ready_percent >= 100)
      tready <= 1;
    else
      tready <= random_range(0, 99) < ready_percent;
  end

endmodule
