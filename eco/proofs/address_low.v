// =============================================================================
// address_low.v : flit_group bits 2 to 0 equal to 3'b010
// =============================================================================

module address_low (
  input  \ingress.flit_group[0] ,
  input  \ingress.flit_group[1] ,
  input  \ingress.flit_group[2] ,
  output value
);

  assign value = ~\ingress.flit_group[2]  & \ingress.flit_group[1]  & ~\ingress.flit_group[0] ;

endmodule
