// Two-entry output buffer

module issuer_buffer #(
  parameter WIDTH = 64,
  parameter PORT = 1
) (
  input                    clk,
  input                    rst_n,
  input                    in_valid,
  input        [WIDTH-1:0] in_data,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  input                    out_ready,
  output       [1:0]       used
);

  logic             spare_valid;
  logic [WIDTH-1:0] spare_data;
  logic             take;
  logic             leave;

  // Keep the ready input off every path but these two enables
  assign take = in_valid & ~spare_valid;
  assign leave = out_valid & out_ready;
  assign used = {1'b0, out_valid} + {1'b0, spare_valid};

  // Clear a port's valid as soon as the reset is asserted, so that nothing leaves at the next edge
  if (PORT) begin : g_port_valid
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        out_valid <= 1'b0;
      end else if (!out_valid || leave) begin
        out_valid <= spare_valid | take;
      end
    end
  end else begin : g_valid
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        out_valid <= 1'b0;
      end else if (!out_valid || leave) begin
        out_valid <= spare_valid | take;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spare_valid <= 1'b0;
    end else if (!out_valid || leave) begin
      spare_valid <= 1'b0;
    end else begin
      spare_valid <= spare_valid | take;
    end
  end

  always_ff @(posedge clk) begin
    if (!out_valid || leave) begin
      out_data <= spare_valid ? spare_data : in_data;
    end
    if (!spare_valid && out_valid && !leave) begin
      spare_data <= in_data;
    end
  end

endmodule
