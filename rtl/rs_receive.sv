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
    .to_valid        (to_valid),
    .to_tag          (to_tag),
    .free_valid      (free_valid),
    .free_tag        (free_tag),
    .tag_ended       (tag_ended),
    .tag_cause       (tag_cause),
    .tag_quarantine  (tag_quarantine)
  );

endmodule
