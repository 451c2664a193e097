// Gap-recovery testbench package

`timescale 1ns / 1ps

package gap_recovery_tb_pkg;

  // Register addresses
  localparam bit [15:0] REG_BLOCK_ID        = 16'h000;
  localparam bit [15:0] REG_CONTROL         = 16'h001;
  localparam bit [15:0] REG_TIMEOUT         = 16'h002;
  localparam bit [15:0] REG_PRESCALER       = 16'h003;
  localparam bit [15:0] REG_RETRY_LIMIT     = 16'h004;
  localparam bit [15:0] REG_TOKEN_INTERVAL  = 16'h005;
  localparam bit [15:0] REG_TOKEN_DEPTH     = 16'h006;
  localparam bit [15:0] REG_COALESCE_GAP    = 16'h007;
  localparam bit [15:0] REG_REARM_CHANNEL   = 16'h010;
  localparam bit [15:0] REG_REARM_EDGE      = 16'h011;
  localparam bit [15:0] REG_STATE_CHANNEL   = 16'h012;
  localparam bit [15:0] REG_STATE_LOW       = 16'h013;
  localparam bit [15:0] REG_STATE_HIGH      = 16'h014;
  localparam bit [15:0] REG_FEED_PACKETS    = 16'h020;
  localparam bit [15:0] REG_FILL_PACKETS    = 16'h021;
  localparam bit [15:0] REG_OUT_PACKETS     = 16'h022;
  localparam bit [15:0] REG_DUPLICATES      = 16'h023;
  localparam bit [15:0] REG_RANGE_DROPS     = 16'h024;
  localparam bit [15:0] REG_ESCALATIONS     = 16'h025;
  localparam bit [15:0] REG_ESCALATED_DROPS = 16'h026;
  localparam bit [15:0] REG_REQUESTS        = 16'h027;
  localparam bit [15:0] REG_RETRIES         = 16'h028;
  localparam bit [15:0] REG_RESET_BEATS     = 16'h029;
  localparam bit [15:0] REG_MALFORMED_BEATS = 16'h02A;
  localparam bit [15:0] REG_SNAP_LOST       = 16'h02B;
  localparam bit [15:0] REG_HOLD_FREE       = 16'h030;
  localparam bit [15:0] REG_HEAP_COUNT      = 16'h031;

  localparam bit [31:0] BLOCK_ID_VALUE = 32'h4741_5001;
  localparam int        CELLS = 256;

  // Ring operations and status codes
  localparam bit [1:0] OP_PROBE = 2'd0;
  localparam bit [1:0] OP_READ  = 2'd1;
  localparam bit [1:0] OP_WRITE = 2'd2;
  localparam bit [1:0] OP_FETCH = 2'd3;

  localparam int STATUS_OK            = 0;
  localparam int STATUS_PENDING       = 1;
  localparam int STATUS_BUSY          = 2;
  localparam int STATUS_NOT_READY     = 3;
  localparam int STATUS_ADDRESS_ERROR = 4;
  localparam int STATUS_ABORTED       = 5;
  localparam int STATUS_IDLE          = 6;

  // Request kinds and escalation reasons
  localparam int KIND_NEW_GAP = 1;
  localparam int KIND_RETRY   = 2;

  localparam int REASON_FIFTH_RANGE = 1;
  localparam int REASON_HOLD_FULL   = 2;
  localparam int REASON_RETRIES     = 3;
  localparam int REASON_FAR_AHEAD   = 4;

  // Largest distance from the expected value that an ahead packet may have
  localparam int SPAN_LIMIT = 32'd32767;

  // Rewinder answers and fill order
  localparam int ANSWER_NONE    = 0;
  localparam int ANSWER_ALL     = 1;
  localparam int ANSWER_RETRIES = 2;

  localparam int ORDER_ASCENDING  = 0;
  localparam int ORDER_DESCENDING = 1;
  localparam int ORDER_SHUFFLED   = 2;

  // State word fields
  localparam int STATE_TAG         = 51;
  localparam int STATE_RANGE_COUNT = 55;
  localparam int STATE_HELD        = 58;
  localparam int STATE_TIMER_ARMED = 61;
  localparam int STATE_REREQUESTED = 62;
  localparam int STATE_UNSYNCED    = 63;

  typedef struct {
    bit [7:0]  channel;
    bit [31:0] number;
    int        length;
    int        beats;
    int        last_bytes;
    int        idle_before;
    longint    not_before;
    int        beat_gap;
  } packet_t;

  typedef struct {
    int length;
    int beats;
    int last_bytes;
  } shape_t;

  typedef struct {
    bit [31:0] first;
    bit [31:0] last;
  } range_t;

  typedef struct {
    bit [31:0] header;
    bit [31:0] data;
    realtime   time_ns;
  } ring_frame_t;

  typedef struct {
    longint    cycle;
    bit [7:0]  channel;
    bit [3:0]  tag;
    bit [3:0]  kind;
    bit [15:0] count;
    bit [31:0] first;
  } request_t;

  typedef struct {
    longint    cycle;
    bit [7:0]  channel;
    bit [3:0]  reason;
    bit [3:0]  retries;
    bit [15:0] number;
  } snapshot_t;

  // Run state
  int        errors = 0;
  longint    cycle = 0;
  int        epoch = 0;
  bit [31:0] random_state = 32'h1234_5678;

  // Packets the bench made and what became of them
  shape_t    shapes[bit [39:0]];
  int        accepted_epoch[bit [39:0]];
  longint    feed_first_cycle[bit [39:0]];
  longint    feed_last_cycle[bit [39:0]];
  longint    fill_first_cycle[bit [39:0]];
  longint    out_first_cycle[bit [39:0]];
  longint    fill_last_cycle[bit [39:0]];
  range_t    lost[256][$];

  // Per-channel scoreboard: every channel sends exactly next_out, next_out + 1, ...
  bit        synced[256];
  bit [31:0] next_out[256];
  bit [31:0] feed_high[256];
  int        out_count[256];
  bit        escalation_allowed[256];
  bit        escalated[256];
  longint    escalated_cycle[256];
  int        escalation_grace = 400;
  bit [3:0]  last_tag[256];
  bit        check_escalated_requests = 1;

  request_t  requests[$];
  snapshot_t snapshots[$];
  snapshot_t expected_snapshots[$];

  // Counter values expected since the last core reset
  int count_feed_headers = 0;
  int count_fill_headers = 0;
  int count_out_packets = 0;
  int count_requests = 0;
  int count_retries = 0;
  int count_snapshots = 0;
  int count_reset_beats = 0;
  int count_malformed_beats = 0;

  // Latency of packets that went from feed to output
  bit latency_enable = 0;
  int latency_worst = 0;
  int latency_last = 0;

  // Report a mismatch
  function automatic void fail(string message);
    errors++;
    if (errors <= 60)
      $display("ERROR %0.3f ns (cycle %0d): %s", $realtime, cycle, message);
  endfunction

  // Print progress
  function automatic void note(string message);
    $display("[%0.1f ns] %s", $realtime, message);
  endfunction

  // Draw from the bench's own generator so that reseeding $urandom changes nothing
  function automatic bit [31:0] random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_range(int low, int high);
    if (high <= low)
      return low;
    return low + int'(random32() % (high - low + 1));
  endfunction

  function automatic bit [39:0] key(bit [7:0] channel, bit [31:0] number);
    return {channel, number};
  endfunction

  // Sequence a is ahead of b modulo 2^32
  function automatic bit ahead(bit [31:0] a, bit [31:0] b);
    bit [31:0] difference;
    difference = a - b;
    return difference != 0 && difference < 32'h8000_0000;
  endfunction

  // Payload
  function automatic bit [31:0] mix(bit [31:0] x);
    x ^= x >> 16;
    x *= 32'h7feb_352d;
    x ^= x >> 15;
    x *= 32'h846c_a68b;
    x ^= x >> 16;
    return x;
  endfunction

  function automatic bit [127:0] beat_data(bit [7:0] channel, bit [31:0] number, int length, int beat);
    bit [127:0] data;
    for (int word = 0; word < 4; word++)
      data[32*word +: 32] = mix(number * 32'h9e37_79b1 ^ {channel, 8'(beat), 8'(word), 8'h5a} ^ (32'(beat) << 20));
    if (beat == 0)
      data[47:0] = {number, 8'(length), channel};
    return data;
  endfunction

  function automatic bit [15:0] keep_bits(int bytes);
    bit [16:0] ones;
    ones = (17'd1 << bytes) - 17'd1;
    return ones[15:0];
  endfunction

  // Make a packet and remember its shape for the output check and the rewinder
  function automatic packet_t make_packet(bit [7:0] channel, bit [31:0] number, int length = 4,
                                          int last_bytes = 16, int beats = 0);
    packet_t packet;
    packet.channel = channel;
    packet.number = number;
    packet.length = length;
    packet.beats = beats > 0 ? beats : length;
    packet.last_bytes = last_bytes;
    packet.idle_before = 0;
    packet.not_before = 0;
    packet.beat_gap = 0;
    shapes[key(channel, number)] = '{length, packet.beats, last_bytes};
    return packet;
  endfunction

  function automatic packet_t packet_of(bit [7:0] channel, bit [31:0] number);
    packet_t packet;
    shape_t shape;
    if (shapes.exists(key(channel, number)))
      shape = shapes[key(channel, number)];
    else
      shape = '{4, 4, 16};
    packet = make_packet(channel, number, shape.length, shape.last_bytes, shape.beats);
    return packet;
  endfunction

  // Lost packets: made but kept off the feed
  function automatic void mark_lost(bit [7:0] channel, bit [31:0] first, bit [31:0] last);
    lost[channel].push_back('{first, last});
  endfunction

  function automatic bit is_lost(bit [7:0] channel, bit [31:0] number);
    foreach (lost[channel][i])
      if (number - lost[channel][i].first <= lost[channel][i].last - lost[channel][i].first)
        return 1;
    return 0;
  endfunction

  function automatic bit was_accepted(bit [7:0] channel, bit [31:0] number);
    return accepted_epoch.exists(key(channel, number)) && accepted_epoch[key(channel, number)] == epoch;
  endfunction

  // Ingress: a header with a legal length was accepted
  function automatic void record_header(bit fill, bit [7:0] channel, bit [31:0] number);
    accepted_epoch[key(channel, number)] = epoch;
    if (fill) begin
      count_fill_headers++;
      fill_first_cycle[key(channel, number)] = cycle;
      return;
    end
    count_feed_headers++;
    feed_first_cycle[key(channel, number)] = cycle;

    // An unsynchronized channel takes the number of its first feed packet
    if (!synced[channel] && !escalated[channel]) begin
      synced[channel] = 1;
      next_out[channel] = number;
      feed_high[channel] = number;
    end else if (ahead(number, feed_high[channel])) begin
      feed_high[channel] = number;
    end
  endfunction

  // Output: a packet started
  function automatic void record_output_start(bit [7:0] channel, bit [31:0] number);
    out_first_cycle[key(channel, number)] = cycle;
    if (escalated[channel] && cycle > escalated_cycle[channel] + escalation_grace)
      fail($sformatf("channel %0d sends packet %0d after its escalation", channel, number));
  endfunction

  // Output: a packet ended, in sequence and once
  function automatic void record_output(bit [7:0] channel, bit [31:0] number);
    if (!was_accepted(channel, number))
      fail($sformatf("output packet %0d of channel %0d was never accepted at an ingress", number, channel));
    else if (!synced[channel])
      fail($sformatf("channel %0d sends packet %0d before it was synchronized", channel, number));
    else if (number != next_out[channel])
      fail($sformatf("channel %0d: output %0d, expected %0d", channel, number, next_out[channel]));
    next_out[channel] = number + 1;
    out_count[channel]++;
    count_out_packets++;
  endfunction

  // Rewinder request: format, tag and the packets it names
  function automatic void record_request(bit [63:0] data);
    request_t request;
    bit [31:0] last;
    int checked;
    request.cycle = cycle;
    request.channel = data[7:0];
    request.tag = data[11:8];
    request.kind = data[15:12];
    request.count = data[31:16];
    request.first = data[63:32];
    requests.push_back(request);
    count_requests++;
    if (request.kind == KIND_RETRY)
      count_retries++;

    if (request.kind != KIND_NEW_GAP && request.kind != KIND_RETRY)
      fail($sformatf("request kind %0d on channel %0d", request.kind, request.channel));
    if (request.count == 0)
      fail($sformatf("request for zero packets on channel %0d", request.channel));
    if (request.tag != last_tag[request.channel] + 4'd1)
      fail($sformatf("channel %0d: request tag %0d follows %0d", request.channel, request.tag,
                     last_tag[request.channel]));
    last_tag[request.channel] = request.tag;
    if (check_escalated_requests && escalated[request.channel] && cycle > escalated_cycle[request.channel] + 100)
      fail($sformatf("request for escalated channel %0d", request.channel));

    last = request.first + request.count - 1;
    if (!is_lost(request.channel, request.first))
      fail($sformatf("channel %0d: request starts at %0d, which was not missing", request.channel, request.first));
    if (request.count != 16'hffff && !is_lost(request.channel, last))
      fail($sformatf("channel %0d: request ends at %0d, which was not missing", request.channel, last));
    if (request.kind == KIND_NEW_GAP) begin
      checked = request.count > 4096 ? 4096 : request.count;
      for (int i = 0; i < checked; i++)
        if (!is_lost(request.channel, request.first + i)) begin
          fail($sformatf("channel %0d: new-gap request %0d+%0d names received packet %0d", request.channel,
                         request.first, request.count, request.first + i));
          break;
        end
      if (request.count != 16'hffff && !was_accepted(request.channel, last + 1))
        fail($sformatf("channel %0d: new-gap request ends at %0d, but %0d was not received", request.channel,
                       last, last + 1));
    end
  endfunction

  // Snapshot message, compared with the next expected one of its channel when a test gave one
  function automatic void record_snapshot(bit [31:0] data);
    snapshot_t message;
    int index;
    message.cycle = cycle;
    message.channel = data[7:0];
    message.reason = data[11:8];
    message.retries = data[15:12];
    message.number = data[31:16];
    snapshots.push_back(message);
    count_snapshots++;
    note($sformatf("snapshot: channel %0d, reason %0d, retries %0d, sequence 0x%04h", message.channel,
                   message.reason, message.retries, message.number));
    if (!escalation_allowed[message.channel])
      fail($sformatf("unexpected escalation of channel %0d (reason %0d)", message.channel, message.reason));
    if (message.reason < REASON_FIFTH_RANGE || message.reason > REASON_FAR_AHEAD)
      fail($sformatf("snapshot reason %0d", message.reason));

    index = -1;
    foreach (expected_snapshots[i])
      if (index < 0 && expected_snapshots[i].channel == message.channel)
        index = i;
    if (index >= 0) begin
      if (expected_snapshots[index].reason != message.reason || expected_snapshots[index].retries != message.retries
          || expected_snapshots[index].number != message.number)
        fail($sformatf("snapshot of channel %0d: reason %0d, retries %0d, sequence 0x%04h; expected %0d, %0d, 0x%04h",
                       message.channel, message.reason, message.retries, message.number,
                       expected_snapshots[index].reason, expected_snapshots[index].retries,
                       expected_snapshots[index].number));
      expected_snapshots.delete(index);
    end
    escalated[message.channel] = 1;
    escalated_cycle[message.channel] = cycle;
  endfunction

  // Allow an escalation and, with a reason, give the message it must send
  function automatic void expect_escalation(bit [7:0] channel, int reason = 0, int retries = 0,
                                            bit [15:0] number = 0);
    escalation_allowed[channel] = 1;
    if (reason > 0)
      expected_snapshots.push_back('{0, channel, 4'(reason), 4'(retries), number});
  endfunction

  // A channel that escalated without a message reaching the bench
  function automatic void mark_escalated(bit [7:0] channel);
    escalation_allowed[channel] = 1;
    escalated[channel] = 1;
    escalated_cycle[channel] = cycle;
  endfunction

  // Core reset: the block forgets every channel and counter
  function automatic void core_reset();
    epoch++;
    for (int i = 0; i < 256; i++) begin
      synced[i] = 0;
      next_out[i] = 0;
      feed_high[i] = 0;
      out_count[i] = 0;
      escalated[i] = 0;
      escalation_allowed[i] = 0;
      escalated_cycle[i] = 0;
      last_tag[i] = 0;
      lost[i].delete();
    end
    expected_snapshots.delete();
    count_feed_headers = 0;
    count_fill_headers = 0;
    count_out_packets = 0;
    count_requests = 0;
    count_retries = 0;
    count_snapshots = 0;
    count_reset_beats = 0;
    count_malformed_beats = 0;
  endfunction

  // Re-arm: the channel goes on from its new live edge and keeps its tag
  function automatic void rearm(bit [7:0] channel, bit [31:0] edge_number);
    synced[channel] = 1;
    next_out[channel] = edge_number;
    feed_high[channel] = edge_number - 1;
    escalated[channel] = 0;
    escalation_allowed[channel] = 0;
    lost[channel].delete();
  endfunction

  // Every packet up to the highest one fed has come out
  function automatic bit complete(bit [7:0] channel);
    if (!synced[channel] || escalated[channel])
      return 1;
    return next_out[channel] == feed_high[channel] + 1;
  endfunction

  function automatic bit all_complete();
    for (int i = 0; i < 256; i++)
      if (!complete(8'(i)))
        return 0;
    return 1;
  endfunction

  function automatic void check_complete(bit [7:0] channel);
    if (!complete(channel))
      fail($sformatf("channel %0d incomplete: next output %0d, feed reached %0d", channel, next_out[channel],
                     feed_high[channel]));
  endfunction

endpackage
