// ============================================================================
// rs_bank.sv    One reassembly bank with its channel registers
// ============================================================================

module rs_bank #(
  parameter int ROW_W = 8
)(
  input  logic              clk,
  input  logic              rst,
  input  logic              test_en,
  input  logic              write,
  input  logic              read,
  input  logic [ROW_W-1:0]  write_row,
  input  logic [ROW_W-1:0]  read_row,
  input  logic [127:0]      write_data,
  output logic              read_valid,
  output logic [127:0]      read_data
);

  localparam int MACROS = 1 << (ROW_W - 8);

  logic                 access;
  logic                 access_write;
  logic [ROW_W-1:0]     access_row;
  logic [127:0]         access_data;
  logic                 write_clk;
  logic [MACROS-1:0]    macro_enable;
  logic [127:0]         macro_data [MACROS];
  logic                 reading;
  logic [127:0]         reading_data;
  logic                 read_clk;

  // Bank input register
  always_ff @(posedge clk) begin
    if (rst) begin
      access <= 1'b0;
    end else begin
      access <= write || read;
    end
  end

  always_ff @(posedge clk) begin
    access_write <= write;
    access_row   <= write ? write_row : read_row;
  end

  rs_clock_gate u_write_gate (
    .clk     (clk),
    .enable  (write),
    .test_en (test_en),
    .gclk    (write_clk)
  );

  always_ff @(posedge write_clk) begin
    access_data <= write_data;
  end

  // Macros
  for (genvar m = 0; m < MACROS; m++) begin : g_macro
    if (MACROS == 1) begin : g_single
      assign macro_enable[m] = access;
    end else begin : g_deep
      assign macro_enable[m] = access && (access_row[ROW_W-1:8] == (ROW_W-8)'(m));
    end

    rs_sram_256x128 u_sram (
      .clk    (clk),
      .enable (macro_enable[m]),
      .write  (access_write),
      .addr   (access_row[7:0]),
      .wdata  (access_data),
      .rdata  (macro_data[m])
    );
  end

  // Macro select of the read in flight
  if (MACROS == 1) begin : g_read_single
    assign reading_data = macro_data[0];
  end else begin : g_read_deep
    logic [ROW_W-9:0] reading_macro;

    always_ff @(posedge clk) begin
      reading_macro <= access_row[ROW_W-1:8];
    end

    assign reading_data = macro_data[reading_macro];
  end

  // Read register, loaded straight from the macro outputs
  always_ff @(posedge clk) begin
    if (rst) begin
      reading    <= 1'b0;
      read_valid <= 1'b0;
    end else begin
      reading    <= access && !access_write;
      read_valid <= reading;
    end
  end

  // The register clears after a read and in reset, so the lane return is a
  // plain OR of its banks
  rs_clock_gate u_read_gate (
    .clk     (clk),
    .enable  (reading || read_valid || rst),
    .test_en (test_en),
    .gclk    (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_data <= reading ? reading_data : '0;
  end

endmodule
