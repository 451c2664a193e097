// Register ring master and monitor

`timescale 1ns / 1ps

module ring_master (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  output logic [31:0] ring_in_data,
  output logic        ring_in_valid,
  input  logic [31:0] ring_out_data,
  input  logic        ring_out_valid
);

  import gap_recovery_tb_pkg::*;

  typedef struct {
    bit        valid;
    bit [31:0] data;
    bit        header;
    bit [31:0] frame_header;
    bit        expected;
    bit        cut;
  } word_t;


  // Words to send, one a cycle
  bit [31:0] send_queue[$];

  // Input words of the last two edges, and the frame they belong to
  word_t     history[2];
  bit        next_is_header = 1;
  bit [31:0] frame_header = 0;
  bit        frame_expected = 0;

  // Frames served by the node, and every output word while a test captures them
  bit [31:0] served_header = 0;
  ring_frame_t    responses[$];
  bit        capture = 0;
  bit [31:0] captured[$];

  // Edges since ring_rst_n rose, counting the one that samples the word. The framing runs on
  // through the reset, and the node drops whole every frame whose header it samples in reset or
  // on edge 1.
  longint    ring_cycle = 0;
  int        reset_cycles = 0;
  int        high_edges = 0;
  int        header_edge = -1;
  bit        lock = 0;

  initial begin
    ring_in_valid = 0;
    ring_in_data = '0;
    history[0] = '{0, 0, 0, 0, 0, 0};
    history[1] = '{0, 0, 0, 0, 0, 0};
  end

  function automatic bit [31:0] header(bit [1:0] op, bit [15:0] address, bit [3:0] hop = 0, bit served = 0,
                                       bit [2:0] status = 0, bit [5:0] reserved = 0);
    return {hop, op, served, status, reserved, address};
  endfunction

  function automatic string status_name(int status);
    case (status)
      STATUS_OK:            return "OK";
      STATUS_PENDING:       return "PENDING";
      STATUS_BUSY:          return "BUSY";
      STATUS_NOT_READY:     return "NOT_READY";
      STATUS_ADDRESS_ERROR: return "ADDRESS_ERROR";
      STATUS_ABORTED:       return "ABORTED";
      STATUS_IDLE:          return "IDLE";
      default:              return $sformatf("status %0d", status);
    endcase
  endfunction

  // Forget queued words and answers around a ring reset
  function automatic void resync();
    send_queue.delete();
    responses.delete();
    captured.delete();
  endfunction

  // Compare the output word with the input word of two edges before
  function automatic void check_word(word_t word);
    bit [31:0] expected;
    bit [31:0] owner;
    // The output register takes the synchronous reset on the first edge, so a word at power-up
    // or just after ring_rst_n falls is the register's old content and is not checked.
    if (!word.valid) begin
      if (ring_out_valid && !word.cut)
        fail($sformatf("ring output word %08h with no input two cycles before", ring_out_data));
      return;
    end

    if (!word.expected) begin
      if (ring_out_valid)
        fail($sformatf("ring word %08h dropped by the ring reset came out as %08h", word.data, ring_out_data));
      return;
    end

    // A reset that falls after the word was sampled may drop it
    if (!ring_out_valid) begin
      if (!word.cut)
        fail($sformatf("ring word %08h did not come out two cycles later", word.data));
      return;
    end

    if (word.header) begin
      if (word.data[25]) begin
        expected = word.data;
      end else if (word.data[31:28] != 0) begin
        expected = {word.data[31:28] - 4'd1, word.data[27:0]};
      end else begin
        if (ring_out_data[31:28] != 0 || ring_out_data[27:26] != word.data[27:26] || !ring_out_data[25]
            || ring_out_data[21:0] != word.data[21:0])
          fail($sformatf("served ring header %08h came back as %08h", word.data, ring_out_data));
        served_header = ring_out_data;
        return;
      end
      if (ring_out_data != expected)
        fail($sformatf("ring header %08h for another node came back as %08h, expected %08h", word.data,
                       ring_out_data, expected));
      return;
    end

    owner = word.frame_header;
    if (!owner[25] && owner[31:28] == 0) begin
      if (owner[27:26] != OP_FETCH && ring_out_data != word.data)
        fail($sformatf("data word %08h of a served frame came back as %08h", word.data, ring_out_data));
      responses.push_back('{served_header, ring_out_data, $realtime});
    end else if (ring_out_data != word.data) begin
      fail($sformatf("data word %08h of a frame for another node came back as %08h", word.data, ring_out_data));
    end
  endfunction

  always @(posedge ring_clk) begin
    word_t now;
    ring_cycle++;

    // Count the edges since the rise
    if (!ring_rst_n) begin
      high_edges = 0;
      history[0].cut = 1;
      history[1].cut = 1;
    end else if (high_edges < 1000) begin
      high_edges++;
    end

    now.valid = ring_in_valid;
    now.data = ring_in_data;
    now.header = 0;
    now.frame_header = frame_header;
    now.expected = 0;
    now.cut = 0;

    // Split the words into frames, also in reset; an idle cycle ends a frame
    if (ring_in_valid) begin
      now.header = next_is_header;
      if (next_is_header) begin
        frame_header = ring_in_data;
        frame_expected = ring_rst_n && high_edges >= 2;
        if (header_edge < 0)
          header_edge = high_edges;
      end
      now.frame_header = frame_header;
      now.expected = frame_expected;
      next_is_header = !next_is_header;
    end else begin
      next_is_header = 1;
    end

    if (!ring_rst_n) begin
      reset_cycles++;
      if (reset_cycles > 2 && ring_out_valid)
        fail("ring_out_valid high during ring reset");
    end else begin
      reset_cycles = 0;
    end

    check_word(history[1]);
    if (capture && ring_out_valid)
      captured.push_back(ring_out_data);
    history[1] = history[0];
    history[0] = now;

    if (send_queue.size() > 0) begin
      ring_in_valid <= 1;
      ring_in_data <= send_queue.pop_front();
    end else begin
      ring_in_valid <= 0;
    end
  end

  task automatic acquire();
    while (lock)
      @(posedge ring_clk);
    lock = 1;
  endtask

  task automatic release_lock();
    lock = 0;
  endtask

  task automatic send_frame(bit [31:0] header_word, bit [31:0] data_word);
    send_queue.push_back(header_word);
    send_queue.push_back(data_word);
  endtask

  // Send one frame served by this node and wait for it
  task automatic transact(input bit [31:0] header_word, input bit [31:0] data_word, output ring_frame_t response);
    int waited;
    if (responses.size() != 0)
      fail("ring: stale responses before a new frame");
    responses.delete();
    send_frame(header_word, data_word);
    waited = 0;
    while (responses.size() == 0 && waited < 40) begin
      @(posedge ring_clk);
      waited++;
    end
    if (responses.size() == 0) begin
      fail($sformatf("ring frame %08h never came back", header_word));
      response = '{0, 0, 0};
      return;
    end
    response = responses.pop_front();
  endtask

  // Accesses that the tests queue, served one at a time by the process below
  typedef struct {
    bit [1:0]  op;
    bit [15:0] address;
    bit [31:0] data;
    bit        single;
    int        patience;
  } job_t;

  job_t      jobs[$];
  int        job_status[$];
  bit [31:0] job_data[$];
  int        posted = 0;
  int        served = 0;

  // One register access: start it, then fetch until it completes; a single job sends one frame only
  initial begin
    job_t        job;
    ring_frame_t response;
    int          status;
    bit [31:0]   data;
    forever begin
      while (jobs.size() == 0)
        @(posedge ring_clk);
      job = jobs.pop_front();
      acquire();
      transact(header(job.op, job.address), job.data, response);
      status = int'(response.header[24:22]);
      data = job.single ? response.data : 32'h0;
      if (!job.single && status == STATUS_PENDING) begin
        for (int polls = 0; ; polls++) begin
          transact(header(OP_FETCH, job.address), 32'h0, response);
          status = int'(response.header[24:22]);
          if (status != STATUS_PENDING)
            break;
          if (polls * 4 > job.patience) begin
            fail($sformatf("ring access %0d to 0x%03h never completed", job.op, job.address));
            break;
          end
        end
        data = response.data;
        if (!(job.op == OP_READ && status == STATUS_OK) && data != 0)
          fail($sformatf("fetch after access to 0x%03h returned data %08h with status %s", job.address, data,
                         status_name(status)));
      end
      release_lock();
      job_status.push_back(status);
      job_data.push_back(data);
      served++;
    end
  end

  task automatic run(input bit [1:0] op, input bit [15:0] address, input bit [31:0] data, input bit single,
                     input int patience, output int status, output bit [31:0] returned);
    int ticket;
    ticket = posted++;
    jobs.push_back('{op, address, data, single, patience});
    while (served <= ticket)
      @(posedge ring_clk);
    status = job_status[ticket];
    returned = job_data[ticket];
  endtask

  task automatic access(input bit [1:0] op, input bit [15:0] address, input bit [31:0] data,
                        output int status, output bit [31:0] read_data, input int patience = 4000);
    run(op, address, data, 0, patience, status, read_data);
  endtask

  // One frame for this node, answered at once
  task automatic frame(input bit [1:0] op, input bit [15:0] address, input bit [31:0] data,
                       output int status, output bit [31:0] returned);
    run(op, address, data, 1, 0, status, returned);
  endtask

  task automatic read(input bit [15:0] address, output bit [31:0] data);
    int status;
    run(OP_READ, address, 32'h0, 0, 4000, status, data);
    if (status != STATUS_OK)
      fail($sformatf("read of 0x%03h ended with %s", address, status_name(status)));
  endtask

  task automatic write(input bit [15:0] address, input bit [31:0] data, input int patience = 4000);
    int status;
    bit [31:0] read_data;
    run(OP_WRITE, address, data, 0, patience, status, read_data);
    if (status != STATUS_OK)
      fail($sformatf("write of 0x%03h ended with %s", address, status_name(status)));
  endtask

  task automatic check(input bit [15:0] address, input bit [31:0] expected, input string name);
    int status;
    bit [31:0] data;
    run(OP_READ, address, 32'h0, 0, 4000, status, data);
    if (status != STATUS_OK)
      fail($sformatf("read of %s ended with %s", name, status_name(status)));
    else if (data != expected)
      fail($sformatf("%s reads %0d (0x%08h), expected %0d (0x%08h)", name, data, data, expected, expected));
  endtask

endmodule
