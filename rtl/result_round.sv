// =============================================================================
// result_round.sv : result row rounding to the group format
// =============================================================================

module result_round #(
  parameter int TAG_WIDTH = 8
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,
  input  logic                 row_valid,
  input  logic [1:0]           format,
  input  logic [7:0]           lane_active,
  input  logic [255:0]         row_sum,
  input  logic [TAG_WIDTH-1:0] tag_in,
  output logic                 out_valid,
  output logic [255:0]         out_row,
  output logic [TAG_WIDTH-1:0] tag_out
);

  // ---------------------------------------------------------------------------
  // Codes
  // ---------------------------------------------------------------------------

  localparam logic [1:0]  FORMAT_FP16        = 2'd1;
  localparam logic [1:0]  FORMAT_BF16        = 2'd2;
  localparam logic [15:0] HALF_NAN           = 16'h7E00;
  localparam logic [15:0] BFLOAT_NAN         = 16'h7FC0;
  localparam logic [7:0]  HALF_EXPONENT_LOW  = 8'd112;
  localparam logic [7:0]  HALF_EXPONENT_HIGH = 8'd143;

  // ---------------------------------------------------------------------------
  // Element rounding
  // ---------------------------------------------------------------------------

  logic [127:0] half_row;
  logic [127:0] bfloat_row;
  logic [255:0] single_row;

  for (genvar k = 0; k < 8; k++) begin : element

    logic        sign;
    logic [7:0]  exponent;
    logic [22:0] fraction;
    logic        special;
    logic        nan;
    logic        active;

    assign sign     = row_sum[32*k+31];
    assign exponent = row_sum[32*k+23 +: 8];
    assign fraction = row_sum[32*k +: 23];
    assign special  = exponent == 8'hFF;
    assign nan      = special && (fraction != 23'd0);
    assign active   = lane_active[k];

    // FP16
    logic        half_round_up;
    logic [14:0] half_magnitude;
    logic        half_overflow;
    logic        half_normal;
    logic        half_smallest;
    logic [15:0] half_infinity;
    logic [15:0] half_rounded;
    logic [15:0] half_signed_zero;
    logic [15:0] half_smallest_normal;
    logic [15:0] half_value;

    // Sums just below the FP16 normal range with their top ten fraction bits
    // all ones round up to the smallest normal, because IEEE rounds them at
    // subnormal precision. Every other sum below the range flushes to zero.
    assign half_round_up        = fraction[12] & ((fraction[11:0] != 12'd0) | fraction[13]);
    assign half_magnitude       = {exponent[4:0] - HALF_EXPONENT_LOW[4:0], fraction[22:13]} + {14'd0, half_round_up};
    assign half_overflow        = exponent >= HALF_EXPONENT_HIGH;
    assign half_normal          = exponent > HALF_EXPONENT_LOW;
    assign half_smallest        = (exponent == HALF_EXPONENT_LOW) && (fraction[22:13] == 10'h3FF);
    assign half_infinity        = {sign, 5'h1F, 10'd0};
    assign half_rounded         = {sign, half_magnitude};
    assign half_signed_zero     = {sign, 15'd0};
    assign half_smallest_normal = {sign, 5'h01, 10'd0};

    always_comb begin
      if (!active) begin
        half_value = 16'd0;
      end else if (nan) begin
        half_value = HALF_NAN;
      end else if (half_overflow) begin
        half_value = half_infinity;
      end else if (half_normal) begin
        half_value = half_rounded;
      end else if (half_smallest) begin
        half_value = half_smallest_normal;
      end else begin
        half_value = half_signed_zero;
      end
    end

    // BF16
    logic        bfloat_round_up;
    logic [14:0] bfloat_magnitude;
    logic        bfloat_zero;
    logic [15:0] bfloat_infinity;
    logic [15:0] bfloat_rounded;
    logic [15:0] bfloat_signed_zero;
    logic [15:0] bfloat_value;

    // A carry out of the fraction runs into the exponent, which turns the
    // largest sums into infinity without a separate overflow check.
    assign bfloat_round_up    = fraction[15] & ((fraction[14:0] != 15'd0) | fraction[16]);
    assign bfloat_magnitude   = {exponent, fraction[22:16]} + {14'd0, bfloat_round_up};
    assign bfloat_zero        = exponent == 8'h00;
    assign bfloat_infinity    = {sign, 15'h7F80};
    assign bfloat_rounded     = {sign, bfloat_magnitude};
    assign bfloat_signed_zero = {sign, 15'd0};

    always_comb begin
      if (!active) begin
        bfloat_value = 16'd0;
      end else if (nan) begin
        bfloat_value = BFLOAT_NAN;
      end else if (special) begin
        bfloat_value = bfloat_infinity;
      end else if (bfloat_zero) begin
        bfloat_value = bfloat_signed_zero;
      end else begin
        bfloat_value = bfloat_rounded;
      end
    end

    assign half_row[16*k +: 16]   = half_value;
    assign bfloat_row[16*k +: 16] = bfloat_value;
    assign single_row[32*k +: 32] = active ? row_sum[32*k +: 32] : 32'd0;

  end

  // ---------------------------------------------------------------------------
  // Format select
  // ---------------------------------------------------------------------------

  logic [255:0] rounded_row;

  always_comb begin
    case (format)
      FORMAT_FP16: rounded_row = {128'd0, half_row};
      FORMAT_BF16: rounded_row = {128'd0, bfloat_row};
      default:     rounded_row = single_row;
    endcase
  end

  // ---------------------------------------------------------------------------
  // Output register
  // ---------------------------------------------------------------------------

  logic valid_clock;
  logic row_clock;

  clock_gate valid_gate (
    .clk       (clk),
    .enable    (row_valid | out_valid | rst),
    .scan_en   (scan_en),
    .gated_clk (valid_clock)
  );

  clock_gate row_gate (
    .clk       (clk),
    .enable    (row_valid | rst),
    .scan_en   (scan_en),
    .gated_clk (row_clock)
  );

  always_ff @(posedge valid_clock) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= row_valid;
    end
  end

  always_ff @(posedge row_clock) begin
    out_row <= rounded_row;
    tag_out <= tag_in;
  end

endmodule
