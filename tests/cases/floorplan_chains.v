module majorca_spe (
  clk, ring_clk, scan_en, \scan_in[0] , \scan_in[1] , \scan_in[2] , \scan_in[3] , \scan_in[4] ,
  \scan_in[5] , \scan_in[6] , \scan_in[7] , \scan_in[8] , \scan_in[9] , \scan_in[10] , \scan_in[11] , \scan_in[12] ,
  \scan_in[13] , \scan_in[14] , \scan_in[15] , \scan_out[0] , \scan_out[1] , \scan_out[2] , \scan_out[3] , \scan_out[4] ,
  \scan_out[5] , \scan_out[6] , \scan_out[7] , \scan_out[8] , \scan_out[9] , \scan_out[10] , \scan_out[11] , \scan_out[12] ,
  \scan_out[13] , \scan_out[14] , \scan_out[15] );
  input clk;
  input ring_clk;
  input scan_en;
  input \scan_in[0] ;
  input \scan_in[1] ;
  input \scan_in[2] ;
  input \scan_in[3] ;
  input \scan_in[4] ;
  input \scan_in[5] ;
  input \scan_in[6] ;
  input \scan_in[7] ;
  input \scan_in[8] ;
  input \scan_in[9] ;
  input \scan_in[10] ;
  input \scan_in[11] ;
  input \scan_in[12] ;
  input \scan_in[13] ;
  input \scan_in[14] ;
  input \scan_in[15] ;
  output \scan_out[0] ;
  output \scan_out[1] ;
  output \scan_out[2] ;
  output \scan_out[3] ;
  output \scan_out[4] ;
  output \scan_out[5] ;
  output \scan_out[6] ;
  output \scan_out[7] ;
  output \scan_out[8] ;
  output \scan_out[9] ;
  output \scan_out[10] ;
  output \scan_out[11] ;
  output \scan_out[12] ;
  output \scan_out[13] ;
  output \scan_out[14] ;
  output \scan_out[15] ;
  wire spare_00_00_0_tie;

  // one flop on each chain
  SDFHx1_ASAP7_75t_R flop_0 (.CLK(clk), .D(\scan_in[0] ), .SE(scan_en), .SI(\scan_in[0] ), .QN(\scan_out[0] ));
  SDFHx1_ASAP7_75t_R flop_1 (.CLK(clk), .D(\scan_in[1] ), .SE(scan_en), .SI(\scan_in[1] ), .QN(\scan_out[1] ));
  SDFHx1_ASAP7_75t_R flop_2 (.CLK(clk), .D(\scan_in[2] ), .SE(scan_en), .SI(\scan_in[2] ), .QN(\scan_out[2] ));
  SDFHx1_ASAP7_75t_R flop_3 (.CLK(clk), .D(\scan_in[3] ), .SE(scan_en), .SI(\scan_in[3] ), .QN(\scan_out[3] ));
  SDFHx1_ASAP7_75t_R flop_4 (.CLK(clk), .D(\scan_in[4] ), .SE(scan_en), .SI(\scan_in[4] ), .QN(\scan_out[4] ));
  SDFHx1_ASAP7_75t_R flop_5 (.CLK(clk), .D(\scan_in[5] ), .SE(scan_en), .SI(\scan_in[5] ), .QN(\scan_out[5] ));
  SDFHx1_ASAP7_75t_R flop_6 (.CLK(clk), .D(\scan_in[6] ), .SE(scan_en), .SI(\scan_in[6] ), .QN(\scan_out[6] ));
  SDFHx1_ASAP7_75t_R flop_7 (.CLK(clk), .D(\scan_in[7] ), .SE(scan_en), .SI(\scan_in[7] ), .QN(\scan_out[7] ));
  SDFHx1_ASAP7_75t_R flop_8 (.CLK(clk), .D(\scan_in[8] ), .SE(scan_en), .SI(\scan_in[8] ), .QN(\scan_out[8] ));
  SDFHx1_ASAP7_75t_R flop_9 (.CLK(clk), .D(\scan_in[9] ), .SE(scan_en), .SI(\scan_in[9] ), .QN(\scan_out[9] ));
  SDFHx1_ASAP7_75t_R flop_10 (.CLK(clk), .D(\scan_in[10] ), .SE(scan_en), .SI(\scan_in[10] ), .QN(\scan_out[10] ));
  SDFHx1_ASAP7_75t_R flop_11 (.CLK(clk), .D(\scan_in[11] ), .SE(scan_en), .SI(\scan_in[11] ), .QN(\scan_out[11] ));
  SDFHx1_ASAP7_75t_R flop_12 (.CLK(clk), .D(\scan_in[12] ), .SE(scan_en), .SI(\scan_in[12] ), .QN(\scan_out[12] ));
  SDFHx1_ASAP7_75t_R flop_13 (.CLK(clk), .D(\scan_in[13] ), .SE(scan_en), .SI(\scan_in[13] ), .QN(\scan_out[13] ));
  SDFHx1_ASAP7_75t_R flop_14 (.CLK(clk), .D(\scan_in[14] ), .SE(scan_en), .SI(\scan_in[14] ), .QN(\scan_out[14] ));
  SDFHx1_ASAP7_75t_R flop_15 (.CLK(ring_clk), .D(\scan_in[15] ), .SE(scan_en), .SI(\scan_in[15] ), .QN(\scan_out[15] ));

  // an unused spare flop, off the chains
  TIELOx1_ASAP7_75t_L spare_00_00_0_tie (.L(spare_00_00_0_tie));
  SDFHx1_ASAP7_75t_L spare_00_00_0_flop_0 (.CLK(spare_00_00_0_tie), .D(spare_00_00_0_tie), .SE(spare_00_00_0_tie), .SI(spare_00_00_0_tie), .QN());
endmodule
