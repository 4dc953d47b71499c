// =============================================================================
// power_harness.sv : dump the bench's steady window for power
// =============================================================================

`timescale 1ns / 1ps

module power_harness;

  coloane_red_tb coloane_red_tb ();

  // Windows, chosen by +window=
  //   mark     the bench's throughput window (workload)
  //   wait     the long idle wait after the configuration packets (idle)
  //   traffic  from WARMUP cycles after the link rises to the end of stimulus (load25)
  localparam int WARMUP = 100;
  localparam int MINIMUM_CYCLES = 500;

  string window;
  string vcd;
  bit    dumping;
  int    link_cycles;
  int    start_cycle;
  bit    in_window;

  initial begin
    dumping     = 1'b0;
    link_cycles = 0;
    if (!$value$plusargs("window=%s", window))
      window = "mark";
    if (!$value$plusargs("vcd=%s", vcd))
      vcd = "power.vcd";
  end

  always @(posedge coloane_red_tb.clk) begin
    if (coloane_red_tb.ing_link_up === 1'b1)
      link_cycles <= link_cycles + 1;

    case (window)
      "mark":    in_window = coloane_red_tb.window_on;
      "wait":    in_window = coloane_red_tb.wait_phase == 1 && coloane_red_tb.wait_left > 1;
      "traffic": in_window = link_cycles > WARMUP && !coloane_red_tb.sender_done;
      default:   in_window = 1'b0;
    endcase

    if (in_window && !dumping) begin
      dumping     = 1'b1;
      start_cycle = coloane_red_tb.cycle;
      $display("power_harness: %s window opens at cycle %0d, %t", window, start_cycle, $realtime);
      $dumpfile(vcd);
      $dumpvars(0, coloane_red_tb.dut);
    end else if (!in_window && dumping) begin
      // The bench would run on into its drain, which is no part of the
      // window, and the VCD reader takes its span from the first to the
      // last time in the file. End the run here.
      $display("power_harness: %s window closes at cycle %0d after %0d cycles, %t",
               window, coloane_red_tb.cycle, coloane_red_tb.cycle - start_cycle, $realtime);
      if (coloane_red_tb.cycle - start_cycle < MINIMUM_CYCLES)
        $display("power_harness: window shorter than %0d cycles", MINIMUM_CYCLES);
      $dumpflush;
      $finish;
    end
  end

endmodule
