// =============================================================================
// config_regs.sv : configuration registers and decision counters
// =============================================================================

module config_regs
  import coloane_red_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  // Issued packet
  input  logic [31:0] flit_group,
  input  logic [1:0]  flit_type,
  input  logic [31:0] write_word,
  input  logic        decide_stage,
  input  logic        decided,
  input  logic [2:0]  decision,
  input  logic        complete,

  // Table side
  output logic [5:0]  expect_count,
  output logic        flush,

  // Read response
  output logic [31:0] read_value
);

  // ---------------------------------------------------------------------------
  // Clock
  // ---------------------------------------------------------------------------

  logic register_clock;

  clock_gate register_gate (
    .clk       (clk),
    .enable    (decide_stage | decided | rst),
    .scan_en   (scan_en),
    .gated_clk (register_clock)
  );

  // ---------------------------------------------------------------------------
  // Write data
  // ---------------------------------------------------------------------------

  logic [31:0] write_data;
  logic        data_clock;

  clock_gate data_gate (
    .clk       (clk),
    .enable    ((decide_stage & (flit_type == TYPE_WRITE)) | rst),
    .scan_en   (scan_en),
    .gated_clk (data_clock)
  );

  always_ff @(posedge data_clock) begin
    write_data <= write_word;
  end

  // ---------------------------------------------------------------------------
  // Registers
  // ---------------------------------------------------------------------------

  logic [5:0]  expect_table [8];
  logic [15:0] result_count;
  logic [15:0] retry_count;
  logic [15:0] reject_count;
  logic [6:0]  open_groups;

  logic        write_strobe;
  logic        expect_write;
  logic        opened;
  logic        closed;

  assign write_strobe = decided & (decision == DECIDE_WRITE);
  assign expect_write = write_strobe & (flit_group[31:3] == 29'd0)
                      & (write_data[31:6] == 26'd0) & (write_data[5:0] != 6'd0) & (write_data[5:0] <= 6'd32);
  assign flush        = write_strobe & (flit_group == ADDRESS_FLUSH);
  assign opened       = decided & (decision == DECIDE_ALLOCATE) & ~complete;
  assign closed       = decided & ((decision == DECIDE_ADD) | (decision == DECIDE_RELEASE)) & complete;

  always_ff @(posedge register_clock) begin
    if (rst) begin
      for (int n = 0; n < 8; n++) begin
        expect_table[n] <= EXPECT_RESET;
      end
      result_count <= 16'd0;
      retry_count  <= 16'd0;
      reject_count <= 16'd0;
      open_groups  <= 7'd0;
    end else if (decided) begin
      if (expect_write) begin
        expect_table[flit_group[2:0]] <= write_data[5:0];
      end
      if (((decision == DECIDE_ALLOCATE) | (decision == DECIDE_ADD)) & complete) begin
        result_count <= result_count + 16'd1;
      end
      if (decision == DECIDE_CONFLICT) begin
        retry_count <= retry_count + 16'd1;
      end
      if (decision == DECIDE_REJECT) begin
        reject_count <= reject_count + 16'd1;
      end
      if (flush) begin
        open_groups <= 7'd0;
      end else if (opened) begin
        open_groups <= open_groups + 7'd1;
      end else if (closed) begin
        open_groups <= open_groups - 7'd1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Read mux
  // ---------------------------------------------------------------------------

  assign expect_count = expect_table[flit_group[31:29]];

  always_comb begin
    read_value = 32'd0;
    if (flit_group[31:3] == 29'd0) begin
      read_value = {26'd0, expect_table[flit_group[2:0]]};
    end else if (flit_group == ADDRESS_RESULT_COUNT) begin
      read_value = {16'd0, result_count};
    end else if (flit_group == ADDRESS_RETRY_COUNT) begin
      read_value = {16'd0, retry_count};
    end else if (flit_group == ADDRESS_REJECT_COUNT) begin
      read_value = {16'd0, reject_count};
    end else if (flit_group == ADDRESS_OPEN_GROUPS) begin
      read_value = {25'd0, open_groups};
    end
  end

endmodule
