// ============================================================================
// reset_tb.sv    Four-state reset bench of the control outputs
// ============================================================================

`timescale 1ns/1ps

module reset_tb;

  localparam int  CONTROLS          = 17;
  localparam real CORE_PERIOD       = 0.714;
  localparam real REF_PERIOD        = 10.0;
  localparam int  CORE_RESET_CYCLES = 24;
  localparam int  REF_RESET_CYCLES  = 6;
  localparam int  RUN_CYCLES        = 400;

  // Sampled from the fourth edge after the fall (section 2.3)
  localparam int  RESET_LOW_FROM    = 5;

  // Ports
  logic                           core_clk         = 1'b0;
  logic                           core_rst_n       = 1'b0;
  logic                           ref_clk          = 1'b0;
  logic                           ref_rst_n        = 1'b0;
  logic                           desc_valid       = 1'b0;
  logic                           desc_ready;
  logic [127:0]                   desc_data        = '0;
  logic                           status_valid;
  logic                           status_ready     = 1'b1;
  logic [63:0]                    status_data;
  logic                           egress_valid;
  logic                           egress_ready     = 1'b1;
  logic [511:0]                   egress_data;
  logic [63:0]                    egress_keep;
  logic                           egress_last;
  logic [15:0]                    egress_id;
  logic                           egress_error;
  logic                           pcie0_req_valid;
  logic                           pcie0_req_ready  = 1'b1;
  logic [127:0]                   pcie0_req_data;
  logic                           pcie0_cpl_valid  = 1'b0;
  logic                           pcie0_cpl_sop    = 1'b0;
  logic                           pcie0_cpl_eop    = 1'b0;
  logic [127:0]                   pcie0_cpl_data   = '0;
  logic                           pcie0_cpl_credit;
  logic                           pcie0_cpl_active;
  logic                           pcie1_req_valid;
  logic                           pcie1_req_ready  = 1'b1;
  logic [127:0]                   pcie1_req_data;
  logic                           pcie1_cpl_valid  = 1'b0;
  logic                           pcie1_cpl_sop    = 1'b0;
  logic                           pcie1_cpl_eop    = 1'b0;
  logic [127:0]                   pcie1_cpl_data   = '0;
  logic                           pcie1_cpl_credit;
  logic                           pcie1_cpl_active;
  logic                           pcie2_req_valid;
  logic                           pcie2_req_ready  = 1'b1;
  logic [127:0]                   pcie2_req_data;
  logic                           pcie2_cpl_valid  = 1'b0;
  logic                           pcie2_cpl_sop    = 1'b0;
  logic                           pcie2_cpl_eop    = 1'b0;
  logic [127:0]                   pcie2_cpl_data   = '0;
  logic                           pcie2_cpl_credit;
  logic                           pcie2_cpl_active;
  logic                           pcie3_req_valid;
  logic                           pcie3_req_ready  = 1'b1;
  logic [127:0]                   pcie3_req_data;
  logic                           pcie3_cpl_valid  = 1'b0;
  logic                           pcie3_cpl_sop    = 1'b0;
  logic                           pcie3_cpl_eop    = 1'b0;
  logic [127:0]                   pcie3_cpl_data   = '0;
  logic                           pcie3_cpl_credit;
  logic                           pcie3_cpl_active;
  logic                           scan_en          = 1'b0;
  logic [rs_pkg::SCAN_CHAINS-1:0] scan_in          = '0;
  logic [rs_pkg::SCAN_CHAINS-1:0] scan_out;

  read_splitter dut (.*);

  // Clocks
  // The reference clock starts off the core grid, as the two are asynchronous.
  always #(CORE_PERIOD / 2.0) core_clk = !core_clk;

  initial begin
    #0.13;
    forever #(REF_PERIOD / 2.0) ref_clk = !ref_clk;
  end

  // Control outputs
  // Each entry is low in reset when its flag in LOW_IN_RESET is set.
  logic [CONTROLS-1:0] control;

  assign control = {
    desc_ready,
    status_valid,
    egress_valid,
    egress_last,
    egress_error,
    pcie0_req_valid, pcie0_cpl_credit, pcie0_cpl_active,
    pcie1_req_valid, pcie1_cpl_credit, pcie1_cpl_active,
    pcie2_req_valid, pcie2_cpl_credit, pcie2_cpl_active,
    pcie3_req_valid, pcie3_cpl_credit, pcie3_cpl_active
  };

  localparam logic [CONTROLS-1:0] LOW_IN_RESET = 17'b1_1111_111_111_111_111;

  string names [CONTROLS] = '{
    "desc_ready",
    "status_valid",
    "egress_valid",
    "egress_last",
    "egress_error",
    "pcie0_req_valid", "pcie0_cpl_credit", "pcie0_cpl_active",
    "pcie1_req_valid", "pcie1_cpl_credit", "pcie1_cpl_active",
    "pcie2_req_valid", "pcie2_cpl_credit", "pcie2_cpl_active",
    "pcie3_req_valid", "pcie3_cpl_credit", "pcie3_cpl_active"
  };

  // Sampling
  int edge_count    = 0;
  int release_edge  = -1;
  int unknown_count [CONTROLS];
  int unknown_first [CONTROLS];
  int reset_count   [CONTROLS];
  int reset_first   [CONTROLS];

  initial begin
    for (int i = 0; i < CONTROLS; i++) begin
      unknown_count[i] = 0;
      unknown_first[i] = -1;
      reset_count[i]   = 0;
      reset_first[i]   = -1;
    end
  end

  // Bit i of the vector is entry CONTROLS-1-i of the names
  always @(posedge core_clk) begin
    edge_count++;
    for (int i = 0; i < CONTROLS; i++) begin
      automatic int  entry   = CONTROLS - 1 - i;
      automatic bit  unknown = $isunknown(control[i]);
      automatic bit  after   = release_edge >= 0 && edge_count >= release_edge + 3;
      automatic bit  held    = edge_count >= RESET_LOW_FROM && (release_edge < 0 || edge_count <= release_edge + 3);
      if (after && unknown) begin
        if (unknown_count[entry] == 0) begin
          unknown_first[entry] = edge_count - release_edge;
        end
        unknown_count[entry]++;
      end
      if (held && LOW_IN_RESET[i] && control[i] !== 1'b0) begin
        if (reset_count[entry] == 0) begin
          reset_first[entry] = edge_count;
        end
        reset_count[entry]++;
      end
    end
  end

  // Resets, then the run
  // The design's assertions hold from the end of its first reset, as in the
  // main bench: before it, their disable term is itself X.
  initial begin
    $assertoff;
    repeat (CORE_RESET_CYCLES) @(negedge core_clk);
    core_rst_n = 1'b1;
    release_edge = edge_count;
    fork
      begin
        repeat (REF_RESET_CYCLES) @(negedge ref_clk);
        ref_rst_n = 1'b1;
      end
    join_none
    repeat (3) @(negedge core_clk);
    $asserton;
    repeat (RUN_CYCLES - 3) @(negedge core_clk);

    // One line an output: name, X samples after reset and the first, samples
    // not low in reset and the first
    for (int entry = 0; entry < CONTROLS; entry++) begin
      $display("reset output %s %0d %0d %0d %0d", names[entry], unknown_count[entry], unknown_first[entry],
               reset_count[entry], reset_first[entry]);
    end
    $display("reset run: %0d core edges, core reset released after edge %0d, %0d edges checked",
             edge_count, release_edge, edge_count - release_edge - 2);
    $finish;
  end

endmodule
