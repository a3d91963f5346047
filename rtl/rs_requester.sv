// ============================================================================
// rs_requester.sv    Memory read request header and issue of one port
// ============================================================================

module rs_requester (
  input  logic         clk,
  input  logic         rst,

  // Granted request
  input  logic         issue_valid,
  input  logic [63:0]  issue_address,
  input  logic [9:0]   issue_length,
  input  logic [6:0]   issue_tag,
  input  logic [9:0]   issue_wire_tag,
  output logic         room_next,

  // Configuration
  input  logic [15:0]  requester_id,

  // Request output
  output logic         req_valid,
  input  logic         req_ready,
  output logic [127:0] req_data,

  // Header taken, to the timer
  output logic         sent_valid,
  output logic [6:0]   sent_tag,

  // Tag context of the receiver
  output logic         iss_valid,
  output logic [6:0]   iss_tag,
  output logic [9:0]   iss_wire_tag,
  output logic [8:0]   iss_offset,
  output logic [9:0]   iss_length
);

  localparam int PENDING_DEPTH = 2;
  localparam int PENDING_W     = 64 + 10 + 7 + 10;

  // Granted requests waiting for the output stage
  logic [PENDING_W-1:0] pending;
  logic                 pending_empty;
  logic                 pending_full;
  logic [1:0]           pending_count;
  logic                 send;
  logic                 out_room;

  rs_fifo #(
    .WIDTH (PENDING_W),
    .DEPTH (PENDING_DEPTH)
  ) u_pending (
    .clk       (clk),
    .rst       (rst),
    .push      (issue_valid),
    .push_data ({issue_address, issue_length, issue_tag, issue_wire_tag}),
    .pop       (send),
    .head      (pending),
    .empty     (pending_empty),
    .full      (pending_full),
    .count     (pending_count)
  );

  // Room for a grant made next cycle, which arrives one cycle after that
  assign room_next = pending_count == 2'd0 || (pending_count == 2'd1 && !issue_valid);
  assign send      = !pending_empty && out_room;

  // Header fields
  logic [63:0] address;
  logic [9:0]  length;
  logic [6:0]  tag;
  logic [9:0]  wire_tag;
  logic        four_dw;
  logic [10:0] dword_count;
  logic [1:0]  last_byte;
  logic [3:0]  first_enable;
  logic [3:0]  last_enable;
  logic [31:0] dword0;
  logic [31:0] dword1;
  logic [31:0] dword2;
  logic [31:0] dword3;

  assign {address, length, tag, wire_tag} = pending;

  assign four_dw     = address[63:32] != 32'd0;
  assign dword_count = 11'(({9'd0, address[1:0]} + {1'b0, length} + 11'd3) >> 2);
  assign last_byte   = 2'(address[1:0] + length[1:0] - 2'd1);

  always_comb begin
    first_enable = 4'b1111 << address[1:0];
    last_enable  = 4'b1111 >> (2'd3 - last_byte);
    if (dword_count == 11'd1) begin
      first_enable = first_enable & last_enable;
      last_enable  = 4'b0000;
    end
  end

  assign dword0 = {2'b00, four_dw, 5'b00000, wire_tag[9], 3'b000, wire_tag[8], 9'd0, dword_count[9:0]};
  assign dword1 = {requester_id, wire_tag[7:0], last_enable, first_enable};
  assign dword2 = four_dw ? address[63:32] : {address[31:2], 2'b00};
  assign dword3 = four_dw ? {address[31:2], 2'b00} : 32'd0;

  // Output stage
  rs_skid #(
    .WIDTH (128)
  ) u_output (
    .clk       (clk),
    .rst       (rst),
    .in_valid  (send),
    .in_ready  (out_room),
    .in_data   ({dword3, dword2, dword1, dword0}),
    .out_valid (req_valid),
    .out_ready (req_ready),
    .out_data  (req_data)
  );

  // Issue, in the cycle the header can first be presented
  always_ff @(posedge clk) begin
    if (rst) begin
      iss_valid <= 1'b0;
    end else begin
      iss_valid <= send;
    end
  end

  always_ff @(posedge clk) begin
    if (send) begin
      iss_tag      <= tag;
      iss_wire_tag <= wire_tag;
      iss_offset   <= address[8:0];
      iss_length   <= length;
    end
  end

  // Header taken
  // The tag index is bits [6:0] of the wire tag in both tag modes, so it is
  // read back from DW 1 of the header instead of being carried beside it.
  always_ff @(posedge clk) begin
    if (rst) begin
      sent_valid <= 1'b0;
    end else begin
      sent_valid <= req_valid && req_ready;
    end
  end

  always_ff @(posedge clk) begin
    sent_tag <= req_data[46:40];
  end

  a_room : assert property (@(posedge clk) disable iff (rst) !(issue_valid && pending_full));
  a_dwords : assert property (@(posedge clk) disable iff (rst) send |-> dword_count >= 11'd1 && dword_count <= 11'd128);

endmodule
