// =============================================================================
// scan_shift_tb.sv : shift patterns through every scan chain
// =============================================================================

`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int  CHAINS    = 16;
  localparam int  WALKING   = 64;
  localparam int  RANDOM    = 192;
  localparam int  MAX_BITS  = 8192;
  localparam real PERIOD_NS = 10.0;

  // Ports
  logic         clk;
  logic         rst_n;
  logic         scan_en;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;
  logic         ing_valid;
  logic         ing_first;
  logic [255:0] ing_data;
  logic [31:0]  ing_group;
  logic [4:0]   ing_source;
  logic [1:0]   ing_format;
  logic [5:0]   ing_count;
  logic [1:0]   ing_type;
  logic         ing_credit;
  logic         ing_link_up;
  logic         egr_valid;
  logic         egr_ready;
  logic         egr_first;
  logic         egr_last;
  logic [255:0] egr_data;
  logic [31:0]  egr_group;
  logic [4:0]   egr_source;
  logic [1:0]   egr_format;
  logic [5:0]   egr_count;
  logic [1:0]   egr_kind;
  logic         egr_link_up;

  coloane_red dut (.*);

  initial clk = 1'b0;
  always #(PERIOD_NS / 2) clk = ~clk;

  // =============================================================================
  // Chain table and patterns
  // =============================================================================

  int          length [CHAINS];
  int          invert [CHAINS];
  int          mismatches [CHAINS];
  int          first_mismatch [CHAINS];
  bit          stream [CHAINS][MAX_BITS];
  int          cycles;
  int          longest;
  logic [31:0] lfsr;
  bit          table_ok;

  // Ones at triangular positions, so that every gap length between two
  // ones is different and a chain off by one stage cannot match.
  function automatic bit walking_bit(int position);
    int k;
    k = 0;
    while (k * (k + 1) / 2 < position)
      k++;
    return k * (k + 1) / 2 == position;
  endfunction

  initial begin
    table_ok = 1'b1;
    longest  = 0;
    for (int i = 0; i < CHAINS; i++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", i), length[i]) ||
          !$value$plusargs($sformatf("invert%0d=%%d", i), invert[i]) || length[i] < 1) begin
        $display("scan_shift: no length or inversion for chain %0d", i);
        table_ok = 1'b0;
        length[i] = 1;
        invert[i] = 0;
      end
      if (length[i] > longest)
        longest = length[i];
      mismatches[i]     = 0;
      first_mismatch[i] = -1;
    end
    cycles = longest + WALKING + RANDOM;
    if (cycles > MAX_BITS) begin
      $display("scan_shift: chains of %0d stages exceed the bench", longest);
      table_ok = 1'b0;
      cycles   = MAX_BITS;
    end

    for (int i = 0; i < CHAINS; i++) begin
      lfsr = 32'hACE1_0000 + i * 32'h0101_0101 + 1;
      for (int t = 0; t < cycles; t++) begin
        if (t < WALKING) begin
          stream[i][t] = walking_bit(t) ^ i[0];
        end else begin
          lfsr = lfsr ^ (lfsr << 13);
          lfsr = lfsr ^ (lfsr >> 17);
          lfsr = lfsr ^ (lfsr << 5);
          stream[i][t] = lfsr[7];
        end
      end
    end
  end

  // =============================================================================
  // Shift
  // =============================================================================

  // scan_in carries bit t before rising edge t. After edge t the chain of
  // length L shows bit t - L + 1 at scan_out, inverted where the chain holds
  // an odd number of inversions.
  initial begin
    rst_n      = 1'b1;
    scan_en    = 1'b1;
    scan_in    = '0;
    ing_valid  = 1'b0;
    ing_first  = 1'b0;
    ing_data   = '0;
    ing_group  = '0;
    ing_source = '0;
    ing_format = '0;
    ing_count  = '0;
    ing_type   = '0;
    egr_ready  = 1'b0;

    #(PERIOD_NS / 4);
    for (int i = 0; i < CHAINS; i++)
      scan_in[i] = stream[i][0];

    for (int t = 0; t < cycles; t++) begin
      @(negedge clk);
      for (int i = 0; i < CHAINS; i++) begin
        if (t >= length[i] - 1 && scan_out[i] !== (stream[i][t - length[i] + 1] ^ invert[i][0])) begin
          if (mismatches[i] == 0)
            first_mismatch[i] = t;
          mismatches[i]++;
        end
        if (t + 1 < cycles)
          scan_in[i] = stream[i][t + 1];
      end
    end

    // Verdict
    for (int i = 0; i < CHAINS; i++)
      $display("scan_shift: chain %0d length %0d invert %0d compared %0d mismatches %0d first at cycle %0d",
               i, length[i], invert[i], cycles - length[i] + 1, mismatches[i], first_mismatch[i]);
    if (table_ok && mismatches.sum() == 0)
      $display("SCAN_SHIFT PASS");
    else
      $display("SCAN_SHIFT FAIL");
    $finish;
  end

endmodule
