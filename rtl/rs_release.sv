// ============================================================================
// rs_release.sv    In-order slot read-out, egress beats and done records
// ============================================================================

module rs_release
  import rs_pkg::*;
#(
  parameter int LANE_DEPTH  = 8,
  parameter int QUEUE_DEPTH = 16,
  parameter int DONE_DEPTH  = 4
)(
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     test_en,

  // Release order queue head
  input  logic                     roq_valid,
  input  roq_entry_t               roq_head,
  output logic                     roq_pop,

  // Slot state
  input  logic [TAGS-1:0]          tag_ended,
  input  logic [TAGS-1:0][3:0]     tag_cause,
  input  logic [TAGS-1:0]          tag_quarantine,

  // Slot return
  output logic                     ret_valid,
  output logic                     ret_has_tag,
  output logic [6:0]               ret_tag,
  output logic [1:0]               ret_port,
  output logic                     ret_quarantine,

  // Lane reads
  output logic [LANES-1:0]         rd_valid,
  output logic [LANES-1:0][6:0]    rd_tag,
  output logic [LANES-1:0][2:0]    rd_chunk,
  input  logic [LANES-1:0]         rd_grant,
  input  logic [LANES-1:0]         rd_data_valid,
  input  logic [LANES-1:0][127:0]  rd_data,

  // Rotation lookup
  output logic [6:0]               rot_rd_tag,
  output logic [2:0]               rot_rd_chunk,
  input  logic [1:0]               rot_rd_value,

  // Egress stream
  output logic                     egress_valid,
  input  logic                     egress_ready,
  output logic [511:0]             egress_data,
  output logic [63:0]              egress_keep,
  output logic                     egress_last,
  output logic [15:0]              egress_id,
  output logic                     egress_error,

  // Done records
  output logic                     done_valid,
  input  logic                     done_ready,
  output logic [15:0]              done_id,
  output logic [3:0]               done_cause
);

  // QUEUE_DEPTH must be a power of two, because the pointers carry a wrap bit
  localparam int QUEUE_W  = $clog2(QUEUE_DEPTH);
  localparam int CREDIT_W = $clog2(LANE_DEPTH + 1);
  localparam int DONE_W   = $clog2(DONE_DEPTH + 1);

  // One chunk of a slot, or the done record of an empty read (no_data)
  typedef struct packed {
    logic        no_data;
    logic [6:0]  tag;
    logic [2:0]  chunk;
    logic        slot_last;
    logic [1:0]  port;
    logic        quarantine;
    logic [5:0]  first_byte;
    logic [5:0]  last_byte;
    logic        read_last;
    logic        error;
    logic [15:0] read_id;
    logic [3:0]  cause;
  } chunk_t;

  typedef struct packed {
    logic [511:0] data;
    logic [63:0]  keep;
    logic [15:0]  id;
    logic [3:0]   cause;
    logic         last;
    logic         error;
  } beat_t;

  // ==========================================================================
  // Slot intake and chunk sequencer
  // ==========================================================================

  logic             head_ended;
  logic [3:0]       head_cause;
  logic [8:0]       head_end;
  logic             slot_free;
  logic             chunk_push;
  logic             queue_full;

  logic             slot_valid;
  logic             slot_no_data;
  logic [6:0]       slot_tag;
  logic [2:0]       slot_chunk;
  logic [2:0]       slot_end_chunk;
  logic             slot_at_first;
  logic             slot_at_end;
  logic [5:0]       slot_first_byte;
  logic [5:0]       slot_last_byte;
  logic [1:0]       slot_port;
  logic             slot_quarantine;
  logic             slot_read_last;
  logic             slot_restart;
  logic [3:0]       slot_tag_cause;
  logic [3:0]       slot_prior_cause;
  logic [3:0]       slot_read_cause;
  logic [15:0]      slot_read_id;
  chunk_t           chunk_next;

  assign head_ended = roq_head.tag_valid && tag_ended[roq_head.tag];
  assign head_cause = roq_head.empty ? roq_head.cause : tag_cause[roq_head.tag];
  assign head_end   = 9'(10'(roq_head.offset) + roq_head.length - 10'd1);

  assign chunk_push = slot_valid && !queue_full;
  assign slot_free  = !slot_valid || (slot_at_end && !queue_full);
  assign roq_pop    = roq_valid && (roq_head.empty || head_ended) && slot_free;

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_valid <= 1'b0;
    end else if (roq_pop) begin
      slot_valid <= 1'b1;
    end else if (chunk_push && slot_at_end) begin
      slot_valid <= 1'b0;
    end
  end

  // First cause in address order over the slots of the read
  assign slot_read_cause = (slot_restart || (slot_prior_cause == CAUSE_OK)) ? slot_tag_cause : slot_prior_cause;

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_restart     <= 1'b1;
      slot_tag_cause   <= CAUSE_OK;
      slot_prior_cause <= CAUSE_OK;
    end else if (roq_pop) begin
      slot_restart     <= roq_head.first || roq_head.empty;
      slot_tag_cause   <= head_cause;
      slot_prior_cause <= slot_read_cause;
    end
  end

  always_ff @(posedge clk) begin
    if (roq_pop) begin
      slot_no_data    <= roq_head.empty;
      slot_tag        <= roq_head.tag;
      slot_chunk      <= roq_head.offset[8:6];
      slot_end_chunk  <= head_end[8:6];
      slot_at_first   <= 1'b1;
      slot_at_end     <= roq_head.empty || (roq_head.offset[8:6] == head_end[8:6]);
      slot_first_byte <= roq_head.offset[5:0];
      slot_last_byte  <= head_end[5:0];
      slot_port       <= roq_head.port;
      slot_quarantine <= tag_quarantine[roq_head.tag];
      slot_read_last  <= roq_head.last || roq_head.empty;
      slot_read_id    <= roq_head.read_id;
    end else if (chunk_push) begin
      slot_chunk    <= slot_chunk + 3'd1;
      slot_at_first <= 1'b0;
      slot_at_end   <= ((slot_chunk + 3'd1) == slot_end_chunk);
    end
  end

  always_comb begin
    chunk_next.no_data    = slot_no_data;
    chunk_next.tag        = slot_tag;
    chunk_next.chunk      = slot_chunk;
    chunk_next.slot_last  = slot_at_end;
    chunk_next.port       = slot_port;
    chunk_next.quarantine = slot_quarantine;
    chunk_next.first_byte = slot_at_first ? slot_first_byte : 6'd0;
    chunk_next.last_byte  = slot_at_end ? slot_last_byte : 6'd63;
    chunk_next.read_last  = slot_read_last && slot_at_end;
    chunk_next.error      = (slot_tag_cause != CAUSE_OK);
    chunk_next.read_id    = slot_read_id;
    chunk_next.cause      = slot_read_cause;
  end

  // ==========================================================================
  // Chunk queue
  // ==========================================================================

  // Entries from read_ptr up to write_ptr are held. Entries below retire_ptr
  // have been read from the banks by every lane.
  logic [QUEUE_W:0]     write_ptr;
  logic [QUEUE_W:0]     retire_ptr;
  logic [QUEUE_W:0]     read_ptr;
  chunk_t               queue [QUEUE_DEPTH];
  logic [1:0]           queue_rotation [QUEUE_DEPTH];
  logic [QUEUE_DEPTH-1:0] queue_clk;

  assign queue_full = ((write_ptr ^ read_ptr) == {1'b1, {QUEUE_W{1'b0}}});

  always_ff @(posedge clk) begin
    if (rst) begin
      write_ptr <= '0;
    end else if (chunk_push) begin
      write_ptr <= write_ptr + 1'b1;
    end
  end

  for (genvar e = 0; e < QUEUE_DEPTH; e++) begin : g_queue
    rs_clock_gate u_gate (
      .clk     (clk),
      .enable  (chunk_push && (write_ptr[QUEUE_W-1:0] == QUEUE_W'(e))),
      .test_en (test_en),
      .gclk    (queue_clk[e])
    );

    chunk_t entry;

    always_ff @(posedge queue_clk[e]) begin
      entry <= chunk_next;
    end

    assign queue[e] = entry;
  end

  // Rotation lookup, two cycles behind the chunk
  logic                 rotation_request;
  logic [QUEUE_W-1:0]   rotation_request_index;
  logic                 rotation_ready;
  logic [QUEUE_W-1:0]   rotation_ready_index;
  logic [1:0]           rotation_value;

  always_ff @(posedge clk) begin
    if (rst) begin
      rotation_request <= 1'b0;
      rotation_ready   <= 1'b0;
    end else begin
      rotation_request <= chunk_push;
      rotation_ready   <= rotation_request;
    end
  end

  always_ff @(posedge clk) begin
    if (chunk_push) begin
      rot_rd_tag             <= slot_tag;
      rot_rd_chunk           <= slot_chunk;
      rotation_request_index <= write_ptr[QUEUE_W-1:0];
    end
    rotation_value       <= rot_rd_value;
    rotation_ready_index <= rotation_request_index;
  end

  always_ff @(posedge clk) begin
    if (rotation_ready) begin
      queue_rotation[rotation_ready_index] <= rotation_value;
    end
  end

  // ==========================================================================
  // Lane readers
  // ==========================================================================

  logic [LANES-1:0][QUEUE_W:0]    lane_next;
  logic [LANES-1:0][QUEUE_W:0]    lane_issued;
  logic [LANES-1:0][CREDIT_W-1:0] lane_reserved;
  logic [LANES-1:0]               lane_room;
  logic [LANES-1:0]               lane_load;
  logic [LANES-1:0]               lane_skip;
  logic [LANES-1:0]               lane_filled;
  logic [LANES-1:0][127:0]        lane_head;
  logic [LANES-1:0]               lane_passed;
  logic                           data_pop;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic [QUEUE_W-1:0]    candidate;
    logic                  available;
    logic [CREDIT_W-1:0]   reserved_next;

    // Each lane issues its reads in chunk order, as far ahead as its credits allow
    assign candidate = lane_next[l][QUEUE_W-1:0];
    assign available = (lane_next[l] != write_ptr);
    assign lane_skip[l] = !rd_valid[l] && available && queue[candidate].no_data;
    assign lane_load[l] = (!rd_valid[l] || rd_grant[l]) && available && !queue[candidate].no_data && lane_room[l];

    assign reserved_next = lane_reserved[l] + CREDIT_W'(lane_load[l]) - CREDIT_W'(data_pop);

    always_ff @(posedge clk) begin
      if (rst) begin
        rd_valid[l]      <= 1'b0;
        lane_next[l]     <= '0;
        lane_issued[l]   <= '0;
        lane_reserved[l] <= '0;
        lane_room[l]     <= 1'b1;
      end else begin
        if (lane_load[l]) begin
          rd_valid[l] <= 1'b1;
        end else if (rd_grant[l]) begin
          rd_valid[l] <= 1'b0;
        end
        if (lane_load[l] || lane_skip[l]) begin
          lane_next[l] <= lane_next[l] + 1'b1;
        end
        if ((rd_valid[l] && rd_grant[l]) || lane_skip[l]) begin
          lane_issued[l] <= lane_issued[l] + 1'b1;
        end
        lane_reserved[l] <= reserved_next;
        lane_room[l]     <= (reserved_next < CREDIT_W'(LANE_DEPTH));
      end
    end

    always_ff @(posedge clk) begin
      if (lane_load[l]) begin
        rd_tag[l]   <= queue[candidate].tag;
        rd_chunk[l] <= queue[candidate].chunk;
      end
    end

    assign lane_passed[l] = (lane_issued[l] != retire_ptr);

    // Read return buffer, written straight from the lane's return bus
    rs_lane_fifo #(
      .WIDTH (128),
      .DEPTH (LANE_DEPTH)
    ) u_fifo (
      .clk       (clk),
      .rst       (rst),
      .test_en   (test_en),
      .push      (rd_data_valid[l]),
      .push_data (rd_data[l]),
      .pop       (data_pop),
      .head      (lane_head[l]),
      .filled    (lane_filled[l])
    );
  end

  // ==========================================================================
  // Slot return
  // ==========================================================================

  logic [QUEUE_W-1:0] retire_index;
  logic               retire_pass;

  // A slot returns once every lane has read its last chunk from the banks
  assign retire_index = retire_ptr[QUEUE_W-1:0];
  assign retire_pass  = &lane_passed;

  always_ff @(posedge clk) begin
    if (rst) begin
      retire_ptr <= '0;
      ret_valid  <= 1'b0;
    end else begin
      if (retire_pass) begin
        retire_ptr <= retire_ptr + 1'b1;
      end
      ret_valid <= retire_pass && queue[retire_index].slot_last;
    end
  end

  always_ff @(posedge clk) begin
    if (retire_pass) begin
      ret_has_tag    <= !queue[retire_index].no_data;
      ret_tag        <= queue[retire_index].tag;
      ret_port       <= queue[retire_index].port;
      ret_quarantine <= queue[retire_index].quarantine;
    end
  end

  // ==========================================================================
  // Beat assembly
  // ==========================================================================

  logic [QUEUE_W-1:0]   head_index;
  logic [1:0]           head_rotation;
  logic                 head_present;
  logic                 empty_pop;
  logic                 done_room;
  logic                 done_hold;
  logic [DONE_W-1:0]    last_pending;
  logic [DONE_W-1:0]    done_count;
  logic                 beat_valid;
  logic                 beat_ready;
  logic                 beat_clk;
  beat_t                beat;
  beat_t                beat_next;

  assign head_index    = read_ptr[QUEUE_W-1:0];
  assign head_rotation = queue_rotation[head_index];
  assign head_present  = (read_ptr != retire_ptr);
  assign done_room     = ((DONE_W + 1)'(last_pending) + (DONE_W + 1)'(done_count)) < (DONE_W + 1)'(DONE_DEPTH);

  // The done record of an empty read waits for the last beats ahead of it
  assign data_pop  = head_present && !queue[head_index].no_data && (&lane_filled) && (!beat_valid || beat_ready)
                     && (!queue[head_index].read_last || done_room) && !done_hold;
  assign empty_pop = head_present && queue[head_index].no_data && (last_pending == '0) && done_room && !done_hold;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_ptr <= '0;
    end else if (data_pop || empty_pop) begin
      read_ptr <= read_ptr + 1'b1;
    end
  end

  // Word w of the chunk sits in lane (rotation + w) mod 4. Bytes outside the
  // read and beats of failed slots leave as zero, so that no stale slot data
  // from an earlier read reaches the egress.
  always_comb begin
    for (int j = 0; j < 64; j++) begin
      beat_next.keep[j] = (6'(j) >= queue[head_index].first_byte) && (6'(j) <= queue[head_index].last_byte);
    end
    for (int w = 0; w < LANES; w++) begin
      for (int b = 0; b < 16; b++) begin
        beat_next.data[128*w + 8*b +: 8] = lane_head[2'(head_rotation + 2'(w))][8*b +: 8]
                                           & {8{beat_next.keep[16*w + b] && !queue[head_index].error}};
      end
    end
    beat_next.last  = queue[head_index].read_last;
    beat_next.id    = queue[head_index].read_id;
    beat_next.error = queue[head_index].error;
    beat_next.cause = queue[head_index].cause;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_valid <= 1'b0;
    end else if (data_pop) begin
      beat_valid <= 1'b1;
    end else if (beat_ready) begin
      beat_valid <= 1'b0;
    end
  end

  rs_clock_gate u_beat_gate (
    .clk     (clk),
    .enable  (data_pop),
    .test_en (test_en),
    .gclk    (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat <= beat_next;
  end

  // ==========================================================================
  // Egress stage
  // ==========================================================================

  beat_t egress_beat;

  // The flags last and error, the low bits of a beat, are cleared in reset
  rs_skid #(
    .WIDTH       ($bits(beat_t)),
    .RESET_WIDTH (2)
  ) u_egress (
    .clk       (clk),
    .rst       (rst),
    .in_valid  (beat_valid),
    .in_ready  (beat_ready),
    .in_data   (beat),
    .out_valid (egress_valid),
    .out_ready (egress_ready),
    .out_data  (egress_beat)
  );

  assign egress_data  = egress_beat.data;
  assign egress_keep  = egress_beat.keep;
  assign egress_last  = egress_beat.last;
  assign egress_id    = egress_beat.id;
  assign egress_error = egress_beat.error;

  // ==========================================================================
  // Done records
  // ==========================================================================

  logic         egress_done;
  logic         done_push;
  logic [19:0]  done_push_record;
  logic [19:0]  done_record;
  logic         done_empty;

  assign egress_done      = egress_valid && egress_ready && egress_beat.last;
  assign done_push        = egress_done || empty_pop;
  assign done_push_record = empty_pop ? {queue[head_index].read_id, queue[head_index].cause} : {egress_beat.id, egress_beat.cause};

  // Last beats in flight count against the queue, so a done record always has
  // room. The release holds while a done record waits.
  always_ff @(posedge clk) begin
    if (rst) begin
      last_pending <= '0;
      done_hold    <= 1'b0;
    end else begin
      last_pending <= last_pending + DONE_W'(data_pop && queue[head_index].read_last) - DONE_W'(egress_done);
      done_hold    <= done_valid && !done_ready;
    end
  end

  rs_fifo #(
    .WIDTH (20),
    .DEPTH (DONE_DEPTH)
  ) u_done (
    .clk       (clk),
    .rst       (rst),
    .push      (done_push),
    .push_data (done_push_record),
    .pop       (done_valid && done_ready),
    .head      (done_record),
    .empty     (done_empty),
    .full      (),
    .count     (done_count)
  );

  assign done_valid = !done_empty;
  assign done_id    = done_record[19:4];
  assign done_cause = done_record[3:0];

endmodule
