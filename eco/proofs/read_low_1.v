// =============================================================================
// read_low_1.v : READ flit with read_value[1] low
// =============================================================================

module read_low_1 (
  input  \ingress.flit_group[0] ,
  input  \ingress.flit_group[1] ,
  input  \ingress.flit_group[2] ,
  input  \ingress.flit_group[3] ,
  input  \ingress.flit_group[4] ,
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
  input  \registers.expect_table[0][1] ,
  input  \registers.expect_table[1][1] ,
  input  \registers.expect_table[2][1] ,
  input  \registers.expect_table[3][1] ,
  input  \registers.expect_table[4][1] ,
  input  \registers.expect_table[5][1] ,
  input  \registers.expect_table[6][1] ,
  input  \registers.expect_table[7][1] ,
  input  \registers.result_count[1] ,
  input  \registers.retry_count[1] ,
  input  \registers.reject_count[1] ,
  input  \registers.open_groups[1] ,
  input  \ingress.flit_type[0] ,
  input  \ingress.flit_type[1] ,
  output value
);

  wire [31:0] group = {\ingress.flit_group[31] , \ingress.flit_group[30] , \ingress.flit_group[29] ,
                       \ingress.flit_group[28] , \ingress.flit_group[27] , \ingress.flit_group[26] ,
                       \ingress.flit_group[25] , \ingress.flit_group[24] , \ingress.flit_group[23] ,
                       \ingress.flit_group[22] , \ingress.flit_group[21] , \ingress.flit_group[20] ,
                       \ingress.flit_group[19] , \ingress.flit_group[18] , \ingress.flit_group[17] ,
                       \ingress.flit_group[16] , \ingress.flit_group[15] , \ingress.flit_group[14] ,
                       \ingress.flit_group[13] , \ingress.flit_group[12] , \ingress.flit_group[11] ,
                       \ingress.flit_group[10] , \ingress.flit_group[9] , \ingress.flit_group[8] ,
                       \ingress.flit_group[7] , \ingress.flit_group[6] , \ingress.flit_group[5] ,
                       \ingress.flit_group[4] , \ingress.flit_group[3] , \ingress.flit_group[2] ,
                       \ingress.flit_group[1] , \ingress.flit_group[0] };
  wire [7:0] expect = {\registers.expect_table[7][1] , \registers.expect_table[6][1] ,
                       \registers.expect_table[5][1] , \registers.expect_table[4][1] ,
                       \registers.expect_table[3][1] , \registers.expect_table[2][1] ,
                       \registers.expect_table[1][1] , \registers.expect_table[0][1] };

  // Read mux of config_regs
  wire read_value = (group[31:3] == 29'd0) ? expect[group[2:0]] :
                    (group == 32'h20)       ? \registers.result_count[1]  :
                    (group == 32'h21)       ? \registers.retry_count[1]  :
                    (group == 32'h22)       ? \registers.reject_count[1]  :
                    (group == 32'h23)       ? \registers.open_groups[1]  :
                    1'b0;
  wire [1:0] kind = {\ingress.flit_type[1] , \ingress.flit_type[0] };

  assign value = (kind == 2'd2) & ~read_value;

endmodule
