// ============================================================================
// rs_desc_intake.sv    Descriptor intake, configuration registers and replies
// ============================================================================

module rs_desc_intake
  import rs_pkg::*;
(
  input  logic         clk,
  input  logic         rst,

  // Descriptor stream
  input  logic         desc_valid,
  output logic         desc_ready,
  input  logic [127:0] desc_data,

  // Open reads
  input  logic         open_full,
  input  logic         open_almost_full,
  input  logic         all_cut,
  output logic         push_valid,
  output logic [63:0]  push_address,
  output logic [21:0]  push_length,
  output logic [15:0]  push_read_id,
  output logic         push_bad_length,

  // Register sources
  input  logic         holdoff,
  input  logic [15:0]  drop_count,

  // Configuration
  output logic [1:0]   req_size,
  output logic [3:0]   port_enable,
  output logic [31:0]  tag_limits,
  output logic [7:0]   timeout,
  output logic         tag_mode,
  output logic [15:0]  requester_id,
  output logic         holdoff_end,

  // Replies
  output logic         reply_valid,
  input  logic         reply_ready,
  output logic [63:0]  reply_data
);

  // Register addresses
  localparam logic [7:0] ADDR_REQ_SIZE     = 8'h00;
  localparam logic [7:0] ADDR_PORT_ENABLE  = 8'h01;
  localparam logic [7:0] ADDR_TAG_LIMITS   = 8'h02;
  localparam logic [7:0] ADDR_TIMEOUT      = 8'h03;
  localparam logic [7:0] ADDR_TAG_MODE     = 8'h04;
  localparam logic [7:0] ADDR_REQUESTER_ID = 8'h05;
  localparam logic [7:0] ADDR_HOLDOFF      = 8'h06;
  localparam logic [7:0] ADDR_DROP_COUNT   = 8'h07;

  // Reply status codes
  localparam logic [3:0] REPLY_OK        = 4'd0;
  localparam logic [3:0] REPLY_UNKNOWN   = 4'd1;
  localparam logic [3:0] REPLY_RANGE     = 4'd2;
  localparam logic [3:0] REPLY_READ_ONLY = 4'd3;

  logic         packet_valid;
  logic         packet_ready;
  logic [127:0] packet;
  logic         skid_ready;
  logic         room;
  logic         rst_last;

  // Port closed one cycle past the reset
  // The reset register falls at the third edge after core_rst_n rises, and
  // desc_ready would follow it at once. Held low one cycle longer, it first
  // rises at the fourth edge, as every other port output does.
  always_ff @(posedge clk) begin
    rst_last <= rst;
  end

  // Input skid buffer
  // A read in the output register counts as open, so at most 64 reads are
  // ever accepted and a read never waits for a table entry. The skid buffer
  // is ready in reset, so reset closes the port here.
  assign room       = !rst && !rst_last && !open_full && !(open_almost_full && packet_valid);
  assign desc_ready = skid_ready && room;

  rs_skid #(
    .WIDTH (128)
  ) u_skid (
    .clk       (clk),
    .rst       (rst),
    .in_valid  (desc_valid && room),
    .in_ready  (skid_ready),
    .in_data   (desc_data),
    .out_valid (packet_valid),
    .out_ready (packet_ready),
    .out_data  (packet)
  );

  // Packet decode
  logic        is_read;
  logic        is_config;
  logic        apply;
  logic        answer_unknown;
  logic        write;
  logic [7:0]  address;
  logic [31:0] value;
  logic [31:0] length;

  assign is_read        = packet[127:124] == 4'b0001;
  assign is_config      = packet[127:124] == 4'b0010;
  assign write          = packet[120];
  assign address        = packet[119:112];
  assign value          = packet[31:0];
  assign length         = packet[95:64];
  assign apply          = packet_valid && is_config && all_cut && !reply_valid;
  assign answer_unknown = packet_valid && !is_read && !is_config && !reply_valid;

  always_comb begin
    if (is_read) begin
      packet_ready = 1'b1;
    end else if (is_config) begin
      packet_ready = all_cut && !reply_valid;
    end else begin
      packet_ready = !reply_valid;
    end
  end

  // Read descriptor
  assign push_valid      = packet_valid && is_read;
  assign push_address    = packet[63:0];
  assign push_length     = length[21:0];
  assign push_read_id    = packet[111:96];
  assign push_bad_length = (length == 32'd0) || (length > 32'd2097152);

  // Register access
  logic        limits_in_range;
  logic        in_range;
  logic        read_only;
  logic        known;
  logic        take_write;
  logic [31:0] current;
  logic [31:0] written;

  always_comb begin
    limits_in_range = 1'b1;
    for (int p = 0; p < PORTS; p++) begin
      if (value[8*p +: 8] == 8'd0 || value[8*p +: 8] > 8'd128) begin
        limits_in_range = 1'b0;
      end
    end
  end

  always_comb begin
    known     = 1'b1;
    in_range  = 1'b1;
    read_only = 1'b0;
    current   = '0;
    written   = '0;
    case (address)
      ADDR_REQ_SIZE: begin
        current = {30'd0, req_size};
        written = {30'd0, value[1:0]};
      end
      ADDR_PORT_ENABLE: begin
        current = {28'd0, port_enable};
        written = {28'd0, value[3:0]};
      end
      ADDR_TAG_LIMITS: begin
        current  = tag_limits;
        written  = value;
        in_range = limits_in_range;
      end
      ADDR_TIMEOUT: begin
        current  = {24'd0, timeout};
        written  = {24'd0, value[7:0]};
        in_range = value[7:0] != 8'd0;
      end
      ADDR_TAG_MODE: begin
        current = {31'd0, tag_mode};
        written = {31'd0, value[0]};
      end
      ADDR_REQUESTER_ID: begin
        current = {16'd0, requester_id};
        written = {16'd0, value[15:0]};
      end
      ADDR_HOLDOFF: begin
        current = {31'd0, holdoff};
        written = {31'd0, holdoff && !value[0]};
      end
      ADDR_DROP_COUNT: begin
        current   = {16'd0, drop_count};
        written   = current;
        read_only = 1'b1;
      end
      default: begin
        known = 1'b0;
      end
    endcase
  end

  assign take_write = apply && write && known && in_range && !read_only;

  // Configuration registers
  always_ff @(posedge clk) begin
    if (rst) begin
      req_size     <= 2'd3;
      port_enable  <= 4'hF;
      tag_limits   <= 32'h80808080;
      timeout      <= 8'd50;
      tag_mode     <= 1'b1;
      requester_id <= 16'd0;
    end else if (take_write) begin
      case (address)
        ADDR_REQ_SIZE: begin
          req_size <= value[1:0];
        end
        ADDR_PORT_ENABLE: begin
          port_enable <= value[3:0];
        end
        ADDR_TAG_LIMITS: begin
          tag_limits <= value;
        end
        ADDR_TIMEOUT: begin
          timeout <= value[7:0];
        end
        ADDR_TAG_MODE: begin
          tag_mode <= value[0];
        end
        ADDR_REQUESTER_ID: begin
          requester_id <= value[15:0];
        end
        default: begin
        end
      endcase
    end
  end

  assign holdoff_end = take_write && address == ADDR_HOLDOFF && value[0];

  // Replies
  logic [3:0]  reply_status;
  logic [31:0] reply_value;

  always_comb begin
    if (!known) begin
      reply_status = REPLY_UNKNOWN;
    end else if (write && read_only) begin
      reply_status = REPLY_READ_ONLY;
    end else if (write && !in_range) begin
      reply_status = REPLY_RANGE;
    end else begin
      reply_status = REPLY_OK;
    end
  end

  assign reply_value = take_write ? written : current;

  always_ff @(posedge clk) begin
    if (rst) begin
      reply_valid <= 1'b0;
      reply_data  <= '0;
    end else if (apply) begin
      reply_valid <= 1'b1;
      reply_data  <= {4'b0010, reply_status, address, 15'd0, write, reply_value};
    end else if (answer_unknown) begin
      reply_valid <= 1'b1;
      reply_data  <= {4'b0010, REPLY_UNKNOWN, 8'hFF, 15'd0, write, 32'd0};
    end else if (reply_ready) begin
      reply_valid <= 1'b0;
    end
  end

endmodule
