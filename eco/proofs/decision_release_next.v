// =============================================================================
// decision_release_next.v : next state of decision == DECIDE_RELEASE
// =============================================================================

// own_state is the register whose D pin is under proof. A register with this
// next state and a reset value of 0 holds (decision == DECIDE_RELEASE).
module decision_release_next (
  input  \reset.rst ,
  input  \table_unit.decide_stage ,
  input  \ingress.flit_type[0] ,
  input  \ingress.flit_type[1] ,
  input  \ingress.flit_release ,
  input  own_state,
  output value
);

  wire [1:0] kind    = {\ingress.flit_type[1] , \ingress.flit_type[0] };
  wire       release = (kind == 2'd1) & \ingress.flit_release ;

  assign value = ~\reset.rst  & (\table_unit.decide_stage  ? release : own_state);

endmodule
