module majorca_spe (clk, ring_clk, rst_n, ring_rst_n, scan_en, scan_in, scan_out);
  input clk;
  input ring_clk;
  input rst_n;
  input ring_rst_n;
  input scan_en;
  input [15:0] scan_in;
  output [15:0] scan_out;

  wire clock_root;
  wire [3:0] clock_leaf;
  wire [2:1] clock_delay;
  wire clock_late;

  // clock tree
  BUFx8_ASAP7_75t_R root (.A(clk), .Y(clock_root));
  BUFx16f_ASAP7_75t_R leaf_0 (.A(clock_root), .Y(clock_leaf[0]));
  BUFx16f_ASAP7_75t_R leaf_1 (.A(clock_root), .Y(clock_leaf[1]));
  BUFx16f_ASAP7_75t_R leaf_2 (.A(clock_root), .Y(clock_leaf[2]));
  BUFx16f_ASAP7_75t_R leaf_3 (.A(clock_root), .Y(clock_leaf[3]));

  // memories, four to a clock pin cluster
  fakeram7_64x256 store_0 (.clk(clock_leaf[0]));
  fakeram7_64x256 store_1 (.clk(clock_leaf[0]));
  fakeram7_64x256 bank_0 (.clk(clock_leaf[0]));
  fakeram7_64x256 bank_1 (.clk(clock_leaf[0]));
  fakeram7_64x256 store_2 (.clk(clock_leaf[1]));
  fakeram7_64x256 store_3 (.clk(clock_leaf[1]));
  fakeram_256x64 line_0 (.clk(clock_leaf[1]));
  fakeram_256x64 line_4 (.clk(clock_leaf[1]));
  fakeram_256x64 line_1 (.clk(clock_leaf[2]));
  fakeram_256x64 line_2 (.clk(clock_leaf[2]));
  fakeram_256x64 line_5 (.clk(clock_leaf[2]));
  fakeram_256x64 line_6 (.clk(clock_leaf[2]));
  fakeram_256x64 line_3 (.clk(clock_leaf[3]));
  fakeram_256x64 line_7 (.clk(clock_leaf[3]));
  fakeregfile_64x64 left (.rclk(clock_leaf[3]), .wclk(clock_leaf[3]));

  // one flop on each scan chain
  SDFHx1_ASAP7_75t_R flop_0 (.CLK(clock_leaf[0]), .D(scan_in[0]), .SE(scan_en), .SI(scan_in[0]), .QN(scan_out[0]));
  SDFHx1_ASAP7_75t_R flop_1 (.CLK(clock_leaf[0]), .D(scan_in[1]), .SE(scan_en), .SI(scan_in[1]), .QN(scan_out[1]));
  SDFHx1_ASAP7_75t_R flop_2 (.CLK(clock_leaf[0]), .D(scan_in[2]), .SE(scan_en), .SI(scan_in[2]), .QN(scan_out[2]));
  SDFHx1_ASAP7_75t_R flop_3 (.CLK(clock_leaf[0]), .D(scan_in[3]), .SE(scan_en), .SI(scan_in[3]), .QN(scan_out[3]));
  SDFHx1_ASAP7_75t_R flop_4 (.CLK(clock_leaf[1]), .D(scan_in[4]), .SE(scan_en), .SI(scan_in[4]), .QN(scan_out[4]));
  SDFHx1_ASAP7_75t_R flop_5 (.CLK(clock_leaf[1]), .D(scan_in[5]), .SE(scan_en), .SI(scan_in[5]), .QN(scan_out[5]));
  SDFHx1_ASAP7_75t_R flop_6 (.CLK(clock_leaf[1]), .D(scan_in[6]), .SE(scan_en), .SI(scan_in[6]), .QN(scan_out[6]));
  SDFHx1_ASAP7_75t_R flop_7 (.CLK(clock_leaf[1]), .D(scan_in[7]), .SE(scan_en), .SI(scan_in[7]), .QN(scan_out[7]));
  SDFHx1_ASAP7_75t_R flop_8 (.CLK(clock_leaf[2]), .D(scan_in[8]), .SE(scan_en), .SI(scan_in[8]), .QN(scan_out[8]));
  SDFHx1_ASAP7_75t_R flop_9 (.CLK(clock_leaf[2]), .D(scan_in[9]), .SE(scan_en), .SI(scan_in[9]), .QN(scan_out[9]));
  SDFHx1_ASAP7_75t_R flop_10 (.CLK(clock_leaf[2]), .D(scan_in[10]), .SE(scan_en), .SI(scan_in[10]), .QN(scan_out[10]));
  SDFHx1_ASAP7_75t_R flop_11 (.CLK(clock_leaf[2]), .D(scan_in[11]), .SE(scan_en), .SI(scan_in[11]), .QN(scan_out[11]));
  SDFHx1_ASAP7_75t_R flop_12 (.CLK(clock_leaf[3]), .D(scan_in[12]), .SE(scan_en), .SI(scan_in[12]), .QN(scan_out[12]));
  SDFHx1_ASAP7_75t_R flop_13 (.CLK(clock_leaf[3]), .D(scan_in[13]), .SE(scan_en), .SI(scan_in[13]), .QN(scan_out[13]));
  SDFHx1_ASAP7_75t_R flop_14 (.CLK(clock_late), .D(scan_in[14]), .SE(scan_en), .SI(scan_in[14]), .QN(scan_out[14]));
  SDFHx1_ASAP7_75t_R ring_flop (.CLK(ring_clk), .D(scan_in[15]), .SE(scan_en), .SI(scan_in[15]), .QN(scan_out[15]));

  // flop_14 clocked late through a chain of three buffers
  BUFx2_ASAP7_75t_R delay_1 (.A(clock_leaf[3]), .Y(clock_delay[1]));
  BUFx2_ASAP7_75t_R delay_2 (.A(clock_delay[1]), .Y(clock_delay[2]));
  BUFx2_ASAP7_75t_R delay_3 (.A(clock_delay[2]), .Y(clock_late));
endmodule
