// ============================================================================
// rs_ref_prescaler.sv    Reference clock prescaler toggling every microsecond
// ============================================================================

module rs_ref_prescaler (
  input  logic ref_clk,
  input  logic ref_rst,
  output logic toggle
);

  logic [6:0] count;

  // Divide by 100
  always_ff @(posedge ref_clk) begin
    if (ref_rst) begin
      count  <= '0;
      toggle <= 1'b0;
    end else if (count == 7'd99) begin
      count  <= '0;
      toggle <= !toggle;
    end else begin
      count <= count + 1'b1;
    end
  end

endmodule
