// ============================================================================
// rs_reset_sync.sv    Reset synchronizer and distribution register
// ============================================================================

module rs_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic rst
);

  logic stage1;
  logic stage2;

  // Synchronizer
  // The kit has no scan flop with an asynchronous reset, so the pin is
  // sampled like any other asynchronous input and the reset is synchronous
  // from here on.
  always_ff @(posedge clk) begin
    stage1 <= rst_n;
    stage2 <= stage1;
  end

  // Distribution
  always_ff @(posedge clk) begin
    rst <= !stage2;
  end

endmodule
