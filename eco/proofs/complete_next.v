// =============================================================================
// complete_next.v : next state of the complete register
// =============================================================================

// own_state is the register whose D pin is under proof. A register with this
// next state and a reset value of 0 holds complete.
module complete_next (
  input  \reset.rst ,
  input  \table_unit.decide_stage ,
  input  \ingress.flit_release ,
  input  \ingress.flit_eligible ,
  input  \ingress.flit_type[0] ,
  input  \ingress.flit_type[1] ,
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
  input  \ingress.flit_format[0] ,
  input  \ingress.flit_format[1] ,
  input  \ingress.flit_count[0] ,
  input  \ingress.flit_count[1] ,
  input  \ingress.flit_count[2] ,
  input  \ingress.flit_count[3] ,
  input  \ingress.flit_count[4] ,
  input  \ingress.flit_count[5] ,
  input  \ingress.flit_source[0] ,
  input  \ingress.flit_source[1] ,
  input  \ingress.flit_source[2] ,
  input  \ingress.flit_source[3] ,
  input  \ingress.flit_source[4] ,
  input  \ingress.flit_slot[0] ,
  input  \ingress.flit_slot[1] ,
  input  \ingress.flit_slot[2] ,
  input  \ingress.flit_slot[3] ,
  input  \ingress.flit_slot[4] ,
  input  \ingress.flit_slot[5] ,
  input  \table_unit.entry_valid[0] ,
  input  \table_unit.entry_valid[1] ,
  input  \table_unit.entry_valid[2] ,
  input  \table_unit.entry_valid[3] ,
  input  \table_unit.entry_valid[4] ,
  input  \table_unit.entry_valid[5] ,
  input  \table_unit.entry_valid[6] ,
  input  \table_unit.entry_valid[7] ,
  input  \table_unit.entry_valid[8] ,
  input  \table_unit.entry_valid[9] ,
  input  \table_unit.entry_valid[10] ,
  input  \table_unit.entry_valid[11] ,
  input  \table_unit.entry_valid[12] ,
  input  \table_unit.entry_valid[13] ,
  input  \table_unit.entry_valid[14] ,
  input  \table_unit.entry_valid[15] ,
  input  \table_unit.entry_valid[16] ,
  input  \table_unit.entry_valid[17] ,
  input  \table_unit.entry_valid[18] ,
  input  \table_unit.entry_valid[19] ,
  input  \table_unit.entry_valid[20] ,
  input  \table_unit.entry_valid[21] ,
  input  \table_unit.entry_valid[22] ,
  input  \table_unit.entry_valid[23] ,
  input  \table_unit.entry_valid[24] ,
  input  \table_unit.entry_valid[25] ,
  input  \table_unit.entry_valid[26] ,
  input  \table_unit.entry_valid[27] ,
  input  \table_unit.entry_valid[28] ,
  input  \table_unit.entry_valid[29] ,
  input  \table_unit.entry_valid[30] ,
  input  \table_unit.entry_valid[31] ,
  input  \table_unit.entry_valid[32] ,
  input  \table_unit.entry_valid[33] ,
  input  \table_unit.entry_valid[34] ,
  input  \table_unit.entry_valid[35] ,
  input  \table_unit.entry_valid[36] ,
  input  \table_unit.entry_valid[37] ,
  input  \table_unit.entry_valid[38] ,
  input  \table_unit.entry_valid[39] ,
  input  \table_unit.entry_valid[40] ,
  input  \table_unit.entry_valid[41] ,
  input  \table_unit.entry_valid[42] ,
  input  \table_unit.entry_valid[43] ,
  input  \table_unit.entry_valid[44] ,
  input  \table_unit.entry_valid[45] ,
  input  \table_unit.entry_valid[46] ,
  input  \table_unit.entry_valid[47] ,
  input  \table_unit.entry_valid[48] ,
  input  \table_unit.entry_valid[49] ,
  input  \table_unit.entry_valid[50] ,
  input  \table_unit.entry_valid[51] ,
  input  \table_unit.entry_valid[52] ,
  input  \table_unit.entry_valid[53] ,
  input  \table_unit.entry_valid[54] ,
  input  \table_unit.entry_valid[55] ,
  input  \table_unit.entry_valid[56] ,
  input  \table_unit.entry_valid[57] ,
  input  \table_unit.entry_valid[58] ,
  input  \table_unit.entry_valid[59] ,
  input  \table_unit.entry_valid[60] ,
  input  \table_unit.entry_valid[61] ,
  input  \table_unit.entry_valid[62] ,
  input  \table_unit.entry_valid[63] ,
  input  \table_unit.tag_table.macro/rdata_out[0] ,
  input  \table_unit.tag_table.macro/rdata_out[1] ,
  input  \table_unit.tag_table.macro/rdata_out[2] ,
  input  \table_unit.tag_table.macro/rdata_out[3] ,
  input  \table_unit.tag_table.macro/rdata_out[4] ,
  input  \table_unit.tag_table.macro/rdata_out[5] ,
  input  \table_unit.tag_table.macro/rdata_out[6] ,
  input  \table_unit.tag_table.macro/rdata_out[7] ,
  input  \table_unit.tag_table.macro/rdata_out[8] ,
  input  \table_unit.tag_table.macro/rdata_out[9] ,
  input  \table_unit.tag_table.macro/rdata_out[10] ,
  input  \table_unit.tag_table.macro/rdata_out[11] ,
  input  \table_unit.tag_table.macro/rdata_out[12] ,
  input  \table_unit.tag_table.macro/rdata_out[13] ,
  input  \table_unit.tag_table.macro/rdata_out[14] ,
  input  \table_unit.tag_table.macro/rdata_out[15] ,
  input  \table_unit.tag_table.macro/rdata_out[16] ,
  input  \table_unit.tag_table.macro/rdata_out[17] ,
  input  \table_unit.tag_table.macro/rdata_out[18] ,
  input  \table_unit.tag_table.macro/rdata_out[19] ,
  input  \table_unit.tag_table.macro/rdata_out[20] ,
  input  \table_unit.tag_table.macro/rdata_out[21] ,
  input  \table_unit.tag_table.macro/rdata_out[22] ,
  input  \table_unit.tag_table.macro/rdata_out[23] ,
  input  \table_unit.tag_table.macro/rdata_out[24] ,
  input  \table_unit.tag_table.macro/rdata_out[25] ,
  input  \table_unit.tag_table.macro/rdata_out[26] ,
  input  \table_unit.tag_table.macro/rdata_out[27] ,
  input  \table_unit.tag_table.macro/rdata_out[28] ,
  input  \table_unit.tag_table.macro/rdata_out[29] ,
  input  \table_unit.tag_table.macro/rdata_out[30] ,
  input  \table_unit.tag_table.macro/rdata_out[31] ,
  input  \table_unit.tag_table.macro/rdata_out[32] ,
  input  \table_unit.tag_table.macro/rdata_out[33] ,
  input  \table_unit.tag_table.macro/rdata_out[34] ,
  input  \table_unit.tag_table.macro/rdata_out[35] ,
  input  \table_unit.tag_table.macro/rdata_out[36] ,
  input  \table_unit.tag_table.macro/rdata_out[37] ,
  input  \table_unit.tag_table.macro/rdata_out[38] ,
  input  \table_unit.tag_table.macro/rdata_out[39] ,
  input  \table_unit.tag_table.macro/rdata_out[40] ,
  input  \table_unit.tag_table.macro/rdata_out[41] ,
  input  \table_unit.tag_table.macro/rdata_out[42] ,
  input  \table_unit.tag_table.macro/rdata_out[43] ,
  input  \table_unit.tag_table.macro/rdata_out[44] ,
  input  \table_unit.tag_table.macro/rdata_out[45] ,
  input  \table_unit.bitmap_table.macro/rdata_out[0] ,
  input  \table_unit.bitmap_table.macro/rdata_out[1] ,
  input  \table_unit.bitmap_table.macro/rdata_out[2] ,
  input  \table_unit.bitmap_table.macro/rdata_out[3] ,
  input  \table_unit.bitmap_table.macro/rdata_out[4] ,
  input  \table_unit.bitmap_table.macro/rdata_out[5] ,
  input  \table_unit.bitmap_table.macro/rdata_out[6] ,
  input  \table_unit.bitmap_table.macro/rdata_out[7] ,
  input  \table_unit.bitmap_table.macro/rdata_out[8] ,
  input  \table_unit.bitmap_table.macro/rdata_out[9] ,
  input  \table_unit.bitmap_table.macro/rdata_out[10] ,
  input  \table_unit.bitmap_table.macro/rdata_out[11] ,
  input  \table_unit.bitmap_table.macro/rdata_out[12] ,
  input  \table_unit.bitmap_table.macro/rdata_out[13] ,
  input  \table_unit.bitmap_table.macro/rdata_out[14] ,
  input  \table_unit.bitmap_table.macro/rdata_out[15] ,
  input  \table_unit.bitmap_table.macro/rdata_out[16] ,
  input  \table_unit.bitmap_table.macro/rdata_out[17] ,
  input  \table_unit.bitmap_table.macro/rdata_out[18] ,
  input  \table_unit.bitmap_table.macro/rdata_out[19] ,
  input  \table_unit.bitmap_table.macro/rdata_out[20] ,
  input  \table_unit.bitmap_table.macro/rdata_out[21] ,
  input  \table_unit.bitmap_table.macro/rdata_out[22] ,
  input  \table_unit.bitmap_table.macro/rdata_out[23] ,
  input  \table_unit.bitmap_table.macro/rdata_out[24] ,
  input  \table_unit.bitmap_table.macro/rdata_out[25] ,
  input  \table_unit.bitmap_table.macro/rdata_out[26] ,
  input  \table_unit.bitmap_table.macro/rdata_out[27] ,
  input  \table_unit.bitmap_table.macro/rdata_out[28] ,
  input  \table_unit.bitmap_table.macro/rdata_out[29] ,
  input  \table_unit.bitmap_table.macro/rdata_out[30] ,
  input  \table_unit.bitmap_table.macro/rdata_out[31] ,
  input  \table_unit.bitmap_table.macro/rdata_out[32] ,
  input  \table_unit.bitmap_table.macro/rdata_out[33] ,
  input  \table_unit.bitmap_table.macro/rdata_out[34] ,
  input  \table_unit.bitmap_table.macro/rdata_out[35] ,
  input  \table_unit.bitmap_table.macro/rdata_out[36] ,
  input  \table_unit.bitmap_table.macro/rdata_out[37] ,
  input  \registers.expect_table[0][0] ,
  input  \registers.expect_table[0][1] ,
  input  \registers.expect_table[0][2] ,
  input  \registers.expect_table[0][3] ,
  input  \registers.expect_table[0][4] ,
  input  \registers.expect_table[0][5] ,
  input  \registers.expect_table[1][0] ,
  input  \registers.expect_table[1][1] ,
  input  \registers.expect_table[1][2] ,
  input  \registers.expect_table[1][3] ,
  input  \registers.expect_table[1][4] ,
  input  \registers.expect_table[1][5] ,
  input  \registers.expect_table[2][0] ,
  input  \registers.expect_table[2][1] ,
  input  \registers.expect_table[2][2] ,
  input  \registers.expect_table[2][3] ,
  input  \registers.expect_table[2][4] ,
  input  \registers.expect_table[2][5] ,
  input  \registers.expect_table[3][0] ,
  input  \registers.expect_table[3][1] ,
  input  \registers.expect_table[3][2] ,
  input  \registers.expect_table[3][3] ,
  input  \registers.expect_table[3][4] ,
  input  \registers.expect_table[3][5] ,
  input  \registers.expect_table[4][0] ,
  input  \registers.expect_table[4][1] ,
  input  \registers.expect_table[4][2] ,
  input  \registers.expect_table[4][3] ,
  input  \registers.expect_table[4][4] ,
  input  \registers.expect_table[4][5] ,
  input  \registers.expect_table[5][0] ,
  input  \registers.expect_table[5][1] ,
  input  \registers.expect_table[5][2] ,
  input  \registers.expect_table[5][3] ,
  input  \registers.expect_table[5][4] ,
  input  \registers.expect_table[5][5] ,
  input  \registers.expect_table[6][0] ,
  input  \registers.expect_table[6][1] ,
  input  \registers.expect_table[6][2] ,
  input  \registers.expect_table[6][3] ,
  input  \registers.expect_table[6][4] ,
  input  \registers.expect_table[6][5] ,
  input  \registers.expect_table[7][0] ,
  input  \registers.expect_table[7][1] ,
  input  \registers.expect_table[7][2] ,
  input  \registers.expect_table[7][3] ,
  input  \registers.expect_table[7][4] ,
  input  \registers.expect_table[7][5] ,
  input  \own_state ,
  output value
);

  wire [1:0] kind = {\ingress.flit_type[1] , \ingress.flit_type[0] };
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
  wire [1:0] format = {\ingress.flit_format[1] , \ingress.flit_format[0] };
  wire [5:0] count = {\ingress.flit_count[5] , \ingress.flit_count[4] , \ingress.flit_count[3] ,
                      \ingress.flit_count[2] , \ingress.flit_count[1] , \ingress.flit_count[0] };
  wire [4:0] source = {\ingress.flit_source[4] , \ingress.flit_source[3] , \ingress.flit_source[2] ,
                       \ingress.flit_source[1] , \ingress.flit_source[0] };
  wire [5:0] slot = {\ingress.flit_slot[5] , \ingress.flit_slot[4] , \ingress.flit_slot[3] ,
                     \ingress.flit_slot[2] , \ingress.flit_slot[1] , \ingress.flit_slot[0] };
  wire [63:0] valid = {\table_unit.entry_valid[63] , \table_unit.entry_valid[62] ,
                       \table_unit.entry_valid[61] , \table_unit.entry_valid[60] ,
                       \table_unit.entry_valid[59] , \table_unit.entry_valid[58] ,
                       \table_unit.entry_valid[57] , \table_unit.entry_valid[56] ,
                       \table_unit.entry_valid[55] , \table_unit.entry_valid[54] ,
                       \table_unit.entry_valid[53] , \table_unit.entry_valid[52] ,
                       \table_unit.entry_valid[51] , \table_unit.entry_valid[50] ,
                       \table_unit.entry_valid[49] , \table_unit.entry_valid[48] ,
                       \table_unit.entry_valid[47] , \table_unit.entry_valid[46] ,
                       \table_unit.entry_valid[45] , \table_unit.entry_valid[44] ,
                       \table_unit.entry_valid[43] , \table_unit.entry_valid[42] ,
                       \table_unit.entry_valid[41] , \table_unit.entry_valid[40] ,
                       \table_unit.entry_valid[39] , \table_unit.entry_valid[38] ,
                       \table_unit.entry_valid[37] , \table_unit.entry_valid[36] ,
                       \table_unit.entry_valid[35] , \table_unit.entry_valid[34] ,
                       \table_unit.entry_valid[33] , \table_unit.entry_valid[32] ,
                       \table_unit.entry_valid[31] , \table_unit.entry_valid[30] ,
                       \table_unit.entry_valid[29] , \table_unit.entry_valid[28] ,
                       \table_unit.entry_valid[27] , \table_unit.entry_valid[26] ,
                       \table_unit.entry_valid[25] , \table_unit.entry_valid[24] ,
                       \table_unit.entry_valid[23] , \table_unit.entry_valid[22] ,
                       \table_unit.entry_valid[21] , \table_unit.entry_valid[20] ,
                       \table_unit.entry_valid[19] , \table_unit.entry_valid[18] ,
                       \table_unit.entry_valid[17] , \table_unit.entry_valid[16] ,
                       \table_unit.entry_valid[15] , \table_unit.entry_valid[14] ,
                       \table_unit.entry_valid[13] , \table_unit.entry_valid[12] ,
                       \table_unit.entry_valid[11] , \table_unit.entry_valid[10] , \table_unit.entry_valid[9] ,
                       \table_unit.entry_valid[8] , \table_unit.entry_valid[7] , \table_unit.entry_valid[6] ,
                       \table_unit.entry_valid[5] , \table_unit.entry_valid[4] , \table_unit.entry_valid[3] ,
                       \table_unit.entry_valid[2] , \table_unit.entry_valid[1] , \table_unit.entry_valid[0] };
  wire [45:0] tag = {\table_unit.tag_table.macro/rdata_out[45] , \table_unit.tag_table.macro/rdata_out[44] ,
                     \table_unit.tag_table.macro/rdata_out[43] , \table_unit.tag_table.macro/rdata_out[42] ,
                     \table_unit.tag_table.macro/rdata_out[41] , \table_unit.tag_table.macro/rdata_out[40] ,
                     \table_unit.tag_table.macro/rdata_out[39] , \table_unit.tag_table.macro/rdata_out[38] ,
                     \table_unit.tag_table.macro/rdata_out[37] , \table_unit.tag_table.macro/rdata_out[36] ,
                     \table_unit.tag_table.macro/rdata_out[35] , \table_unit.tag_table.macro/rdata_out[34] ,
                     \table_unit.tag_table.macro/rdata_out[33] , \table_unit.tag_table.macro/rdata_out[32] ,
                     \table_unit.tag_table.macro/rdata_out[31] , \table_unit.tag_table.macro/rdata_out[30] ,
                     \table_unit.tag_table.macro/rdata_out[29] , \table_unit.tag_table.macro/rdata_out[28] ,
                     \table_unit.tag_table.macro/rdata_out[27] , \table_unit.tag_table.macro/rdata_out[26] ,
                     \table_unit.tag_table.macro/rdata_out[25] , \table_unit.tag_table.macro/rdata_out[24] ,
                     \table_unit.tag_table.macro/rdata_out[23] , \table_unit.tag_table.macro/rdata_out[22] ,
                     \table_unit.tag_table.macro/rdata_out[21] , \table_unit.tag_table.macro/rdata_out[20] ,
                     \table_unit.tag_table.macro/rdata_out[19] , \table_unit.tag_table.macro/rdata_out[18] ,
                     \table_unit.tag_table.macro/rdata_out[17] , \table_unit.tag_table.macro/rdata_out[16] ,
                     \table_unit.tag_table.macro/rdata_out[15] , \table_unit.tag_table.macro/rdata_out[14] ,
                     \table_unit.tag_table.macro/rdata_out[13] , \table_unit.tag_table.macro/rdata_out[12] ,
                     \table_unit.tag_table.macro/rdata_out[11] , \table_unit.tag_table.macro/rdata_out[10] ,
                     \table_unit.tag_table.macro/rdata_out[9] , \table_unit.tag_table.macro/rdata_out[8] ,
                     \table_unit.tag_table.macro/rdata_out[7] , \table_unit.tag_table.macro/rdata_out[6] ,
                     \table_unit.tag_table.macro/rdata_out[5] , \table_unit.tag_table.macro/rdata_out[4] ,
                     \table_unit.tag_table.macro/rdata_out[3] , \table_unit.tag_table.macro/rdata_out[2] ,
                     \table_unit.tag_table.macro/rdata_out[1] , \table_unit.tag_table.macro/rdata_out[0] };
  wire [37:0] bitmap = {\table_unit.bitmap_table.macro/rdata_out[37] ,
                        \table_unit.bitmap_table.macro/rdata_out[36] ,
                        \table_unit.bitmap_table.macro/rdata_out[35] ,
                        \table_unit.bitmap_table.macro/rdata_out[34] ,
                        \table_unit.bitmap_table.macro/rdata_out[33] ,
                        \table_unit.bitmap_table.macro/rdata_out[32] ,
                        \table_unit.bitmap_table.macro/rdata_out[31] ,
                        \table_unit.bitmap_table.macro/rdata_out[30] ,
                        \table_unit.bitmap_table.macro/rdata_out[29] ,
                        \table_unit.bitmap_table.macro/rdata_out[28] ,
                        \table_unit.bitmap_table.macro/rdata_out[27] ,
                        \table_unit.bitmap_table.macro/rdata_out[26] ,
                        \table_unit.bitmap_table.macro/rdata_out[25] ,
                        \table_unit.bitmap_table.macro/rdata_out[24] ,
                        \table_unit.bitmap_table.macro/rdata_out[23] ,
                        \table_unit.bitmap_table.macro/rdata_out[22] ,
                        \table_unit.bitmap_table.macro/rdata_out[21] ,
                        \table_unit.bitmap_table.macro/rdata_out[20] ,
                        \table_unit.bitmap_table.macro/rdata_out[19] ,
                        \table_unit.bitmap_table.macro/rdata_out[18] ,
                        \table_unit.bitmap_table.macro/rdata_out[17] ,
                        \table_unit.bitmap_table.macro/rdata_out[16] ,
                        \table_unit.bitmap_table.macro/rdata_out[15] ,
                        \table_unit.bitmap_table.macro/rdata_out[14] ,
                        \table_unit.bitmap_table.macro/rdata_out[13] ,
                        \table_unit.bitmap_table.macro/rdata_out[12] ,
                        \table_unit.bitmap_table.macro/rdata_out[11] ,
                        \table_unit.bitmap_table.macro/rdata_out[10] ,
                        \table_unit.bitmap_table.macro/rdata_out[9] ,
                        \table_unit.bitmap_table.macro/rdata_out[8] ,
                        \table_unit.bitmap_table.macro/rdata_out[7] ,
                        \table_unit.bitmap_table.macro/rdata_out[6] ,
                        \table_unit.bitmap_table.macro/rdata_out[5] ,
                        \table_unit.bitmap_table.macro/rdata_out[4] ,
                        \table_unit.bitmap_table.macro/rdata_out[3] ,
                        \table_unit.bitmap_table.macro/rdata_out[2] ,
                        \table_unit.bitmap_table.macro/rdata_out[1] ,
                        \table_unit.bitmap_table.macro/rdata_out[0] };
  wire [47:0] expect = {\registers.expect_table[7][5] , \registers.expect_table[7][4] ,
                        \registers.expect_table[7][3] , \registers.expect_table[7][2] ,
                        \registers.expect_table[7][1] , \registers.expect_table[7][0] ,
                        \registers.expect_table[6][5] , \registers.expect_table[6][4] ,
                        \registers.expect_table[6][3] , \registers.expect_table[6][2] ,
                        \registers.expect_table[6][1] , \registers.expect_table[6][0] ,
                        \registers.expect_table[5][5] , \registers.expect_table[5][4] ,
                        \registers.expect_table[5][3] , \registers.expect_table[5][2] ,
                        \registers.expect_table[5][1] , \registers.expect_table[5][0] ,
                        \registers.expect_table[4][5] , \registers.expect_table[4][4] ,
                        \registers.expect_table[4][3] , \registers.expect_table[4][2] ,
                        \registers.expect_table[4][1] , \registers.expect_table[4][0] ,
                        \registers.expect_table[3][5] , \registers.expect_table[3][4] ,
                        \registers.expect_table[3][3] , \registers.expect_table[3][2] ,
                        \registers.expect_table[3][1] , \registers.expect_table[3][0] ,
                        \registers.expect_table[2][5] , \registers.expect_table[2][4] ,
                        \registers.expect_table[2][3] , \registers.expect_table[2][2] ,
                        \registers.expect_table[2][1] , \registers.expect_table[2][0] ,
                        \registers.expect_table[1][5] , \registers.expect_table[1][4] ,
                        \registers.expect_table[1][3] , \registers.expect_table[1][2] ,
                        \registers.expect_table[1][1] , \registers.expect_table[1][0] ,
                        \registers.expect_table[0][5] , \registers.expect_table[0][4] ,
                        \registers.expect_table[0][3] , \registers.expect_table[0][2] ,
                        \registers.expect_table[0][1] , \registers.expect_table[0][0] };

  // Decision of group_table
  wire [5:0]  expect_count  = expect[6 * group[31:29] +: 6];
  wire        slot_valid    = valid[slot];
  wire [31:0] source_bit    = 32'd1 << source;
  wire [5:0]  arrivals_next = bitmap[37:32] + 6'd1;
  wire        same_group    = tag[31:0] == group;
  wire        mismatch      = (tag[33:32] != format) | (tag[39:34] != count) | ((bitmap[31:0] & source_bit) != 32'd0);

  wire complete_now = (kind == 2'd1)       ? \ingress.flit_release  & slot_valid & same_group :
                      (kind == 2'd2)       ? 1'b0 :
                      !\ingress.flit_eligible  ? 1'b0 :
                      !slot_valid          ? expect_count == 6'd1 :
                      !same_group          ? 1'b0 :
                      mismatch             ? 1'b0 :
                      arrivals_next == tag[45:40];

  assign value = ~\reset.rst  & (\table_unit.decide_stage  ? complete_now : own_state);

endmodule
