// ============================================================================
// scan_shift_tb.sv    Shift-mode bench of the scan-stitched netlist
// ============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int  CHAINS       = rs_pkg::SCAN_CHAINS;
  localparam int  MAX_CYCLES   = 16384;
  localparam real SHIFT_PERIOD = 5.0;

  // Ports
  logic               core_clk;
  logic               core_rst_n       = 1'b1;
  logic               ref_clk;
  logic               ref_rst_n        = 1'b1;
  logic               desc_valid       = 1'b0;
  logic               desc_ready;
  logic [127:0]       desc_data        = '0;
  logic               status_valid;
  logic               status_ready     = 1'b0;
  logic [63:0]        status_data;
  logic               egress_valid;
  logic               egress_ready     = 1'b0;
  logic [511:0]       egress_data;
  logic [63:0]        egress_keep;
  logic               egress_last;
  logic [15:0]        egress_id;
  logic               egress_error;
  logic               pcie0_req_valid;
  logic               pcie0_req_ready  = 1'b0;
  logic [127:0]       pcie0_req_data;
  logic               pcie0_cpl_valid  = 1'b0;
  logic               pcie0_cpl_sop    = 1'b0;
  logic               pcie0_cpl_eop    = 1'b0;
  logic [127:0]       pcie0_cpl_data   = '0;
  logic               pcie0_cpl_credit;
  logic               pcie0_cpl_active;
  logic               pcie1_req_valid;
  logic               pcie1_req_ready  = 1'b0;
  logic [127:0]       pcie1_req_data;
  logic               pcie1_cpl_valid  = 1'b0;
  logic               pcie1_cpl_sop    = 1'b0;
  logic               pcie1_cpl_eop    = 1'b0;
  logic [127:0]       pcie1_cpl_data   = '0;
  logic               pcie1_cpl_credit;
  logic               pcie1_cpl_active;
  logic               pcie2_req_valid;
  logic               pcie2_req_ready  = 1'b0;
  logic [127:0]       pcie2_req_data;
  logic               pcie2_cpl_valid  = 1'b0;
  logic               pcie2_cpl_sop    = 1'b0;
  logic               pcie2_cpl_eop    = 1'b0;
  logic [127:0]       pcie2_cpl_data   = '0;
  logic               pcie2_cpl_credit;
  logic               pcie2_cpl_active;
  logic               pcie3_req_valid;
  logic               pcie3_req_ready  = 1'b0;
  logic [127:0]       pcie3_req_data;
  logic               pcie3_cpl_valid  = 1'b0;
  logic               pcie3_cpl_sop    = 1'b0;
  logic               pcie3_cpl_eop    = 1'b0;
  logic [127:0]       pcie3_cpl_data   = '0;
  logic               pcie3_cpl_credit;
  logic               pcie3_cpl_active;
  logic               scan_en          = 1'b1;
  // X until the first pattern bit, so that each chain fills from X
  logic [CHAINS-1:0]  scan_in          = 'x;
  logic [CHAINS-1:0]  scan_out;

  read_splitter dut (.*);

  // Shift clock
  // The tester drives both clock pins from one source in shift mode.
  logic shift_clk = 1'b0;

  always #(SHIFT_PERIOD / 2.0) shift_clk = !shift_clk;

  assign core_clk = shift_clk;
  assign ref_clk  = shift_clk;

  // Flop snapshots, generated from the netlist
  `include "scan_probe.svh"

  // Shift
  logic [CHAINS-1:0] pattern [MAX_CYCLES];
  int                cycles;
  int                snapshots;
  string             pattern_file;
  string             trace_file;
  int                trace;

  initial begin
    if (!$value$plusargs("pattern=%s", pattern_file) ||
        !$value$plusargs("trace=%s", trace_file) ||
        !$value$plusargs("cycles=%d", cycles) ||
        !$value$plusargs("snapshots=%d", snapshots)) begin
      $fatal(1, "scan shift: +pattern, +trace, +cycles and +snapshots are required");
    end
    if (cycles > MAX_CYCLES || snapshots > cycles) begin
      $fatal(1, "scan shift: %0d cycles with %0d snapshots do not fit", cycles, snapshots);
    end
    $readmemh(pattern_file, pattern, 0, cycles - 1);
    trace = $fopen(trace_file, "w");
    if (trace == 0) begin
      $fatal(1, "scan shift: cannot write %s", trace_file);
    end

    // Sample, then drive, at each falling edge
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge shift_clk);
      $fwrite(trace, "out %0d %b\n", cycle, scan_out);
      if (cycle >= cycles - snapshots) begin
        probe_flops(trace, cycle);
      end
      scan_in = pattern[cycle];
    end

    $fclose(trace);
    $display("scan shift: %0d cycles simulated", cycles);
    $finish;
  end

endmodule
