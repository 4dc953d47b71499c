// =============================================================================
// address_upper.v : flit_group bits 31 to 5 and 3 all low
// =============================================================================

module address_upper (
  input  \ingress.flit_group[3] ,
  input  \ingress.flit_group[5] ,
  input  \ingress.flit_group[6] ,
  input  \ingress.flit_group[7] ,
  input  \ingress.flit_group[8] ,
  input  \ingress.flit_group[9] ,
  input  \ingress.flit_group[10] ,
  input  \ingress.flit_group[11] ,
  input  \ingress.flit_group[12] ,
  input  \ingress.flit_group[13] ,
  input  \ingress.flit_group[14] ,
  input  \ingress.flit_group[15] ,
  input  \ingress.flit_group[16] ,
  input  \ingress.flit_group[17] ,
  input  \ingress.flit_group[18] ,
  input  \ingress.flit_group[19] ,
  input  \ingress.flit_group[20] ,
  input  \ingress.flit_group[21] ,
  input  \ingress.flit_group[22] ,
  input  \ingress.flit_group[23] ,
  input  \ingress.flit_group[24] ,
  input  \ingress.flit_group[25] ,
  input  \ingress.flit_group[26] ,
  input  \ingress.flit_group[27] ,
  input  \ingress.flit_group[28] ,
  input  \ingress.flit_group[29] ,
  input  \ingress.flit_group[30] ,
  input  \ingress.flit_group[31] ,
  output value
);

  assign value = ~(\ingress.flit_group[3]  | \ingress.flit_group[5]  | \ingress.flit_group[6]  | \ingress.flit_group[7]  | \ingress.flit_group[8]  | \ingress.flit_group[9]  | \ingress.flit_group[10]  | \ingress.flit_group[11]  | \ingress.flit_group[12]  | \ingress.flit_group[13]  | \ingress.flit_group[14]  | \ingress.flit_group[15]  | \ingress.flit_group[16]  | \ingress.flit_group[17]  | \ingress.flit_group[18]  | \ingress.flit_group[19]  | \ingress.flit_group[20]  | \ingress.flit_group[21]  | \ingress.flit_group[22]  | \ingress.flit_group[23]  | \ingress.flit_group[24]  | \ingress.flit_group[25]  | \ingress.flit_group[26]  | \ingress.flit_group[27]  | \ingress.flit_group[28]  | \ingress.flit_group[29]  | \ingress.flit_group[30]  | \ingress.flit_group[31] );

endmodule
