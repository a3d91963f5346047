// ============================================================================
// read_splitter.sv    Top level of the read DMA splitter
// ============================================================================

module read_splitter
  import rs_pkg::*;
#(
  parameter int BANKS = 16
)(
  // Clocks and resets
  input  logic          core_clk,
  input  logic          core_rst_n,
  input  logic          ref_clk,
  input  logic          ref_rst_n,

  // Descriptor stream
  input  logic          desc_valid,
  output logic          desc_ready,
  input  logic [127:0]  desc_data,

  // Status stream
  output logic          status_valid,
  input  logic          status_ready,
  output logic [63:0]   status_data,

  // Egress stream
  output logic          egress_valid,
  input  logic          egress_ready,
  output logic [511:0]  egress_data,
  output logic [63:0]   egress_keep,
  output logic          egress_last,
  output logic [15:0]   egress_id,
  output logic          egress_error,

  // PCIe port 0
  output logic          pcie0_req_valid,
  input  logic          pcie0_req_ready,
  output logic [127:0]  pcie0_req_data,
  input  logic          pcie0_cpl_valid,
  input  logic          pcie0_cpl_sop,
  input  logic          pcie0_cpl_eop,
  input  logic [127:0]  pcie0_cpl_data,
  output logic          pcie0_cpl_credit,
  output logic          pcie0_cpl_active,

  // PCIe port 1
  output logic          pcie1_req_valid,
  input  logic          pcie1_req_ready,
  output logic [127:0]  pcie1_req_data,
  input  logic          pcie1_cpl_valid,
  input  logic          pcie1_cpl_sop,
  input  logic          pcie1_cpl_eop,
  input  logic [127:0]  pcie1_cpl_data,
  output logic          pcie1_cpl_credit,
  output logic          pcie1_cpl_active,

  // PCIe port 2
  output logic          pcie2_req_valid,
  input  logic          pcie2_req_ready,
  output logic [127:0]  pcie2_req_data,
  input  logic          pcie2_cpl_valid,
  input  logic          pcie2_cpl_sop,
  input  logic          pcie2_cpl_eop,
  input  logic [127:0]  pcie2_cpl_data,
  output logic          pcie2_cpl_credit,
  output logic          pcie2_cpl_active,

  // PCIe port 3
  output logic          pcie3_req_valid,
  input  logic          pcie3_req_ready,
  output logic [127:0]  pcie3_req_data,
  input  logic          pcie3_cpl_valid,
  input  logic          pcie3_cpl_sop,
  input  logic          pcie3_cpl_eop,
  input  logic [127:0]  pcie3_cpl_data,
  output logic          pcie3_cpl_credit,
  output logic          pcie3_cpl_active,

  // Scan
  input  logic                    scan_en,
  input  logic [SCAN_CHAINS-1:0]  scan_in,
  output logic [SCAN_CHAINS-1:0]  scan_out
);

  // Resets
  logic core_rst;
  logic ref_rst;

  rs_reset_sync u_core_reset (
    .clk     (core_clk),
    .rst_n   (core_rst_n),
    .rst     (core_rst)
  );

  rs_reset_sync u_ref_reset (
    .clk     (ref_clk),
    .rst_n   (ref_rst_n),
    .rst     (ref_rst)
  );

  // Port buses
  logic [PORTS-1:0]        pcie_req_valid;
  logic [PORTS-1:0]        pcie_req_ready;
  logic [PORTS-1:0][127:0] pcie_req_data;
  logic [PORTS-1:0]        pcie_cpl_valid;
  logic [PORTS-1:0]        pcie_cpl_sop;
  logic [PORTS-1:0]        pcie_cpl_eop;
  logic [PORTS-1:0][127:0] pcie_cpl_data;
  logic [PORTS-1:0]        pcie_cpl_credit;
  logic [PORTS-1:0]        pcie_cpl_active;

  assign pcie0_req_valid    = pcie_req_valid[0];
  assign pcie_req_ready[0]  = pcie0_req_ready;
  assign pcie0_req_data     = pcie_req_data[0];
  assign pcie_cpl_valid[0]  = pcie0_cpl_valid;
  assign pcie_cpl_sop[0]    = pcie0_cpl_sop;
  assign pcie_cpl_eop[0]    = pcie0_cpl_eop;
  assign pcie_cpl_data[0]   = pcie0_cpl_data;
  assign pcie0_cpl_credit   = pcie_cpl_credit[0];
  assign pcie0_cpl_active   = pcie_cpl_active[0];

  assign pcie1_req_valid    = pcie_req_valid[1];
  assign pcie_req_ready[1]  = pcie1_req_ready;
  assign pcie1_req_data     = pcie_req_data[1];
  assign pcie_cpl_valid[1]  = pcie1_cpl_valid;
  assign pcie_cpl_sop[1]    = pcie1_cpl_sop;
  assign pcie_cpl_eop[1]    = pcie1_cpl_eop;
  assign pcie_cpl_data[1]   = pcie1_cpl_data;
  assign pcie1_cpl_credit   = pcie_cpl_credit[1];
  assign pcie1_cpl_active   = pcie_cpl_active[1];

  assign pcie2_req_valid    = pcie_req_valid[2];
  assign pcie_req_ready[2]  = pcie2_req_ready;
  assign pcie2_req_data     = pcie_req_data[2];
  assign pcie_cpl_valid[2]  = pcie2_cpl_valid;
  assign pcie_cpl_sop[2]    = pcie2_cpl_sop;
  assign pcie_cpl_eop[2]    = pcie2_cpl_eop;
  assign pcie_cpl_data[2]   = pcie2_cpl_data;
  assign pcie2_cpl_credit   = pcie_cpl_credit[2];
  assign pcie2_cpl_active   = pcie_cpl_active[2];

  assign pcie3_req_valid    = pcie_req_valid[3];
  assign pcie_req_ready[3]  = pcie3_req_ready;
  assign pcie3_req_data     = pcie_req_data[3];
  assign pcie_cpl_valid[3]  = pcie3_cpl_valid;
  assign pcie_cpl_sop[3]    = pcie3_cpl_sop;
  assign pcie_cpl_eop[3]    = pcie3_cpl_eop;
  assign pcie_cpl_data[3]   = pcie3_cpl_data;
  assign pcie3_cpl_credit   = pcie_cpl_credit[3];
  assign pcie3_cpl_active   = pcie_cpl_active[3];

  // Issue, timeout and hold-off
  logic [PORTS-1:0]        iss_valid;
  logic [PORTS-1:0][6:0]   iss_tag;
  logic [PORTS-1:0][9:0]   iss_wire_tag;
  logic [PORTS-1:0][8:0]   iss_offset;
  logic [PORTS-1:0][9:0]   iss_length;
  logic                    to_valid;
  logic [6:0]              to_tag;
  logic                    holdoff;
  logic [PORTS-1:0]        drop_pulse;

  // Release order queue head
  logic                    roq_valid;
  roq_entry_t              roq_head;
  logic                    roq_pop;

  // Slot return
  logic                    ret_valid;
  logic                    ret_has_tag;
  logic [6:0]              ret_tag;
  logic [1:0]              ret_port;
  logic                    ret_quarantine;

  // Done records
  logic                    done_valid;
  logic                    done_ready;
  logic [15:0]             done_id;
  logic [3:0]              done_cause;

  // Slot state
  logic [TAGS-1:0]         tag_ended;
  logic [TAGS-1:0][3:0]    tag_cause;
  logic [TAGS-1:0]         tag_quarantine;

  // Word writes
  logic [PORTS-1:0]        wr_valid;
  logic [PORTS-1:0][6:0]   wr_tag;
  logic [PORTS-1:0][2:0]   wr_chunk;
  logic [PORTS-1:0][1:0]   wr_word;
  logic [PORTS-1:0][127:0] wr_data;

  // Lane reads
  logic [LANES-1:0]        rd_valid;
  logic [LANES-1:0][6:0]   rd_tag;
  logic [LANES-1:0][2:0]   rd_chunk;
  logic [LANES-1:0]        rd_grant;
  logic [LANES-1:0]        rd_data_valid;
  logic [LANES-1:0][127:0] rd_data;

  // Rotation lookup
  logic [6:0]              rot_rd_tag;
  logic [2:0]              rot_rd_chunk;
  logic [1:0]              rot_rd_value;

  // Control: intake, open reads, splitter, allocator, requesters, timeout, status
  rs_control u_control (
    .clk            (core_clk),
    .rst            (core_rst),
    .ref_clk        (ref_clk),
    .ref_rst        (ref_rst),
    .test_en        (scan_en),
    .desc_valid     (desc_valid),
    .desc_ready     (desc_ready),
    .desc_data      (desc_data),
    .status_valid   (status_valid),
    .status_ready   (status_ready),
    .status_data    (status_data),
    .req_valid      (pcie_req_valid),
    .req_ready      (pcie_req_ready),
    .req_data       (pcie_req_data),
    .iss_valid      (iss_valid),
    .iss_tag        (iss_tag),
    .iss_wire_tag   (iss_wire_tag),
    .iss_offset     (iss_offset),
    .iss_length     (iss_length),
    .to_valid       (to_valid),
    .to_tag         (to_tag),
    .holdoff        (holdoff),
    .drop_pulse     (drop_pulse),
    .roq_valid      (roq_valid),
    .roq_head       (roq_head),
    .roq_pop        (roq_pop),
    .ret_valid      (ret_valid),
    .ret_has_tag    (ret_has_tag),
    .ret_tag        (ret_tag),
    .ret_port       (ret_port),
    .ret_quarantine (ret_quarantine),
    .done_valid     (done_valid),
    .done_ready     (done_ready),
    .done_id        (done_id),
    .done_cause     (done_cause)
  );

  // Receivers and slot state
  rs_receive u_receive (
    .clk            (core_clk),
    .rst            (core_rst),
    .test_en        (scan_en),
    .cpl_valid      (pcie_cpl_valid),
    .cpl_sop        (pcie_cpl_sop),
    .cpl_eop        (pcie_cpl_eop),
    .cpl_data       (pcie_cpl_data),
    .cpl_credit     (pcie_cpl_credit),
    .cpl_active     (pcie_cpl_active),
    .iss_valid      (iss_valid),
    .iss_tag        (iss_tag),
    .iss_wire_tag   (iss_wire_tag),
    .iss_offset     (iss_offset),
    .iss_length     (iss_length),
    .to_valid       (to_valid),
    .to_tag         (to_tag),
    .holdoff        (holdoff),
    .drop_pulse     (drop_pulse),
    .wr_valid       (wr_valid),
    .wr_tag         (wr_tag),
    .wr_chunk       (wr_chunk),
    .wr_word        (wr_word),
    .wr_data        (wr_data),
    .tag_ended      (tag_ended),
    .tag_cause      (tag_cause),
    .tag_quarantine (tag_quarantine),
    .free_valid     (ret_valid & ret_has_tag),
    .free_tag       (ret_tag)
  );

  // Crossbar, banks and rotation store
  rs_store #(
    .BANKS (BANKS)
  ) u_store (
    .clk           (core_clk),
    .rst           (core_rst),
    .test_en       (scan_en),
    .wr_valid      (wr_valid),
    .wr_tag        (wr_tag),
    .wr_chunk      (wr_chunk),
    .wr_word       (wr_word),
    .wr_data       (wr_data),
    .rd_valid      (rd_valid),
    .rd_tag        (rd_tag),
    .rd_chunk      (rd_chunk),
    .rd_grant      (rd_grant),
    .rd_data_valid (rd_data_valid),
    .rd_data       (rd_data),
    .rot_rd_tag    (rot_rd_tag),
    .rot_rd_chunk  (rot_rd_chunk),
    .rot_rd_value  (rot_rd_value)
  );

  // Release
  rs_release u_release (
    .clk            (core_clk),
    .rst            (core_rst),
    .test_en        (scan_en),
    .roq_valid      (roq_valid),
    .roq_head       (roq_head),
    .roq_pop        (roq_pop),
    .tag_ended      (tag_ended),
    .tag_cause      (tag_cause),
    .tag_quarantine (tag_quarantine),
    .ret_valid      (ret_valid),
    .ret_has_tag    (ret_has_tag),
    .ret_tag        (ret_tag),
    .ret_port       (ret_port),
    .ret_quarantine (ret_quarantine),
    .rd_valid       (rd_valid),
    .rd_tag         (rd_tag),
    .rd_chunk       (rd_chunk),
    .rd_grant       (rd_grant),
    .rd_data_valid  (rd_data_valid),
    .rd_data        (rd_data),
    .rot_rd_tag     (rot_rd_tag),
    .rot_rd_chunk   (rot_rd_chunk),
    .rot_rd_value   (rot_rd_value),
    .egress_valid   (egress_valid),
    .egress_ready   (egress_ready),
    .egress_data    (egress_data),
    .egress_keep    (egress_keep),
    .egress_last    (egress_last),
    .egress_id      (egress_id),
    .egress_error   (egress_error),
    .done_valid     (done_valid),
    .done_ready     (done_ready),
    .done_id        (done_id),
    .done_cause     (done_cause)
  );

  // Scan outputs until the chains are stitched
  assign scan_out = '0;

endmodule
