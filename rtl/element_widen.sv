// =============================================================================
// element_widen.sv : FP32, FP16 and BF16 element widening to FP32
// =============================================================================

module element_widen (
  input  logic [1:0]  format,
  input  logic [31:0] raw,
  output logic [31:0] element
);

  // ---------------------------------------------------------------------------
  // Codes
  // ---------------------------------------------------------------------------

  localparam logic [1:0]  FORMAT_FP16     = 2'd1;
  localparam logic [1:0]  FORMAT_BF16     = 2'd2;
  localparam logic [31:0] CANONICAL_NAN   = 32'h7FC0_0000;
  localparam logic [7:0]  HALF_BIAS_SHIFT = 8'd112;

  // ---------------------------------------------------------------------------
  // FP32
  // ---------------------------------------------------------------------------

  logic        single_zero;
  logic        single_nan;
  logic [31:0] single_signed_zero;
  logic [31:0] single_element;

  assign single_zero        = raw[30:23] == 8'h00;
  assign single_nan         = (raw[30:23] == 8'hFF) && (raw[22:0] != 23'd0);
  assign single_signed_zero = {raw[31], 31'd0};

  always_comb begin
    if (single_nan) begin
      single_element = CANONICAL_NAN;
    end else if (single_zero) begin
      single_element = single_signed_zero;
    end else begin
      single_element = raw;
    end
  end

  // ---------------------------------------------------------------------------
  // FP16
  // ---------------------------------------------------------------------------

  logic        half_zero;
  logic        half_special;
  logic        half_nan;
  logic [31:0] half_infinity;
  logic [31:0] half_signed_zero;
  logic [31:0] half_normal;
  logic [31:0] half_element;

  assign half_zero        = raw[14:10] == 5'h00;
  assign half_special     = raw[14:10] == 5'h1F;
  assign half_nan         = half_special && (raw[9:0] != 10'd0);
  assign half_infinity    = {raw[15], 8'hFF, 23'd0};
  assign half_signed_zero = {raw[15], 31'd0};
  assign half_normal      = {raw[15], {3'd0, raw[14:10]} + HALF_BIAS_SHIFT, raw[9:0], 13'd0};

  always_comb begin
    if (half_nan) begin
      half_element = CANONICAL_NAN;
    end else if (half_special) begin
      half_element = half_infinity;
    end else if (half_zero) begin
      half_element = half_signed_zero;
    end else begin
      half_element = half_normal;
    end
  end

  // ---------------------------------------------------------------------------
  // BF16
  // ---------------------------------------------------------------------------

  logic        bfloat_zero;
  logic        bfloat_nan;
  logic [31:0] bfloat_signed_zero;
  logic [31:0] bfloat_normal;
  logic [31:0] bfloat_element;

  assign bfloat_zero        = raw[14:7] == 8'h00;
  assign bfloat_nan         = (raw[14:7] == 8'hFF) && (raw[6:0] != 7'd0);
  assign bfloat_signed_zero = {raw[15], 31'd0};
  assign bfloat_normal      = {raw[15:0], 16'd0};

  always_comb begin
    if (bfloat_nan) begin
      bfloat_element = CANONICAL_NAN;
    end else if (bfloat_zero) begin
      bfloat_element = bfloat_signed_zero;
    end else begin
      bfloat_element = bfloat_normal;
    end
  end

  // ---------------------------------------------------------------------------
  // Format select
  // ---------------------------------------------------------------------------

  // Reserved format 3 never reaches the lanes and takes the FP32 path.
  always_comb begin
    case (format)
      FORMAT_FP16: element = half_element;
      FORMAT_BF16: element = bfloat_element;
      default:     element = single_element;
    endcase
  end

endmodule
