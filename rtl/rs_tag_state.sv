// ============================================================================
// rs_tag_state.sv    Slot state of the 128 tags
// ============================================================================

module rs_tag_state
  import rs_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  test_en,

  // Issue
  input  logic [PORTS-1:0]      iss_valid,
  input  logic [PORTS-1:0][6:0] iss_tag,

  // Lookups, one per receiver
  input  logic [PORTS-1:0][6:0] lookup_tag,
  output logic [PORTS-1:0]      lookup_open,
  output logic [PORTS-1:0]      lookup_started,
  output logic [PORTS-1:0][2:0] lookup_chunk,

  // Updates, one per receiver
  input  logic [PORTS-1:0]      update_valid,
  input  logic [PORTS-1:0][6:0] update_tag,
  input  logic [PORTS-1:0][2:0] update_chunk,
  input  logic [PORTS-1:0]      update_end,
  input  logic [PORTS-1:0][3:0] update_cause,
  input  logic [PORTS-1:0]      update_poisoned,
  input  logic [PORTS-1:0]      update_tail,

  // Timeout and slot return
  input  logic                  to_valid,
  input  logic [6:0]            to_tag,
  input  logic                  free_valid,
  input  logic [6:0]            free_tag,

  // Slot end
  output logic [TAGS-1:0]       tag_ended,
  output logic [TAGS-1:0][3:0]  tag_cause,
  output logic [TAGS-1:0]       tag_quarantine
);

  // An end event at cycle x has the slot's last word on wr_* at cycle x,
  // or at x - 1 for a completion whose last word slot put out no word.
  // The bank write lands XBAR_LATENCY - 1 cycles after the word.
  localparam int END_STAGES = XBAR_LATENCY - 1;

  // Per-tag state
  logic [TAGS-1:0]       counting;
  logic [TAGS-1:0][1:0]  owner;
  logic [TAGS-1:0]       started;
  logic [TAGS-1:0][2:0]  chunk;

  // ==========================================================================
  // Timeout delay
  // ==========================================================================

  // A completion updates the table two cycles after its last beat. The
  // timeout is delayed by as much, so that both meet in the order in which
  // they reached the header stage. Only a timeout of an open slot is kept,
  // which also keeps a repeated one off a tag issued again meanwhile.
  logic       timeout_armed;
  logic [6:0] timeout_armed_tag;
  logic       timeout_valid;
  logic [6:0] timeout_tag;

  always_ff @(posedge clk) begin
    if (rst) begin
      timeout_armed <= 1'b0;
      timeout_valid <= 1'b0;
    end else begin
      timeout_armed <= to_valid && counting[to_tag];
      timeout_valid <= timeout_armed;
    end
  end

  always_ff @(posedge clk) begin
    timeout_armed_tag <= to_tag;
    timeout_tag       <= timeout_armed_tag;
  end

  // ==========================================================================
  // Slot rows
  // ==========================================================================

  for (genvar t = 0; t < TAGS; t++) begin : g_tag

    logic [PORTS-1:0] issue_hits;
    logic [PORTS-1:0] update_hits;
    logic             issue_hit;
    logic [1:0]       issue_port;
    logic             update_hit;
    logic             end_hit;
    logic             end_with_word;
    logic             timeout_hit;
    logic             free_hit;
    logic [2:0]       chunk_in;
    logic [3:0]       cause_in;
    logic             poisoned_in;
    logic [3:0]       end_cause;
    logic [3:0]       timeout_cause;
    logic             ending_now;
    logic             ending_late;
    logic             row_load;
    logic             row_clk;

    // Row registers
    logic                  row_counting;
    logic [1:0]            row_owner;
    logic                  row_started;
    logic [2:0]            row_chunk;
    logic                  row_poisoned;
    logic [3:0]            row_cause;
    logic                  row_quarantine;
    logic [END_STAGES-1:0] row_ending;
    logic                  row_ended;

    // Events of this tag
    for (genvar p = 0; p < PORTS; p++) begin : g_port
      assign issue_hits[p]  = iss_valid[p] && (iss_tag[p] == 7'(t));
      assign update_hits[p] = update_valid[p] && (update_tag[p] == 7'(t)) && row_counting
                           && (row_owner == 2'(p));
    end

    assign issue_hit     = |issue_hits;
    assign issue_port    = {issue_hits[3] || issue_hits[2], issue_hits[3] || issue_hits[1]};
    assign update_hit    = |update_hits;
    assign end_hit       = |(update_hits & update_end);
    assign end_with_word = |(update_hits & update_end & update_tail);
    assign timeout_hit   = timeout_valid && (timeout_tag == 7'(t)) && row_counting && !end_hit;
    assign free_hit      = free_valid && (free_tag == 7'(t));

    // Only the owner port updates a tag, so the selects are one-hot
    always_comb begin
      chunk_in    = '0;
      cause_in    = '0;
      poisoned_in = 1'b0;
      for (int p = 0; p < PORTS; p++) begin
        chunk_in    = chunk_in | (update_hits[p] ? update_chunk[p] : 3'd0);
        cause_in    = cause_in | (update_hits[p] ? update_cause[p] : 4'd0);
        poisoned_in = poisoned_in || (update_hits[p] && update_poisoned[p]);
      end
    end

    // The first failure in time is kept: a poisoned slot stays poisoned
    // whatever ends it, and a completion's own failing check comes before
    // its poisoned bit
    always_comb begin
      if (row_poisoned) begin
        end_cause = CAUSE_POISONED;
      end else if (cause_in != CAUSE_OK) begin
        end_cause = cause_in;
      end else if (poisoned_in) begin
        end_cause = CAUSE_POISONED;
      end else begin
        end_cause = CAUSE_OK;
      end
    end

    // A timeout can meet only a completion that leaves the slot open
    assign timeout_cause = (row_poisoned || poisoned_in) ? CAUSE_POISONED : CAUSE_TIMEOUT;

    // The row loads only on its own events
    assign row_load = rst || issue_hit || update_hit || timeout_hit;

    rs_clock_gate u_row_gate (
      .clk     (clk),
      .enable  (row_load),
      .test_en (test_en),
      .gclk    (row_clk)
    );

    always_ff @(posedge row_clk) begin
      if (rst || issue_hit) begin
        row_counting   <= !rst;
        row_owner      <= issue_port;
        row_started    <= 1'b0;
        row_chunk      <= '0;
        row_poisoned   <= 1'b0;
        row_cause      <= CAUSE_OK;
        row_quarantine <= 1'b0;
      end else begin
        row_started  <= 1'b1;
        row_chunk    <= chunk_in;
        row_poisoned <= row_poisoned || poisoned_in;
        // Quarantine when bytes are still owed: a completion that ends
        // the slot without a failing check of its own has taken the last
        // of them, and an error or a timeout leaves some
        if (end_hit) begin
          row_counting   <= 1'b0;
          row_cause      <= end_cause;
          row_quarantine <= (cause_in != CAUSE_OK);
        end else if (timeout_hit) begin
          row_counting   <= 1'b0;
          row_cause      <= timeout_cause;
          row_quarantine <= 1'b1;
        end
      end
    end

    // End events reach tag_ended in the cycle after the bank write of the
    // slot's last word. An ending without a word in its own cycle joins
    // the delay line one stage late.
    assign ending_late = end_with_word || timeout_hit;
    assign ending_now  = end_hit && !end_with_word;

    always_ff @(posedge clk) begin
      if (rst) begin
        row_ending <= '0;
      end else begin
        row_ending <= (row_ending << 1) | END_STAGES'(ending_late)
                    | (END_STAGES'(ending_now) << (END_STAGES - 1));
      end
    end

    always_ff @(posedge clk) begin
      if (rst || issue_hit || free_hit) begin
        row_ended <= 1'b0;
      end else if (row_ending[END_STAGES-1]) begin
        row_ended <= 1'b1;
      end
    end

    // The cause and quarantine of an ended slot hold until it is freed:
    // nothing but an issue may load its row. Written on the loads rather than
    // on the gated registers, which a cycle simulator samples after their
    // own clock edge.
    a_end_stable : assert property (@(posedge clk) disable iff (rst)
      row_ended |-> !(update_hit || timeout_hit));

    assign counting[t]       = row_counting;
    assign owner[t]          = row_owner;
    assign started[t]        = row_started;
    assign chunk[t]          = row_chunk;
    assign tag_cause[t]      = row_cause;
    assign tag_quarantine[t] = row_quarantine;
    assign tag_ended[t]      = row_ended;

  end

  // ==========================================================================
  // Lookups
  // ==========================================================================

  // A lookup also sees the update of its own port and the timeout that the
  // rows take in the same cycle
  for (genvar p = 0; p < PORTS; p++) begin : g_lookup

    logic [TAGS-1:0] open_here;
    logic            update_same;
    logic            timeout_same;

    for (genvar t = 0; t < TAGS; t++) begin : g_open
      assign open_here[t] = counting[t] && (owner[t] == 2'(p));
    end

    assign update_same  = update_valid[p] && (update_tag[p] == lookup_tag[p]);
    assign timeout_same = timeout_valid && (timeout_tag == lookup_tag[p]);

    always_ff @(posedge clk) begin
      if (rst) begin
        lookup_open[p] <= 1'b0;
      end else begin
        lookup_open[p] <= open_here[lookup_tag[p]] && !(update_same && update_end[p])
                       && !timeout_same;
      end
    end

    always_ff @(posedge clk) begin
      lookup_started[p] <= update_same || started[lookup_tag[p]];
      lookup_chunk[p]   <= update_same ? update_chunk[p] : chunk[lookup_tag[p]];
    end

    // A receiver updates only a slot that is open on its own port
    a_update_open : assert property (@(posedge clk) disable iff (rst)
      update_valid[p] |-> (counting[update_tag[p]] && (owner[update_tag[p]] == 2'(p))));

  end

endmodule
