// ============================================================================
// rs_receive.sv    Four completion receivers and the slot state
// ============================================================================

module rs_receive
  import rs_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     test_en,

  // Completion ports
  input  logic [PORTS-1:0]         cpl_valid,
  input  logic [PORTS-1:0]         cpl_sop,
  input  logic [PORTS-1:0]         cpl_eop,
  input  logic [PORTS-1:0][127:0]  cpl_data,
  output logic [PORTS-1:0]         cpl_credit,
  output logic [PORTS-1:0]         cpl_active,

  // Issue, timeout and hold-off
  input  logic [PORTS-1:0]         iss_valid,
  input  logic [PORTS-1:0][6:0]    iss_tag,
  input  logic [PORTS-1:0][9:0]    iss_wire_tag,
  input  logic [PORTS-1:0][8:0]    iss_offset,
  input  logic [PORTS-1:0][9:0]    iss_length,
  input  logic                     to_valid,
  input  logic [6:0]               to_tag,
  input  logic                     holdoff,
  output logic [PORTS-1:0]         drop_pulse,

  // Word writes
  output logic [PORTS-1:0]         wr_valid,
  output logic [PORTS-1:0][6:0]    wr_tag,
  output logic [PORTS-1:0][2:0]    wr_chunk,
  output logic [PORTS-1:0][1:0]    wr_word,
  output logic [PORTS-1:0][127:0]  wr_data,

  // Slot end and return
  output logic [TAGS-1:0]          tag_ended,
  output logic [TAGS-1:0][3:0]     tag_cause,
  output logic [TAGS-1:0]          tag_quarantine,
  input  logic                     free_valid,
  input  logic [6:0]               free_tag
);

  // Slot state lookups and updates
  logic [PORTS-1:0][6:0] lookup_tag;
  logic [PORTS-1:0]      lookup_open;
  logic [PORTS-1:0]      lookup_started;
  logic [PORTS-1:0][2:0] lookup_chunk;
  logic [PORTS-1:0]      update_valid;
  logic [PORTS-1:0][6:0] update_tag;
  logic [PORTS-1:0][2:0] update_chunk;
  logic [PORTS-1:0]      update_end;
  logic [PORTS-1:0][3:0] update_cause;
  logic [PORTS-1:0]      update_poisoned;
  logic [PORTS-1:0][9:0] update_take;

  // Receivers
  for (genvar p = 0; p < PORTS; p++) begin : g_port
    rs_receiver u_receiver (
      .clk             (clk),
      .rst             (rst),
      .cpl_valid       (cpl_valid[p]),
      .cpl_sop         (cpl_sop[p]),
      .cpl_eop         (cpl_eop[p]),
      .cpl_data        (cpl_data[p]),
      .cpl_credit      (cpl_credit[p]),
      .cpl_active      (cpl_active[p]),
      .iss_valid       (iss_valid[p]),
      .iss_tag         (iss_tag[p]),
      .iss_wire_tag    (iss_wire_tag[p]),
      .iss_offset      (iss_offset[p]),
      .iss_length      (iss_length[p]),
      .to_valid        (to_valid),
      .to_tag          (to_tag),
      .holdoff         (holdoff),
      .drop_pulse      (drop_pulse[p]),
      .lookup_tag      (lookup_tag[p]),
      .lookup_open     (lookup_open[p]),
      .lookup_started  (lookup_started[p]),
      .lookup_chunk    (lookup_chunk[p]),
      .update_valid    (update_valid[p]),
      .update_tag      (update_tag[p]),
      .update_chunk    (update_chunk[p]),
      .update_end      (update_end[p]),
      .update_cause    (update_cause[p]),
      .update_poisoned (update_poisoned[p]),
      .update_take     (update_take[p]),
      .wr_valid        (wr_valid[p]),
      .wr_tag          (wr_tag[p]),
      .wr_chunk        (wr_chunk[p]),
      .wr_word         (wr_word[p]),
      .wr_data         (wr_data[p])
    );
  end

  // Slot state
  rs_tag_state u_tag_state (
    .clk             (clk),
    .rst             (rst),
    .test_en         (test_en),
    .iss_valid       (iss_valid),
    .iss_tag         (iss_tag),
    .lookup_tag      (lookup_tag),
    .lookup_open     (lookup_open),
    .lookup_started  (lookup_started),
    .lookup_chunk    (lookup_chunk),
    .update_valid    (update_valid),
    .update_tag      (update_tag),
    .update_chunk    (update_chunk),
    .update_end      (update_end),
    .update_cause    (update_cause),
    .update_poisoned (update_poisoned),
    .update_tail     (wr_valid),
    .to_valid        (to_valid),
    .to_tag          (to_tag),
    .free_valid      (free_valid),
    .free_tag        (free_tag),
    .tag_ended       (tag_ended),
    .tag_cause       (tag_cause),
    .tag_quarantine  (tag_quarantine)
  );

  // ==========================================================================
  // Assertions
  // ==========================================================================

  // Bytes still owed per tag, kept for the checks alone. Only completions
  // that pass checks 1 to 3 take bytes.
  logic [TAGS-1:0][9:0] owed;

  always_ff @(posedge clk) begin
    for (int p = 0; p < PORTS; p++) begin
      if (update_valid[p] && (update_cause[p] == CAUSE_OK)) begin
        owed[update_tag[p]] <= owed[update_tag[p]] - update_take[p];
      end
    end
    for (int p = 0; p < PORTS; p++) begin
      if (iss_valid[p]) begin
        owed[iss_tag[p]] <= iss_length[p];
      end
    end
  end

  for (genvar t = 0; t < TAGS; t++) begin : g_owed
    a_quarantine_owed : assert property (@(posedge clk) disable iff (rst)
      tag_ended[t] |-> (tag_quarantine[t] == (owed[t] != 10'd0)));
  end

  // No word of a slot is still on its way to the banks once it has ended.
  // A word on wr_* in cycle c is written at the edge that ends cycle
  // c + XBAR_LATENCY - 1.
  for (genvar p = 0; p < PORTS; p++) begin : g_landing
    logic [XBAR_LATENCY-1:0]      landing_valid;
    logic [XBAR_LATENCY-1:0][6:0] landing_tag;

    assign landing_valid[0] = wr_valid[p];
    assign landing_tag[0]   = wr_tag[p];

    always_ff @(posedge clk) begin
      if (rst) begin
        landing_valid[XBAR_LATENCY-1:1] <= '0;
      end else begin
        landing_valid[XBAR_LATENCY-1:1] <= landing_valid[XBAR_LATENCY-2:0];
      end
      landing_tag[XBAR_LATENCY-1:1] <= landing_tag[XBAR_LATENCY-2:0];
    end

    for (genvar k = 0; k < XBAR_LATENCY; k++) begin : g_stage
      a_write_before_end : assert property (@(posedge clk) disable iff (rst)
        landing_valid[k] |-> !tag_ended[landing_tag[k]]);
    end
  end

endmodule
