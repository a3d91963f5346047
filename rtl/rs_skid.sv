// ============================================================================
// rs_skid.sv    Registered valid/ready stage with a skid register
// ============================================================================

module rs_skid #(
  parameter int WIDTH       = 8,
  parameter int RESET_WIDTH = 0
)(
  input  logic             clk,
  input  logic             rst,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  localparam logic [WIDTH-1:0] RESET_MASK = (WIDTH'(1) << RESET_WIDTH) - WIDTH'(1);

  logic             skid_valid;
  logic [WIDTH-1:0] skid_data;

  // Both handshake sides are registered
  assign in_ready = !skid_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid  <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (out_ready || !out_valid) begin
        out_valid  <= skid_valid || in_valid;
        skid_valid <= 1'b0;
      end else if (in_valid && in_ready) begin
        skid_valid <= 1'b1;
      end
    end
  end

  // Reset clears the low RESET_WIDTH bits of the output, which carry flags
  always_ff @(posedge clk) begin
    if (rst && RESET_WIDTH > 0) begin
      out_data <= out_data & ~RESET_MASK;
    end else if (out_ready || !out_valid) begin
      if (skid_valid) begin
        out_data <= skid_data;
      end else if (in_valid) begin
        out_data <= in_data;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid && in_ready && out_valid && !out_ready) begin
      skid_data <= in_data;
    end
  end

endmodule
