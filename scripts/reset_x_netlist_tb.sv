// =============================================================================
// reset_x_netlist_tb.sv : netlist flip-flop states at end of reset
// =============================================================================

`timescale 1ns / 1ps

// Runs as a second top level beside reset_x_tb, whose stimulus is unchanged.
// reset_x_sim writes reset_x_flops.svh from the netlist, one sample() call
// for each flip-flop.
module reset_x_netlist_tb;

  // The internal reset leaves the two-stage synchronizer two rising edges
  // after rst_n, so the state is sampled at the falling edge after them.
  localparam int SYNC_STAGES = 2;

  int sampled;
  int unknown;

  task automatic sample(input string name, input logic state, input bit listed);
    sampled++;
    if ($isunknown(state)) begin
      unknown++;
      $display("reset_x_flop: %s", name);
    end
    if (listed)
      $display("reset_x_listed: %s %b", name, state);
  endtask

  initial begin
    sampled = 0;
    unknown = 0;
    @(posedge reset_x_tb.rst_n);
    repeat (SYNC_STAGES) @(posedge reset_x_tb.clk);
    @(negedge reset_x_tb.clk);
    `include "reset_x_flops.svh"
    $display("reset_x_flops: %0d sampled, %0d unknown", sampled, unknown);
  end

endmodule
