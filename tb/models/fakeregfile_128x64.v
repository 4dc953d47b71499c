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
        $error("fakeregfile_128x64: row %0d read and written at one edge", raddr_in);
      end else begin
        rdata_out <= mem[raddr_in];
      end
    end
  end

  always @(posedge wclk) begin
    if (wen_in && ren_in && rclk && (waddr_in == raddr_in)) begin
      rdata_out <= {64{1'bx}};
      $error("fakeregfile_128x64: row %0d written and read at one edge", waddr_in);
    end
  end

endmodule
