// =============================================================================
// adder_lane.sv : FP32 adder lane with forward mux
// =============================================================================

module adder_lane (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        row_valid,
  input  logic        lane_active,
  input  logic [31:0] bank_sum,
  input  logic [31:0] element,
  input  logic [2:0]  sum_select,
  output logic [31:0] stage_d_sum,
  output logic [31:0] write_sum,
  output logic        stage_d_valid
);

  // ---------------------------------------------------------------------------
  // Codes
  // ---------------------------------------------------------------------------

  localparam logic [2:0]  SELECT_BANK      = 3'd0;
  localparam logic [2:0]  SELECT_STAGE_D   = 3'd1;
  localparam logic [2:0]  SELECT_WRITE     = 3'd2;
  localparam logic [2:0]  SELECT_HISTORY_0 = 3'd3;
  localparam logic [2:0]  SELECT_HISTORY_1 = 3'd4;
  localparam logic [31:0] NEGATIVE_ZERO    = 32'h8000_0000;
  localparam logic [31:0] CANONICAL_NAN    = 32'h7FC0_0000;

  // ---------------------------------------------------------------------------
  // Leading zero count
  // ---------------------------------------------------------------------------

  // Binary tree over 2-bit groups. The caller pads the sum with four ones,
  // which stops the count at 28 for a zero sum.
  function automatic logic [4:0] count_leading_zeros(input logic [31:0] value);
    logic [15:0]      valid_2;
    logic [15:0]      count_2;
    logic [7:0]       valid_4;
    logic [7:0][1:0]  count_4;
    logic [3:0]       valid_8;
    logic [3:0][2:0]  count_8;
    logic             valid_16;
    logic [1:0][3:0]  count_16;
    logic [4:0]       count_32;
    for (int i = 0; i < 16; i++) begin
      valid_2[i] = value[2*i+1] | value[2*i];
      count_2[i] = ~value[2*i+1];
    end
    for (int i = 0; i < 8; i++) begin
      valid_4[i] = valid_2[2*i+1] | valid_2[2*i];
      count_4[i] = valid_2[2*i+1] ? {1'b0, count_2[2*i+1]} : {1'b1, count_2[2*i]};
    end
    for (int i = 0; i < 4; i++) begin
      valid_8[i] = valid_4[2*i+1] | valid_4[2*i];
      count_8[i] = valid_4[2*i+1] ? {1'b0, count_4[2*i+1]} : {1'b1, count_4[2*i]};
    end
    for (int i = 0; i < 2; i++) begin
      count_16[i] = valid_8[2*i+1] ? {1'b0, count_8[2*i+1]} : {1'b1, count_8[2*i]};
    end
    valid_16 = valid_8[3] | valid_8[2];
    count_32 = valid_16 ? {1'b0, count_16[1]} : {1'b1, count_16[0]};
    return count_32;
  endfunction

  // ---------------------------------------------------------------------------
  // Clock gates
  // ---------------------------------------------------------------------------

  logic        operand_valid;
  logic        operand_active;
  logic        stage_a_valid;
  logic        stage_a_active;
  logic        stage_b_valid;
  logic        stage_b_active;
  logic        stage_c_valid;
  logic        stage_c_active;
  logic        write_valid;
  logic        history_0_valid;

  logic        control_enable;
  logic        control_clock;
  logic        operand_clock;
  logic        stage_a_clock;
  logic        stage_b_clock;
  logic        stage_c_clock;
  logic        stage_d_clock;
  logic        write_clock;
  logic        history_0_clock;
  logic        history_1_clock;

  // The valid chain keeps its clock while any row is in flight, because each
  // bit must also clear after its row moves on.
  assign control_enable = row_valid | operand_valid | stage_a_valid | stage_b_valid | stage_c_valid | stage_d_valid | write_valid | history_0_valid;

  clock_gate control_gate (
    .clk       (clk),
    .enable    (control_enable | rst),
    .scan_en   (scan_en),
    .gated_clk (control_clock)
  );

  clock_gate operand_gate (
    .clk       (clk),
    .enable    ((row_valid & lane_active) | rst),
    .scan_en   (scan_en),
    .gated_clk (operand_clock)
  );

  clock_gate stage_a_gate (
    .clk       (clk),
    .enable    (operand_active | rst),
    .scan_en   (scan_en),
    .gated_clk (stage_a_clock)
  );

  clock_gate stage_b_gate (
    .clk       (clk),
    .enable    (stage_a_active | rst),
    .scan_en   (scan_en),
    .gated_clk (stage_b_clock)
  );

  clock_gate stage_c_gate (
    .clk       (clk),
    .enable    (stage_b_active | rst),
    .scan_en   (scan_en),
    .gated_clk (stage_c_clock)
  );

  clock_gate stage_d_gate (
    .clk       (clk),
    .enable    (stage_c_active | rst),
    .scan_en   (scan_en),
    .gated_clk (stage_d_clock)
  );

  clock_gate write_gate (
    .clk       (clk),
    .enable    (stage_d_valid | rst),
    .scan_en   (scan_en),
    .gated_clk (write_clock)
  );

  clock_gate history_0_gate (
    .clk       (clk),
    .enable    (write_valid | rst),
    .scan_en   (scan_en),
    .gated_clk (history_0_clock)
  );

  clock_gate history_1_gate (
    .clk       (clk),
    .enable    (history_0_valid | rst),
    .scan_en   (scan_en),
    .gated_clk (history_1_clock)
  );

  // ---------------------------------------------------------------------------
  // Valid chain
  // ---------------------------------------------------------------------------

  always_ff @(posedge control_clock) begin
    if (rst) begin
      operand_valid   <= 1'b0;
      operand_active  <= 1'b0;
      stage_a_valid   <= 1'b0;
      stage_a_active  <= 1'b0;
      stage_b_valid   <= 1'b0;
      stage_b_active  <= 1'b0;
      stage_c_valid   <= 1'b0;
      stage_c_active  <= 1'b0;
      stage_d_valid   <= 1'b0;
      write_valid     <= 1'b0;
      history_0_valid <= 1'b0;
    end else begin
      operand_valid   <= row_valid;
      operand_active  <= row_valid & lane_active;
      stage_a_valid   <= operand_valid;
      stage_a_active  <= operand_active;
      stage_b_valid   <= stage_a_valid;
      stage_b_active  <= stage_a_active;
      stage_c_valid   <= stage_b_valid;
      stage_c_active  <= stage_b_active;
      stage_d_valid   <= stage_c_valid;
      write_valid     <= stage_d_valid;
      history_0_valid <= write_valid;
    end
  end

  // ---------------------------------------------------------------------------
  // Operand registers
  // ---------------------------------------------------------------------------

  logic [31:0] operand_bank;
  logic [31:0] operand_element;

  always_ff @(posedge operand_clock) begin
    operand_bank    <= bank_sum;
    operand_element <= element;
  end

  // ---------------------------------------------------------------------------
  // Stage A: forward mux, compare
  // ---------------------------------------------------------------------------

  logic [31:0] history_0_sum;
  logic [31:0] history_1_sum;
  logic [31:0] sum_operand;

  always_comb begin
    case (sum_select)
      SELECT_BANK:      sum_operand = operand_bank;
      SELECT_STAGE_D:   sum_operand = stage_d_sum;
      SELECT_WRITE:     sum_operand = write_sum;
      SELECT_HISTORY_0: sum_operand = history_0_sum;
      SELECT_HISTORY_1: sum_operand = history_1_sum;
      default:          sum_operand = NEGATIVE_ZERO;
    endcase
  end

  // Unpack
  logic        sum_sign;
  logic        sum_subnormal;
  logic        sum_nan;
  logic        sum_infinity;
  logic [7:0]  sum_exponent;
  logic [23:0] sum_mantissa;
  logic        element_sign;
  logic        element_subnormal;
  logic        element_nan;
  logic        element_infinity;
  logic [7:0]  element_exponent;
  logic [23:0] element_mantissa;

  // An exponent field of zero is read as exponent 1 without the hidden bit.
  // The add is then exact on any operand, and only the result is flushed.
  assign sum_sign          = sum_operand[31];
  assign sum_subnormal     = sum_operand[30:23] == 8'h00;
  assign sum_nan           = (sum_operand[30:23] == 8'hFF) && (sum_operand[22:0] != 23'd0);
  assign sum_infinity      = (sum_operand[30:23] == 8'hFF) && (sum_operand[22:0] == 23'd0);
  assign sum_exponent      = {sum_operand[30:24], sum_operand[23] | sum_subnormal};
  assign sum_mantissa      = {~sum_subnormal, sum_operand[22:0]};

  assign element_sign      = operand_element[31];
  assign element_subnormal = operand_element[30:23] == 8'h00;
  assign element_nan       = (operand_element[30:23] == 8'hFF) && (operand_element[22:0] != 23'd0);
  assign element_infinity  = (operand_element[30:23] == 8'hFF) && (operand_element[22:0] == 23'd0);
  assign element_exponent  = {operand_element[30:24], operand_element[23] | element_subnormal};
  assign element_mantissa  = {~element_subnormal, operand_element[22:0]};

  // Magnitude order
  logic        sum_larger;
  logic [7:0]  sum_exponent_lead;
  logic [7:0]  element_exponent_lead;

  assign sum_larger            = sum_operand[30:0] >= operand_element[30:0];
  assign sum_exponent_lead     = sum_exponent - element_exponent;
  assign element_exponent_lead = element_exponent - sum_exponent;

  // Stage A register
  logic        stage_a_sum_larger;
  logic [23:0] stage_a_sum_mantissa;
  logic [23:0] stage_a_element_mantissa;
  logic [7:0]  stage_a_sum_exponent;
  logic [7:0]  stage_a_element_exponent;
  logic [7:0]  stage_a_sum_lead;
  logic [7:0]  stage_a_element_lead;
  logic        stage_a_sum_sign;
  logic        stage_a_element_sign;
  logic        stage_a_nan;
  logic        stage_a_infinity;

  // The operands are registered unswapped. The swap select then starts
  // stage B from a flip-flop instead of ending the forward loop.
  always_ff @(posedge stage_a_clock) begin
    stage_a_sum_larger       <= sum_larger;
    stage_a_sum_mantissa     <= sum_mantissa;
    stage_a_element_mantissa <= element_mantissa;
    stage_a_sum_exponent     <= sum_exponent;
    stage_a_element_exponent <= element_exponent;
    stage_a_sum_lead         <= sum_exponent_lead;
    stage_a_element_lead     <= element_exponent_lead;
    stage_a_sum_sign         <= sum_sign;
    stage_a_element_sign     <= element_sign;
    stage_a_nan              <= sum_nan | element_nan | (sum_infinity & element_infinity & (sum_sign ^ element_sign));
    stage_a_infinity         <= sum_infinity | element_infinity;
  end

  // ---------------------------------------------------------------------------
  // Stage B: swap, alignment
  // ---------------------------------------------------------------------------

  logic [23:0] large_mantissa;
  logic [23:0] small_mantissa;
  logic [7:0]  large_exponent;
  logic [7:0]  align_shift;
  logic        large_sign;
  logic        subtract;

  assign large_mantissa = stage_a_sum_larger ? stage_a_sum_mantissa : stage_a_element_mantissa;
  assign small_mantissa = stage_a_sum_larger ? stage_a_element_mantissa : stage_a_sum_mantissa;
  assign large_exponent = stage_a_sum_larger ? stage_a_sum_exponent : stage_a_element_exponent;
  assign align_shift    = stage_a_sum_larger ? stage_a_sum_lead : stage_a_element_lead;
  assign large_sign     = stage_a_sum_larger ? stage_a_sum_sign : stage_a_element_sign;
  assign subtract       = stage_a_sum_sign ^ stage_a_element_sign;

  // Align with sticky
  logic [25:0] small_shifted;
  logic [23:0] sticky_mask;
  logic        sticky;

  assign small_shifted = {small_mantissa, 2'b00} >> align_shift;

  always_comb begin
    for (int i = 0; i < 24; i++) begin
      sticky_mask[i] = align_shift >= 8'(i + 3);
    end
  end

  assign sticky = (small_mantissa & sticky_mask) != 24'd0;

  // Stage B register
  logic [23:0] stage_b_large;
  logic [26:0] stage_b_addend;
  logic [7:0]  stage_b_exponent;
  logic        stage_b_subtract;
  logic        stage_b_sign;
  logic        stage_b_zero_sign;
  logic        stage_b_nan;
  logic        stage_b_infinity;

  always_ff @(posedge stage_b_clock) begin
    stage_b_large     <= large_mantissa;
    stage_b_addend    <= {small_shifted, sticky} ^ {27{subtract}};
    stage_b_exponent  <= large_exponent;
    stage_b_subtract  <= subtract;
    stage_b_sign      <= large_sign;
    stage_b_zero_sign <= stage_a_sum_sign & stage_a_element_sign;
    stage_b_nan       <= stage_a_nan;
    stage_b_infinity  <= stage_a_infinity;
  end

  // ---------------------------------------------------------------------------
  // Stage C: add, leading zeros
  // ---------------------------------------------------------------------------

  // The large operand never has the smaller magnitude. A subtraction cannot
  // go negative, and bit 27 only carries on an addition.
  logic [27:0] magnitude_sum;
  logic [4:0]  lead_zeros;

  assign magnitude_sum = {1'b0, stage_b_large, 3'b000} + {stage_b_subtract, stage_b_addend} + {27'd0, stage_b_subtract};
  assign lead_zeros    = count_leading_zeros({magnitude_sum, 4'b1111});

  // Stage C register
  logic [27:0] stage_c_sum;
  logic [4:0]  stage_c_lead_zeros;
  logic [7:0]  stage_c_exponent;
  logic        stage_c_sign;
  logic        stage_c_zero_sign;
  logic        stage_c_nan;
  logic        stage_c_infinity;

  always_ff @(posedge stage_c_clock) begin
    stage_c_sum        <= magnitude_sum;
    stage_c_lead_zeros <= lead_zeros;
    stage_c_exponent   <= stage_b_exponent;
    stage_c_sign       <= stage_b_sign;
    stage_c_zero_sign  <= stage_b_zero_sign;
    stage_c_nan        <= stage_b_nan;
    stage_c_infinity   <= stage_b_infinity;
  end

  // ---------------------------------------------------------------------------
  // Stage D: normalize, round, pack
  // ---------------------------------------------------------------------------

  // Near path: a cancellation of three or more leading bits needs exponents
  // within one of each other. Such a sum is exact and is shifted without
  // rounding.
  logic [23:0] normalized;
  logic [22:0] near_fraction;

  assign normalized    = 24'((stage_c_sum << stage_c_lead_zeros) >> 4);
  assign near_fraction = normalized[22:0];

  // Far path: a sum that needs rounding has its leading one in bit 27, 26 or
  // 25. The three roundings are prepared in parallel with the shift.
  logic        round_up_0;
  logic        round_up_1;
  logic        round_up_2;
  logic [22:0] increment_0;
  logic [22:0] increment_1;
  logic [22:0] increment_2;
  logic        carry_0;
  logic        carry_1;
  logic        carry_2;
  logic        select_0;
  logic        select_1;
  logic        select_2;

  assign round_up_0  = stage_c_sum[3] & ((stage_c_sum[2:0] != 3'd0) | stage_c_sum[4]);
  assign round_up_1  = stage_c_sum[2] & ((stage_c_sum[1:0] != 2'd0) | stage_c_sum[3]);
  assign round_up_2  = stage_c_sum[1] & (stage_c_sum[0] | stage_c_sum[2]);
  assign increment_0 = stage_c_sum[26:4] + 23'd1;
  assign increment_1 = stage_c_sum[25:3] + 23'd1;
  assign increment_2 = stage_c_sum[24:2] + 23'd1;
  assign carry_0     = stage_c_sum[26:4] == 23'h7FFFFF;
  assign carry_1     = stage_c_sum[25:3] == 23'h7FFFFF;
  assign carry_2     = stage_c_sum[24:2] == 23'h7FFFFF;
  assign select_0    = (stage_c_lead_zeros == 5'd0) & round_up_0;
  assign select_1    = (stage_c_lead_zeros == 5'd1) & round_up_1;
  assign select_2    = (stage_c_lead_zeros == 5'd2) & round_up_2;

  // Round select
  logic [22:0] rounded_fraction;
  logic        rounded_carry;

  always_comb begin
    if (select_0) begin
      rounded_fraction = increment_0;
    end else if (select_1) begin
      rounded_fraction = increment_1;
    end else if (select_2) begin
      rounded_fraction = increment_2;
    end else begin
      rounded_fraction = near_fraction;
    end
  end

  assign rounded_carry = (select_0 & carry_0) | (select_1 & carry_1) | (select_2 & carry_2);

  // Exponent
  logic [9:0]  exponent_unrounded;
  logic [7:0]  exponent_incremented;
  logic [7:0]  exponent_field;
  logic        zero_sum;
  logic        underflow;
  logic        overflow;

  assign exponent_unrounded   = {2'b00, stage_c_exponent} + 10'd1 - {5'd0, stage_c_lead_zeros};
  assign exponent_incremented = stage_c_exponent + 8'd2 - {3'd0, stage_c_lead_zeros};
  assign exponent_field       = rounded_carry ? exponent_incremented : exponent_unrounded[7:0];

  assign zero_sum             = ~normalized[23];
  assign underflow            = exponent_unrounded[9] | (exponent_unrounded == 10'd0);

  // The rounding carry arrives last. It only enters the overflow term and
  // the final select.
  logic        overflow_unrounded;
  logic        overflow_on_carry;

  assign overflow_unrounded   = ~exponent_unrounded[9] & (exponent_unrounded[8] | (exponent_unrounded[7:0] == 8'hFF));
  assign overflow_on_carry    = exponent_unrounded == 10'd254;
  assign overflow             = ~stage_c_nan & (overflow_unrounded | (rounded_carry & overflow_on_carry));

  // Pack
  logic [31:0] infinity_sum;
  logic [31:0] signed_zero_sum;
  logic [31:0] flushed_sum;
  logic [31:0] normal_sum;
  logic [31:0] settled_sum;
  logic [31:0] packed_sum;

  assign infinity_sum    = {stage_c_sign, 8'hFF, 23'd0};
  assign signed_zero_sum = {stage_c_zero_sign, 31'd0};
  assign flushed_sum     = {stage_c_sign, 31'd0};
  assign normal_sum      = {stage_c_sign, exponent_field, rounded_fraction};

  always_comb begin
    if (stage_c_nan) begin
      settled_sum = CANONICAL_NAN;
    end else if (stage_c_infinity) begin
      settled_sum = infinity_sum;
    end else if (zero_sum) begin
      settled_sum = signed_zero_sum;
    end else if (underflow) begin
      settled_sum = flushed_sum;
    end else begin
      settled_sum = normal_sum;
    end
  end

  assign packed_sum = overflow ? infinity_sum : settled_sum;

  always_ff @(posedge stage_d_clock) begin
    stage_d_sum <= packed_sum;
  end

  // ---------------------------------------------------------------------------
  // Write register and history
  // ---------------------------------------------------------------------------

  always_ff @(posedge write_clock) begin
    write_sum <= stage_d_sum;
  end

  always_ff @(posedge history_0_clock) begin
    history_0_sum <= write_sum;
  end

  always_ff @(posedge history_1_clock) begin
    history_1_sum <= history_0_sum;
  end

endmodule
