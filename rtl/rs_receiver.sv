// ============================================================================
// rs_receiver.sv    Completion receiver of one PCIe port
// ============================================================================

module rs_receiver
  import rs_pkg::*;
(
  input  logic         clk,
  input  logic         rst,

  // Completion port
  input  logic         cpl_valid,
  input  logic         cpl_sop,
  input  logic         cpl_eop,
  input  logic [127:0] cpl_data,
  output logic         cpl_credit,
  output logic         cpl_active,

  // Issue of this port's tags
  input  logic         iss_valid,
  input  logic [6:0]   iss_tag,
  input  logic [9:0]   iss_wire_tag,
  input  logic [8:0]   iss_offset,
  input  logic [9:0]   iss_length,

  // Timeout, hold-off and drops
  input  logic         to_valid,
  input  logic [6:0]   to_tag,
  input  logic         holdoff,
  output logic         drop_pulse,

  // Slot state lookup, registered in the slot state table
  output logic [6:0]   lookup_tag,
  input  logic         lookup_open,
  input  logic         lookup_started,
  input  logic [2:0]   lookup_chunk,

  // Slot state update, one per accepted completion
  output logic         update_valid,
  output logic [6:0]   update_tag,
  output logic [2:0]   update_chunk,
  output logic         update_end,
  output logic [3:0]   update_cause,
  output logic         update_poisoned,
  output logic [9:0]   update_take,

  // Word writes
  output logic         wr_valid,
  output logic [6:0]   wr_tag,
  output logic [2:0]   wr_chunk,
  output logic [1:0]   wr_word,
  output logic [127:0] wr_data
);

  // Cycles from the port to the header stage, and the write bound
  localparam int HEADER_STAGES = 2;
  localparam int WRITE_BOUND   = 9;
  localparam int WORD_WINDOW   = WRITE_BOUND - (XBAR_LATENCY - 1) - HEADER_STAGES;
  localparam int CREDIT_W      = $clog2(CREDITS + 2);

  // ==========================================================================
  // Input register and credits
  // ==========================================================================

  logic                in_valid;
  logic                in_sop;
  logic                in_eop;
  logic                in_held;
  logic [127:0]        in_data;
  logic [CREDIT_W-1:0] credits_owed;
  logic [CREDIT_W-1:0] credits_due;

  always_ff @(posedge clk) begin
    if (rst) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= cpl_valid && cpl_active;
    end
  end

  // The hold-off is sampled with the beat. A beat taken in its last cycle
  // is still dropped, because its tag can be granted again before the beat
  // reaches the header check.
  always_ff @(posedge clk) begin
    in_sop  <= cpl_sop;
    in_eop  <= cpl_eop;
    in_held <= holdoff;
    in_data <= cpl_data;
  end

  // The full depth is returned once after reset, then one credit per beat.
  // Beats never wait, so the count only holds credits not yet sent.
  assign credits_due = credits_owed + CREDIT_W'(in_valid);

  always_ff @(posedge clk) begin
    if (rst) begin
      cpl_active   <= 1'b0;
      cpl_credit   <= 1'b0;
      credits_owed <= CREDIT_W'(CREDITS);
    end else begin
      cpl_active <= 1'b1;
      if (cpl_active) begin
        cpl_credit   <= (credits_due != '0);
        credits_owed <= credits_due - CREDIT_W'(credits_due != '0);
      end
    end
  end

  // ==========================================================================
  // Input stage: header fields, context read, slot state lookup
  // ==========================================================================

  logic [6:0]  in_tag;
  logic [9:0]  in_wire_tag;
  logic [2:0]  in_format;
  logic        in_poisoned;
  logic [9:0]  in_length;
  logic [2:0]  in_status;
  logic [11:0] in_byte_count;
  logic [6:0]  in_lower_address;
  logic [5:0]  in_index;
  logic [5:0]  next_index;
  logic [11:0] in_room;
  logic        in_leaves;
  logic        in_on_boundary;
  logic        in_length_ok;
  logic [3:0]  in_status_cause;
  logic [5:0]  in_last_beat;

  // Completion header fields
  assign in_format        = in_data[31:29];
  assign in_poisoned      = in_data[14];
  assign in_length        = in_data[9:0];
  assign in_status        = in_data[47:45];
  assign in_byte_count    = in_data[43:32];
  assign in_tag           = in_data[78:72];
  assign in_wire_tag      = {in_data[23], in_data[19], in_data[79:72]};
  assign in_lower_address = in_data[70:64];

  // Beat index within the completion
  assign in_index = in_sop ? 6'd0 : next_index;

  always_ff @(posedge clk) begin
    if (in_valid) begin
      next_index <= (in_index == 6'd63) ? in_index : in_index + 6'd1;
    end
  end

  // Payload room, bytes taken and the boundary rule
  assign in_room        = {in_length, 2'b00} - {10'd0, in_lower_address[1:0]};
  assign in_leaves      = (in_room < in_byte_count);
  assign in_on_boundary = ((in_lower_address[5:2] + in_length[3:0]) == 4'd0);
  assign in_length_ok   = (in_length != 10'd0) && (in_length <= 10'd128);

  always_comb begin
    case (in_status)
      3'b000:  in_status_cause = CAUSE_OK;
      3'b001:  in_status_cause = CAUSE_UR;
      3'b100:  in_status_cause = CAUSE_CA;
      default: in_status_cause = CAUSE_BAD_STATUS;
    endcase
  end

  // Last beat index and host words of the payload
  assign in_last_beat = 6'((9'(in_length[7:0]) + 9'd2) >> 2);

  // Header register, loaded by each first beat
  logic [6:0]  head_tag;
  logic [9:0]  head_wire_tag;
  logic [3:0]  head_status_cause;
  logic        head_malformed;
  logic        head_poisoned;
  logic [11:0] head_byte_count;
  logic [6:0]  head_lower_address;
  logic [9:0]  head_take;
  logic        head_last_part;
  logic [5:0]  head_last_beat;
  logic [5:0]  head_words;
  logic [1:0]  head_shift;
  logic        head_same_ahead;
  logic        head_same_current;
  logic        head_held;
  logic        head_timed_out;
  logic [6:0]  current_tag;
  logic        to_last_valid;
  logic [6:0]  to_last_tag;

  // The slot state table applies a timeout two cycles after to_valid, so a
  // timeout in the table read cycle or the one before is forwarded here
  always_ff @(posedge clk) begin
    if (rst) begin
      to_last_valid <= 1'b0;
    end else begin
      to_last_valid <= to_valid;
    end
  end

  always_ff @(posedge clk) begin
    to_last_tag <= to_tag;
  end

  always_ff @(posedge clk) begin
    if (in_valid && in_sop) begin
      head_tag           <= in_tag;
      head_wire_tag      <= in_wire_tag;
      head_status_cause  <= in_status_cause;
      head_malformed     <= (in_format != 3'b010) || !in_length_ok || (in_leaves && !in_on_boundary);
      head_poisoned      <= in_poisoned;
      head_byte_count    <= in_byte_count;
      head_lower_address <= in_lower_address;
      head_take          <= in_leaves ? in_room[9:0] : in_byte_count[9:0];
      head_last_part     <= !in_leaves;
      head_last_beat     <= in_last_beat;
      head_shift         <= ~in_lower_address[3:2];
      head_same_ahead    <= (in_tag == head_tag);
      head_same_current  <= (in_tag == current_tag);
      head_held          <= in_held;
      head_timed_out     <= (to_valid && (to_tag == in_tag))
                         || (to_last_valid && (to_last_tag == in_tag));
    end
  end

  // Tag context, written at issue and read by each first beat
  logic [9:0]  issue_end;
  logic [63:0] context_word;
  logic [9:0]  context_wire_tag;
  logic [9:0]  context_end;
  logic [8:0]  context_offset;
  logic [9:0]  context_length;

  assign issue_end = {1'b0, iss_offset} + iss_length;

  rs_regfile_128x64 u_context (
    .clk   (clk),
    .read  (in_valid && in_sop),
    .raddr (in_tag),
    .rdata (context_word),
    .write (iss_valid),
    .waddr (iss_tag),
    .wdata ({25'd0, iss_wire_tag, issue_end, iss_offset, iss_length})
  );

  assign context_length   = context_word[9:0];
  assign context_offset   = context_word[18:10];
  assign context_end      = context_word[28:19];
  assign context_wire_tag = context_word[38:29];

  assign lookup_tag = in_tag;

  // ==========================================================================
  // Header stage: acceptance, checks and rotation
  // ==========================================================================

  logic         beat_valid;
  logic         beat_sop;
  logic         beat_eop;
  logic [5:0]   beat_index;
  logic [127:0] beat_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    beat_sop   <= in_sop;
    beat_eop   <= in_eop;
    beat_index <= in_index;
    beat_data  <= in_data;
  end

  // Completion being written, loaded by each first beat in this stage
  logic        current_accept;
  logic        current_write;
  logic        current_cut;
  logic        current_stopped;
  logic [9:0]  current_take;
  logic [3:0]  current_status_cause;
  logic        current_malformed;
  logic        current_mismatch;
  logic        current_beats_bad;
  logic        current_last_part;
  logic        current_poisoned;
  logic [2:0]  current_chunk;
  logic [1:0]  current_shift;
  logic [4:0]  current_word;
  logic [5:0]  current_words_left;
  logic        current_error;
  logic        current_open_after;
  logic        tail_pending;

  assign current_error = (current_status_cause != CAUSE_OK) || current_malformed
                      || current_beats_bad || current_mismatch;
  assign current_open_after = current_accept && !current_cut && !current_error
                           && !current_last_part;

  // Slot state as left by completions still in flight. The one that ended
  // in this stage last cycle is newest; the one before is in the update
  // register; anything older is in the lookup. A slot that has taken bytes
  // always continues at a chunk boundary, so its chunk is its position.
  logic        prior_hit;
  logic        update_hit;
  logic        open_now;
  logic        started_now;
  logic [2:0]  chunk_now;

  assign prior_hit  = head_same_ahead && tail_pending && current_accept;
  assign update_hit = head_same_current && update_valid;

  always_comb begin
    if (prior_hit) begin
      open_now    = current_open_after;
      started_now = 1'b1;
      chunk_now   = current_chunk;
    end else if (update_hit) begin
      open_now    = !update_end;
      started_now = 1'b1;
      chunk_now   = update_chunk;
    end else begin
      open_now    = lookup_open;
      started_now = lookup_started;
      chunk_now   = lookup_chunk;
    end
  end

  // Acceptance and the checks of the first beat. The count checks run for
  // every source at once and the select comes last, off the adders.
  logic [2:0]       source_mismatch;
  logic [2:0][2:0]  source_chunk;
  logic             fresh_mismatch;
  logic             head_accept;
  logic             head_mismatch;
  logic             head_write;
  logic             head_killed;
  logic [8:0]       head_offset;
  logic [9:0]       head_end;

  // A fresh slot expects the whole request
  assign fresh_mismatch = (head_byte_count != {2'b00, context_length})
                       || (head_lower_address != context_offset[6:0]);

  // A started slot expects Byte Count to reach the request end from its chunk
  assign source_chunk = {lookup_chunk, update_chunk, current_chunk};

  for (genvar k = 0; k < 3; k++) begin : g_source
    logic [6:0] upper;

    assign upper              = {1'b0, head_byte_count[11:6]} + {4'd0, source_chunk[k]};
    assign source_mismatch[k] = ({upper, head_byte_count[5:0]} != {3'd0, context_end})
                             || (head_lower_address != {source_chunk[k][0], 6'd0});
  end

  always_comb begin
    if (prior_hit) begin
      head_mismatch = source_mismatch[0];
    end else if (update_hit) begin
      head_mismatch = source_mismatch[1];
    end else if (lookup_started) begin
      head_mismatch = source_mismatch[2];
    end else begin
      head_mismatch = fresh_mismatch;
    end
  end

  assign head_accept = open_now && (context_wire_tag == head_wire_tag) && !head_held
                    && !head_timed_out;
  assign head_write  = head_accept && (head_status_cause == CAUSE_OK) && !head_malformed
                    && !head_mismatch;
  assign head_killed = to_valid && (to_tag == head_tag);
  assign head_offset = started_now ? {chunk_now, 6'd0} : context_offset;
  assign head_end    = {1'b0, head_offset} + head_take;

  // Words of the bytes taken, not of the Length, so that the DWs past them
  // are never written
  assign head_words  = 6'((11'(head_lower_address[3:0]) + 11'(head_take) + 11'd15) >> 4);

  // Word slots: slot s holds the tail of beat s-1 and the head of beat s,
  // and the last slot follows the last beat by one cycle. A timeout of the
  // tag while beat s is in this stage still lets slot s + 1 out, so that
  // beat is written whole, and stops every later slot.
  logic         slot_now;
  logic         current_timed_out;
  logic         emit;
  logic [127:0] held_data;
  logic [255:0] window;

  assign slot_now          = (beat_valid && !beat_sop) || tail_pending;
  assign current_timed_out = to_valid && (to_tag == current_tag);
  assign emit              = slot_now && (current_words_left != 6'd0) && current_write
                          && !current_stopped;
  assign window            = {beat_data, held_data};

  // The held beat loads from its own copy of the valid bit, which would
  // otherwise fan out to all 128 enables
  logic held_load;

  always_ff @(posedge clk) begin
    if (rst) begin
      held_load <= 1'b0;
    end else begin
      held_load <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (held_load) begin
      held_data <= beat_data;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      tail_pending <= 1'b0;
    end else begin
      tail_pending <= beat_valid && beat_eop;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_valid && beat_eop) begin
      current_beats_bad <= (beat_index != head_last_beat);
    end
  end

  // Timeouts of the current completion: cut holds those from its first
  // beat to the last cycle, stopped those up to the cycle before
  always_ff @(posedge clk) begin
    if (rst) begin
      current_accept  <= 1'b0;
      current_write   <= 1'b0;
      current_cut     <= 1'b0;
      current_stopped <= 1'b0;
    end else if (beat_valid && beat_sop) begin
      current_accept  <= head_accept;
      current_write   <= head_write;
      current_cut     <= head_killed;
      current_stopped <= 1'b0;
    end else begin
      current_cut     <= current_cut || current_timed_out;
      current_stopped <= current_cut;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_valid && beat_sop) begin
      current_tag          <= head_tag;
      current_status_cause <= head_status_cause;
      current_malformed    <= head_malformed;
      current_mismatch     <= head_mismatch;
      current_last_part    <= head_last_part;
      current_poisoned     <= head_poisoned;
      current_take         <= head_take;
      current_chunk        <= head_end[8:6];
      current_shift        <= head_shift;
      current_word         <= head_offset[8:4];
      current_words_left   <= head_words;
    end else if (slot_now && (current_words_left != 6'd0)) begin
      current_word       <= current_word + 5'd1;
      current_words_left <= current_words_left - 6'd1;
    end
  end

  // Drops
  always_ff @(posedge clk) begin
    if (rst) begin
      drop_pulse <= 1'b0;
    end else begin
      drop_pulse <= beat_valid && beat_sop && !head_accept;
    end
  end

  // ==========================================================================
  // Word output and slot state update
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      wr_valid <= 1'b0;
    end else begin
      wr_valid <= emit;
    end
  end

  always_ff @(posedge clk) begin
    wr_tag   <= current_tag;
    wr_chunk <= current_word[4:2];
    wr_word  <= current_word[1:0];
    wr_data  <= window[32*current_shift +: 128];
  end

  // The update leaves with the last word slot. A timeout before the last
  // beat cuts the completion, and it sends none. A timeout in the cycle of
  // the last beat or later meets the update in the slot state table, which
  // applies both in that order.
  logic [3:0] current_cause;

  always_comb begin
    if (current_status_cause != CAUSE_OK) begin
      current_cause = current_status_cause;
    end else if (current_malformed || current_beats_bad) begin
      current_cause = CAUSE_MALFORMED;
    end else if (current_mismatch) begin
      current_cause = CAUSE_MISMATCH;
    end else begin
      current_cause = CAUSE_OK;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      update_valid <= 1'b0;
    end else begin
      update_valid <= tail_pending && current_accept && !current_stopped;
    end
  end

  always_ff @(posedge clk) begin
    update_tag      <= current_tag;
    update_chunk    <= current_chunk;
    update_end      <= current_error || current_last_part;
    update_cause    <= current_cause;
    update_poisoned <= current_poisoned;
    update_take     <= current_take;
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================

  // Beats of one completion come in consecutive cycles
  a_beats_consecutive : assert property (@(posedge clk) disable iff (rst)
    (in_valid && !in_eop) |-> (cpl_valid && !cpl_sop));

  a_completion_starts : assert property (@(posedge clk) disable iff (rst)
    (cpl_valid && cpl_active && !(in_valid && !in_eop)) |-> cpl_sop);

  // Write bound: the word holding the last byte of every accepted payload
  // beat is on wr_* early enough for its bank write to land within
  // WRITE_BOUND cycles of the beat at the port (HEADER_STAGES cycles before
  // this stage). With consecutive beats the word leaves two cycles after
  // this stage, and the bank write lands six cycles after the port. A
  // timeout of the tag on the way cuts the completion.
  logic       bound_payload;
  logic [6:0] bound_tag;
  logic [4:0] bound_word;
  logic [6:0] bound_dword;
  logic [9:0] bound_end;
  logic [6:0] check_dword;
  logic [9:0] check_end;
  logic [9:0] beat_end;
  logic [10:0] beat_start;
  logic [9:0] last_end;

  always_ff @(posedge clk) begin
    if (beat_valid && beat_sop) begin
      check_dword <= head_offset[8:2];
      check_end   <= head_end;
    end
  end

  assign bound_dword = beat_sop ? head_offset[8:2] : check_dword;
  assign bound_end   = beat_sop ? head_end : check_end;
  assign beat_end    = {1'b0, bound_dword, 2'b00} + {beat_index, 4'd4};
  assign last_end    = (beat_end < bound_end) ? beat_end : bound_end;
  assign bound_word  = 5'(({1'b0, last_end} - 11'd1) >> 4);
  assign bound_tag   = beat_sop ? head_tag : current_tag;
  assign beat_start    = {2'b00, bound_dword, 2'b00} + {1'b0, beat_index, 4'd0} - 11'd12;
  assign bound_payload = beat_valid && (beat_index <= head_last_beat)
                      && (beat_sop || (beat_start < {1'b0, bound_end}))
                      && (beat_sop ? (head_write && !head_killed)
                                   : (current_write && !current_cut));

  // Each target waits here until its word leaves, for at most WORD_WINDOW
  // cycles
  logic [WORD_WINDOW:1]      target_valid;
  logic [WORD_WINDOW:1][6:0] target_tag;
  logic [WORD_WINDOW:1][4:0] target_word;
  logic [WORD_WINDOW:1]      target_met;
  logic [WORD_WINDOW:0]      target_done;

  assign target_done[0] = (wr_valid && (wr_tag == bound_tag) && ({wr_chunk, wr_word} == bound_word))
                       || (to_valid && (to_tag == bound_tag));

  for (genvar a = 1; a <= WORD_WINDOW; a++) begin : g_target
    assign target_done[a] = target_met[a]
                         || (wr_valid && (wr_tag == target_tag[a])
                             && ({wr_chunk, wr_word} == target_word[a]))
                         || (to_valid && (to_tag == target_tag[a]));
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      target_valid <= '0;
    end else begin
      target_valid <= {target_valid[WORD_WINDOW-1:1], bound_payload};
    end
    target_tag  <= {target_tag[WORD_WINDOW-1:1], bound_tag};
    target_word <= {target_word[WORD_WINDOW-1:1], bound_word};
    target_met  <= target_done[WORD_WINDOW-1:0];
  end

  a_write_bound : assert property (@(posedge clk) disable iff (rst)
    target_valid[WORD_WINDOW] |-> target_done[WORD_WINDOW]);

endmodule
