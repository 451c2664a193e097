// Snapshot link sink

`timescale 1ns / 1ps

module snapshot_sink (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [31:0] snap_data,
  input  logic        snap_valid,
  output logic        snap_ready
);

  import gap_recovery_tb_pkg::*;

  int        ready_percent = 100;
  bit        hold_low = 0;

  bit        stalled = 0;
  bit [31:0] stalled_data;
  int        reset_cycles = 0;

  initial snap_ready = 1;

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_cycles++;
      if (reset_cycles > 3 && snap_valid)
        fail("snap_valid high during core reset");
      stalled = 0;
    end else begin
      reset_cycles = 0;
      if (stalled) begin
        if (!snap_valid)
          fail("snap_valid fell before the transfer");
        else if (snap_data != stalled_data)
          fail("snap_data changed while snap_ready was low");
      end
      if (snap_valid && snap_ready)
        record_snapshot(snap_data);
      stalled = snap_valid && !snap_ready;
      stalled_data = snap_data;
    end

    if (hold_low)
      snap_ready <= 0;
    else if (ready_percent >= 100)
      snap_ready <= 1;
    else
      snap_ready <= random_range(0, 99) < ready_percent;
  end

endmodule
