module majorca_spe (clk, ring_clk, rst_n, ring_rst_n, scan_en, scan_in, scan_out);
  input clk;
  input ring_clk;
  input rst_n;
  input ring_rst_n;
  input scan_en;
  input [15:0] scan_in;
  output [15:0] scan_out;

  wire gated_clock;
  wire free_out;

  // a clock gate with its test enable on scan_en
  ICGx2_ASAP7_75t_L gate (.CLK(clk), .ENA(rst_n), .SE(scan_en), .GCLK(gated_clock));

  // chain 0: a flop on clk, then a flop behind the gate
  SDFHx1_ASAP7_75t_R free_flop (.CLK(clk), .D(rst_n), .SE(scan_en), .SI(scan_in[0]), .QN(free_out));
  SDFHx1_ASAP7_75t_R gated_flop (.CLK(gated_clock), .D(rst_n), .SE(scan_en), .SI(free_out), .QN(scan_out[0]));
endmodule
