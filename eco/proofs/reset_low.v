// =============================================================================
// reset_low.v : internal reset inverted
// =============================================================================

module reset_low (
  input  \reset.rst ,
  output value
);

  assign value = ~\reset.rst ;

endmodule
