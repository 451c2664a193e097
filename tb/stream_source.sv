// AXI4-Stream packet source

`timescale 1ns / 1ps

module stream_source #(
  parameter bit FILL = 0
) (
  input  logic         clk,
  input  logic         rst_n,
  output logic [127:0] tdata,
  output logic [15:0]  tkeep,
  output logic         tlast,
  output logic         tvalid,
  input  logic         tready
);

  import gap_recovery_tb_pkg::*;

  packet_t queue[$];
  packet_t current;
  bit      busy = 0;
  int      beat = 0;
  int      wait_cycles = 0;
  bit      stopped = 0;

  // Ingress view: beats up to the first tlast after a core reset are dropped
  bit      dropping = 1;
  bit      header_ok = 0;
  longint  accepted_beats = 0;
  longint  first_after_reset = -1;

  // Rate and stall figures over a window the test opens
  bit      measuring = 0;
  longint  window_beats = 0;
  longint  window_first = 0;
  longint  window_last = 0;
  int      stall_run = 0;
  int      stall_worst = 0;
  longint  stall_worst_cycle = 0;
  int      ready_low_run = 0;
  int      ready_low_worst = 0;

  initial begin
    tvalid = 0;
    tdata = '0;
    tkeep = '0;
    tlast = 0;
  end

  function automatic void push(packet_t packet);
    queue.push_back(packet);
  endfunction

  function automatic void flush();
    queue.delete();
  endfunction

  function automatic int pending();
    return queue.size() + int'(busy);
  endfunction

  function automatic bit mid_packet();
    return busy && beat > 0 && beat < current.beats - 1;
  endfunction

  function automatic bit idle();
    return queue.size() == 0 && !busy;
  endfunction

  function automatic void open_window();
    measuring = 1;
    window_beats = 0;
    window_first = -1;
    window_last = 0;
    stall_run = 0;
    stall_worst = 0;
    ready_low_run = 0;
    ready_low_worst = 0;
  endfunction

  function automatic void close_window();
    measuring = 0;
  endfunction

  // Bookkeeping for one accepted beat
  function automatic void accept_beat();
    bit last_kept;
    accepted_beats++;
    if (first_after_reset < 0)
      first_after_reset = cycle;
    if (measuring) begin
      if (window_first < 0)
        window_first = cycle;
      window_last = cycle;
      window_beats++;
    end

    if (dropping) begin
      count_reset_beats++;
      if (tlast)
        dropping = 0;
      header_ok = 0;
      return;
    end

    if (beat == 0) begin
      header_ok = current.length >= 4 && current.length <= 128;
      if (header_ok)
        record_header(FILL, current.channel, current.number);
      else
        count_malformed_beats++;
    end else if (!header_ok || beat >= current.length) begin
      count_malformed_beats++;
    end

    last_kept = beat == (current.beats < current.length ? current.beats : current.length) - 1;
    if (header_ok && last_kept) begin
      if (FILL)
        fill_last_cycle[key(current.channel, current.number)] = cycle;
      else
        feed_last_cycle[key(current.channel, current.number)] = cycle;
    end
  endfunction

  always @(posedge clk) begin
    if (!rst_n) begin
      dropping = 1;
      first_after_reset = -1;
    end

    // Stall figure: valid offered and not taken
    if (measuring && rst_n && tvalid && !tready) begin
      stall_run++;
      if (stall_run > stall_worst) begin
        stall_worst = stall_run;
        stall_worst_cycle = cycle;
      end
    end else begin
      stall_run = 0;
    end

    // Ready low for any reason once the window has taken its first beat
    if (measuring && rst_n && window_first >= 0 && !tready) begin
      ready_low_run++;
      if (ready_low_run > ready_low_worst)
        ready_low_worst = ready_low_run;
    end else begin
      ready_low_run = 0;
    end

    // Beat taken in the cycle that just ended
    if (tvalid && tready) begin
      if (rst_n)
        accept_beat();
      beat++;
      if (beat == current.beats)
        busy = 0;
      else
        wait_cycles = current.beat_gap;
    end

    if (!(tvalid && !tready)) begin
      // Start the next packet
      if (!busy && !stopped && queue.size() > 0) begin
        current = queue.pop_front();
        busy = 1;
        beat = 0;
        wait_cycles = current.idle_before;
      end

      // Present a beat, or idle
      if (busy && wait_cycles == 0 && cycle >= current.not_before) begin
        tvalid <= 1;
        tdata <= beat_data(current.channel, current.number, current.length, beat);
        tlast <= beat == current.beats - 1;
        tkeep <= beat == current.beats - 1 ? keep_bits(current.last_bytes) : 16'hffff;
      end else begin
        if (busy && wait_cycles > 0)
          wait_cycles--;
        tvalid <= 0;
      end
    end
  end

endmodule
