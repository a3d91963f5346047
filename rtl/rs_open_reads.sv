// ============================================================================
// rs_open_reads.sv    Table of the 64 open reads
// ============================================================================

module rs_open_reads
  import rs_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  // New reads from the intake
  input  logic        push_valid,
  input  logic [63:0] push_address,
  input  logic [21:0] push_length,
  input  logic [15:0] push_read_id,
  input  logic        push_bad_length,
  output logic        open_full,
  output logic        open_almost_full,
  output logic        all_cut,

  // Oldest uncut read, to the splitter
  output logic        fetch_valid,
  input  logic        fetch_take,
  output logic [63:0] fetch_address,
  output logic [21:0] fetch_length,
  output logic [15:0] fetch_read_id,
  output logic        fetch_bad_length,
  output logic [READ_W-1:0] fetch_slot,
  input  logic        read_finished,

  // Address of an open read, one cycle after the lookup
  input  logic        lookup_read,
  input  logic [READ_W-1:0] lookup_slot,
  output logic [63:0] lookup_address,

  // Done record accepted
  input  logic        done_accept
);

  logic [READ_W-1:0] write_pointer;
  logic [READ_W-1:0] fetch_pointer;
  logic [READ_W:0]   open_count;
  logic [READ_W:0]   open_count_next;
  logic [READ_W:0]   uncut_count;
  logic [READ_W:0]   uncut_count_next;
  logic [READ_W:0]   unfetched_count;
  logic              fetch_read;
  logic [63:0]       info_write;
  logic [63:0]       info_read;
  logic [63:0]       address_read;
  logic [63:0]       address_held;
  logic              address_fresh;

  // Fetch whenever the read register is free or being taken, unless a lookup
  // has the address table in this cycle
  assign fetch_read = (unfetched_count != '0) && (!fetch_valid || fetch_take) && !lookup_read;

  // Occupancy
  always_comb begin
    open_count_next = open_count;
    if (push_valid && !done_accept) begin
      open_count_next = open_count + 1'b1;
    end else if (done_accept && !push_valid) begin
      open_count_next = open_count - 1'b1;
    end
    uncut_count_next = uncut_count;
    if (push_valid && !read_finished) begin
      uncut_count_next = uncut_count + 1'b1;
    end else if (read_finished && !push_valid) begin
      uncut_count_next = uncut_count - 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer    <= '0;
      fetch_pointer    <= '0;
      fetch_slot       <= '0;
      open_count       <= '0;
      uncut_count      <= '0;
      unfetched_count  <= '0;
      open_full        <= 1'b0;
      open_almost_full <= 1'b0;
      all_cut          <= 1'b1;
      fetch_valid      <= 1'b0;
    end else begin
      open_count       <= open_count_next;
      uncut_count      <= uncut_count_next;
      open_full        <= open_count_next == 7'(READS);
      open_almost_full <= open_count_next == 7'(READS - 1);
      all_cut          <= uncut_count_next == '0;
      if (push_valid) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (fetch_read) begin
        fetch_pointer <= fetch_pointer + 1'b1;
        fetch_slot    <= fetch_pointer;
      end
      if (push_valid && !fetch_read) begin
        unfetched_count <= unfetched_count + 1'b1;
      end else if (fetch_read && !push_valid) begin
        unfetched_count <= unfetched_count - 1'b1;
      end
      if (fetch_read) begin
        fetch_valid <= 1'b1;
      end else if (fetch_take) begin
        fetch_valid <= 1'b0;
      end
    end
  end

  // Address table
  // A lookup overwrites the read data, so the fetched address is kept in a
  // register from the cycle after its read.
  rs_regfile_64x64 u_address (
    .clk   (clk),
    .read  (fetch_read || lookup_read),
    .raddr (lookup_read ? lookup_slot : fetch_pointer),
    .rdata (address_read),
    .write (push_valid),
    .waddr (write_pointer),
    .wdata (push_address)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      address_fresh <= 1'b0;
    end else begin
      address_fresh <= fetch_read;
    end
  end

  always_ff @(posedge clk) begin
    if (address_fresh) begin
      address_held <= address_read;
    end
  end

  assign fetch_address  = address_fresh ? address_read : address_held;
  assign lookup_address = address_read;

  // Length, read identifier and length check
  assign info_write = {25'd0, push_bad_length, push_read_id, push_length};

  rs_regfile_64x64 u_info (
    .clk   (clk),
    .read  (fetch_read),
    .raddr (fetch_pointer),
    .rdata (info_read),
    .write (push_valid),
    .waddr (write_pointer),
    .wdata (info_write)
  );

  assign fetch_length     = info_read[21:0];
  assign fetch_read_id    = info_read[37:22];
  assign fetch_bad_length = info_read[38];

  // Occupancy checks
  a_open_bound : assert property (@(posedge clk) disable iff (rst) !(push_valid && open_full));
  a_done_known : assert property (@(posedge clk) disable iff (rst) !(done_accept && open_count == '0));
  a_cut_known  : assert property (@(posedge clk) disable iff (rst) !(read_finished && uncut_count == '0));
  a_take_valid : assert property (@(posedge clk) disable iff (rst) !(fetch_take && !fetch_valid));
  a_lookup_open : assert property (@(posedge clk) disable iff (rst) !(lookup_read && open_count == '0));

endmodule
