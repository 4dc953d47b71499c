// =============================================================================
// reset_sync.sv : two-stage reset request synchronizer
// =============================================================================

module reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic rst
);

  logic request;

  // Plain flip-flops with no reset of their own. The request is asserted for
  // at least eight cycles, which flushes both stages.
  always_ff @(posedge clk) begin
    request <= ~rst_n;
    rst     <= request;
  end

endmodule
