// =============================================================================
// coloane_red_pkg.sv : widths, codes and register addresses
// =============================================================================

package coloane_red_pkg;

  // ---------------------------------------------------------------------------
  // Sizes
  // ---------------------------------------------------------------------------

  localparam int BEAT_BITS      = 256;
  localparam int STAGE_BEATS    = 12;
  localparam int QUEUE_FLITS    = 12;
  localparam int RESULT_BEATS   = 12;
  localparam int HEADER_FLITS   = 4;
  localparam int SLOTS          = 64;
  localparam int ISSUE_INTERVAL = 4;
  localparam int ROUND_TAG_BITS = 7;

  // ---------------------------------------------------------------------------
  // Header codes
  // ---------------------------------------------------------------------------

  localparam logic [1:0] FORMAT_FP32      = 2'd0;
  localparam logic [1:0] FORMAT_FP16      = 2'd1;
  localparam logic [1:0] FORMAT_BF16      = 2'd2;
  localparam logic [1:0] FORMAT_RESERVED  = 2'd3;

  localparam logic [1:0] TYPE_CONTRIBUTE  = 2'd0;
  localparam logic [1:0] TYPE_WRITE       = 2'd1;
  localparam logic [1:0] TYPE_READ        = 2'd2;
  localparam logic [1:0] TYPE_RESERVED    = 2'd3;

  localparam logic [1:0] KIND_RESULT      = 2'd0;
  localparam logic [1:0] KIND_RETRY       = 2'd1;
  localparam logic [1:0] KIND_REJECT      = 2'd2;
  localparam logic [1:0] KIND_READ        = 2'd3;

  // ---------------------------------------------------------------------------
  // Decisions
  // ---------------------------------------------------------------------------

  localparam logic [2:0] DECIDE_NONE      = 3'd0;
  localparam logic [2:0] DECIDE_ALLOCATE  = 3'd1;
  localparam logic [2:0] DECIDE_ADD       = 3'd2;
  localparam logic [2:0] DECIDE_CONFLICT  = 3'd3;
  localparam logic [2:0] DECIDE_REJECT    = 3'd4;
  localparam logic [2:0] DECIDE_WRITE     = 3'd5;
  localparam logic [2:0] DECIDE_READ      = 3'd6;
  localparam logic [2:0] DECIDE_RELEASE   = 3'd7;

  // ---------------------------------------------------------------------------
  // Lane sum select
  // ---------------------------------------------------------------------------

  localparam logic [2:0] SELECT_BANK      = 3'd0;
  localparam logic [2:0] SELECT_STAGE_D   = 3'd1;
  localparam logic [2:0] SELECT_WRITE     = 3'd2;
  localparam logic [2:0] SELECT_HISTORY_0 = 3'd3;
  localparam logic [2:0] SELECT_HISTORY_1 = 3'd4;
  localparam logic [2:0] SELECT_LOAD      = 3'd5;

  // ---------------------------------------------------------------------------
  // Register map
  // ---------------------------------------------------------------------------

  localparam logic [31:0] ADDRESS_EXPECT_COUNT = 32'h0000_0000;
  localparam logic [31:0] ADDRESS_FLUSH        = 32'h0000_0010;
  localparam logic [31:0] ADDRESS_RELEASE      = 32'h0000_0011;
  localparam logic [31:0] ADDRESS_RESULT_COUNT = 32'h0000_0020;
  localparam logic [31:0] ADDRESS_RETRY_COUNT  = 32'h0000_0021;
  localparam logic [31:0] ADDRESS_REJECT_COUNT = 32'h0000_0022;
  localparam logic [31:0] ADDRESS_OPEN_GROUPS  = 32'h0000_0023;

  localparam logic [5:0]  EXPECT_RESET         = 6'd32;

  // ---------------------------------------------------------------------------
  // Group table index
  // ---------------------------------------------------------------------------

  function automatic logic [5:0] group_slot(input logic [31:0] group);
    return group[5:0] ^ group[11:6] ^ group[17:12] ^ group[23:18] ^ group[29:24] ^ {4'd0, group[31:30]};
  endfunction

endpackage
