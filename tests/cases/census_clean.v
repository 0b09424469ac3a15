module census_clean (clk, a, b, y);
  input clk, a, b;
  output y;
  wire n1, n2, n3;

  NAND2xp5_ASAP7_75t_R u_nand (.A(a), .B(b), .Y(n1));
  AOI21xp5_ASAP7_75t_L u_aoi (.A1(a), .A2(b), .B(n1), .Y(n2));
  INVx2_ASAP7_75t_SL u_inv (.A(n2), .Y(n3));
  DFFHQNx1_ASAP7_75t_L \u_state[0] (.CLK(clk), .D(n3), .QN(y));
endmodule
