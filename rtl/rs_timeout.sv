// ============================================================================
// rs_timeout.sv    Tick, hold-off, tag deadlines and timeout sweep
// ============================================================================

module rs_timeout
  import rs_pkg::*;
(
  input  logic       clk,
  input  logic       rst,
  input  logic       test_en,

  // Prescaler toggle from the ref_clk domain
  input  logic       ref_toggle,

  // Configuration
  input  logic [7:0] timeout,
  input  logic       holdoff_end,
  output logic       holdoff,

  // Grants
  input  logic       grant_valid,
  input  logic [6:0] grant_tag,

  // Returned slots
  input  logic       ret_valid,
  input  logic       ret_has_tag,
  input  logic [6:0] ret_tag,
  input  logic       ret_quarantine,

  // Sweep results
  output logic       to_valid,
  output logic [6:0] to_tag,
  output logic       release_valid,
  output logic [6:0] release_tag
);

  // Tick
  // The synchronizer output is ignored for three cycles after a core reset,
  // so that a prescaler already at 1 does not give an early tick.
  logic       toggle_sync;
  logic       toggle_seen;
  logic [1:0] settle;
  logic       tick;
  logic [8:0] now;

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
      if (holdoff_end || (tick && now == 9'(HOLDOFF_TICKS - 1))) begin
        holdoff <= 1'b0;
      end
    end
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
  // armed: the deadline is watched; quarantined: the tag is out of the pool
  // until the deadline, else it is outstanding.
  logic [8:0]      deadline_value;
  logic [8:0]      deadline [TAGS];
  logic [TAGS-1:0] armed;
  logic [TAGS-1:0] quarantined;
  logic [TAGS-1:0] grant_hit;
  logic [TAGS-1:0] quarantine_hit;
  logic [TAGS-1:0] free_hit;
  logic [TAGS-1:0] expire_hit;

  assign deadline_value = now + 9'(timeout) + 9'd1;

  always_comb begin
    for (int t = 0; t < TAGS; t++) begin
      grant_hit[t]      = grant_valid && grant_tag == 7'(t);
      quarantine_hit[t] = returned_quarantine && returned_tag == 7'(t);
      free_hit[t]       = returned_free && returned_tag == 7'(t);
    end
  end

  for (genvar t = 0; t < TAGS; t++) begin : g_deadline
    logic deadline_clock;

    rs_clock_gate u_gate (
      .clk     (clk),
      .enable  (grant_hit[t] || quarantine_hit[t]),
      .test_en (test_en),
      .gclk    (deadline_clock)
    );

    logic [8:0] value;

    always_ff @(posedge deadline_clock) begin
      value <= deadline_value;
    end

    assign deadline[t] = value;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      armed       <= '0;
      quarantined <= '0;
    end else begin
      armed       <= (armed & ~free_hit & ~expire_hit) | grant_hit | quarantine_hit;
      quarantined <= (quarantined & ~grant_hit) | quarantine_hit;
    end
  end

  // Sweep, one tag a cycle
  // Stage one reads the tag's state, stage two compares its deadline. A grant
  // or return of the tag during either stage cancels the result.
  logic [6:0] sweep_index;
  logic       check_valid;
  logic [6:0] check_tag;
  logic       check_armed;
  logic       check_quarantined;
  logic [8:0] check_deadline;
  logic       check_cancel;
  logic       touched_now;
  logic       expired;
  logic       act;

  assign touched_now = (grant_valid && grant_tag == check_tag) ||
                       ((returned_quarantine || returned_free) && returned_tag == check_tag);
  assign expired     = !(9'(now - check_deadline) >= 9'd256);
  assign act         = check_valid && check_armed && expired && !check_cancel && !touched_now;

  always_comb begin
    expire_hit = '0;
    expire_hit[check_tag] = act;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      sweep_index   <= '0;
      check_valid   <= 1'b0;
      check_tag     <= '0;
      to_valid      <= 1'b0;
      to_tag        <= '0;
      release_valid <= 1'b0;
      release_tag   <= '0;
    end else begin
      sweep_index   <= sweep_index + 1'b1;
      check_valid   <= 1'b1;
      check_tag     <= sweep_index;
      to_valid      <= act && !check_quarantined;
      to_tag        <= check_tag;
      release_valid <= act && check_quarantined;
      release_tag   <= check_tag;
    end
  end

  always_ff @(posedge clk) begin
    check_armed       <= armed[sweep_index];
    check_quarantined <= quarantined[sweep_index];
    check_deadline    <= deadline[sweep_index];
    check_cancel      <= (grant_valid && grant_tag == sweep_index) ||
                         ((returned_quarantine || returned_free) && returned_tag == sweep_index);
  end

  a_grant_idle : assert property (@(posedge clk) disable iff (rst) grant_valid |-> !armed[grant_tag] || !quarantined[grant_tag]);
  a_no_grant_in_holdoff : assert property (@(posedge clk) disable iff (rst) holdoff |-> !grant_valid);

endmodule
