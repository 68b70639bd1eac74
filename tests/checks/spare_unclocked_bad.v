module gather_engine (clk, ctrl_clk, scan_en, enable, d, q);
  input clk;
  input ctrl_clk;
  input scan_en;
  input enable;
  input d;
  output [18:0] q;

  wire clk_gated;
  wire spare_low;

  ICGx1_ASAP7_75t_R u_clock_gate (.CLK(clk), .ENA(enable), .SE(scan_en), .GCLK(clk_gated));
  DFFHQNx1_ASAP7_75t_R u_flop_0 (.CLK(clk_gated), .D(d), .QN(q[0]));
  DFFHQNx1_ASAP7_75t_R u_flop_1 (.CLK(clk_gated), .D(d), .QN(q[1]));
  DFFHQNx1_ASAP7_75t_R u_flop_2 (.CLK(clk_gated), .D(d), .QN(q[2]));
  DFFHQNx1_ASAP7_75t_R u_flop_3 (.CLK(clk_gated), .D(d), .QN(q[3]));
  DFFHQNx1_ASAP7_75t_R u_flop_4 (.CLK(clk_gated), .D(d), .QN(q[4]));
  DFFHQNx1_ASAP7_75t_R u_flop_5 (.CLK(clk_gated), .D(d), .QN(q[5]));
  DFFHQNx1_ASAP7_75t_R u_flop_6 (.CLK(clk_gated), .D(d), .QN(q[6]));
  DFFHQNx1_ASAP7_75t_R u_flop_7 (.CLK(clk_gated), .D(d), .QN(q[7]));
  DFFHQNx1_ASAP7_75t_R u_flop_8 (.CLK(clk_gated), .D(d), .QN(q[8]));
  DFFHQNx1_ASAP7_75t_R u_flop_9 (.CLK(clk_gated), .D(d), .QN(q[9]));
  DFFHQNx1_ASAP7_75t_R u_flop_10 (.CLK(clk_gated), .D(d), .QN(q[10]));
  DFFHQNx1_ASAP7_75t_R u_flop_11 (.CLK(clk_gated), .D(d), .QN(q[11]));
  DFFHQNx1_ASAP7_75t_R u_flop_12 (.CLK(clk_gated), .D(d), .QN(q[12]));
  DFFHQNx1_ASAP7_75t_R u_flop_13 (.CLK(clk_gated), .D(d), .QN(q[13]));
  DFFHQNx1_ASAP7_75t_R u_flop_14 (.CLK(clk_gated), .D(d), .QN(q[14]));
  DFFHQNx1_ASAP7_75t_R u_flop_15 (.CLK(clk_gated), .D(d), .QN(q[15]));
  DFFHQNx1_ASAP7_75t_R u_flop_16 (.CLK(clk_gated), .D(d), .QN(q[16]));
  DFFHQNx1_ASAP7_75t_R u_flop_17 (.CLK(clk_gated), .D(d), .QN(q[17]));
  DFFHQNx1_ASAP7_75t_R u_flop_18 (.CLK(clk_gated), .D(d), .QN(q[18]));

  TIELOx1_ASAP7_75t_R spare_c03_tie (.L(spare_low));
  SDFHx1_ASAP7_75t_R c03_spare_flop0 (.CLK(spare_low), .D(spare_low), .SE(spare_low), .SI(spare_low), .QN());
endmodule
