// ============================================================================
// rs_fifo.sv    Synchronous flop FIFO with a registered count
// ============================================================================

module rs_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4
)(
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     push,
  input  logic [WIDTH-1:0]         push_data,
  input  logic                     pop,
  output logic [WIDTH-1:0]         head,
  output logic                     empty,
  output logic                     full,
  output logic [$clog2(DEPTH+1)-1:0] count
);

  localparam int PTR_W = (DEPTH > 1) ? $clog2(DEPTH) : 1;

  logic [DEPTH-1:0][WIDTH-1:0] entries;
  logic [PTR_W-1:0]            read_ptr;
  logic [PTR_W-1:0]            write_ptr;

  assign head  = entries[read_ptr];
  assign empty = (count == 0);
  assign full  = (count == ($bits(count))'(DEPTH));

  // Pointers and count
  always_ff @(posedge clk) begin
    if (rst) begin
      read_ptr  <= '0;
      write_ptr <= '0;
      count     <= '0;
    end else begin
      if (push) begin
        write_ptr <= (write_ptr == PTR_W'(DEPTH - 1)) ? '0 : write_ptr + 1'b1;
      end
      if (pop) begin
        read_ptr <= (read_ptr == PTR_W'(DEPTH - 1)) ? '0 : read_ptr + 1'b1;
      end
      if (push && !pop) begin
        count <= count + 1'b1;
      end else if (pop && !push) begin
        count <= count - 1'b1;
      end
    end
  end

  // Storage
  always_ff @(posedge clk) begin
    if (push) begin
      entries[write_ptr] <= push_data;
    end
  end

  // Push when full or pop when empty is a caller fault
  a_no_overflow : assert property (@(posedge clk) disable iff (rst) !(push && full && !pop));
  a_no_underflow : assert property (@(posedge clk) disable iff (rst) !(pop && empty));

endmodule
