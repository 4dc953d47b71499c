// =============================================================================
// accum_bank.sv : accumulator bank of four 128x64 macros
// =============================================================================

module accum_bank #(
  parameter logic BANK = 1'b0
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         pending,

  // Row 0 read at the end of the issue cycle
  input  logic         read_start,
  input  logic [4:0]   read_slot,
  input  logic         read_collide,

  // Write-back from the lane write register
  input  logic         write_valid,
  input  logic [5:0]   write_slot,
  input  logic [1:0]   write_row,
  input  logic [7:0]   write_lanes,
  input  logic [255:0] write_data,

  output logic [255:0] read_data
);

  // ---------------------------------------------------------------------------
  // Read sequence
  // ---------------------------------------------------------------------------

  logic       sequence_clock;
  logic       sequence_active;
  logic [1:0] sequence_row;
  logic [4:0] sequence_slot;

  clock_gate sequence_gate (
    .clk       (clk),
    .enable    (pending | sequence_active | rst),
    .scan_en   (scan_en),
    .gated_clk (sequence_clock)
  );

  always_ff @(posedge sequence_clock) begin
    if (rst) begin
      sequence_active <= 1'b0;
      sequence_row    <= 2'd0;
    end else if (read_start) begin
      sequence_active <= 1'b1;
      sequence_row    <= 2'd1;
    end else if (sequence_active) begin
      sequence_active <= sequence_row != 2'd3;
      sequence_row    <= sequence_row + 2'd1;
    end
  end

  always_ff @(posedge sequence_clock) begin
    if (read_start) begin
      sequence_slot <= read_slot;
    end
  end

  // ---------------------------------------------------------------------------
  // Ports
  // ---------------------------------------------------------------------------

  logic [6:0] read_address;
  logic [6:0] write_address;
  logic       write_enable;
  logic       read_enable;

  assign write_address = {write_slot[5:1], write_row};
  assign write_enable  = write_valid & (write_slot[0] == BANK);

  // The address follows the sequence register, so issue drives only the read
  // enable. Issue and the sequence never overlap. A collision flagged at issue
  // drops all four reads, because the rows land on the same edges.
  assign read_address  = sequence_active ? {sequence_slot, sequence_row} : {read_slot, 2'd0};
  assign read_enable   = (read_start | sequence_active) & ~read_collide;

  // ---------------------------------------------------------------------------
  // Macros
  // ---------------------------------------------------------------------------

  logic bank_clock;

  clock_gate bank_gate (
    .clk       (clk),
    .enable    (pending | sequence_active | write_enable | rst),
    .scan_en   (scan_en),
    .gated_clk (bank_clock)
  );

  for (genvar m = 0; m < 4; m++) begin : macro

    logic [63:0] mask;

    assign mask = {{32{write_lanes[2*m+1]}}, {32{write_lanes[2*m]}}};

    sram_1r1w_128x64 ram (
      .clk           (bank_clock),
      .read_enable   (read_enable),
      .read_address  (read_address),
      .read_data     (read_data[64*m +: 64]),
      .write_enable  (write_enable),
      .write_address (write_address),
      .write_data    (write_data[64*m +: 64]),
      .write_mask    (mask)
    );

  end

endmodule
