module majorca_spe (clk, scan_en, scan_in, a, b, y);
  input clk;
  input scan_en;
  input scan_in;
  input a;
  input b;
  output y;

  wire a_n;
  wire b_n;
  wire either;
  wire neither;
  wire mixed;
  wire mixed_n;
  wire driven;
  wire delayed;

  SDFHx1_ASAP7_75t_R a_reg (.CLK(clk), .D(a), .SE(scan_en), .SI(scan_in), .QN(a_n));
  SDFHx1_ASAP7_75t_R b_reg (.CLK(clk), .D(b), .SE(scan_en), .SI(a_n), .QN(b_n));
  NAND2xp5_ASAP7_75t_SL both (.A(a_n), .B(b_n), .Y(either));
  INVx1_ASAP7_75t_R either_n (.A(either), .Y(neither));
  NAND2xp5_ASAP7_75t_SL mix (.A(neither), .B(a_n), .Y(mixed));
  INVx1_ASAP7_75t_R mix_n (.A(mixed), .Y(mixed_n));
  BUFx2_ASAP7_75t_R drive (.A(mixed_n), .Y(driven));
  HB1xp67_ASAP7_75t_R hold1 (.A(driven), .Y(delayed));
  SDFHx1_ASAP7_75t_R y_reg (.CLK(clk), .D(delayed), .SE(scan_en), .SI(b_n), .QN(y));
endmodule
