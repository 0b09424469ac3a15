module census_bad (clk, a, b, y);
  input clk, a, b;
  output y;
  wire n1, n2, n3, n4;

  NAND2xp5_ASAP7_75t_SL u_nand (.A(a), .B(b), .Y(n1));
  AOI211xp5_ASAP7_75t_R u_aoi (.A1(a), .A2(b), .B(n1), .C(a), .Y(n2));
  INVx2_ASAP7_75t_SL u_inv (.A(n2), .Y(n3));
  BUFx2_ASAP7_75t_SL u_buf (.A(n3), .Y(n4));
  DFFHQNx1_ASAP7_75t_SL \u_state[0] (.CLK(clk), .D(n4), .QN(y));
  NOR2xp33_ASAP7_75t_R spare_x0y0_nor2_0 (.A(a), .B(a), .Y());
endmodule
