// ============================================================================
// rs_store.sv    Port-to-lane crossbar, reassembly banks, rotation store
// ============================================================================

module rs_store
  import rs_pkg::*;
#(
  parameter int BANKS = 16
)(
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     test_en,

  // Word writes
  input  logic [PORTS-1:0]         wr_valid,
  input  logic [PORTS-1:0][6:0]    wr_tag,
  input  logic [PORTS-1:0][2:0]    wr_chunk,
  input  logic [PORTS-1:0][1:0]    wr_word,
  input  logic [PORTS-1:0][127:0]  wr_data,

  // Lane reads
  input  logic [LANES-1:0]         rd_valid,
  input  logic [LANES-1:0][6:0]    rd_tag,
  input  logic [LANES-1:0][2:0]    rd_chunk,
  output logic [LANES-1:0]         rd_grant,
  output logic [LANES-1:0]         rd_data_valid,
  output logic [LANES-1:0][127:0]  rd_data,

  // Rotation lookup
  input  logic [6:0]               rot_rd_tag,
  input  logic [2:0]               rot_rd_chunk,
  output logic [1:0]               rot_rd_value
);

  // BANKS is 16 (four groups) or 8 (two groups of banks two macros deep)
  localparam int GROUPS  = BANKS / LANES;
  localparam int GROUP_W = $clog2(GROUPS);
  localparam int ROW_W   = TAG_W - GROUP_W + 3;

  logic [1:0]                     phase;
  logic [PORTS-1:0][1:0]          port_lane;
  logic [LANES-1:0][PORTS-1:0]    select;
  logic [LANES-1:0][PORTS-1:0]    route;

  logic [LANES-1:0]               lane_valid;
  logic [LANES-1:0][6:0]          lane_tag;
  logic [LANES-1:0][2:0]          lane_chunk;
  logic [LANES-1:0][1:0]          lane_rotation;
  logic [LANES-1:0][127:0]        lane_data;

  logic [LANES-1:0]               xbar_valid;
  logic [LANES-1:0][6:0]          xbar_tag;
  logic [LANES-1:0][2:0]          xbar_chunk;
  logic [LANES-1:0][127:0]        xbar_data;
  logic [LANES-1:0]               xbar_clk;

  logic [LANES-1:0][GROUP_W-1:0]  xbar_group;
  logic [LANES-1:0][ROW_W-1:0]    xbar_row;
  logic [LANES-1:0][GROUP_W-1:0]  read_group;
  logic [LANES-1:0][ROW_W-1:0]    read_row;

  logic [GROUPS-1:0][LANES-1:0]          bank_write;
  logic [GROUPS-1:0][LANES-1:0]          bank_read;
  logic [GROUPS-1:0][LANES-1:0]          bank_read_valid;
  logic [GROUPS-1:0][LANES-1:0][127:0]   bank_read_data;

  // Lane schedule
  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= 2'd0;
    end else begin
      phase <= phase + 2'd1;
    end
  end

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      port_lane[p] = 2'(p) + phase;
    end
  end

  // Crossbar, steered by the phase alone so that wr_valid gates no data
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      lane_valid[l]    = 1'b0;
      lane_tag[l]      = '0;
      lane_chunk[l]    = '0;
      lane_rotation[l] = '0;
      lane_data[l]     = '0;
      for (int p = 0; p < PORTS; p++) begin
        select[l][p] = (port_lane[p] == 2'(l));
        route[l][p]  = wr_valid[p] && select[l][p];
        if (select[l][p]) begin
          lane_valid[l]    = lane_valid[l]    | wr_valid[p];
          lane_tag[l]      = lane_tag[l]      | wr_tag[p];
          lane_chunk[l]    = lane_chunk[l]    | wr_chunk[p];
          lane_rotation[l] = lane_rotation[l] | (2'(l) - wr_word[p]);
          lane_data[l]     = lane_data[l]     | wr_data[p];
        end
      end
    end
  end

  // Crossbar register in the centre
  always_ff @(posedge clk) begin
    if (rst) begin
      xbar_valid <= '0;
    end else begin
      xbar_valid <= lane_valid;
    end
  end

  for (genvar l = 0; l < LANES; l++) begin : g_xbar
    always_ff @(posedge clk) begin
      xbar_tag[l]   <= lane_tag[l];
      xbar_chunk[l] <= lane_chunk[l];
    end

    rs_clock_gate u_data_gate (
      .clk     (clk),
      .enable  (lane_valid[l]),
      .test_en (test_en),
      .gclk    (xbar_clk[l])
    );

    always_ff @(posedge xbar_clk[l]) begin
      xbar_data[l] <= lane_data[l];
    end

    assign xbar_group[l] = xbar_tag[l][TAG_W-1 -: GROUP_W];
    assign xbar_row[l]   = {xbar_tag[l][TAG_W-GROUP_W-1:0], xbar_chunk[l]};
    assign read_group[l] = rd_tag[l][TAG_W-1 -: GROUP_W];
    assign read_row[l]   = {rd_tag[l][TAG_W-GROUP_W-1:0], rd_chunk[l]};

    // Writes win the bank
    assign rd_grant[l] = rd_valid[l] && !(xbar_valid[l] && (xbar_group[l] == read_group[l]));
  end

  // Banks
  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    for (genvar l = 0; l < LANES; l++) begin : g_lane
      assign bank_write[g][l] = xbar_valid[l] && (xbar_group[l] == GROUP_W'(g));
      assign bank_read[g][l]  = rd_grant[l] && (read_group[l] == GROUP_W'(g));

      rs_bank #(
        .ROW_W (ROW_W)
      ) u_bank (
        .clk        (clk),
        .rst        (rst),
        .test_en    (test_en),
        .write      (bank_write[g][l]),
        .read       (bank_read[g][l]),
        .write_row  (xbar_row[l]),
        .read_row   (read_row[l]),
        .write_data (xbar_data[l]),
        .read_valid (bank_read_valid[g][l]),
        .read_data  (bank_read_data[g][l])
      );
    end
  end

  // Read return, one bank of a lane at a time
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      rd_data_valid[l] = 1'b0;
      rd_data[l]       = '0;
      for (int g = 0; g < GROUPS; g++) begin
        rd_data_valid[l] = rd_data_valid[l] | bank_read_valid[g][l];
        rd_data[l]       = rd_data[l] | bank_read_data[g][l];
      end
    end
  end

  // Rotation store, written in step with the crossbar register
  rs_rotation_store u_rotation (
    .clk         (clk),
    .rst         (rst),
    .write       (lane_valid),
    .write_tag   (lane_tag),
    .write_chunk (lane_chunk),
    .write_value (lane_rotation),
    .read_tag    (rot_rd_tag),
    .read_chunk  (rot_rd_chunk),
    .read_value  (rot_rd_value)
  );

  // No two writes meet on one bank in a cycle
  for (genvar g = 0; g < GROUPS; g++) begin : g_check_group
    for (genvar l = 0; l < LANES; l++) begin : g_check_lane
      logic [PORTS-1:0] bank_hit;

      always_comb begin
        for (int p = 0; p < PORTS; p++) begin
          bank_hit[p] = route[l][p] && (wr_tag[p][TAG_W-1 -: GROUP_W] == GROUP_W'(g));
        end
      end

      a_one_write_per_bank : assert property (@(posedge clk) disable iff (rst) $onehot0(bank_hit));
    end
  end

endmodule
