// ============================================================================
// rs_status.sv    Status stream merge and dropped completion count
// ============================================================================

module rs_status
  import rs_pkg::*;
(
  input  logic             clk,
  input  logic             rst,

  // Done records from the release
  input  logic             done_valid,
  output logic             done_ready,
  input  logic [15:0]      done_id,
  input  logic [3:0]       done_cause,
  output logic             done_accept,

  // Replies from the intake
  input  logic             reply_valid,
  output logic             reply_ready,
  input  logic [63:0]      reply_data,

  // Dropped completions
  input  logic [PORTS-1:0] drop_pulse,
  output logic [15:0]      drop_count,

  // Status stream
  output logic             status_valid,
  input  logic             status_ready,
  output logic [63:0]      status_data
);

  logic        skid_ready;
  logic        prefer_reply;
  logic        take_reply;
  logic        take_done;
  logic [63:0] done_record;

  // Merge, alternating while both wait
  assign take_reply  = reply_valid && (prefer_reply || !done_valid);
  assign take_done   = done_valid && !(reply_valid && prefer_reply);
  assign done_ready  = skid_ready && !(reply_valid && prefer_reply);
  assign reply_ready = skid_ready && (prefer_reply || !done_valid);
  assign done_accept = done_valid && done_ready;
  assign done_record = {4'b0001, done_cause, 40'd0, done_id};

  always_ff @(posedge clk) begin
    if (rst) begin
      prefer_reply <= 1'b0;
    end else if (skid_ready) begin
      if (take_done && reply_valid) begin
        prefer_reply <= 1'b1;
      end else if (take_reply) begin
        prefer_reply <= 1'b0;
      end
    end
  end

  rs_skid #(
    .WIDTH (64)
  ) u_skid (
    .clk       (clk),
    .rst       (rst),
    .in_valid  (take_reply || take_done),
    .in_ready  (skid_ready),
    .in_data   (take_reply ? reply_data : done_record),
    .out_valid (status_valid),
    .out_ready (status_ready),
    .out_data  (status_data)
  );

  // Drop count, up to one pulse a port a cycle
  logic [PORTS-1:0] drop_seen;
  logic [2:0]       drop_sum;

  always_comb begin
    drop_sum = '0;
    for (int p = 0; p < PORTS; p++) begin
      drop_sum = drop_sum + 3'(drop_seen[p]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      drop_seen  <= '0;
      drop_count <= '0;
    end else begin
      drop_seen  <= drop_pulse;
      drop_count <= drop_count + 16'(drop_sum);
    end
  end

endmodule
