// ============================================================================
// rs_rotation_store.sv    Lane rotation of every stored chunk
// ============================================================================

module rs_rotation_store
  import rs_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,
  input  logic [LANES-1:0]       write,
  input  logic [LANES-1:0][6:0]  write_tag,
  input  logic [LANES-1:0][2:0]  write_chunk,
  input  logic [LANES-1:0][1:0]  write_value,
  input  logic [6:0]             read_tag,
  input  logic [2:0]             read_chunk,
  output logic [1:0]             read_value
);

  localparam int ENTRIES = TAGS * CHUNKS;

  logic [LANES-1:0][15:0]  select_high;
  logic [LANES-1:0][63:0]  select_low;
  logic [LANES-1:0][1:0]   select_value;
  logic [1:0]              entries [ENTRIES];

  // Write stage, with each lane's entry decoded into row and column selects
  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      if (rst || !write[l]) begin
        select_high[l] <= '0;
      end else begin
        select_high[l] <= 16'd1 << write_tag[l][6:3];
      end
      select_low[l]   <= 64'd1 << {write_tag[l][2:0], write_chunk[l]};
      select_value[l] <= write_value[l];
    end
  end

  // One writer per entry in a cycle, because a tag belongs to one port
  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic [LANES-1:0] hit;
    logic [1:0]       value;

    always_comb begin
      value = '0;
      for (int l = 0; l < LANES; l++) begin
        hit[l] = select_high[l][e / 64] && select_low[l][e % 64];
        value  = value | (select_value[l] & {2{hit[l]}});
      end
    end

    always_ff @(posedge clk) begin
      if (|hit) begin
        entries[e] <= value;
      end
    end
  end

  assign read_value = entries[{read_tag, read_chunk}];

endmodule
