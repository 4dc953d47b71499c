// =============================================================================
// write_data_1_next.v : next state of config_regs write_data[1]
// =============================================================================

// write_word is row_beat[31:0], and the register loads on its gated clock.
module write_data_1_next (
  input  \ingress.row_beat[1] ,
  output value
);

  assign value = \ingress.row_beat[1] ;

endmodule
