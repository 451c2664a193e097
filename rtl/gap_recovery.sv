// Gap recovery block

module gap_recovery #(
  parameter HEAP_FLOP_LEVELS = 5
) (
  input          clk,
  input          rst_n,

  input  [127:0] feed_tdata,
  input  [15:0]  feed_tkeep,
  input          feed_tlast,
  input          feed_tvalid,
  output         feed_tready,

  input  [127:0] fill_tdata,
  input  [15:0]  fill_tkeep,
  input          fill_tlast,
  input          fill_tvalid,
  output         fill_tready,

  output [127:0] out_tdata,
  output [15:0]  out_tkeep,
  output         out_tlast,
  output         out_tvalid,
  input          out_tready,

  output [63:0]  rewind_data,
  output         rewind_valid,
  input          rewind_ready,

  output [31:0]  snap_data,
  output         snap_valid,
  input          snap_ready,

  input          ring_clk,
  input          ring_rst_n,
  input  [31:0]  ring_in_data,
  input          ring_in_valid,
  output [31:0]  ring_out_data,
  output         ring_out_valid,

  input          scan_en,
  input          scan_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  [7:0]   scan_in,
  input          scan_ring_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output [7:0]   scan_out,
  output         scan_ring_out
);

  // Resets
  logic core_rst_n;
  logic ring_sync_rst_n;

  reset_sync u_core_reset (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (core_rst_n)
  );

  reset_sync u_ring_reset (
    .clk        (ring_clk),
    .rst_n      (ring_rst_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (ring_sync_rst_n)
  );

  // Scan chains are stitched after synthesis
  assign scan_out = 8'd0;
  assign scan_ring_out = 1'b0;

  // Initialisation
  logic update_ready;
  logic heap_ready;
  logic core_ready;
  assign core_ready = update_ready && heap_ready;

  // Settings
  logic        requests_enabled;
  logic [17:0] timeout_ticks;
  logic [15:0] prescaler;
  logic [2:0]  retry_limit;
  logic [15:0] token_interval;
  logic [7:0]  token_depth;
  logic [7:0]  coalesce_gap;

  // Feed ingress
  logic         feed_header_valid;
  logic [7:0]   feed_header_channel;
  logic [31:0]  feed_header_sequence;
  logic [7:0]   feed_header_length;
  logic         feed_header_ready;
  logic         feed_result_valid;
  logic         feed_result_direct;
  logic         feed_result_hold;
  logic [127:0] feed_beat_data;
  logic [3:0]   feed_beat_bytes;
  logic         feed_beat_last;
  logic         feed_merge_valid;
  logic         feed_direct_waiting;
  logic         feed_merge_ready;
  logic         feed_write_valid;
  logic         feed_write_ready;
  logic         count_feed_packet;
  logic         count_feed_reset;
  logic         count_feed_malformed;

  feed_ingress u_feed (
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .scan_en              (scan_en),
    .core_ready           (core_ready),
    .feed_tdata           (feed_tdata),
    .feed_tkeep           (feed_tkeep),
    .feed_tlast           (feed_tlast),
    .feed_tvalid          (feed_tvalid),
    .feed_tready          (feed_tready),
    .header_valid         (feed_header_valid),
    .header_channel       (feed_header_channel),
    .header_sequence      (feed_header_sequence),
    .header_length        (feed_header_length),
    .header_ready         (feed_header_ready),
    .result_valid         (feed_result_valid),
    .result_direct        (feed_result_direct),
    .result_hold          (feed_result_hold),
    .beat_data            (feed_beat_data),
    .beat_bytes           (feed_beat_bytes),
    .beat_last            (feed_beat_last),
    .merge_valid          (feed_merge_valid),
    .merge_ready          (feed_merge_ready),
    .direct_waiting       (feed_direct_waiting),
    .write_valid          (feed_write_valid),
    .write_ready          (feed_write_ready),
    .count_packet         (count_feed_packet),
    .count_reset_beat     (count_feed_reset),
    .count_malformed_beat (count_feed_malformed)
  );

  // Fill ingress
  logic         fill_header_valid;
  logic [7:0]   fill_header_channel;
  logic [31:0]  fill_header_sequence;
  logic [7:0]   fill_header_length;
  logic         fill_header_ready;
  logic         fill_result_valid;
  logic         fill_result_direct;
  logic         fill_result_hold;
  logic         fill_result_wait;
  logic [127:0] fill_beat_data;
  logic [3:0]   fill_beat_bytes;
  logic         fill_beat_last;
  logic         fill_merge_valid;
  logic         fill_merge_ready;
  logic         fill_write_valid;
  logic         fill_write_ready;
  logic         count_fill_packet;
  logic         count_fill_reset;
  logic         count_fill_malformed;

  fill_ingress u_fill (
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .scan_en              (scan_en),
    .core_ready           (core_ready),
    .fill_tdata           (fill_tdata),
    .fill_tkeep           (fill_tkeep),
    .fill_tlast           (fill_tlast),
    .fill_tvalid          (fill_tvalid),
    .fill_tready          (fill_tready),
    .header_valid         (fill_header_valid),
    .header_channel       (fill_header_channel),
    .header_sequence      (fill_header_sequence),
    .header_length        (fill_header_length),
    .header_ready         (fill_header_ready),
    .result_valid         (fill_result_valid),
    .result_direct        (fill_result_direct),
    .result_hold          (fill_result_hold),
    .result_wait          (fill_result_wait),
    .beat_data            (fill_beat_data),
    .beat_bytes           (fill_beat_bytes),
    .beat_last            (fill_beat_last),
    .merge_valid          (fill_merge_valid),
    .merge_ready          (fill_merge_ready),
    .write_valid          (fill_write_valid),
    .write_ready          (fill_write_ready),
    .count_packet         (count_fill_packet),
    .count_reset_beat     (count_fill_reset),
    .count_malformed_beat (count_fill_malformed)
  );

  // Update pipeline
  logic         request_valid;
  logic [7:0]   request_channel;
  logic         request_retry;
  logic         request_ready;
  logic         request_result_valid;
  logic         request_result_send;
  logic [63:0]  request_result_word;
  logic         request_result_start_timer;
  logic [7:0]   request_result_channel;
  logic         gap_valid;
  logic [7:0]   gap_channel;
  logic         escalate_valid;
  logic [31:0]  escalate_message;
  logic [7:0]   escalate_tail;
  logic         command_valid;
  logic         command_rearm;
  logic [7:0]   command_channel;
  logic [31:0]  command_edge;
  logic         command_ready;
  logic         command_result_valid;
  logic         command_result_wait;
  logic [63:0]  command_result_state;
  logic         drain_op_valid;
  logic [1:0]   drain_op_kind;
  logic [7:0]   drain_op_channel;
  logic [7:0]   drain_op_pointer;
  logic         drain_op_written;
  logic [15:0]  drain_op_sequence;
  logic         drain_op_ready;
  logic         drain_result_valid;
  logic [1:0]   drain_result_kind;
  logic         drain_result_held;
  logic         drain_result_escalated;
  logic [7:0]   drain_result_head;
  logic [7:0]   drain_result_tail;
  logic [15:0]  drain_result_stop;
  logic         drain_due_valid;
  logic [7:0]   drain_due_channel;
  logic [8:0]   cells_available;
  logic [2:0]   spare_count;
  logic [7:0]   spare_cell_0;
  logic [7:0]   spare_cell_1;
  logic [1:0]   alloc_take;
  logic [5:0]   alloc_cells;
  logic         packet_valid;
  logic         packet_fill;
  logic [7:0]   packet_channel;
  logic [7:0]   packet_first_cell;
  logic [7:0]   packet_end_cell;
  logic [15:0]  packet_sequence;
  logic [4:0]   packet_reserve;
  logic         count_duplicate;
  logic         count_range_drop;
  logic         count_escalation;
  logic         count_escalated_drop;

  channel_update u_update (
    .clk                        (clk),
    .rst_n                      (core_rst_n),
    .scan_en                    (scan_en),
    .init_done                  (update_ready),
    .retry_limit                (retry_limit),
    .coalesce_gap               (coalesce_gap),
    .feed_valid                 (feed_header_valid),
    .feed_channel               (feed_header_channel),
    .feed_sequence              (feed_header_sequence),
    .feed_length                (feed_header_length),
    .feed_ready                 (feed_header_ready),
    .feed_result_valid          (feed_result_valid),
    .feed_result_direct         (feed_result_direct),
    .feed_result_hold           (feed_result_hold),
    .fill_valid                 (fill_header_valid),
    .fill_channel               (fill_header_channel),
    .fill_sequence              (fill_header_sequence),
    .fill_length                (fill_header_length),
    .fill_ready                 (fill_header_ready),
    .fill_result_valid          (fill_result_valid),
    .fill_result_direct         (fill_result_direct),
    .fill_result_hold           (fill_result_hold),
    .fill_result_wait           (fill_result_wait),
    .request_valid              (request_valid),
    .request_channel            (request_channel),
    .request_retry              (request_retry),
    .request_ready              (request_ready),
    .request_result_valid       (request_result_valid),
    .request_result_send        (request_result_send),
    .request_result_word        (request_result_word),
    .request_result_start_timer (request_result_start_timer),
    .request_result_channel     (request_result_channel),
    .gap_valid                  (gap_valid),
    .gap_channel                (gap_channel),
    .escalate_valid             (escalate_valid),
    .escalate_message           (escalate_message),
    .escalate_tail              (escalate_tail),
    .command_valid              (command_valid),
    .command_rearm              (command_rearm),
    .command_channel            (command_channel),
    .command_edge               (command_edge),
    .command_ready              (command_ready),
    .command_result_valid       (command_result_valid),
    .command_result_wait        (command_result_wait),
    .command_result_state       (command_result_state),
    .drain_valid                (drain_op_valid),
    .drain_kind                 (drain_op_kind),
    .drain_channel              (drain_op_channel),
    .drain_pointer              (drain_op_pointer),
    .drain_written              (drain_op_written),
    .drain_sequence             (drain_op_sequence),
    .drain_ready                (drain_op_ready),
    .drain_result_valid         (drain_result_valid),
    .drain_result_kind          (drain_result_kind),
    .drain_result_held          (drain_result_held),
    .drain_result_escalated     (drain_result_escalated),
    .drain_result_head          (drain_result_head),
    .drain_result_tail          (drain_result_tail),
    .drain_result_stop          (drain_result_stop),
    .drain_due_valid            (drain_due_valid),
    .drain_due_channel          (drain_due_channel),
    .cells_available            (cells_available),
    .spare_count                (spare_count),
    .spare_cell_0               (spare_cell_0),
    .spare_cell_1               (spare_cell_1),
    .alloc_take                 (alloc_take),
    .alloc_cells                (alloc_cells),
    .packet_valid               (packet_valid),
    .packet_fill                (packet_fill),
    .packet_channel             (packet_channel),
    .packet_first_cell          (packet_first_cell),
    .packet_end_cell            (packet_end_cell),
    .packet_sequence            (packet_sequence),
    .packet_reserve             (packet_reserve),
    .count_duplicate            (count_duplicate),
    .count_range_drop           (count_range_drop),
    .count_escalation           (count_escalation),
    .count_escalated_drop       (count_escalated_drop)
  );

  // Request timers
  logic [19:0] now;
  logic        insert_valid;
  logic [19:0] insert_deadline;
  logic [7:0]  insert_channel;
  logic        insert_ready;
  logic        pop_valid;
  logic [7:0]  pop_channel;
  logic [8:0]  heap_count;

  deadline_heap #(
    .HEAP_FLOP_LEVELS (HEAP_FLOP_LEVELS)
  ) u_heap (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .now             (now),
    .insert_valid    (insert_valid),
    .insert_deadline (insert_deadline),
    .insert_channel  (insert_channel),
    .insert_ready    (insert_ready),
    .pop_valid       (pop_valid),
    .pop_channel     (pop_channel),
    .count           (heap_count),
    .init_done       (heap_ready)
  );

  // Request issuer
  logic count_request;
  logic count_retry;
  logic count_snap_lost;

  request_issuer #(
    .HEAP_FLOP_LEVELS (HEAP_FLOP_LEVELS)
  ) u_issuer (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .init_done          (core_ready),
    .scan_en            (scan_en),
    .requests_enabled   (requests_enabled),
    .timeout_ticks      (timeout_ticks),
    .prescaler          (prescaler),
    .token_interval     (token_interval),
    .token_depth        (token_depth),
    .gap_valid          (gap_valid),
    .gap_channel        (gap_channel),
    .op_valid           (request_valid),
    .op_channel         (request_channel),
    .op_retry           (request_retry),
    .op_ready           (request_ready),
    .result_valid       (request_result_valid),
    .result_send        (request_result_send),
    .result_request     (request_result_word),
    .result_start_timer (request_result_start_timer),
    .result_channel     (request_result_channel),
    .escalate_valid     (escalate_valid),
    .escalate_message   (escalate_message),
    .now                (now),
    .insert_valid       (insert_valid),
    .insert_deadline    (insert_deadline),
    .insert_channel     (insert_channel),
    .insert_ready       (insert_ready),
    .heap_count         (heap_count),
    .pop_valid          (pop_valid),
    .pop_channel        (pop_channel),
    .rewind_data        (rewind_data),
    .rewind_valid       (rewind_valid),
    .rewind_ready       (rewind_ready),
    .snap_data          (snap_data),
    .snap_valid         (snap_valid),
    .snap_ready         (snap_ready),
    .count_request      (count_request),
    .count_retry        (count_retry),
    .count_snap_lost    (count_snap_lost)
  );

  // Hold buffer
  logic [3:0]   recovery_count;
  logic         recovery_grant;
  logic         drain_queue;
  logic         drain_valid;
  logic [127:0] drain_data;
  logic [3:0]   drain_bytes;
  logic         drain_last;
  logic         drain_ready;

  hold_buffer u_hold (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .cells_available    (cells_available),
    .spare_count        (spare_count),
    .spare_cell_0       (spare_cell_0),
    .spare_cell_1       (spare_cell_1),
    .alloc_take         (alloc_take),
    .alloc_cells        (alloc_cells),
    .packet_valid       (packet_valid),
    .packet_fill        (packet_fill),
    .packet_channel     (packet_channel),
    .packet_first_cell  (packet_first_cell),
    .packet_end_cell    (packet_end_cell),
    .packet_sequence    (packet_sequence),
    .packet_reserve     (packet_reserve),
    .escalate_valid     (escalate_valid),
    .escalate_channel   (escalate_message[7:0]),
    .escalate_tail      (escalate_tail),
    .drain_due_valid    (drain_due_valid),
    .drain_due_channel  (drain_due_channel),
    .feed_valid         (feed_write_valid),
    .feed_data          (feed_beat_data),
    .feed_bytes         (feed_beat_bytes),
    .feed_last          (feed_beat_last),
    .feed_ready         (feed_write_ready),
    .fill_valid         (fill_write_valid),
    .fill_data          (fill_beat_data),
    .fill_bytes         (fill_beat_bytes),
    .fill_last          (fill_beat_last),
    .fill_ready         (fill_write_ready),
    .operation_valid    (drain_op_valid),
    .operation_kind     (drain_op_kind),
    .operation_channel  (drain_op_channel),
    .operation_pointer  (drain_op_pointer),
    .operation_written  (drain_op_written),
    .operation_sequence (drain_op_sequence),
    .operation_ready    (drain_op_ready),
    .result_valid       (drain_result_valid),
    .result_kind        (drain_result_kind),
    .result_held        (drain_result_held),
    .result_escalated   (drain_result_escalated),
    .result_head        (drain_result_head),
    .result_tail        (drain_result_tail),
    .result_stop        (drain_result_stop),
    .recovery_count     (recovery_count),
    .recovery_grant     (recovery_grant),
    .recovery_fill      (fill_result_direct),
    .drain_queue        (drain_queue),
    .drain_valid        (drain_valid),
    .drain_data         (drain_data),
    .drain_bytes        (drain_bytes),
    .drain_last         (drain_last),
    .drain_ready        (drain_ready)
  );

  // Output merge
  logic count_out_packet;

  output_merge u_merge (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .feed_valid     (feed_merge_valid),
    .feed_waiting   (feed_direct_waiting),
    .feed_data      (feed_beat_data),
    .feed_bytes     (feed_beat_bytes),
    .feed_last      (feed_beat_last),
    .feed_ready     (feed_merge_ready),
    .fill_queue     (fill_result_direct),
    .fill_valid     (fill_merge_valid),
    .fill_data      (fill_beat_data),
    .fill_bytes     (fill_beat_bytes),
    .fill_last      (fill_beat_last),
    .fill_ready     (fill_merge_ready),
    .drain_queue    (drain_queue),
    .drain_valid    (drain_valid),
    .drain_data     (drain_data),
    .drain_bytes    (drain_bytes),
    .drain_last     (drain_last),
    .drain_ready    (drain_ready),
    .recovery_count (recovery_count),
    .recovery_grant (recovery_grant),
    .out_tdata      (out_tdata),
    .out_tkeep      (out_tkeep),
    .out_tlast      (out_tlast),
    .out_tvalid     (out_tvalid),
    .out_tready     (out_tready),
    .count_packet   (count_out_packet)
  );

  // Register ring
  logic        ring_req;
  logic [1:0]  ring_op;
  logic [15:0] ring_address;
  logic [31:0] ring_wdata;
  logic        ring_ack;
  logic [31:0] ring_rdata;
  logic        ring_error;
  logic        ring_core_ready;

  ring_node u_ring (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_sync_rst_n),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .req            (ring_req),
    .req_op         (ring_op),
    .req_address    (ring_address),
    .req_wdata      (ring_wdata),
    .ack            (ring_ack),
    .ack_rdata      (ring_rdata),
    .ack_error      (ring_error),
    .core_ready     (ring_core_ready)
  );

  logic        cmd_valid;
  logic [1:0]  cmd_op;
  logic [15:0] cmd_address;
  logic [31:0] cmd_wdata;
  logic        cmd_done;
  logic [31:0] cmd_rdata;
  logic        cmd_error;

  ring_bridge u_bridge (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_sync_rst_n),
    .ring_req        (ring_req),
    .ring_op         (ring_op),
    .ring_address    (ring_address),
    .ring_wdata      (ring_wdata),
    .ring_ack        (ring_ack),
    .ring_rdata      (ring_rdata),
    .ring_error      (ring_error),
    .ring_core_ready (ring_core_ready),
    .cmd_valid       (cmd_valid),
    .cmd_op          (cmd_op),
    .cmd_address     (cmd_address),
    .cmd_wdata       (cmd_wdata),
    .cmd_done        (cmd_done),
    .cmd_rdata       (cmd_rdata),
    .cmd_error       (cmd_error),
    .core_ready      (core_ready)
  );

  // Configuration and counters
  logic [13:0] count_events;
  assign count_events = {count_snap_lost, count_fill_malformed, count_feed_malformed,
                         count_fill_reset, count_feed_reset, count_retry, count_request,
                         count_escalated_drop, count_escalation, count_range_drop,
                         count_duplicate, count_out_packet, count_fill_packet, count_feed_packet};

  control_registers u_control (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .init_done        (core_ready),
    .scan_en          (scan_en),
    .cmd_valid        (cmd_valid),
    .cmd_op           (cmd_op),
    .cmd_address      (cmd_address),
    .cmd_wdata        (cmd_wdata),
    .cmd_done         (cmd_done),
    .cmd_rdata        (cmd_rdata),
    .cmd_error        (cmd_error),
    .requests_enabled (requests_enabled),
    .timeout_ticks    (timeout_ticks),
    .prescaler        (prescaler),
    .retry_limit      (retry_limit),
    .token_interval   (token_interval),
    .token_depth      (token_depth),
    .coalesce_gap     (coalesce_gap),
    .op_valid         (command_valid),
    .op_rearm         (command_rearm),
    .op_channel       (command_channel),
    .op_edge          (command_edge),
    .op_ready         (command_ready),
    .result_valid     (command_result_valid),
    .result_wait      (command_result_wait),
    .result_state     (command_result_state),
    .count_events     (count_events),
    .hold_free        (cells_available),
    .heap_count       (heap_count)
  );

endmodule
