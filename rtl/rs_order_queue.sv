// ============================================================================
// rs_order_queue.sv    Release order queue of cut requests
// ============================================================================

module rs_order_queue
  import rs_pkg::*;
(
  input  logic       clk,
  input  logic       rst,
  input  logic       test_en,

  // Push of a cut request or an empty entry
  input  logic       push,
  input  roq_entry_t push_entry,
  output logic [6:0] push_index,
  output logic       full,

  // Tag written at the grant
  input  logic       tag_write,
  input  logic [6:0] tag_write_index,
  input  logic [6:0] tag_write_tag,

  // Head
  output logic       head_valid,
  output roq_entry_t head,
  input  logic       pop,

  // Slot return ends the hold of one entry
  input  logic       ret_valid
);

  localparam int DEPTH   = ROQ_DEPTH;
  localparam int FIELD_W = 44;

  // Storage, each entry loaded once at the push and once at the grant
  logic [FIELD_W-1:0] stored_fields    [DEPTH];
  logic               stored_tag_valid [DEPTH];
  logic [6:0]         stored_tag       [DEPTH];
  logic [FIELD_W-1:0] push_fields;
  logic [DEPTH-1:0]   push_hit;
  logic [DEPTH-1:0]   tag_hit;
  logic [6:0]         write_pointer;

  assign push_fields = {push_entry.empty, push_entry.cause, push_entry.port, push_entry.offset,
                        push_entry.length, push_entry.read_id, push_entry.first, push_entry.last};
  assign push_index  = write_pointer;

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      push_hit[i] = push && write_pointer == 7'(i);
      tag_hit[i]  = tag_write && tag_write_index == 7'(i);
    end
  end

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic push_clock;
    logic tag_clock;

    rs_clock_gate u_push_gate (
      .clk     (clk),
      .enable  (push_hit[i]),
      .test_en (test_en),
      .gclk    (push_clock)
    );

    rs_clock_gate u_tag_gate (
      .clk     (clk),
      .enable  (push_hit[i] || tag_hit[i]),
      .test_en (test_en),
      .gclk    (tag_clock)
    );

    logic [FIELD_W-1:0] fields;
    logic               tag_valid;
    logic [6:0]         tag;

    always_ff @(posedge push_clock) begin
      fields <= push_fields;
    end

    // A push clears the tag, a grant sets it
    always_ff @(posedge tag_clock) begin
      tag_valid <= tag_hit[i];
      tag       <= tag_write_tag;
    end

    assign stored_fields[i]    = fields;
    assign stored_tag_valid[i] = tag_valid;
    assign stored_tag[i]       = tag;
  end

  // Pointers and counts
  logic [6:0] read_pointer;
  logic [6:0] next_pointer;
  logic [7:0] stored_count;
  logic [7:0] stored_count_next;
  logic [7:0] held_count;
  logic [7:0] held_count_next;
  logic       popped;
  logic       returned;

  assign popped = pop && head_valid;

  always_comb begin
    stored_count_next = stored_count;
    if (push && !popped) begin
      stored_count_next = stored_count + 1'b1;
    end else if (popped && !push) begin
      stored_count_next = stored_count - 1'b1;
    end
    held_count_next = held_count;
    if (push && !returned) begin
      held_count_next = held_count + 1'b1;
    end else if (returned && !push) begin
      held_count_next = held_count - 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      next_pointer  <= 7'd1;
      stored_count  <= '0;
      held_count    <= '0;
      returned      <= 1'b0;
      full          <= 1'b0;
    end else begin
      returned      <= ret_valid;
      stored_count  <= stored_count_next;
      held_count    <= held_count_next;
      full          <= held_count_next == 8'(DEPTH) || stored_count_next == 8'(DEPTH);
      if (push) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (popped) begin
        read_pointer <= next_pointer;
        next_pointer <= next_pointer + 1'b1;
      end
    end
  end

  // Head register
  // The entry behind the head is read ahead through next_pointer, and a
  // grant to that entry or to the head in the same cycle is bypassed.
  roq_entry_t following;
  logic       following_tagged;

  always_comb begin
    {following.empty, following.cause, following.port, following.offset,
     following.length, following.read_id, following.first, following.last} = stored_fields[next_pointer];
    following.tag_valid = stored_tag_valid[next_pointer];
    following.tag       = stored_tag[next_pointer];
    following_tagged    = tag_write && tag_write_index == next_pointer;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid <= 1'b0;
      head       <= '0;
    end else begin
      head_valid <= stored_count_next != '0;
      if (popped && stored_count > 8'd1) begin
        head <= following;
        if (following_tagged) begin
          head.tag_valid <= 1'b1;
          head.tag       <= tag_write_tag;
        end
      end else if ((popped || !head_valid) && push) begin
        head <= push_entry;
      end else if (head_valid && tag_write && tag_write_index == read_pointer) begin
        head.tag_valid <= 1'b1;
        head.tag       <= tag_write_tag;
      end
    end
  end

  // Queue checks
  a_no_overflow  : assert property (@(posedge clk) disable iff (rst) !(push && full));
  a_held_returns : assert property (@(posedge clk) disable iff (rst) !(returned && held_count == '0));
  a_head_matches : assert property (@(posedge clk) disable iff (rst) head_valid == (stored_count != '0));

endmodule
