// ============================================================================
// rs_splitter.sv    Read cutting, port striping and request queues
// ============================================================================

module rs_splitter
  import rs_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   test_en,

  // Configuration
  input  logic [1:0]             req_size,
  input  logic [3:0]             port_enable,

  // Oldest uncut read
  input  logic                   fetch_valid,
  output logic                   fetch_take,
  input  logic [63:0]            fetch_address,
  input  logic [21:0]            fetch_length,
  input  logic [15:0]            fetch_read_id,
  input  logic                   fetch_bad_length,
  input  logic [READ_W-1:0]      fetch_slot,
  output logic                   read_finished,

  // Address of an open read, for requests moved from the overflow store
  output logic                   lookup_read,
  output logic [READ_W-1:0]      lookup_slot,
  input  logic [63:0]            lookup_address,

  // Request queues, to the allocator
  output logic [PORTS-1:0]       queue_ready_next,
  output logic [PORTS-1:0][63:0] queue_address,
  output logic [PORTS-1:0][9:0]  queue_length,
  output logic [PORTS-1:0][6:0]  queue_roq_index,
  input  logic [PORTS-1:0]       queue_pop,

  // Tag of a granted request
  input  logic                   roq_tag_write,
  input  logic [6:0]             roq_tag_index,
  input  logic [6:0]             roq_tag,

  // Release order queue head
  output logic                   roq_valid,
  output roq_entry_t             roq_head,
  input  logic                   roq_pop,
  input  logic                   ret_valid
);

  localparam int QUEUE_DEPTH = 4;
  localparam int QUEUE_W     = 64 + 10 + 7;

  // Current read
  logic        current_valid;
  logic        current_empty;
  logic [3:0]  current_cause;
  logic [63:0] current_address;
  logic [21:0] current_remaining;
  logic [9:0]  current_span;
  logic [15:0] current_read_id;
  logic [5:0]  current_slot;
  logic        current_first;
  logic        current_last;

  // Request size
  logic [9:0]  size_bytes;
  logic [8:0]  size_mask;
  logic [9:0]  load_span;

  assign size_bytes = 10'd64 << req_size;
  assign size_mask  = 9'(size_bytes - 1'b1);
  assign load_span  = size_bytes - {1'b0, fetch_address[8:0] & size_mask};

  // Port pointer, carried from read to read
  // The target port is kept in a register, picked from the pointer that the
  // current cycle leaves, so the step decision starts from flops.
  logic [1:0]       port_pointer;
  logic [1:0]       port_pointer_next;
  logic             port_found;
  logic             next_found;
  logic [PORTS-1:0] next_pick;
  logic [1:0]       next_target;
  logic [PORTS-1:0] target_pick;
  logic [1:0]       target;

  rs_rr_pick #(
    .N (PORTS)
  ) u_target (
    .request (port_enable),
    .pointer (port_pointer_next),
    .found   (next_found),
    .pick    (next_pick),
    .index   (next_target)
  );

  // Cut step
  // Every cut request has a free index in the release order queue, and the
  // overflow store has an entry for each index, so cutting waits only while
  // 128 requests are held. A request goes straight to its port queue while
  // that port has nothing in the overflow store or on its way from it.
  logic             roq_full;
  logic [6:0]       roq_index;
  logic [PORTS-1:0] queue_full;
  logic [PORTS-1:0] queue_empty;
  logic [PORTS-1:0][2:0] queue_count;
  logic [PORTS-1:0] queue_push;
  logic [PORTS-1:0] direct_push;
  logic [PORTS-1:0] overflow_push;
  logic [PORTS-1:0] overflow_busy;
  logic [PORTS-1:0] move_push;
  logic             last_request;
  logic [9:0]       request_length;
  logic             step;
  logic             finishing;
  roq_entry_t       entry;

  // The last-request flag is kept in a register, off the fetch path
  assign last_request   = current_last;
  assign request_length = last_request ? current_remaining[9:0] : current_span;
  assign step           = current_valid && !roq_full;
  assign finishing      = step && (current_empty || last_request);
  assign read_finished  = finishing;
  assign fetch_take     = fetch_valid && (!current_valid || finishing);
  assign direct_push    = target_pick & {PORTS{step && !current_empty}} & ~queue_full & ~overflow_busy;
  assign overflow_push  = target_pick & {PORTS{step && !current_empty}} & ~direct_push;
  assign queue_push     = direct_push | move_push;

  assign port_pointer_next = (step && !current_empty) ? target + 1'b1 : port_pointer;

  always_comb begin
    entry           = '0;
    entry.empty     = current_empty;
    entry.cause     = current_empty ? current_cause : CAUSE_OK;
    entry.port      = current_empty ? 2'd0 : target;
    entry.offset    = current_address[8:0];
    entry.length    = current_empty ? 10'd0 : request_length;
    entry.read_id   = current_read_id;
    entry.first     = current_first;
    entry.last      = current_empty || last_request;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      current_valid <= 1'b0;
      current_empty <= 1'b0;
      current_cause <= CAUSE_OK;
      current_first <= 1'b0;
      port_pointer  <= '0;
      port_found    <= 1'b1;
      target_pick   <= 4'b0001;
      target        <= '0;
    end else begin
      if (fetch_take) begin
        current_valid <= 1'b1;
        current_empty <= fetch_bad_length || !port_found;
        current_cause <= fetch_bad_length ? CAUSE_BAD_LENGTH : CAUSE_NO_PORT;
        current_first <= 1'b1;
      end else if (finishing) begin
        current_valid <= 1'b0;
      end else if (step) begin
        current_first <= 1'b0;
      end
      port_pointer <= port_pointer_next;
      port_found   <= next_found;
      target_pick  <= next_pick;
      target       <= next_target;
    end
  end

  // Address and count, no reset needed behind current_valid
  logic [10:0] two_spans;

  assign two_spans = 11'(current_span) + 11'(size_bytes);

  always_ff @(posedge clk) begin
    if (fetch_take) begin
      current_address   <= fetch_address;
      current_remaining <= fetch_length;
      current_span      <= load_span;
      current_read_id   <= fetch_read_id;
      current_slot      <= fetch_slot;
      current_last      <= (fetch_length[21:10] == '0) && (fetch_length[9:0] <= load_span);
    end else if (step) begin
      current_address   <= current_address + 64'(current_span);
      current_remaining <= current_remaining - 22'(current_span);
      current_span      <= size_bytes;
      current_last      <= (current_remaining[21:11] == '0) && (current_remaining[10:0] <= two_spans);
    end
  end

  // Overflow store, one entry for each release order queue index
  // An entry keeps the request's read slot and the address bits below 4 MB.
  // Requests after the first of a read start on a 64-byte boundary, and a
  // read is shorter than 4 MB, so the read's address gives the rest.
  localparam int STORE_W = READ_W + 1 + 16 + 10;

  logic [PORTS-1:0][7:0] overflow_count;
  logic [PORTS-1:0][6:0] overflow_head;
  logic [PORTS-1:0][6:0] overflow_tail;
  logic [6:0]            overflow_tail_pick;
  logic [PORTS-1:0]      move_take;
  logic [6:0]            move_next;
  logic [STORE_W-1:0]    store_entry [ROQ_DEPTH];
  logic [6:0]            store_next [ROQ_DEPTH];
  logic [STORE_W-1:0]    store_write;
  logic [PORTS-1:0]      link_write;

  assign store_write = {current_slot, current_first, current_address[21:6], request_length};

  for (genvar e = 0; e < ROQ_DEPTH; e++) begin : g_store
    logic entry_write;
    logic next_write;
    logic entry_clock;
    logic next_clock;

    assign entry_write = (|overflow_push) && (roq_index == 7'(e));
    assign next_write  = |(link_write & overflow_push);

    rs_clock_gate u_entry_gate (
      .clk     (clk),
      .enable  (entry_write),
      .test_en (test_en),
      .gclk    (entry_clock)
    );

    logic [STORE_W-1:0] entry_value;
    logic [6:0]         next_value;

    always_ff @(posedge entry_clock) begin
      entry_value <= store_write;
    end

    rs_clock_gate u_next_gate (
      .clk     (clk),
      .enable  (next_write && (overflow_tail_pick == 7'(e))),
      .test_en (test_en),
      .gclk    (next_clock)
    );

    always_ff @(posedge next_clock) begin
      next_value <= roq_index;
    end

    assign store_entry[e] = entry_value;
    assign store_next[e]  = next_value;
  end

  // Overflow lists, one a port, in cut order
  always_comb begin
    overflow_tail_pick = '0;
    for (int p = 0; p < PORTS; p++) begin
      link_write[p] = overflow_count[p] != '0;
      if (target_pick[p]) begin
        overflow_tail_pick = overflow_tail[p];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      overflow_count <= '0;
    end else begin
      for (int p = 0; p < PORTS; p++) begin
        if (overflow_push[p] && !move_take[p]) begin
          overflow_count[p] <= overflow_count[p] + 1'b1;
        end else if (move_take[p] && !overflow_push[p]) begin
          overflow_count[p] <= overflow_count[p] - 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < PORTS; p++) begin
      if (overflow_push[p]) begin
        overflow_tail[p] <= roq_index;
      end
      if (overflow_push[p] && (overflow_count[p] == '0 || (move_take[p] && overflow_count[p] == 8'd1))) begin
        overflow_head[p] <= roq_index;
      end else if (move_take[p]) begin
        overflow_head[p] <= move_next;
      end
    end
  end

  // Move from the overflow store to the port queues
  // Stage one picks a port with room and reads its oldest entry, stage two
  // looks up the read's address, stage three pushes the request. A port is
  // picked while its queue count plus its moves in flight is below the
  // queue depth, so it can take a move every cycle and every move finds room.
  logic [1:0]            move_pointer;
  logic [PORTS-1:0]      move_request;
  logic [PORTS-1:0]      lookup_pick;
  logic [PORTS-1:0]      land_pick;
  logic [PORTS-1:0]      move_room;
  logic                  move_found;
  logic [PORTS-1:0]      move_pick;
  logic [1:0]            move_port;
  logic [STORE_W-1:0]    move_entry;
  logic                  lookup_valid;
  logic [6:0]            lookup_index;
  logic                  lookup_first;
  logic [15:0]           lookup_low;
  logic [9:0]            lookup_length;
  logic [6:0]            land_index;
  logic                  land_first;
  logic [15:0]           land_low;
  logic [9:0]            land_length;
  logic [63:0]           land_address;
  logic                  land_carry;

  for (genvar p = 0; p < PORTS; p++) begin : g_move_request
    assign move_room[p]     = 4'(queue_count[p]) + 4'(lookup_pick[p]) + 4'(land_pick[p]) < 4'(QUEUE_DEPTH);
    assign overflow_busy[p] = (overflow_count[p] != '0) || lookup_pick[p] || land_pick[p];
    assign move_request[p]  = (overflow_count[p] != '0) && move_room[p];
  end

  rs_rr_pick #(
    .N (PORTS)
  ) u_move_pick (
    .request (move_request),
    .pointer (move_pointer),
    .found   (move_found),
    .pick    (move_pick),
    .index   (move_port)
  );

  assign move_take  = move_pick;
  assign move_entry = store_entry[overflow_head[move_port]];
  assign move_next  = store_next[overflow_head[move_port]];

  always_ff @(posedge clk) begin
    if (rst) begin
      move_pointer <= '0;
      lookup_valid <= 1'b0;
      lookup_pick  <= '0;
      land_pick    <= '0;
    end else begin
      if (move_found) begin
        move_pointer <= move_port + 1'b1;
      end
      lookup_valid <= move_found;
      lookup_pick  <= move_pick & {PORTS{move_found}};
      land_pick    <= lookup_pick;
    end
  end

  always_ff @(posedge clk) begin
    lookup_index  <= overflow_head[move_port];
    lookup_slot   <= move_entry[STORE_W-1 -: READ_W];
    lookup_first  <= move_entry[26];
    lookup_low    <= move_entry[25:10];
    lookup_length <= move_entry[9:0];
    land_index    <= lookup_index;
    land_first    <= lookup_first;
    land_low      <= lookup_low;
    land_length   <= lookup_length;
  end

  assign lookup_read  = lookup_valid;
  assign land_carry   = land_low < lookup_address[21:6];
  assign land_address = land_first ? lookup_address
                                   : {lookup_address[63:22] + 42'(land_carry), land_low, 6'd0};
  assign move_push    = land_pick;

  // Request queues, one a port
  for (genvar p = 0; p < PORTS; p++) begin : g_queue
    logic [QUEUE_W-1:0]               queue_head;

    rs_fifo #(
      .WIDTH (QUEUE_W),
      .DEPTH (QUEUE_DEPTH)
    ) u_queue (
      .clk       (clk),
      .rst       (rst),
      .push      (queue_push[p]),
      .push_data (move_push[p] ? {land_address, land_length, land_index}
                               : {current_address, request_length, roq_index}),
      .pop       (queue_pop[p]),
      .head      (queue_head),
      .empty     (queue_empty[p]),
      .full      (queue_full[p]),
      .count     (queue_count[p])
    );

    assign queue_address[p]    = queue_head[QUEUE_W-1 -: 64];
    assign queue_length[p]     = queue_head[16:7];
    assign queue_roq_index[p]  = queue_head[6:0];
    assign queue_ready_next[p] = !queue_empty[p] || queue_push[p];
  end

  // Release order queue
  rs_order_queue u_order (
    .clk             (clk),
    .rst             (rst),
    .test_en         (test_en),
    .push            (step),
    .push_entry      (entry),
    .push_index      (roq_index),
    .full            (roq_full),
    .tag_write       (roq_tag_write),
    .tag_write_index (roq_tag_index),
    .tag_write_tag   (roq_tag),
    .head_valid      (roq_valid),
    .head            (roq_head),
    .pop             (roq_pop),
    .ret_valid       (ret_valid)
  );

  // A move never lands on a full queue, even without a pop in its cycle
  a_move_room : assert property (@(posedge clk) disable iff (rst)
    (land_pick & queue_full) == '0);

  a_last_flag : assert property (@(posedge clk) disable iff (rst)
    current_valid && !current_empty |-> current_last == ((current_remaining[21:10] == '0) && (current_remaining[9:0] <= current_span)));

  // A request never crosses its size boundary
  a_request_bound : assert property (@(posedge clk) disable iff (rst)
    step && !current_empty |-> 11'(current_address[8:0] & size_mask) + 11'(request_length) <= 11'(size_bytes));

endmodule
