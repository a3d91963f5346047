// ============================================================================
// rs_pkg.sv    Sizes, causes and queue entry of the read splitter
// ============================================================================

package rs_pkg;

  // Sizes
  localparam int PORTS         = 4;
  localparam int TAGS          = 128;
  localparam int TAG_W         = 7;
  localparam int POOL_BANKS    = 4;
  localparam int POOL_BANK_W   = 32;
  localparam int READS         = 64;
  localparam int READ_W        = 6;
  localparam int ROQ_DEPTH     = 128;
  localparam int LANES         = 4;
  localparam int CHUNKS        = 8;
  localparam int CREDITS       = 40;
  localparam int SCAN_CHAINS   = 54;
  localparam int HOLDOFF_TICKS = 512;

  // A word presented to the store in cycle t is in its SRAM at the edge that
  // ends cycle t + XBAR_LATENCY - 1 (crossbar register, bank register, write).
  localparam int XBAR_LATENCY  = 3;

  // A granted bank read returns its word this many cycles later.
  localparam int READ_LATENCY  = 3;

  // Error causes
  typedef enum logic [3:0] {
    CAUSE_OK         = 4'd0,
    CAUSE_UR         = 4'd1,
    CAUSE_CA         = 4'd2,
    CAUSE_BAD_STATUS = 4'd3,
    CAUSE_POISONED   = 4'd4,
    CAUSE_MISMATCH   = 4'd5,
    CAUSE_MALFORMED  = 4'd6,
    CAUSE_TIMEOUT    = 4'd7,
    CAUSE_NO_PORT    = 4'd8,
    CAUSE_BAD_LENGTH = 4'd9
  } cause_t;

  // Release order queue entry
  typedef struct packed {
    logic        empty;
    logic [3:0]  cause;
    logic [1:0]  port;
    logic        tag_valid;
    logic [6:0]  tag;
    logic [8:0]  offset;
    logic [9:0]  length;
    logic [15:0] read_id;
    logic        first;
    logic        last;
  } roq_entry_t;

endpackage
