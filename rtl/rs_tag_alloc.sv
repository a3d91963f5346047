// ============================================================================
// rs_tag_alloc.sv    Tag pool, one grant a cycle, generations
// ============================================================================

module rs_tag_alloc
  import rs_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,

  // Configuration
  input  logic [31:0]            tag_limits,
  input  logic                   tag_mode,
  input  logic                   holdoff,

  // Queued requests
  input  logic [PORTS-1:0]       queue_ready_next,
  input  logic [PORTS-1:0][63:0] queue_address,
  input  logic [PORTS-1:0][9:0]  queue_length,
  input  logic [PORTS-1:0][6:0]  queue_roq_index,
  output logic [PORTS-1:0]       queue_pop,

  // Granted requests, to the requesters
  input  logic [PORTS-1:0]       requester_room_next,
  output logic [PORTS-1:0]       issue_valid,
  output logic [63:0]            issue_address,
  output logic [9:0]             issue_length,
  output logic [6:0]             issue_tag,
  output logic [9:0]             issue_wire_tag,

  // Tag into the release order queue and the timer
  output logic                   issue_any,
  output logic [6:0]             issue_roq_index,

  // Returned tags
  input  logic                   ret_valid,
  input  logic                   ret_has_tag,
  input  logic [6:0]             ret_tag,
  input  logic [1:0]             ret_port,
  input  logic                   ret_quarantine,
  input  logic                   release_valid,
  input  logic [6:0]             release_tag
);

  // Registered return
  logic       returned;
  logic [6:0] returned_tag;
  logic [1:0] returned_port;
  logic       returned_free;

  always_ff @(posedge clk) begin
    if (rst) begin
      returned      <= 1'b0;
      returned_free <= 1'b0;
    end else begin
      returned      <= ret_valid && ret_has_tag;
      returned_free <= ret_valid && ret_has_tag && !ret_quarantine;
    end
  end

  always_ff @(posedge clk) begin
    returned_tag  <= ret_tag;
    returned_port <= ret_port;
  end

  // Pool and arbitration state
  logic [POOL_BANKS-1:0][POOL_BANK_W-1:0] free;
  logic [POOL_BANKS-1:0]                  bank_free;
  logic [PORTS-1:0]                       eligible;
  logic [1:0]                             port_pointer;
  logic [1:0]                             bank_pointer;
  logic [PORTS-1:0][7:0]                  outstanding;

  // Grant cycle
  logic [PORTS-1:0]      port_request;
  logic                  port_found;
  logic [PORTS-1:0]      port_pick;
  logic [1:0]            port_index;
  logic                  bank_found;
  logic [POOL_BANKS-1:0] bank_pick;
  logic [1:0]            bank_index;
  logic                  grant;

  assign port_request = eligible & {PORTS{!holdoff}};

  rs_rr_pick #(
    .N (PORTS)
  ) u_port_pick (
    .request (port_request),
    .pointer (port_pointer),
    .found   (port_found),
    .pick    (port_pick),
    .index   (port_index)
  );

  rs_rr_pick #(
    .N (POOL_BANKS)
  ) u_bank_pick (
    .request (bank_free),
    .pointer (bank_pointer),
    .found   (bank_found),
    .pick    (bank_pick),
    .index   (bank_index)
  );

  assign grant     = port_found && bank_found;
  assign queue_pop = port_pick & {PORTS{grant}};

  // Lowest free index of every bank, in parallel with the picks
  logic [POOL_BANKS-1:0][4:0]             first_index;
  logic [POOL_BANKS-1:0][POOL_BANK_W-1:0] first_bit;
  logic [POOL_BANKS-1:0]                  has_one;
  logic [POOL_BANKS-1:0]                  has_two;

  always_comb begin
    for (int b = 0; b < POOL_BANKS; b++) begin
      first_index[b] = '0;
      for (int i = POOL_BANK_W - 1; i >= 0; i--) begin
        if (free[b][i]) begin
          first_index[b] = 5'(i);
        end
      end
      first_bit[b] = '0;
      first_bit[b][first_index[b]] = 1'b1;
    end
  end

  // One and two free tags of every bank, as a pairwise tree
  logic [POOL_BANKS-1:0][2*POOL_BANK_W-2:0] tree_one;
  logic [POOL_BANKS-1:0][2*POOL_BANK_W-2:0] tree_two;

  always_comb begin
    for (int b = 0; b < POOL_BANKS; b++) begin
      tree_one[b] = '0;
      tree_two[b] = '0;
      tree_one[b][POOL_BANK_W-1:0] = free[b];
      for (int node = 0; node < POOL_BANK_W - 1; node++) begin
        tree_one[b][POOL_BANK_W + node] = tree_one[b][2*node] || tree_one[b][2*node+1];
        tree_two[b][POOL_BANK_W + node] = tree_two[b][2*node] || tree_two[b][2*node+1] ||
                                          (tree_one[b][2*node] && tree_one[b][2*node+1]);
      end
      has_one[b] = tree_one[b][2*POOL_BANK_W-2];
      has_two[b] = tree_two[b][2*POOL_BANK_W-2];
    end
  end

  // Tags coming back into the pool
  logic [TAGS-1:0]       set_free;
  logic [POOL_BANKS-1:0] set_bank;

  always_comb begin
    set_free = '0;
    if (returned_free) begin
      set_free[returned_tag] = 1'b1;
    end
    if (release_valid) begin
      set_free[release_tag] = 1'b1;
    end
    for (int b = 0; b < POOL_BANKS; b++) begin
      set_bank[b] = (returned_free && returned_tag[6:5] == 2'(b)) || (release_valid && release_tag[6:5] == 2'(b));
    end
  end

  // Free vector, and a copy of "bank has a free tag" kept off the grant path
  always_ff @(posedge clk) begin
    if (rst) begin
      free         <= '1;
      bank_free    <= '1;
      bank_pointer <= '0;
    end else begin
      for (int b = 0; b < POOL_BANKS; b++) begin
        free[b]      <= (free[b] & ~(first_bit[b] & {POOL_BANK_W{grant && bank_pick[b]}})) | set_free[32*b +: 32];
        bank_free[b] <= ((grant && bank_pick[b]) ? has_two[b] : has_one[b]) || set_bank[b];
      end
      if (grant) begin
        bank_pointer <= bank_index + 1'b1;
      end
    end
  end

  // Port eligibility, registered
  // A port granted in this cycle sits out the next one, so its queue, count
  // and requester room are always seen after the grant took effect.
  logic [PORTS-1:0] returned_here;
  logic [PORTS-1:0] below_limit;

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      returned_here[p] = returned && returned_port == 2'(p);
      if (returned_here[p]) begin
        below_limit[p] = outstanding[p] <= tag_limits[8*p +: 8];
      end else begin
        below_limit[p] = outstanding[p] < tag_limits[8*p +: 8];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      eligible     <= '0;
      outstanding  <= '0;
      port_pointer <= '0;
    end else begin
      eligible <= ~queue_pop & queue_ready_next & requester_room_next & below_limit;
      for (int p = 0; p < PORTS; p++) begin
        if (queue_pop[p] && !returned_here[p]) begin
          outstanding[p] <= outstanding[p] + 1'b1;
        end else if (returned_here[p] && !queue_pop[p]) begin
          outstanding[p] <= outstanding[p] - 1'b1;
        end
      end
      if (grant) begin
        port_pointer <= port_index + 1'b1;
      end
    end
  end

  // Grant register
  logic       granted;
  logic [1:0] granted_port;
  logic [6:0] granted_tag;
  logic [6:0] granted_roq_index;
  logic [63:0] granted_address;
  logic [9:0]  granted_length;

  always_ff @(posedge clk) begin
    if (rst) begin
      granted      <= 1'b0;
      granted_port <= '0;
      granted_tag  <= '0;
    end else begin
      granted <= grant;
      if (grant) begin
        granted_port <= port_index;
        granted_tag  <= {bank_index, first_index[bank_index]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (grant) begin
      granted_address   <= queue_address[port_index];
      granted_length    <= queue_length[port_index];
      granted_roq_index <= queue_roq_index[port_index];
    end
  end

  // Generation and wire tag, one cycle after the grant
  logic [2:0] generation [TAGS];
  logic [2:0] granted_generation;

  assign granted_generation = generation[granted_tag];

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int t = 0; t < TAGS; t++) begin
        generation[t] <= '0;
      end
    end else if (granted) begin
      generation[granted_tag] <= (granted_generation == 3'd5) ? 3'd0 : granted_generation + 1'b1;
    end
  end

  always_comb begin
    issue_valid = '0;
    issue_valid[granted_port] = granted;
    if (tag_mode) begin
      issue_wire_tag = {granted_generation + 3'd2, granted_tag};
    end else begin
      issue_wire_tag = {2'b00, granted_generation[0], granted_tag};
    end
  end

  assign issue_address   = granted_address;
  assign issue_length    = granted_length;
  assign issue_tag       = granted_tag;
  assign issue_any       = granted;
  assign issue_roq_index = granted_roq_index;

  // No starvation
  // Bounded liveness check counted in grants, not cycles: while the pool is
  // short, tags come back one every several cycles and a cycle bound would
  // fire in a legal run. Round-robin over four ports gives a worst case of 3
  // grants to other ports before an eligible port is served; the window is
  // twice that, 6 grants (Liveness and safety properties: SVA assertion
  // classes, s_eventually simulation bounds and fairness constraints,
  // section 3). The cover of the same name stem shows a port waiting through
  // the full worst case of three grants (same document, section 5).
  // A formal proof of the unbounded form needs fairness assumptions
  // (section 4): tags keep returning to the pool, and the port's request
  // output is not back-pressured forever, so the port stays eligible.
  localparam int STARVATION_WINDOW = 6;
  localparam int STARVATION_WORST  = 3;

  logic [PORTS-1:0] waiting;
  logic [PORTS-1:0] other_grant;

  assign waiting     = port_request & ~queue_pop;
  assign other_grant = {PORTS{grant}} & ~port_pick;

  for (genvar p = 0; p < PORTS; p++) begin : g_fairness
    logic [2:0] grants_waited;

    always_ff @(posedge clk) begin
      if (rst || !waiting[p]) begin
        grants_waited <= '0;
      end else if (other_grant[p] && grants_waited != 3'd7) begin
        grants_waited <= grants_waited + 1'b1;
      end
    end

    a_no_starvation : assert property (@(posedge clk) disable iff (rst)
      grants_waited < 3'(STARVATION_WINDOW));

    c_no_starvation : cover property (@(posedge clk) disable iff (rst)
      other_grant[p] && grants_waited == 3'(STARVATION_WORST - 1))
      $display("c_no_starvation: port %0d waited through %0d grants", p, STARVATION_WORST);
  end

  // Pool checks
  a_return_not_free  : assert property (@(posedge clk) disable iff (rst) returned_free |-> !free[returned_tag[6:5]][returned_tag[4:0]]);
  a_release_not_free : assert property (@(posedge clk) disable iff (rst) release_valid |-> !free[release_tag[6:5]][release_tag[4:0]]);
  a_bank_free_copy   : assert property (@(posedge clk) disable iff (rst) bank_free[0] == |free[0] && bank_free[1] == |free[1] && bank_free[2] == |free[2] && bank_free[3] == |free[3]);
  a_outstanding_max  : assert property (@(posedge clk) disable iff (rst) outstanding[0] <= 8'd128 && outstanding[1] <= 8'd128 && outstanding[2] <= 8'd128 && outstanding[3] <= 8'd128);

endmodule
