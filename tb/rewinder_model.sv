// Rewinder model

`timescale 1ns / 1ps

module rewinder_model (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [63:0]  rewind_data,
  input  logic         rewind_valid,
  output logic         rewind_ready,
  output logic [127:0] fill_tdata,
  output logic [15:0]  fill_tkeep,
  output logic         fill_tlast,
  output logic         fill_tvalid,
  input  logic         fill_tready
);

  import gap_recovery_tb_pkg::*;

  stream_source #(.FILL(1)) fill (
    .clk    (clk),
    .rst_n  (rst_n),
    .tdata  (fill_tdata),
    .tkeep  (fill_tkeep),
    .tlast  (fill_tlast),
    .tvalid (fill_tvalid),
    .tready (fill_tready)
  );

  // Answer policy
  int answer_mode[256];
  int delay_min = 20;
  int delay_max = 20;
  int order = ORDER_ASCENDING;
  int skip_percent = 0;
  int answer_limit = 256;

  // Request port backpressure
  int ready_percent = 100;
  bit hold_low = 0;

  // Handshake rules
  bit        stalled = 0;
  bit [63:0] stalled_data;
  int        reset_cycles = 0;

  typedef struct {
    longint  due;
    packet_t packet;
  } scheduled_t;

  scheduled_t scheduled[$];

  initial begin
    rewind_ready = 1;
    foreach (answer_mode[i])
      answer_mode[i] = ANSWER_NONE;
  end

  function automatic void set_mode(int mode);
    foreach (answer_mode[i])
      answer_mode[i] = mode;
  endfunction

  function automatic void schedule(longint due, packet_t packet);
    int position;
    scheduled_t entry;
    entry.due = due;
    entry.packet = packet;
    position = scheduled.size();
    while (position > 0 && scheduled[position - 1].due > due)
      position--;
    scheduled.insert(position, entry);
  endfunction

  // Send one fill now, whatever the policy
  function automatic void send_fill(bit [7:0] channel, bit [31:0] number);
    schedule(cycle, packet_of(channel, number));
  endfunction

  function automatic void flush();
    scheduled.delete();
    fill.flush();
  endfunction

  function automatic int pending();
    return scheduled.size() + fill.pending();
  endfunction

  function automatic void answer(bit [63:0] data);
    bit [7:0]  channel;
    bit [3:0]  kind;
    bit [15:0] count;
    bit [31:0] first;
    bit [31:0] numbers[$];
    bit [31:0] swap;
    int        other;
    longint    due;

    channel = data[7:0];
    kind = data[15:12];
    count = data[31:16];
    first = data[63:32];
    if (answer_mode[channel] == ANSWER_NONE)
      return;
    if (answer_mode[channel] == ANSWER_RETRIES && kind != KIND_RETRY)
      return;

    for (int i = 0; i < count && i < answer_limit; i++)
      if (shapes.exists(key(channel, first + i)) && random_range(0, 99) >= skip_percent)
        numbers.push_back(first + i);
    if (order == ORDER_DESCENDING)
      numbers.reverse();
    else if (order == ORDER_SHUFFLED)
      for (int i = numbers.size() - 1; i > 0; i--) begin
        other = random_range(0, i);
        swap = numbers[i];
        numbers[i] = numbers[other];
        numbers[other] = swap;
      end

    due = cycle + random_range(delay_min, delay_max);
    foreach (numbers[i])
      schedule(due, packet_of(channel, numbers[i]));
  endfunction

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_cycles++;
      if (reset_cycles > 3 && rewind_valid)
        fail("rewind_valid high during core reset");
      stalled = 0;
    end else begin
      reset_cycles = 0;
      if (stalled) begin
        if (!rewind_valid)
          fail("rewind_valid fell before the transfer");
        else if (rewind_data != stalled_data)
          fail("rewind_data changed while rewind_ready was low");
      end
      if (rewind_valid && rewind_ready) begin
        record_request(rewind_data);
        answer(rewind_data);
      end
      stalled = rewind_valid && !rewind_ready;
      stalled_data = rewind_data;
    end

    // Hand due fills to the fill stream
    while (scheduled.size() > 0 && scheduled[0].due <= cycle) begin
      fill.push(scheduled[0].packet);
      void'(scheduled.pop_front());
    end

    if (hold_low)
      rewind_ready <= 0;
    else if (ready_percent >= 100)
      rewind_ready <= 1;
    else
      rewind_ready <= random_range(0, 99) < ready_percent;
  end

endmodule
