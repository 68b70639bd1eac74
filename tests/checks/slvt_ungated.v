module gather_engine (clk, ctrl_clk, d, q, a, y);
  input clk;
  input ctrl_clk;
  input d;
  output q;
  input [4:0] a;
  output y;

  wire clk_buffered;

  BUFx2_ASAP7_75t_SL u_clock_buffer (.A(clk), .Y(clk_buffered));
  DFFHQNx1_ASAP7_75t_SL u_flop (.CLK(clk_buffered), .D(d), .QN(q));
  DFFHQNx1_ASAP7_75t_R u_control_flop (.CLK(ctrl_clk), .D(d), .QN());
  AOI221xp5_ASAP7_75t_R u_wide (.A1(a[0]), .A2(a[1]), .B1(a[2]), .B2(a[3]), .C(a[4]), .Y(y));
endmodule
