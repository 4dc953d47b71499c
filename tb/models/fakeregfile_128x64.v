// =============================================================================
// fakeregfile_128x64.v : 128x64 register file macro model
// =============================================================================

module fakeregfile_128x64 (
  input             rclk,
  input             ren_in,
  input      [6:0]  raddr_in,
  output reg [63:0] rdata_out,
  input             wclk,
  input             wen_in,
  input      [6:0]  waddr_in,
  input      [63:0] wdata_in,
  input      [63:0] wmask_in
);

  reg [63:0] mem [0:127];

  // The collision check is armed from the fourth rising edge of wclk that
  // the macro sees. Before that, the registers that drive the enables and
  // addresses may still hold their power-up state: the internal reset leaves
  // the two-stage synchronizer at the third clock edge and reaches those
  // registers at that edge, so the inputs at the first three edges are not
  // the design's. A gate-level run from a random initial state met a row
  // written and read at the third edge, with the internal reset not yet out
  // of the synchronizer. The read data still returns X on any collision.
  integer edges_seen;
  initial edges_seen = 0;
  always @(posedge wclk) begin
    if (edges_seen < 3) begin
      edges_seen <= edges_seen + 1;
    end
  end

  // Masked write
  always @(posedge wclk) begin
    if (wen_in) begin
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // Synchronous read; the output holds while ren_in is low. A read of the
  // row written at the same edge returns X. Each edge block checks for the
  // other clock, because the two may run in either order.
  always @(posedge rclk) begin
    if (ren_in) begin
      if (wen_in && wclk && (waddr_in == raddr_in)) begin
        rdata_out <= {64{1'bx}};
        if (edges_seen >= 3) $error("fakeregfile_128x64: row %0d read and written at one edge", raddr_in);
      end else begin
        rdata_out <= mem[raddr_in];
      end
    end
  end

  always @(posedge wclk) begin
    if (wen_in && ren_in && rclk && (waddr_in == raddr_in)) begin
      rdata_out <= {64{1'bx}};
      if (edges_seen >= 3) $error("fakeregfile_128x64: row %0d written and read at one edge", waddr_in);
    end
  end

endmodule
