// ============================================================================
// rs_lane_fifo.sv    Read return buffer of one release lane
// ============================================================================

module rs_lane_fifo #(
  parameter int WIDTH = 128,
  parameter int DEPTH = 8
)(
  input  logic              clk,
  input  logic              rst,
  input  logic              test_en,
  input  logic              push,
  input  logic [WIDTH-1:0]  push_data,
  input  logic              pop,
  output logic [WIDTH-1:0]  head,
  output logic              filled
);

  localparam int PTR_W   = $clog2(DEPTH);
  localparam int COUNT_W = $clog2(DEPTH + 1);

  logic [WIDTH-1:0]    entries [DEPTH];
  logic [DEPTH-1:0]    entry_clk;
  logic [PTR_W-1:0]    write_ptr;
  logic [PTR_W-1:0]    read_ptr;
  logic [COUNT_W-1:0]  count;

  // Pointers and count
  always_ff @(posedge clk) begin
    if (rst) begin
      write_ptr <= '0;
      read_ptr  <= '0;
      count     <= '0;
      filled    <= 1'b0;
    end else begin
      if (push) begin
        write_ptr <= (write_ptr == PTR_W'(DEPTH - 1)) ? '0 : write_ptr + 1'b1;
      end
      if (pop) begin
        read_ptr <= (read_ptr == PTR_W'(DEPTH - 1)) ? '0 : read_ptr + 1'b1;
      end
      if (push && !pop) begin
        count  <= count + 1'b1;
        filled <= 1'b1;
      end else if (pop && !push) begin
        count  <= count - 1'b1;
        filled <= (count != COUNT_W'(1));
      end
    end
  end

  // Storage, one clock gate per entry
  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    rs_clock_gate u_gate (
      .clk     (clk),
      .enable  (push && (write_ptr == PTR_W'(e))),
      .test_en (test_en),
      .gclk    (entry_clk[e])
    );

    logic [WIDTH-1:0] entry;

    always_ff @(posedge entry_clk[e]) begin
      entry <= push_data;
    end

    assign entries[e] = entry;
  end

  assign head = entries[read_ptr];

  // The release holds a credit for every word it reads
  a_no_overflow : assert property (@(posedge clk) disable iff (rst) !(push && !pop && (count == COUNT_W'(DEPTH))));

endmodule
