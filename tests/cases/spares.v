module majorca_spe (clk, a, y, revision);
  input clk;
  input a;
  output y;
  output [7:0] revision;

  wire [30:0] chain;
  wire [7:0] high;
  wire [7:0] low;
  wire spare_00_00_0_tie;
  wire spare_01_00_0_tie;

  // logic, half in each tile, a quarter of it SLVT
  BUFx16f_ASAP7_75t_SL logic_0 (.A(a), .Y(chain[0]));
  BUFx16f_ASAP7_75t_SL logic_1 (.A(chain[0]), .Y(chain[1]));
  BUFx16f_ASAP7_75t_SL logic_2 (.A(chain[1]), .Y(chain[2]));
  BUFx16f_ASAP7_75t_SL logic_3 (.A(chain[2]), .Y(chain[3]));
  BUFx16f_ASAP7_75t_SL logic_4 (.A(chain[3]), .Y(chain[4]));
  BUFx16f_ASAP7_75t_SL logic_5 (.A(chain[4]), .Y(chain[5]));
  BUFx16f_ASAP7_75t_SL logic_6 (.A(chain[5]), .Y(chain[6]));
  BUFx16f_ASAP7_75t_SL logic_7 (.A(chain[6]), .Y(chain[7]));
  BUFx16f_ASAP7_75t_R logic_8 (.A(chain[7]), .Y(chain[8]));
  BUFx16f_ASAP7_75t_R logic_9 (.A(chain[8]), .Y(chain[9]));
  BUFx16f_ASAP7_75t_R logic_10 (.A(chain[9]), .Y(chain[10]));
  BUFx16f_ASAP7_75t_R logic_11 (.A(chain[10]), .Y(chain[11]));
  BUFx16f_ASAP7_75t_R logic_12 (.A(chain[11]), .Y(chain[12]));
  BUFx16f_ASAP7_75t_R logic_13 (.A(chain[12]), .Y(chain[13]));
  BUFx16f_ASAP7_75t_R logic_14 (.A(chain[13]), .Y(chain[14]));
  BUFx16f_ASAP7_75t_R logic_15 (.A(chain[14]), .Y(chain[15]));
  BUFx16f_ASAP7_75t_R logic_16 (.A(chain[15]), .Y(chain[16]));
  BUFx16f_ASAP7_75t_R logic_17 (.A(chain[16]), .Y(chain[17]));
  BUFx16f_ASAP7_75t_R logic_18 (.A(chain[17]), .Y(chain[18]));
  BUFx16f_ASAP7_75t_R logic_19 (.A(chain[18]), .Y(chain[19]));
  BUFx16f_ASAP7_75t_R logic_20 (.A(chain[19]), .Y(chain[20]));
  BUFx16f_ASAP7_75t_R logic_21 (.A(chain[20]), .Y(chain[21]));
  BUFx16f_ASAP7_75t_R logic_22 (.A(chain[21]), .Y(chain[22]));
  BUFx16f_ASAP7_75t_R logic_23 (.A(chain[22]), .Y(chain[23]));
  BUFx16f_ASAP7_75t_R logic_24 (.A(chain[23]), .Y(chain[24]));
  BUFx16f_ASAP7_75t_R logic_25 (.A(chain[24]), .Y(chain[25]));
  BUFx16f_ASAP7_75t_R logic_26 (.A(chain[25]), .Y(chain[26]));
  BUFx16f_ASAP7_75t_R logic_27 (.A(chain[26]), .Y(chain[27]));
  BUFx16f_ASAP7_75t_R logic_28 (.A(chain[27]), .Y(chain[28]));
  BUFx16f_ASAP7_75t_R logic_29 (.A(chain[28]), .Y(chain[29]));
  BUFx16f_ASAP7_75t_R logic_30 (.A(chain[29]), .Y(chain[30]));
  BUFx16f_ASAP7_75t_R logic_31 (.A(chain[30]), .Y(y));

  // revision 8'h11, each bit read from one cell of its pair
  TIEHIx1_ASAP7_75t_L \u_ring.u_regs.u_revision.g_bit[0].u_high  (.H(high[0]));
  TIELOx1_ASAP7_75t_L \u_ring.u_regs.u_revision.g_bit[0].u_low  (.L(low[0]));
  TIEHIx1_ASAP7_75t_L \u_ring.u_regs.u_revision.g_bit[1].u_high  (.H(high[1]));
  TIELOx1_ASAP7_75t_L \u_ring.u_regs.u_revision.g_bit[1].u_low  (.L(low[1]));
  TIEHIx1_ASAP7_75t_L \u_ring.u_regs.u_revision.g_bit[2].u_high  (.H(high[2]));
  TIELOx1_ASAP7_75t_L \u_ring.u_regs.u_revision.g_bit[2].u_low  (.L(low[2]));
  TIEHIx1_ASAP7_75t_L \u_ring.u_regs.u_revision.g_bit[3].u_high  (.H(high[3]));
  TIELOx1_ASAP7_75t_L \u_ring.u_regs.u_revision.g_bit[3].u_low  (.L(low[3]));
  TIEHIx1_ASAP7_75t_L \u_ring.u_regs.u_revision.g_bit[4].u_high  (.H(high[4]));
  TIELOx1_ASAP7_75t_L \u_ring.u_regs.u_revision.g_bit[4].u_low  (.L(low[4]));
  TIEHIx1_ASAP7_75t_L \u_ring.u_regs.u_revision.g_bit[5].u_high  (.H(high[5]));
  TIELOx1_ASAP7_75t_L \u_ring.u_regs.u_revision.g_bit[5].u_low  (.L(low[5]));
  TIEHIx1_ASAP7_75t_L \u_ring.u_regs.u_revision.g_bit[6].u_high  (.H(high[6]));
  TIELOx1_ASAP7_75t_L \u_ring.u_regs.u_revision.g_bit[6].u_low  (.L(low[6]));
  TIEHIx1_ASAP7_75t_L \u_ring.u_regs.u_revision.g_bit[7].u_high  (.H(high[7]));
  TIELOx1_ASAP7_75t_L \u_ring.u_regs.u_revision.g_bit[7].u_low  (.L(low[7]));
  BUFx2_ASAP7_75t_R revision_0 (.A(high[0]), .Y(revision[0]));
  BUFx2_ASAP7_75t_R revision_1 (.A(low[1]), .Y(revision[1]));
  BUFx2_ASAP7_75t_R revision_2 (.A(low[2]), .Y(revision[2]));
  BUFx2_ASAP7_75t_R revision_3 (.A(low[3]), .Y(revision[3]));
  BUFx2_ASAP7_75t_R revision_4 (.A(high[4]), .Y(revision[4]));
  BUFx2_ASAP7_75t_R revision_5 (.A(low[5]), .Y(revision[5]));
  BUFx2_ASAP7_75t_R revision_6 (.A(low[6]), .Y(revision[6]));
  BUFx2_ASAP7_75t_R revision_7 (.A(low[7]), .Y(revision[7]));

  // spare group spare_00_00_0
  TIELOx1_ASAP7_75t_L spare_00_00_0_tie (.L(spare_00_00_0_tie));
  INVx2_ASAP7_75t_L spare_00_00_0_inv_0 (.A(spare_00_00_0_tie), .Y());
  INVx2_ASAP7_75t_L spare_00_00_0_inv_1 (.A(spare_00_00_0_tie), .Y());
  BUFx2_ASAP7_75t_L spare_00_00_0_buf_0 (.A(spare_00_00_0_tie), .Y());
  NAND2x1_ASAP7_75t_L spare_00_00_0_nand_0 (.A(spare_00_00_0_tie), .B(spare_00_00_0_tie), .Y());
  NAND2x1_ASAP7_75t_L spare_00_00_0_nand_1 (.A(spare_00_00_0_tie), .B(spare_00_00_0_tie), .Y());
  NOR2x1_ASAP7_75t_L spare_00_00_0_nor_0 (.A(spare_00_00_0_tie), .B(spare_00_00_0_tie), .Y());
  NOR2x1_ASAP7_75t_L spare_00_00_0_nor_1 (.A(spare_00_00_0_tie), .B(spare_00_00_0_tie), .Y());
  AOI21x1_ASAP7_75t_L spare_00_00_0_aoi_0 (.A1(spare_00_00_0_tie), .A2(spare_00_00_0_tie), .B(spare_00_00_0_tie), .Y());
  OAI21x1_ASAP7_75t_L spare_00_00_0_oai_0 (.A1(spare_00_00_0_tie), .A2(spare_00_00_0_tie), .B(spare_00_00_0_tie), .Y());
  XOR2x2_ASAP7_75t_L spare_00_00_0_xor_0 (.A(spare_00_00_0_tie), .B(spare_00_00_0_tie), .Y());
  XNOR2x2_ASAP7_75t_L spare_00_00_0_xnor_0 (.A(spare_00_00_0_tie), .B(spare_00_00_0_tie), .Y());
  SDFHx1_ASAP7_75t_L spare_00_00_0_flop_0 (.CLK(spare_00_00_0_tie), .D(spare_00_00_0_tie), .SE(spare_00_00_0_tie), .SI(spare_00_00_0_tie), .QN());

  // spare group spare_01_00_0
  TIELOx1_ASAP7_75t_L spare_01_00_0_tie (.L(spare_01_00_0_tie));
  INVx2_ASAP7_75t_L spare_01_00_0_inv_0 (.A(spare_01_00_0_tie), .Y());
  INVx2_ASAP7_75t_L spare_01_00_0_inv_1 (.A(spare_01_00_0_tie), .Y());
  BUFx2_ASAP7_75t_L spare_01_00_0_buf_0 (.A(spare_01_00_0_tie), .Y());
  NAND2x1_ASAP7_75t_L spare_01_00_0_nand_0 (.A(spare_01_00_0_tie), .B(spare_01_00_0_tie), .Y());
  NAND2x1_ASAP7_75t_L spare_01_00_0_nand_1 (.A(spare_01_00_0_tie), .B(spare_01_00_0_tie), .Y());
  NOR2x1_ASAP7_75t_L spare_01_00_0_nor_0 (.A(spare_01_00_0_tie), .B(spare_01_00_0_tie), .Y());
  NOR2x1_ASAP7_75t_L spare_01_00_0_nor_1 (.A(spare_01_00_0_tie), .B(spare_01_00_0_tie), .Y());
  AOI21x1_ASAP7_75t_L spare_01_00_0_aoi_0 (.A1(spare_01_00_0_tie), .A2(spare_01_00_0_tie), .B(spare_01_00_0_tie), .Y());
  OAI21x1_ASAP7_75t_L spare_01_00_0_oai_0 (.A1(spare_01_00_0_tie), .A2(spare_01_00_0_tie), .B(spare_01_00_0_tie), .Y());
  XOR2x2_ASAP7_75t_L spare_01_00_0_xor_0 (.A(spare_01_00_0_tie), .B(spare_01_00_0_tie), .Y());
  XNOR2x2_ASAP7_75t_L spare_01_00_0_xnor_0 (.A(spare_01_00_0_tie), .B(spare_01_00_0_tie), .Y());
  SDFHx1_ASAP7_75t_L spare_01_00_0_flop_0 (.CLK(spare_01_00_0_tie), .D(spare_01_00_0_tie), .SE(spare_01_00_0_tie), .SI(spare_01_00_0_tie), .QN());
endmodule
