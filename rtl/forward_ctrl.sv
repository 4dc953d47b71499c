// =============================================================================
// forward_ctrl.sv : forward tags and lane sum select
// =============================================================================

module forward_ctrl
  import coloane_red_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  // Row entering the operand registers
  input  logic        row_valid,
  input  logic [1:0]  row_number,
  input  logic [7:0]  row_lanes,
  input  logic [5:0]  row_slot,
  input  logic [1:0]  row_format,
  input  logic        row_short,
  input  logic [3:0]  row_base,
  input  logic        row_allocate,
  input  logic        row_writes,
  input  logic        row_complete,

  // Stage A select
  output logic [2:0]  sum_select,

  // Bank write, aligned with the lane write register
  output logic        write_valid,
  output logic [5:0]  write_slot,
  output logic [1:0]  write_row,
  output logic [7:0]  write_lanes,

  // Row in the stage D register, in the write register next cycle
  output logic        landing_wrote,
  output logic [5:0]  landing_slot,
  output logic [1:0]  landing_row,

  // Rounding, aligned with the stage D register
  output logic        round_valid,
  output logic [1:0]  round_format,
  output logic [7:0]  round_lanes,
  output logic [6:0]  round_tag
);

  // ---------------------------------------------------------------------------
  // Tag pipeline
  // ---------------------------------------------------------------------------

  // Index 0 is stage A, then B, C, D, the stage D register, the write register
  // and history 0. Only rows that write the slot or finish a group are
  // tracked, because every other row is a bubble to forwarding.
  localparam int STAGES   = 7;
  localparam int STAGE_D  = 3;
  localparam int REGISTER = 4;
  localparam int WRITE    = 5;
  localparam int HISTORY  = 6;

  logic       wrote  [STAGES];
  logic       finish [STAGES];
  logic [5:0] slot   [STAGES];
  logic [1:0] row    [STAGES];
  logic [7:0] lanes  [STAGES];
  logic [3:0] place  [STAGES];
  logic [1:0] format [STAGES];

  logic       entry_wrote;
  logic       entry_finish;
  logic [3:0] entry_place;
  logic [3:0] base_hold;
  logic [3:0] flit_base;
  logic [4:0] place_sum;

  assign entry_wrote  = row_valid & row_writes;
  assign entry_finish = row_valid & row_complete;
  assign flit_base    = (row_number == 2'd0) ? row_base : base_hold;
  assign place_sum    = {1'b0, flit_base} + (row_short ? {4'd0, row_number[1]} : {3'd0, row_number});
  assign entry_place  = (place_sum >= 5'(RESULT_BEATS)) ? 4'(place_sum - 5'(RESULT_BEATS)) : place_sum[3:0];

  // ---------------------------------------------------------------------------
  // Flags
  // ---------------------------------------------------------------------------

  logic flag_clock;
  logic flag_enable;

  always_comb begin
    flag_enable = row_valid;
    for (int s = 0; s < STAGES; s++) begin
      flag_enable = flag_enable | wrote[s] | finish[s];
    end
  end

  clock_gate flag_gate (
    .clk       (clk),
    .enable    (flag_enable | rst),
    .scan_en   (scan_en),
    .gated_clk (flag_clock)
  );

  always_ff @(posedge flag_clock) begin
    if (rst) begin
      for (int s = 0; s < STAGES; s++) begin
        wrote[s]  <= 1'b0;
        finish[s] <= 1'b0;
      end
    end else begin
      wrote[0]  <= entry_wrote;
      finish[0] <= entry_finish;
      for (int s = 1; s < STAGES; s++) begin
        wrote[s]  <= wrote[s-1];
        finish[s] <= finish[s-1];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Fields
  // ---------------------------------------------------------------------------

  for (genvar s = 0; s < STAGES; s++) begin : stage

    logic       field_clock;
    logic       field_enable;
    logic [5:0] slot_field;
    logic [1:0] row_field;
    logic [7:0] lanes_field;
    logic [3:0] place_field;
    logic [1:0] format_field;

    // Stage A fields load on every row, because the row 0 decision arrives
    // too late in its cycle to drive a clock gate.
    if (s == 0) begin : head
      assign field_enable = row_valid;
    end else begin : tail
      assign field_enable = wrote[s-1] | finish[s-1];
    end

    clock_gate field_gate (
      .clk       (clk),
      .enable    (field_enable | rst),
      .scan_en   (scan_en),
      .gated_clk (field_clock)
    );

    if (s == 0) begin : load
      always_ff @(posedge field_clock) begin
        slot_field   <= row_slot;
        row_field    <= row_number;
        lanes_field  <= row_lanes;
        place_field  <= entry_place;
        format_field <= row_format;
      end
    end else begin : shift
      always_ff @(posedge field_clock) begin
        slot_field   <= slot[s-1];
        row_field    <= row[s-1];
        lanes_field  <= lanes[s-1];
        place_field  <= place[s-1];
        format_field <= format[s-1];
      end
    end

    assign slot[s]   = slot_field;
    assign row[s]    = row_field;
    assign lanes[s]  = lanes_field;
    assign place[s]  = place_field;
    assign format[s] = format_field;

  end

  // ---------------------------------------------------------------------------
  // Sum select
  // ---------------------------------------------------------------------------

  // Matches are taken one cycle ahead against the stage each source will
  // occupy when the new row is in stage A, newest first.
  logic       match_stage_d;
  logic       match_register;
  logic       match_write;
  logic       match_history;
  logic [2:0] select_next;
  logic       select_clock;

  assign match_stage_d  = wrote[STAGE_D]  & (slot[STAGE_D]  == row_slot) & (row[STAGE_D]  == row_number);
  assign match_register = wrote[REGISTER] & (slot[REGISTER] == row_slot) & (row[REGISTER] == row_number);
  assign match_write    = wrote[WRITE]    & (slot[WRITE]    == row_slot) & (row[WRITE]    == row_number);
  assign match_history  = wrote[HISTORY]  & (slot[HISTORY]  == row_slot) & (row[HISTORY]  == row_number);

  always_comb begin
    if (row_allocate) begin
      select_next = SELECT_LOAD;
    end else if (match_stage_d) begin
      select_next = SELECT_STAGE_D;
    end else if (match_register) begin
      select_next = SELECT_WRITE;
    end else if (match_write) begin
      select_next = SELECT_HISTORY_0;
    end else if (match_history) begin
      select_next = SELECT_HISTORY_1;
    end else begin
      select_next = SELECT_BANK;
    end
  end

  clock_gate select_gate (
    .clk       (clk),
    .enable    (row_valid | rst),
    .scan_en   (scan_en),
    .gated_clk (select_clock)
  );

  always_ff @(posedge select_clock) begin
    if (rst) begin
      sum_select <= SELECT_BANK;
      base_hold  <= 4'd0;
    end else begin
      sum_select <= select_next;
      if (row_number == 2'd0) begin
        base_hold <= row_base;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Outputs
  // ---------------------------------------------------------------------------

  assign write_valid  = wrote[WRITE];
  assign write_slot   = slot[WRITE];
  assign write_row    = row[WRITE];
  assign write_lanes  = lanes[WRITE];

  assign landing_wrote = wrote[REGISTER];
  assign landing_slot  = slot[REGISTER];
  assign landing_row   = row[REGISTER];

  assign round_valid  = finish[REGISTER];
  assign round_format = format[REGISTER];
  assign round_lanes  = lanes[REGISTER];
  assign round_tag    = {format[REGISTER], row[REGISTER][0], place[REGISTER]};

endmodule
