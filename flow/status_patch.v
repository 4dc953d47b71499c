// =============================================================================
// status_patch.v : RELEASE_STATUS logic over release 1.3's nets
// =============================================================================

// Register outputs arrive as the scan flip-flops' QN, so each *_n input is
// the register inverted. The other inputs are release 1.3 nets proved
// against the functions in eco/proofs (flow/status_boundary.tsv). The
// read_low inputs are READ & ~read_value[b], which enter the egress copy mux
// alone, and the outputs of the same name take their place.
module status_patch (
  input  wire address_upper,
  input  wire address_low,
  input  wire flit_group_4_n,
  input  wire write_strobe,
  input  wire decided_n,
  input  wire release_n,
  input  wire complete_n,
  input  wire write_data_n,
  input  wire rst_n,
  input  wire hit_n,
  input  wire missed_n,
  input  wire read_low_0_old,
  input  wire read_low_1_old,
  output wire hit_d,
  output wire missed_d,
  output wire read_low_0,
  output wire read_low_1
);

  wire status_address = address_upper & address_low & ~flit_group_4_n;
  wire released       = ~decided_n & ~release_n;
  wire clear          = write_strobe & status_address & ~write_data_n;

  // The spare flip-flops run on the ungated clock, so they hold unless reset,
  // a release or the clear decides
  assign hit_d      = rst_n & (released ? ~complete_n : ~hit_n);
  assign missed_d   = rst_n & ((released & complete_n) | (~missed_n & ~clear));
  assign read_low_0 = read_low_0_old & ~(status_address & ~hit_n);
  assign read_low_1 = read_low_1_old & ~(status_address & ~missed_n);

endmodule
