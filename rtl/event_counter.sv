// Event counter, 32 bits

module event_counter (
  input               clk,
  input               rst_n,
  input               scan_en,
  input        [1:0]  step,
  output logic [31:0] count
);

  logic gated_clk;

  // Clock the counter only on an event
  clock_gate u_clock_gate (
    .clk       (clk),
    .enable    ((|step) | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      count <= '0;
    end else begin
      count <= count + {30'd0, step};
    end
  end

endmodule
