// =============================================================================
// released.v : decided RELEASE flit
// =============================================================================

// decision[7] is the DECIDE_RELEASE bit of the recoded decision register
// (decision_release_next.v).
module released (
  input  \table_unit.decided ,
  input  \table_unit.decision[7] ,
  output value
);

  assign value = \table_unit.decided  & \table_unit.decision[7] ;

endmodule
