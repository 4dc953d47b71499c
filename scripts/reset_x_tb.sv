// =============================================================================
// reset_x_tb.sv : control outputs known after reset from X
// =============================================================================

`timescale 1ns / 1ps

module reset_x_tb;

  localparam real PERIOD_NS   = 1.111;
  localparam int  RESET_LOW   = 8;
  localparam int  IDLE_CYCLES = 300;
  localparam int  READ_CYCLES = 200;
  localparam int  LINK_WAIT   = 16;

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
  // Known control outputs
  // =============================================================================

  logic [7:0] control;
  logic       checking;
  int         unknown_cycles;
  int         cycle;
  int         responses;

  assign control = {ing_credit, ing_link_up, egr_valid, egr_link_up, egr_first, egr_last, egr_kind};

  initial begin
    checking       = 1'b0;
    unknown_cycles = 0;
    cycle          = 0;
    responses      = 0;
  end

  always @(negedge clk) begin
    if (checking)
      cycle <= cycle + 1;
    if (checking && $isunknown(control)) begin
      if (unknown_cycles < 8)
        $display("reset_x: cycle %0d after release, control %b (ing_credit ing_link_up egr_valid egr_link_up egr_first egr_last egr_kind)",
                 cycle, control);
      unknown_cycles <= unknown_cycles + 1;
    end
  end

  always @(posedge clk)
    if (checking && egr_valid === 1'b1 && egr_ready === 1'b1 && egr_kind === 2'd3)
      responses <= responses + 1;

  // =============================================================================
  // Stimulus
  // =============================================================================

  // Data inputs stay X while ing_valid is low, so that any output that leans
  // on an unqualified header or data bit shows up as X.
  task automatic idle_inputs();
    ing_valid  = 1'b0;
    ing_first  = 1'bx;
    ing_data   = 'x;
    ing_group  = 'x;
    ing_source = 'x;
    ing_format = 'x;
    ing_count  = 'x;
    ing_type   = 'x;
  endtask

  task automatic read_register(input logic [31:0] address);
    @(negedge clk);
    ing_valid  = 1'b1;
    ing_first  = 1'b1;
    ing_data   = '0;
    ing_group  = address;
    ing_source = 5'd3;
    ing_format = 2'd0;
    ing_count  = 6'd1;
    ing_type   = 2'd2;
    @(negedge clk);
    idle_inputs();
    repeat (7) @(negedge clk);
  endtask

  logic [31:0] addresses [4] = '{32'h00, 32'h20, 32'h23, 32'h07};
  int          waited;

  initial begin
    rst_n     = 1'b0;
    scan_en   = 1'b0;
    scan_in   = '0;
    egr_ready = 1'b1;
    idle_inputs();

    // Reset at its minimum length
    repeat (RESET_LOW) @(posedge clk);
    #(PERIOD_NS / 4) rst_n = 1'b1;
    checking = 1'b1;

    waited = 0;
    while (ing_link_up !== 1'b1 && waited < LINK_WAIT) begin
      @(negedge clk);
      waited++;
    end

    repeat (IDLE_CYCLES) @(negedge clk);

    foreach (addresses[i])
      read_register(addresses[i]);
    repeat (READ_CYCLES) @(negedge clk);

    if (ing_link_up !== 1'b1)
      $display("reset_x: ing_link_up did not rise within %0d cycles", LINK_WAIT);
    if (responses != $size(addresses))
      $display("reset_x: %0d read responses for %0d reads", responses, $size(addresses));
    $display("reset_x: %0d cycles checked, %0d with an unknown control output", cycle, unknown_cycles);
    if (unknown_cycles == 0 && ing_link_up === 1'b1 && responses == $size(addresses))
      $display("RESET_X PASS");
    else
      $display("RESET_X FAIL");
    $finish;
  end

endmodule
