// Four-state reset testbench

`timescale 1ns/1ps

module four_state_tb;

  parameter int CORE_PERIOD_PS = 1111;
  parameter int RING_PERIOD_PS = 10000;
  parameter int RESET_CYCLES = 16;
  parameter int RUN_CYCLES = 400;

  logic          clk = 1'b0;
  logic          ring_clk = 1'b0;
  logic          rst_n = 1'b0;
  logic          ring_rst_n = 1'b0;
  logic [127:0]  feed_tdata = '0;
  logic [15:0]   feed_tkeep = '0;
  logic          feed_tlast = 1'b0;
  logic          feed_tvalid = 1'b0;
  wire           feed_tready;
  logic [127:0]  fill_tdata = '0;
  logic [15:0]   fill_tkeep = '0;
  logic          fill_tlast = 1'b0;
  logic          fill_tvalid = 1'b0;
  wire           fill_tready;
  wire  [127:0]  out_tdata;
  wire  [15:0]   out_tkeep;
  wire           out_tlast;
  wire           out_tvalid;
  logic          out_tready = 1'b0;
  wire  [63:0]   rewind_data;
  wire           rewind_valid;
  logic          rewind_ready = 1'b0;
  wire  [31:0]   snap_data;
  wire           snap_valid;
  logic          snap_ready = 1'b0;
  logic [31:0]   ring_in_data = '0;
  logic          ring_in_valid = 1'b0;
  wire  [31:0]   ring_out_data;
  wire           ring_out_valid;
  logic          scan_en = 1'b0;
  logic          scan_mode = 1'b0;
  logic [7:0]    scan_in = '0;
  logic          scan_ring_in = 1'b0;
  wire  [7:0]    scan_out;
  wire           scan_ring_out;

  gap_recovery dut (.*);

  always #(CORE_PERIOD_PS / 2000.0) clk = !clk;
  always #(RING_PERIOD_PS / 2000.0) ring_clk = !ring_clk;

  // check the control outputs
  int core_edges = 0;
  int ring_edges = 0;
  int checked = 0;
  int errors = 0;
  string names [7] = '{"feed_tready", "fill_tready", "out_tvalid", "out_tlast", "rewind_valid", "snap_valid",
                       "ring_out_valid"};
  int unknown [7] = '{0, 0, 0, 0, 0, 0, 0};

  task automatic check_outputs(input string edge_name);
    logic [6:0] controls;
    controls = {feed_tready, fill_tready, out_tvalid, out_tlast, rewind_valid, snap_valid, ring_out_valid};
    checked++;
    for (int index = 0; index < 7; index++) begin
      if (controls[6 - index] !== 1'b0 && controls[6 - index] !== 1'b1) unknown[index]++;
    end
    if ($isunknown(controls)) begin
      errors++;
      if (errors <= 10) begin
        $display("%t %s edge: feed_tready=%b fill_tready=%b out_tvalid=%b out_tlast=%b rewind_valid=%b snap_valid=%b ring_out_valid=%b",
                 $realtime, edge_name, feed_tready, fill_tready, out_tvalid, out_tlast, rewind_valid, snap_valid,
                 ring_out_valid);
      end
    end
  endtask

  // Judge an edge only once each clock has had two edges in reset, because the
  // synchronous resets behind the synchronizers act on the first.
  always @(posedge clk) begin
    core_edges++;
    if (core_edges > 2 && ring_edges >= 2) check_outputs("clk");
  end

  always @(posedge ring_clk) begin
    ring_edges++;
    if (core_edges > 2 && ring_edges > 2) check_outputs("ring_clk");
  end

  initial begin
    $timeformat(-9, 3, " ns", 12);

    // hold both resets
    repeat (RESET_CYCLES) @(negedge clk);
    while (ring_edges < 3) @(negedge clk);
    $display("%t releasing rst_n and ring_rst_n after %0d core and %0d ring edges", $realtime, core_edges,
             ring_edges);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;

    // run past initialisation
    for (int cycle = 1; cycle <= RUN_CYCLES; cycle++) begin
      @(negedge clk);
      if (cycle % 100 == 0) begin
        $display("%t %0d core cycles after release, %0d edges checked, %0d unknown", $realtime, cycle, checked,
                 errors);
      end
    end

    for (int index = 0; index < 7; index++) begin
      if (unknown[index] > 0) $display("%s unknown at %0d of %0d edges", names[index], unknown[index], checked);
    end
    if (errors > 0 || checked == 0) begin
      $display("four-state: FAIL, control outputs unknown at %0d of %0d clock edges", errors, checked);
      $fatal(1);
    end
    $display("four-state: control outputs known at all %0d clock edges after reset", checked);
    $finish;
  end

endmodule
