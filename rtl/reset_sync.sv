// Reset synchronizer

module reset_sync (
  input  clk,
  input  rst_n,
  input  scan_mode,
  output rst_sync_n
);

  logic meta;
  logic stable;

  // Assert asynchronously, release on the second edge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      meta <= 1'b0;
      stable <= 1'b0;
    end else begin
      meta <= 1'b1;
      stable <= meta;
    end
  end

  // Pass the pin through in scan mode so the tester controls the reset
  assign rst_sync_n = scan_mode ? rst_n : stable;

endmodule
