// ============================================================================
// rs_rr_pick.sv    Round-robin pick of one request
// ============================================================================

module rs_rr_pick #(
  parameter int N = 4,
  parameter int W = $clog2(N)
)(
  input  logic [N-1:0] request,
  input  logic [W-1:0] pointer,
  output logic         found,
  output logic [N-1:0] pick,
  output logic [W-1:0] index
);

  // The first request at or after the pointer wins
  always_comb begin
    found = |request;
    index = pointer;
    for (int step = N - 1; step >= 0; step--) begin
      if (request[W'(pointer + W'(step))]) begin
        index = W'(pointer + W'(step));
      end
    end
    pick = '0;
    pick[index] = found;
  end

endmodule
