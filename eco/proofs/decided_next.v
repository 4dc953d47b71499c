// =============================================================================
// decided_next.v : next state of the decided register
// =============================================================================

module decided_next (
  input  \reset.rst ,
  input  \table_unit.decide_stage ,
  output value
);

  assign value = ~\reset.rst  & \table_unit.decide_stage ;

endmodule
