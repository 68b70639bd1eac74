module gather_engine (clk, scan_en, scan_in, scan_out);
  input clk;
  input scan_en;
  input [23:0] scan_in;
  output [23:0] scan_out;

  wire zero;
  wire spare_low;

  TIELOx1_ASAP7_75t_R u_zero (.L(zero));
  SDFHx1_ASAP7_75t_R u_chain0_0 (.CLK(clk), .D(zero), .SE(scan_en), .SI(scan_in[0]), .QN(scan_out[0]));
  SDFHx1_ASAP7_75t_R u_chain1_0 (.CLK(clk), .D(zero), .SE(scan_en), .SI(scan_in[1]), .QN(scan_out[1]));
  SDFHx1_ASAP7_75t_R u_chain2_0 (.CLK(clk), .D(zero), .SE(scan_en), .SI(scan_in[2]), .QN(scan_out[2]));
  SDFHx1_ASAP7_75t_R u_chain3_0 (.CLK(clk), .D(zero), .SE(scan_en), .SI(scan_in[3]), .QN(scan_out[3]));
  SDFHx1_ASAP7_75t_R u_chain4_0 (.CLK(clk), .D(zero), .SE(scan_en), .SI(scan_in[4]), .QN(scan_out[4]));
  SDFHx1_ASAP7_75t_R u_chain5_0 (.CLK(clk), .D(zero), .SE(scan_en), .SI(scan_in[5]), .QN(scan_out[5]));
  SDFHx1_ASAP7_75t_R u_chain6_0 (.CLK(clk), .D(zero), .SE(scan_en), .SI(scan_in[6]), .QN(scan_out[6]));
  SDFHx1_ASAP7_75t_R u_chain7_0 (.CLK(clk), .D(zero), .SE(scan_en), .SI(scan_in[7]), .QN(scan_out[7]));
  SDFHx1_ASAP7_75t_R u_chain8_0 (.CLK(clk), .D(zero), .SE(scan_en), .SI(scan_in[8]), .QN(scan_out[8]));
  SDFHx1_ASAP7_75t_R u_chain9_0 (.CLK(clk), .D(zero), .SE(scan_en), .SI(scan_in[9]), .QN(scan_out[9]));
  SDFHx1_ASAP7_75t_R u_chain10_0 (.CLK(clk), .D(zero), .SE(scan_en), .SI(scan_in[10]), .QN(scan_out[10]));
  SDFHx1_ASAP7_75t_R u_chain11_0 (.CLK(clk), .D(zero), .SE(scan_en), .SI(scan_in[11]), .QN(scan_out[11]));
  SDFHx1_ASAP7_75t_R u_chain12_0 (.CLK(clk), .D(zero), .SE(scan_en), .SI(scan_in[12]), .QN(scan_out[12]));
  SDFHx1_ASAP7_75t_R u_chain13_0 (.CLK(clk), .D(zero), .SE(scan_en), .SI(scan_in[13]), .QN(scan_out[13]));
  SDFHx1_ASAP7_75t_R u_chain14_0 (.CLK(clk), .D(zero), .SE(scan_en), .SI(scan_in[14]), .QN(scan_out[14]));
  SDFHx1_ASAP7_75t_R u_chain15_0 (.CLK(clk), .D(zero), .SE(scan_en), .SI(scan_in[15]), .QN(scan_out[15]));
  SDFHx1_ASAP7_75t_R u_chain16_0 (.CLK(clk), .D(zero), .SE(scan_en), .SI(scan_in[16]), .QN(scan_out[16]));
  SDFHx1_ASAP7_75t_R u_chain17_0 (.CLK(clk), .D(zero), .SE(scan_en), .SI(scan_in[17]), .QN(scan_out[17]));
  SDFHx1_ASAP7_75t_R u_chain18_0 (.CLK(clk), .D(zero), .SE(scan_en), .SI(scan_in[18]), .QN(scan_out[18]));
  SDFHx1_ASAP7_75t_R u_chain19_0 (.CLK(clk), .D(zero), .SE(scan_en), .SI(scan_in[19]), .QN(scan_out[19]));
  SDFHx1_ASAP7_75t_R u_chain20_0 (.CLK(clk), .D(zero), .SE(scan_en), .SI(scan_in[20]), .QN(scan_out[20]));
  SDFHx1_ASAP7_75t_R u_chain21_0 (.CLK(clk), .D(zero), .SE(scan_en), .SI(scan_in[21]), .QN(scan_out[21]));
  SDFHx1_ASAP7_75t_R u_chain22_0 (.CLK(clk), .D(zero), .SE(scan_en), .SI(scan_in[22]), .QN(scan_out[22]));
  SDFHx1_ASAP7_75t_R u_chain23_0 (.CLK(clk), .D(zero), .SE(scan_en), .SI(scan_in[23]), .QN(scan_out[23]));

  TIELOx1_ASAP7_75t_R spare_c03_tie (.L(spare_low));
  INVx1_ASAP7_75t_R spare_c03_inv0 (.A(spare_low), .Y());
  NAND2xp5_ASAP7_75t_R spare_c03_nand0 (.A(spare_low), .B(spare_low), .Y());
  SDFHx1_ASAP7_75t_R c03_spare_flop0 (.CLK(spare_low), .D(spare_low), .SE(spare_low), .SI(spare_low), .QN());
endmodule
