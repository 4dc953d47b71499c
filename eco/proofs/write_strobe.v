// =============================================================================
// write_strobe.v : decided WRITE flit of config_regs
// =============================================================================

// decision[5] is the DECIDE_WRITE bit of the recoded decision register
// (decision_write_next.v).
module write_strobe (
  input  \table_unit.decided ,
  input  \table_unit.decision[5] ,
  output value
);

  assign value = \table_unit.decided  & \table_unit.decision[5] ;

endmodule
