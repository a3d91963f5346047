// ============================================================================
// rs_timeout.sv    Tick, hold-off, tag deadlines and timeout sweep
// ============================================================================

module rs_timeout
  import rs_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  test_en,

  // Prescaler toggle from the ref_clk domain
  input  logic                  ref_toggle,

  // Configuration
  input  logic [7:0]            timeout,
  input  logic                  holdoff_end,
  output logic                  holdoff,

  // Grants, for the checks only
  input  logic                  grant_valid,
  input  logic [6:0]            grant_tag,

  // Headers taken on the request ports, one cycle late
  input  logic [PORTS-1:0]      sent_valid,
  input  logic [PORTS-1:0][6:0] sent_tag,

  // Returned slots
  input  logic                  ret_valid,
  input  logic                  ret_has_tag,
  input  logic [6:0]            ret_tag,
  input  logic                  ret_quarantine,

  // Sweep results
  output logic                  to_valid,
  output logic [6:0]            to_tag,
  output logic                  release_valid,
  output logic [6:0]            release_tag
);

  // Time width
  // Every stored time is written as now + TIMEOUT + 1, so it lies at most 256
  // ticks ahead. The quarantine, which ends TIMEOUT + 1 ticks after the later
  // of read-out and deadline, is kept as two such times in turn instead of
  // one time up to 512 ticks ahead. A reached time is acted on within two
  // sweep passes, far less than 256 ticks. A half-range compare over 512
  // values is then exact, so times are 9 bits wide, which also count the
  // 512 ticks of the hold-off. One stored quarantine end would need 11.
  localparam int TIME_W = 9;
  localparam int HALF   = 2 ** (TIME_W - 1);

  // Tick
  // The synchronizer output is ignored for three cycles after a core reset,
  // so that a prescaler already at 1 does not give an early tick.
  logic              toggle_sync;
  logic              toggle_seen;
  logic [1:0]        settle;
  logic              tick;
  logic [TIME_W-1:0] now;

  rs_sync u_toggle_sync (
    .clk (clk),
    .rst (rst),
    .d   (ref_toggle),
    .q   (toggle_sync)
  );

  assign tick = settle == 2'd3 && toggle_sync != toggle_seen;

  always_ff @(posedge clk) begin
    if (rst) begin
      toggle_seen <= 1'b0;
      settle      <= '0;
      now         <= '0;
      holdoff     <= 1'b1;
    end else begin
      toggle_seen <= toggle_sync;
      if (settle != 2'd3) begin
        settle <= settle + 1'b1;
      end
      if (tick) begin
        now <= now + 1'b1;
      end
      if (holdoff_end || (tick && now == TIME_W'(HOLDOFF_TICKS - 1))) begin
        holdoff <= 1'b0;
      end
    end
  end

  // Times written by the events
  // Sends, returns and sweep results all reach the tag state one cycle after
  // they happen, so each time is taken from that cycle too. A send takes
  // TIMEOUT as it was then and keeps it with the tag, and both quarantine
  // times take the tag's own TIMEOUT, whatever was written since.
  logic [TIME_W-1:0] deadline_next;
  logic [7:0]        timeout_before;
  logic [7:0]        tag_timeout [TAGS];
  logic [TIME_W-1:0] return_time;
  logic [TIME_W-1:0] expire_time;

  always_ff @(posedge clk) begin
    deadline_next  <= now + TIME_W'(timeout) + 1'b1;
    timeout_before <= timeout;
    return_time    <= now + TIME_W'(tag_timeout[ret_tag]) + 1'b1;
  end

  // Registered return
  logic       returned_quarantine;
  logic       returned_free;
  logic [6:0] returned_tag;

  always_ff @(posedge clk) begin
    if (rst) begin
      returned_quarantine <= 1'b0;
      returned_free       <= 1'b0;
    end else begin
      returned_quarantine <= ret_valid && ret_has_tag && ret_quarantine;
      returned_free       <= ret_valid && ret_has_tag && !ret_quarantine;
    end
  end

  always_ff @(posedge clk) begin
    returned_tag <= ret_tag;
  end

  // Tag state
  //   armed  quarantined
  //   0      0            idle: free, granted and not yet sent, or timed out
  //   1      0            sent, waiting for its deadline
  //   1      1            read out in quarantine, waiting for its deadline
  //   0      1            read out in quarantine, deadline passed, held until
  //                       the stored time
  logic              expire_valid;
  logic [6:0]        expire_tag;
  logic [TIME_W-1:0] deadline [TAGS];
  logic [TAGS-1:0]   armed;
  logic [TAGS-1:0]   quarantined;
  logic [TAGS-1:0]   sent_hit;
  logic [TAGS-1:0]   quarantine_hit;
  logic [TAGS-1:0]   free_hit;
  logic [TAGS-1:0]   expire_hit;
  logic [TAGS-1:0]   write_hit;

  always_comb begin
    for (int t = 0; t < TAGS; t++) begin
      sent_hit[t] = 1'b0;
      for (int p = 0; p < PORTS; p++) begin
        sent_hit[t] = sent_hit[t] || (sent_valid[p] && sent_tag[p] == 7'(t));
      end
      quarantine_hit[t] = returned_quarantine && returned_tag == 7'(t);
      free_hit[t]       = returned_free && returned_tag == 7'(t);
      expire_hit[t]     = expire_valid && expire_tag == 7'(t);
    end
  end

  // A new time is written at the send, at a quarantined read-out whose
  // deadline has passed, and when the deadline of a quarantined tag passes.
  assign write_hit = sent_hit |
                     (quarantine_hit & (~armed | expire_hit)) |
                     (expire_hit & armed & quarantined);

  for (genvar t = 0; t < TAGS; t++) begin : g_deadline
    logic deadline_clock;
    logic timeout_clock;

    rs_clock_gate u_gate (
      .clk     (clk),
      .enable  (write_hit[t]),
      .test_en (test_en),
      .gclk    (deadline_clock)
    );

    rs_clock_gate u_timeout_gate (
      .clk     (clk),
      .enable  (sent_hit[t]),
      .test_en (test_en),
      .gclk    (timeout_clock)
    );

    logic [TIME_W-1:0] value;
    logic [7:0]        kept_timeout;

    always_ff @(posedge deadline_clock) begin
      if (sent_hit[t]) begin
        value <= deadline_next;
      end else if (quarantine_hit[t]) begin
        value <= return_time;
      end else begin
        value <= expire_time;
      end
    end

    always_ff @(posedge timeout_clock) begin
      kept_timeout <= timeout_before;
    end

    assign deadline[t]    = value;
    assign tag_timeout[t] = kept_timeout;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      armed       <= '0;
      quarantined <= '0;
    end else begin
      armed       <= (armed & ~expire_hit & ~free_hit) | sent_hit;
      quarantined <= (quarantined & ~(expire_hit & ~armed)) | quarantine_hit;
    end
  end

  // Sweep, one tag a cycle
  // Stage one reads the tag's state, stage two compares its time, stage three
  // updates the state. A return of the tag during stage one or two cancels
  // the result. One in stage three is merged with it.
  logic [6:0]        sweep_index;
  logic              check_valid;
  logic [6:0]        check_tag;
  logic              check_armed;
  logic              check_quarantined;
  logic [TIME_W-1:0] check_deadline;
  logic [7:0]        check_timeout;
  logic              check_cancel;
  logic              touched_now;
  logic [TIME_W-1:0] elapsed;
  logic              expired;
  logic              act;

  assign touched_now = (returned_quarantine || returned_free) && returned_tag == check_tag;
  assign elapsed     = now - check_deadline;
  assign expired     = elapsed < TIME_W'(HALF);
  assign act         = check_valid && (check_armed || check_quarantined) && expired && !check_cancel && !touched_now;

  always_ff @(posedge clk) begin
    if (rst) begin
      sweep_index   <= '0;
      check_valid   <= 1'b0;
      check_tag     <= '0;
      expire_valid  <= 1'b0;
      expire_tag    <= '0;
      to_valid      <= 1'b0;
      release_valid <= 1'b0;
    end else begin
      sweep_index   <= sweep_index + 1'b1;
      check_valid   <= 1'b1;
      check_tag     <= sweep_index;
      expire_valid  <= act;
      expire_tag    <= check_tag;
      to_valid      <= act && check_armed && !check_quarantined;
      release_valid <= act && !check_armed && check_quarantined;
    end
  end

  always_ff @(posedge clk) begin
    expire_time <= now + TIME_W'(check_timeout) + 1'b1;
  end

  assign to_tag      = expire_tag;
  assign release_tag = expire_tag;

  always_ff @(posedge clk) begin
    check_armed       <= armed[sweep_index];
    check_quarantined <= quarantined[sweep_index];
    check_deadline    <= deadline[sweep_index];
    check_timeout     <= tag_timeout[sweep_index];
    check_cancel      <= (returned_quarantine || returned_free) && returned_tag == sweep_index;
  end

  // State checks
  a_grant_idle : assert property (@(posedge clk) disable iff (rst) grant_valid |-> !armed[grant_tag] && !quarantined[grant_tag]);
  a_no_grant_in_holdoff : assert property (@(posedge clk) disable iff (rst) holdoff |-> !grant_valid);
  a_send_idle : assert property (@(posedge clk) disable iff (rst) |(sent_hit & (armed | quarantined)) == 1'b0);

  // Reference for the quarantine check, kept apart from the state above
  // A quarantined tag may be freed once the later of its read-out tick and
  // its deadline, plus its own TIMEOUT + 1 from its send, has been reached.
  localparam int REFERENCE_W = 16;

  logic [TAGS-1:0]               reference_held;
  logic [REFERENCE_W-TIME_W-1:0] reference_epoch;
  logic [REFERENCE_W-1:0]        reference_now;
  logic [REFERENCE_W-1:0]        reference_now_before;
  logic [7:0]                    reference_timeout;
  logic [7:0]                    reference_sent_timeout [TAGS];
  logic [REFERENCE_W-1:0]        reference_deadline [TAGS];
  logic [REFERENCE_W-1:0]        reference_free_at [TAGS];
  logic [REFERENCE_W-1:0]        reference_later;
  logic [REFERENCE_W-1:0]        reference_wait;

  assign reference_now   = {reference_epoch, now};
  assign reference_later = (reference_deadline[returned_tag] - reference_now_before) < REFERENCE_W'(2 ** (REFERENCE_W - 1)) ?
                           reference_deadline[returned_tag] : reference_now_before;
  assign reference_wait  = reference_now_before - reference_free_at[release_tag];

  always_ff @(posedge clk) begin
    if (rst) begin
      reference_held       <= '0;
      reference_epoch      <= '0;
      reference_now_before <= '0;
    end else begin
      reference_now_before <= reference_now;
      if (tick && now == '1) begin
        reference_epoch <= reference_epoch + 1'b1;
      end
      for (int t = 0; t < TAGS; t++) begin
        if (quarantine_hit[t]) begin
          reference_held[t] <= 1'b1;
        end else if (release_valid && release_tag == 7'(t)) begin
          reference_held[t] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    reference_timeout <= timeout;
    for (int t = 0; t < TAGS; t++) begin
      if (sent_hit[t]) begin
        reference_deadline[t]     <= reference_now_before + REFERENCE_W'(reference_timeout) + 1'b1;
        reference_sent_timeout[t] <= reference_timeout;
      end
      if (quarantine_hit[t]) begin
        reference_free_at[t] <= reference_later + REFERENCE_W'(reference_sent_timeout[t]) + 1'b1;
      end
    end
  end

  a_quarantine_held : assert property (@(posedge clk) disable iff (rst)
    release_valid |-> reference_held[release_tag] && reference_wait < REFERENCE_W'(2 ** (REFERENCE_W - 1)));

endmodule
