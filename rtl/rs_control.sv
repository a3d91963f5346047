// ============================================================================
// rs_control.sv    Intake, splitter, tag allocator, requesters and status
// ============================================================================

module rs_control
  import rs_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    ref_clk,
  input  logic                    ref_rst,
  input  logic                    test_en,

  // Descriptor stream
  input  logic                    desc_valid,
  output logic                    desc_ready,
  input  logic [127:0]            desc_data,

  // Status stream
  output logic                    status_valid,
  input  logic                    status_ready,
  output logic [63:0]             status_data,

  // Request ports
  output logic [PORTS-1:0]        req_valid,
  input  logic [PORTS-1:0]        req_ready,
  output logic [PORTS-1:0][127:0] req_data,

  // Issue to the receivers
  output logic [PORTS-1:0]        iss_valid,
  output logic [PORTS-1:0][6:0]   iss_tag,
  output logic [PORTS-1:0][9:0]   iss_wire_tag,
  output logic [PORTS-1:0][8:0]   iss_offset,
  output logic [PORTS-1:0][9:0]   iss_length,

  // Timeout, hold-off and drops
  output logic                    to_valid,
  output logic [6:0]              to_tag,
  output logic                    holdoff,
  input  logic [PORTS-1:0]        drop_pulse,

  // Release order queue
  output logic                    roq_valid,
  output roq_entry_t              roq_head,
  input  logic                    roq_pop,

  // Slot return
  input  logic                    ret_valid,
  input  logic                    ret_has_tag,
  input  logic [6:0]              ret_tag,
  input  logic [1:0]              ret_port,
  input  logic                    ret_quarantine,

  // Done records
  input  logic                    done_valid,
  output logic                    done_ready,
  input  logic [15:0]             done_id,
  input  logic [3:0]              done_cause
);

  // Configuration
  logic [1:0]  req_size;
  logic [3:0]  port_enable;
  logic [31:0] tag_limits;
  logic [7:0]  timeout;
  logic        tag_mode;
  logic [15:0] requester_id;
  logic        holdoff_end;
  logic [15:0] drop_count;

  // Intake to open reads
  logic        push_valid;
  logic [63:0] push_address;
  logic [21:0] push_length;
  logic [15:0] push_read_id;
  logic        push_bad_length;
  logic        open_full;
  logic        open_almost_full;
  logic        all_cut;

  // Open reads to splitter
  logic        fetch_valid;
  logic        fetch_take;
  logic [63:0] fetch_address;
  logic [21:0] fetch_length;
  logic [15:0] fetch_read_id;
  logic        fetch_bad_length;
  logic [5:0]  fetch_slot;
  logic        lookup_read;
  logic [5:0]  lookup_slot;
  logic [63:0] lookup_address;
  logic        read_finished;

  // Request queues
  logic [PORTS-1:0]       queue_ready_next;
  logic [PORTS-1:0][63:0] queue_address;
  logic [PORTS-1:0][9:0]  queue_length;
  logic [PORTS-1:0][6:0]  queue_roq_index;
  logic [PORTS-1:0]       queue_pop;

  // Grants
  logic [PORTS-1:0] requester_room_next;
  logic [PORTS-1:0] issue_valid;
  logic [63:0]      issue_address;
  logic [9:0]       issue_length;
  logic [6:0]       issue_tag;
  logic [9:0]       issue_wire_tag;
  logic             issue_any;
  logic [6:0]       issue_roq_index;

  // Headers taken
  logic [PORTS-1:0]      sent_valid;
  logic [PORTS-1:0][6:0] sent_tag;

  // Quarantine ends
  logic       release_valid;
  logic [6:0] release_tag;

  // Replies and done records
  logic        reply_valid;
  logic        reply_ready;
  logic [63:0] reply_data;
  logic        done_accept;

  // Reference prescaler
  logic ref_toggle;

  // Descriptor intake
  rs_desc_intake u_intake (
    .clk              (clk),
    .rst              (rst),
    .desc_valid       (desc_valid),
    .desc_ready       (desc_ready),
    .desc_data        (desc_data),
    .open_full        (open_full),
    .open_almost_full (open_almost_full),
    .all_cut          (all_cut),
    .push_valid       (push_valid),
    .push_address     (push_address),
    .push_length      (push_length),
    .push_read_id     (push_read_id),
    .push_bad_length  (push_bad_length),
    .holdoff          (holdoff),
    .drop_count       (drop_count),
    .req_size         (req_size),
    .port_enable      (port_enable),
    .tag_limits       (tag_limits),
    .timeout          (timeout),
    .tag_mode         (tag_mode),
    .requester_id     (requester_id),
    .holdoff_end      (holdoff_end),
    .reply_valid      (reply_valid),
    .reply_ready      (reply_ready),
    .reply_data       (reply_data)
  );

  // Open reads
  rs_open_reads u_open_reads (
    .clk              (clk),
    .rst              (rst),
    .push_valid       (push_valid),
    .push_address     (push_address),
    .push_length      (push_length),
    .push_read_id     (push_read_id),
    .push_bad_length  (push_bad_length),
    .open_full        (open_full),
    .open_almost_full (open_almost_full),
    .all_cut          (all_cut),
    .fetch_valid      (fetch_valid),
    .fetch_take       (fetch_take),
    .fetch_address    (fetch_address),
    .fetch_length     (fetch_length),
    .fetch_read_id    (fetch_read_id),
    .fetch_bad_length (fetch_bad_length),
    .fetch_slot       (fetch_slot),
    .read_finished    (read_finished),
    .lookup_read      (lookup_read),
    .lookup_slot      (lookup_slot),
    .lookup_address   (lookup_address),
    .done_accept      (done_accept)
  );

  // Splitter and release order queue
  rs_splitter u_splitter (
    .clk              (clk),
    .rst              (rst),
    .test_en          (test_en),
    .req_size         (req_size),
    .port_enable      (port_enable),
    .fetch_valid      (fetch_valid),
    .fetch_take       (fetch_take),
    .fetch_address    (fetch_address),
    .fetch_length     (fetch_length),
    .fetch_read_id    (fetch_read_id),
    .fetch_bad_length (fetch_bad_length),
    .fetch_slot       (fetch_slot),
    .read_finished    (read_finished),
    .lookup_read      (lookup_read),
    .lookup_slot      (lookup_slot),
    .lookup_address   (lookup_address),
    .queue_ready_next (queue_ready_next),
    .queue_address    (queue_address),
    .queue_length     (queue_length),
    .queue_roq_index  (queue_roq_index),
    .queue_pop        (queue_pop),
    .roq_tag_write    (issue_any),
    .roq_tag_index    (issue_roq_index),
    .roq_tag          (issue_tag),
    .roq_valid        (roq_valid),
    .roq_head         (roq_head),
    .roq_pop          (roq_pop),
    .ret_valid        (ret_valid)
  );

  // Tag allocator
  rs_tag_alloc u_tag_alloc (
    .clk                 (clk),
    .rst                 (rst),
    .tag_limits          (tag_limits),
    .tag_mode            (tag_mode),
    .holdoff             (holdoff),
    .queue_ready_next    (queue_ready_next),
    .queue_address       (queue_address),
    .queue_length        (queue_length),
    .queue_roq_index     (queue_roq_index),
    .queue_pop           (queue_pop),
    .requester_room_next (requester_room_next),
    .issue_valid         (issue_valid),
    .issue_address       (issue_address),
    .issue_length        (issue_length),
    .issue_tag           (issue_tag),
    .issue_wire_tag      (issue_wire_tag),
    .issue_any           (issue_any),
    .issue_roq_index     (issue_roq_index),
    .ret_valid           (ret_valid),
    .ret_has_tag         (ret_has_tag),
    .ret_tag             (ret_tag),
    .ret_port            (ret_port),
    .ret_quarantine      (ret_quarantine),
    .release_valid       (release_valid),
    .release_tag         (release_tag)
  );

  // Requesters
  for (genvar p = 0; p < PORTS; p++) begin : g_requester
    rs_requester u_requester (
      .clk            (clk),
      .rst            (rst),
      .issue_valid    (issue_valid[p]),
      .issue_address  (issue_address),
      .issue_length   (issue_length),
      .issue_tag      (issue_tag),
      .issue_wire_tag (issue_wire_tag),
      .room_next      (requester_room_next[p]),
      .requester_id   (requester_id),
      .req_valid      (req_valid[p]),
      .req_ready      (req_ready[p]),
      .req_data       (req_data[p]),
      .sent_valid     (sent_valid[p]),
      .sent_tag       (sent_tag[p]),
      .iss_valid      (iss_valid[p]),
      .iss_tag        (iss_tag[p]),
      .iss_wire_tag   (iss_wire_tag[p]),
      .iss_offset     (iss_offset[p]),
      .iss_length     (iss_length[p])
    );
  end

  // Reference prescaler, the only logic on ref_clk
  rs_ref_prescaler u_prescaler (
    .ref_clk (ref_clk),
    .ref_rst (ref_rst),
    .toggle  (ref_toggle)
  );

  // Timeout and hold-off
  rs_timeout u_timeout (
    .clk            (clk),
    .rst            (rst),
    .test_en        (test_en),
    .ref_toggle     (ref_toggle),
    .timeout        (timeout),
    .holdoff_end    (holdoff_end),
    .holdoff        (holdoff),
    .grant_valid    (issue_any),
    .grant_tag      (issue_tag),
    .sent_valid     (sent_valid),
    .sent_tag       (sent_tag),
    .ret_valid      (ret_valid),
    .ret_has_tag    (ret_has_tag),
    .ret_tag        (ret_tag),
    .ret_quarantine (ret_quarantine),
    .to_valid       (to_valid),
    .to_tag         (to_tag),
    .release_valid  (release_valid),
    .release_tag    (release_tag)
  );

  // Status stream
  rs_status u_status (
    .clk          (clk),
    .rst          (rst),
    .done_valid   (done_valid),
    .done_ready   (done_ready),
    .done_id      (done_id),
    .done_cause   (done_cause),
    .done_accept  (done_accept),
    .reply_valid  (reply_valid),
    .reply_ready  (reply_ready),
    .reply_data   (reply_data),
    .drop_pulse   (drop_pulse),
    .drop_count   (drop_count),
    .status_valid (status_valid),
    .status_ready (status_ready),
    .status_data  (status_data)
  );

  // No timeout before the send
  // A tag counts as unsent from its grant until its header is taken on a
  // request port, read back from the header itself.
  logic [TAGS-1:0] unsent;

  always_ff @(posedge clk) begin
    if (rst) begin
      unsent <= '0;
    end else begin
      for (int t = 0; t < TAGS; t++) begin
        if (issue_any && issue_tag == 7'(t)) begin
          unsent[t] <= 1'b1;
        end
        for (int p = 0; p < PORTS; p++) begin
          if (req_valid[p] && req_ready[p] && req_data[p][46:40] == 7'(t)) begin
            unsent[t] <= 1'b0;
          end
        end
      end
    end
  end

  a_timeout_sent : assert property (@(posedge clk) disable iff (rst) to_valid |-> !unsent[to_tag]);

endmodule
