// =============================================================================
// coloane_red.sv : in-network reduction engine top level
// =============================================================================

module coloane_red
  import coloane_red_pkg::*;
#(
  parameter int LANES = 8
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,

  // Ingress link
  input  logic         ing_valid,
  input  logic         ing_first,
  input  logic [255:0] ing_data,
  input  logic [31:0]  ing_group,
  input  logic [4:0]   ing_source,
  input  logic [1:0]   ing_format,
  input  logic [5:0]   ing_count,
  input  logic [1:0]   ing_type,
  output logic         ing_credit,
  output logic         ing_link_up,

  // Egress link
  output logic         egr_valid,
  input  logic         egr_ready,
  output logic         egr_first,
  output logic         egr_last,
  output logic [255:0] egr_data,
  output logic [31:0]  egr_group,
  output logic [4:0]   egr_source,
  output logic [1:0]   egr_format,
  output logic [5:0]   egr_count,
  output logic [1:0]   egr_kind,
  output logic         egr_link_up
);

  // ---------------------------------------------------------------------------
  // Build check
  // ---------------------------------------------------------------------------

  // Row width, bank width and the four-cycle issue are all sized for eight lanes.
  if (LANES != 8) begin : lanes_check
    $error("coloane_red: only LANES = 8 is built");
  end

  // ---------------------------------------------------------------------------
  // Reset and scan
  // ---------------------------------------------------------------------------

  logic rst;

  reset_sync reset (
    .clk   (clk),
    .rst_n (rst_n),
    .rst   (rst)
  );

  // Chains are stitched after synthesis.
  assign scan_out = 16'd0;

  // ---------------------------------------------------------------------------
  // Ingress
  // ---------------------------------------------------------------------------

  logic         issue;
  logic [5:0]   issue_slot;
  logic         issue_lanes;
  logic         issue_collide;
  logic [2:0]   issue_need;
  logic         pending;
  logic [31:0]  flit_group;
  logic [4:0]   flit_source;
  logic [1:0]   flit_format;
  logic [5:0]   flit_count;
  logic [1:0]   flit_type;
  logic         flit_release;
  logic [5:0]   flit_slot;
  logic         flit_eligible;
  logic         flit_short;
  logic [2:0]   flit_beats;
  logic         row_valid;
  logic [1:0]   row_number;
  logic [7:0]   row_lanes;
  logic [255:0] row_elements;
  logic [255:0] row_beat;
  logic [3:0]   result_free;
  logic         header_free;
  logic         landing_wrote;
  logic [5:0]   landing_slot;
  logic [1:0]   landing_row;

  flit_ingress ingress (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .ing_valid     (ing_valid),
    .ing_first     (ing_first),
    .ing_data      (ing_data),
    .ing_group     (ing_group),
    .ing_source    (ing_source),
    .ing_format    (ing_format),
    .ing_count     (ing_count),
    .ing_type      (ing_type),
    .ing_credit    (ing_credit),
    .ing_link_up   (ing_link_up),
    .result_free   (result_free),
    .header_free   (header_free),
    .landing_wrote (landing_wrote),
    .landing_slot  (landing_slot),
    .landing_row   (landing_row),
    .issue         (issue),
    .issue_slot    (issue_slot),
    .issue_lanes   (issue_lanes),
    .issue_collide (issue_collide),
    .issue_need    (issue_need),
    .pending       (pending),
    .flit_group    (flit_group),
    .flit_source   (flit_source),
    .flit_format   (flit_format),
    .flit_count    (flit_count),
    .flit_type     (flit_type),
    .flit_release  (flit_release),
    .flit_slot     (flit_slot),
    .flit_eligible (flit_eligible),
    .flit_short    (flit_short),
    .flit_beats    (flit_beats),
    .row_valid     (row_valid),
    .row_number    (row_number),
    .row_lanes     (row_lanes),
    .row_elements  (row_elements),
    .row_beat      (row_beat)
  );

  // ---------------------------------------------------------------------------
  // Group table and registers
  // ---------------------------------------------------------------------------

  logic        decide_stage;
  logic [2:0]  decision_now;
  logic        complete_now;
  logic        allocate_now;
  logic        decided;
  logic [2:0]  decision;
  logic        complete;
  logic [5:0]  expect_count;
  logic        flush;
  logic [31:0] read_value;

  group_table table_unit (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .issue         (issue),
    .issue_slot    (issue_slot),
    .pending       (pending),
    .flit_group    (flit_group),
    .flit_source   (flit_source),
    .flit_format   (flit_format),
    .flit_count    (flit_count),
    .flit_type     (flit_type),
    .flit_release  (flit_release),
    .flit_slot     (flit_slot),
    .flit_eligible (flit_eligible),
    .expect_count  (expect_count),
    .flush         (flush),
    .decide_stage  (decide_stage),
    .decision_now  (decision_now),
    .complete_now  (complete_now),
    .allocate_now  (allocate_now),
    .decided       (decided),
    .decision      (decision),
    .complete      (complete)
  );

  config_regs registers (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .flit_group   (flit_group),
    .flit_type    (flit_type),
    .write_word   (row_beat[31:0]),
    .decide_stage (decide_stage),
    .decided      (decided),
    .decision     (decision),
    .complete     (complete),
    .expect_count (expect_count),
    .flush        (flush),
    .read_value   (read_value)
  );

  // ---------------------------------------------------------------------------
  // Forwarding
  // ---------------------------------------------------------------------------

  logic       summing_now;
  logic       summing;
  logic       row_allocate;
  logic       row_writes;
  logic       row_complete;
  logic [2:0] sum_select;
  logic       write_valid;
  logic [5:0] write_slot;
  logic [1:0] write_row;
  logic [7:0] write_lanes;
  logic       round_valid;
  logic [1:0] round_format;
  logic [7:0] round_lanes;
  logic [6:0] round_tag;
  logic [3:0] alloc_place;

  // Row 0 enters the lanes in the decision cycle itself, so it takes the
  // decision ahead of its register.
  assign summing_now  = (decision_now == DECIDE_ALLOCATE) | (decision_now == DECIDE_ADD);
  assign summing      = (decision == DECIDE_ALLOCATE) | (decision == DECIDE_ADD);
  assign row_allocate = (row_number == 2'd0) ? allocate_now : (decision == DECIDE_ALLOCATE);
  assign row_writes   = (row_number == 2'd0) ? (summing_now & ~complete_now) : (summing & ~complete);
  assign row_complete = (row_number == 2'd0) ? (summing_now & complete_now) : (summing & complete);

  forward_ctrl forward (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .row_valid     (row_valid),
    .row_number    (row_number),
    .row_lanes     (row_lanes),
    .row_slot      (flit_slot),
    .row_format    (flit_format),
    .row_short     (flit_short),
    .row_base      (alloc_place),
    .row_allocate  (row_allocate),
    .row_writes    (row_writes),
    .row_complete  (row_complete),
    .sum_select    (sum_select),
    .write_valid   (write_valid),
    .write_slot    (write_slot),
    .write_row     (write_row),
    .write_lanes   (write_lanes),
    .landing_wrote (landing_wrote),
    .landing_slot  (landing_slot),
    .landing_row   (landing_row),
    .round_valid   (round_valid),
    .round_format  (round_format),
    .round_lanes   (round_lanes),
    .round_tag     (round_tag)
  );

  // ---------------------------------------------------------------------------
  // Accumulator banks
  // ---------------------------------------------------------------------------

  logic [255:0] bank_0_data;
  logic [255:0] bank_1_data;
  logic [255:0] bank_sum;
  logic [255:0] write_sum;
  logic         read_start;

  assign read_start = issue & issue_lanes;

  accum_bank #(.BANK(1'b0)) bank_0 (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .pending      (pending),
    .read_start   (read_start & ~issue_slot[0]),
    .read_slot    (issue_slot[5:1]),
    .read_collide (issue_collide),
    .write_valid  (write_valid),
    .write_slot   (write_slot),
    .write_row    (write_row),
    .write_lanes  (write_lanes),
    .write_data   (write_sum),
    .read_data    (bank_0_data)
  );

  accum_bank #(.BANK(1'b1)) bank_1 (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .pending      (pending),
    .read_start   (read_start & issue_slot[0]),
    .read_slot    (issue_slot[5:1]),
    .read_collide (issue_collide),
    .write_valid  (write_valid),
    .write_slot   (write_slot),
    .write_row    (write_row),
    .write_lanes  (write_lanes),
    .write_data   (write_sum),
    .read_data    (bank_1_data)
  );

  // The slot register selects the bank, so only one mux level follows the macro.
  assign bank_sum = flit_slot[0] ? bank_1_data : bank_0_data;

  // ---------------------------------------------------------------------------
  // Adder lanes
  // ---------------------------------------------------------------------------

  logic [255:0] stage_d_sum;

  for (genvar k = 0; k < LANES; k++) begin : lane

    logic unused_valid;

    adder_lane adder (
      .clk           (clk),
      .rst           (rst),
      .scan_en       (scan_en),
      .row_valid     (row_valid),
      .lane_active   (row_lanes[k]),
      .bank_sum      (bank_sum[32*k +: 32]),
      .element       (row_elements[32*k +: 32]),
      .sum_select    (sum_select),
      .stage_d_sum   (stage_d_sum[32*k +: 32]),
      .write_sum     (write_sum[32*k +: 32]),
      .stage_d_valid (unused_valid)
    );

  end

  // ---------------------------------------------------------------------------
  // Rounding
  // ---------------------------------------------------------------------------

  logic         rounded_valid;
  logic [255:0] rounded_row;
  logic [6:0]   rounded_tag;

  result_round #(.TAG_WIDTH(ROUND_TAG_BITS)) rounding (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .row_valid   (round_valid),
    .format      (round_format),
    .lane_active (round_lanes),
    .row_sum     (stage_d_sum),
    .tag_in      (round_tag),
    .out_valid   (rounded_valid),
    .out_row     (rounded_row),
    .tag_out     (rounded_tag)
  );

  // ---------------------------------------------------------------------------
  // Egress
  // ---------------------------------------------------------------------------

  egress_packer egress (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .pending       (pending),
    .issue         (issue),
    .issue_need    (issue_need),
    .flit_group    (flit_group),
    .flit_source   (flit_source),
    .flit_format   (flit_format),
    .flit_count    (flit_count),
    .flit_type     (flit_type),
    .flit_short    (flit_short),
    .flit_beats    (flit_beats),
    .row_beat      (row_beat),
    .read_value    (read_value),
    .decide_stage  (decide_stage),
    .decision_now  (decision_now),
    .decided       (decided),
    .decision      (decision),
    .complete      (complete),
    .round_valid   (round_valid),
    .round_tag     (round_tag),
    .round_row     (rounded_row),
    .round_tag_out (rounded_tag),
    .alloc_place   (alloc_place),
    .result_free   (result_free),
    .header_free   (header_free),
    .egr_valid     (egr_valid),
    .egr_ready     (egr_ready),
    .egr_first     (egr_first),
    .egr_last      (egr_last),
    .egr_data      (egr_data),
    .egr_group     (egr_group),
    .egr_source    (egr_source),
    .egr_format    (egr_format),
    .egr_count     (egr_count),
    .egr_kind      (egr_kind),
    .egr_link_up   (egr_link_up)
  );

endmodule
