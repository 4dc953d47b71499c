// =============================================================================
// group_table.sv : hashed group table and contribution decision
// =============================================================================

module group_table
  import coloane_red_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  // Issue cycle
  input  logic        issue,
  input  logic [5:0]  issue_slot,
  input  logic        pending,

  // Issued flit
  input  logic [31:0] flit_group,
  input  logic [4:0]  flit_source,
  input  logic [1:0]  flit_format,
  input  logic [5:0]  flit_count,
  input  logic [1:0]  flit_type,
  input  logic        flit_release,
  input  logic [5:0]  flit_slot,
  input  logic        flit_eligible,
  input  logic [5:0]  expect_count,
  input  logic        flush,

  // Decision cycle
  output logic        decide_stage,
  output logic [2:0]  decision_now,
  output logic        complete_now,
  output logic        allocate_now,

  // Registered decision
  output logic        decided,
  output logic [2:0]  decision,
  output logic        complete
);

  // ---------------------------------------------------------------------------
  // Macro clock
  // ---------------------------------------------------------------------------

  logic table_clock;

  clock_gate table_gate (
    .clk       (clk),
    .enable    (pending | decide_stage | decided | rst),
    .scan_en   (scan_en),
    .gated_clk (table_clock)
  );

  // ---------------------------------------------------------------------------
  // Tag and bitmap macros
  // ---------------------------------------------------------------------------

  logic [63:0] tag_word;
  logic [63:0] bitmap_word;
  logic [63:0] tag_write;
  logic [63:0] bitmap_write;
  logic        tag_write_enable;
  logic        bitmap_write_enable;

  sram_1r1w_64x64 tag_table (
    .clk           (table_clock),
    .read_enable   (issue),
    .read_address  (issue_slot),
    .read_data     (tag_word),
    .write_enable  (tag_write_enable),
    .write_address (flit_slot),
    .write_data    (tag_write),
    .write_mask    ({64{1'b1}})
  );

  sram_1r1w_64x64 bitmap_table (
    .clk           (table_clock),
    .read_enable   (issue),
    .read_address  (issue_slot),
    .read_data     (bitmap_word),
    .write_enable  (bitmap_write_enable),
    .write_address (flit_slot),
    .write_data    (bitmap_write),
    .write_mask    ({64{1'b1}})
  );

  // ---------------------------------------------------------------------------
  // Tag fields
  // ---------------------------------------------------------------------------

  logic [31:0] entry_group;
  logic [1:0]  entry_format;
  logic [5:0]  entry_count;
  logic [5:0]  entry_expect;
  logic [31:0] entry_bitmap;
  logic [5:0]  entry_arrivals;
  logic [5:0]  arrivals_next;
  logic [31:0] source_bit;

  assign entry_group    = tag_word[31:0];
  assign entry_format   = tag_word[33:32];
  assign entry_count    = tag_word[39:34];
  assign entry_expect   = tag_word[45:40];
  assign entry_bitmap   = bitmap_word[31:0];
  assign entry_arrivals = bitmap_word[37:32];
  assign arrivals_next  = entry_arrivals + 6'd1;
  assign source_bit     = 32'd1 << flit_source;

  // ---------------------------------------------------------------------------
  // Valid bits
  // ---------------------------------------------------------------------------

  logic [SLOTS-1:0] entry_valid;
  logic             valid_clock;
  logic             slot_valid;

  assign slot_valid = entry_valid[flit_slot];

  clock_gate valid_gate (
    .clk       (clk),
    .enable    (decided | rst),
    .scan_en   (scan_en),
    .gated_clk (valid_clock)
  );

  // An entry that completes at allocation never turns valid.
  always_ff @(posedge valid_clock) begin
    if (rst | flush) begin
      entry_valid <= '0;
    end else if ((decision == DECIDE_ALLOCATE) & ~complete) begin
      entry_valid[flit_slot] <= 1'b1;
    end else if ((decision == DECIDE_ADD) & complete) begin
      entry_valid[flit_slot] <= 1'b0;
    end else if ((decision == DECIDE_RELEASE) & complete) begin
      entry_valid[flit_slot] <= 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Decision
  // ---------------------------------------------------------------------------

  assign allocate_now = decide_stage & flit_eligible & ~slot_valid;

  always_comb begin
    decision_now = DECIDE_NONE;
    complete_now = 1'b0;
    if (!decide_stage) begin
      decision_now = DECIDE_NONE;
    end else if (flit_type == TYPE_WRITE) begin
      decision_now = flit_release ? DECIDE_RELEASE : DECIDE_WRITE;
      complete_now = flit_release & slot_valid & (entry_group == flit_group);
    end else if (flit_type == TYPE_READ) begin
      decision_now = DECIDE_READ;
    end else if (!flit_eligible) begin
      decision_now = DECIDE_REJECT;
    end else if (!slot_valid) begin
      decision_now = DECIDE_ALLOCATE;
      complete_now = expect_count == 6'd1;
    end else if (entry_group != flit_group) begin
      decision_now = DECIDE_CONFLICT;
    end else if ((entry_format != flit_format) | (entry_count != flit_count)
                 | ((entry_bitmap & source_bit) != 32'd0)) begin
      decision_now = DECIDE_REJECT;
    end else begin
      decision_now = DECIDE_ADD;
      complete_now = arrivals_next == entry_expect;
    end
  end

  // ---------------------------------------------------------------------------
  // Decision registers
  // ---------------------------------------------------------------------------

  logic decision_clock;

  clock_gate decision_gate (
    .clk       (clk),
    .enable    (pending | decide_stage | decided | rst),
    .scan_en   (scan_en),
    .gated_clk (decision_clock)
  );

  always_ff @(posedge decision_clock) begin
    if (rst) begin
      decide_stage <= 1'b0;
      decided      <= 1'b0;
      decision     <= DECIDE_NONE;
      complete     <= 1'b0;
    end else begin
      decide_stage <= issue;
      decided      <= decide_stage;
      if (decide_stage) begin
        decision <= decision_now;
        complete <= complete_now;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Write-back
  // ---------------------------------------------------------------------------

  // The macro output holds until the next issue, so the new bitmap is formed
  // from it in the cycle after the decision.
  logic allocated;
  logic added;

  assign allocated           = decided & (decision == DECIDE_ALLOCATE) & ~complete;
  assign added               = decided & (decision == DECIDE_ADD) & ~complete;
  assign tag_write_enable    = allocated;
  assign bitmap_write_enable = allocated | added;
  assign tag_write           = {18'd0, expect_count, flit_count, flit_format, flit_group};
  assign bitmap_write        = allocated ? {26'd0, 6'd1, source_bit} : {26'd0, arrivals_next, entry_bitmap | source_bit};

endmodule
