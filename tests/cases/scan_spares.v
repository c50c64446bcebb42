module majorca_spe (clk, ring_clk, scan_en, scan_in, scan_out);
  input clk;
  input ring_clk;
  input scan_en;
  input [15:0] scan_in;
  output [15:0] scan_out;

  wire [15:0] link;
  wire ring_link;

  // chains 0 to 14, two flops each
  SDFHx1_ASAP7_75t_R chain0_0 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[0]), .QN(link[0]));
  SDFHx1_ASAP7_75t_R chain0_1 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(link[0]), .QN(scan_out[0]));
  SDFHx1_ASAP7_75t_R chain1_0 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[1]), .QN(link[1]));
  SDFHx1_ASAP7_75t_R chain1_1 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(link[1]), .QN(scan_out[1]));
  SDFHx1_ASAP7_75t_R chain2_0 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[2]), .QN(link[2]));
  SDFHx1_ASAP7_75t_R chain2_1 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(link[2]), .QN(scan_out[2]));
  SDFHx1_ASAP7_75t_R chain3_0 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[3]), .QN(link[3]));
  SDFHx1_ASAP7_75t_R chain3_1 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(link[3]), .QN(scan_out[3]));
  SDFHx1_ASAP7_75t_R chain4_0 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[4]), .QN(link[4]));
  SDFHx1_ASAP7_75t_R chain4_1 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(link[4]), .QN(scan_out[4]));
  SDFHx1_ASAP7_75t_R chain5_0 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[5]), .QN(link[5]));
  SDFHx1_ASAP7_75t_R chain5_1 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(link[5]), .QN(scan_out[5]));
  SDFHx1_ASAP7_75t_R chain6_0 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[6]), .QN(link[6]));
  SDFHx1_ASAP7_75t_R chain6_1 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(link[6]), .QN(scan_out[6]));
  SDFHx1_ASAP7_75t_R chain7_0 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[7]), .QN(link[7]));
  SDFHx1_ASAP7_75t_R chain7_1 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(link[7]), .QN(scan_out[7]));
  SDFHx1_ASAP7_75t_R chain8_0 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[8]), .QN(link[8]));
  SDFHx1_ASAP7_75t_R chain8_1 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(link[8]), .QN(scan_out[8]));
  SDFHx1_ASAP7_75t_R chain9_0 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[9]), .QN(link[9]));
  SDFHx1_ASAP7_75t_R chain9_1 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(link[9]), .QN(scan_out[9]));
  SDFHx1_ASAP7_75t_R chain10_0 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[10]), .QN(link[10]));
  SDFHx1_ASAP7_75t_R chain10_1 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(link[10]), .QN(scan_out[10]));
  SDFHx1_ASAP7_75t_R chain11_0 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[11]), .QN(link[11]));
  SDFHx1_ASAP7_75t_R chain11_1 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(link[11]), .QN(scan_out[11]));
  SDFHx1_ASAP7_75t_R chain12_0 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[12]), .QN(link[12]));
  SDFHx1_ASAP7_75t_R chain12_1 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(link[12]), .QN(scan_out[12]));
  SDFHx1_ASAP7_75t_R chain13_0 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[13]), .QN(link[13]));
  SDFHx1_ASAP7_75t_R chain13_1 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(link[13]), .QN(scan_out[13]));
  SDFHx1_ASAP7_75t_R chain14_0 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[14]), .QN(link[14]));
  SDFHx1_ASAP7_75t_R chain14_1 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(link[14]), .QN(scan_out[14]));

  // chain 15 on ring_clk, three flops
  SDFHx1_ASAP7_75t_R chain15_0 (.CLK(ring_clk), .D(1'b0), .SE(scan_en), .SI(scan_in[15]), .QN(link[15]));
  SDFHx1_ASAP7_75t_R chain15_1 (.CLK(ring_clk), .D(1'b0), .SE(scan_en), .SI(link[15]), .QN(ring_link));
  SDFHx1_ASAP7_75t_R chain15_2 (.CLK(ring_clk), .D(1'b0), .SE(scan_en), .SI(ring_link), .QN(scan_out[15]));

  // spare flops off the chains: one unused, one clocked by clk, one whose QN drives a load
  // The tie nets are named apart from their cells, because Icarus rejects a net and an
  // instance of one name.
  wire spare_00_00_0_low;
  wire spare_01_00_0_low;
  wire spare_02_00_0_low;
  wire spare_02_00_0_used;
  TIELOx1_ASAP7_75t_L spare_00_00_0_tie (.L(spare_00_00_0_low));
  SDFHx1_ASAP7_75t_L spare_00_00_0_flop_0 (.CLK(spare_00_00_0_low), .D(spare_00_00_0_low), .SE(spare_00_00_0_low), .SI(spare_00_00_0_low), .QN());
  TIELOx1_ASAP7_75t_L spare_01_00_0_tie (.L(spare_01_00_0_low));
  SDFHx1_ASAP7_75t_L spare_01_00_0_flop_0 (.CLK(clk), .D(spare_01_00_0_low), .SE(spare_01_00_0_low), .SI(spare_01_00_0_low), .QN());
  TIELOx1_ASAP7_75t_L spare_02_00_0_tie (.L(spare_02_00_0_low));
  SDFHx1_ASAP7_75t_L spare_02_00_0_flop_0 (.CLK(spare_02_00_0_low), .D(spare_02_00_0_low), .SE(spare_02_00_0_low), .SI(spare_02_00_0_low), .QN(spare_02_00_0_used));
  INVx2_ASAP7_75t_L spare_02_00_0_inv_0 (.A(spare_02_00_0_used), .Y());
endmodule
