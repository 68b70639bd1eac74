module gather_engine (clk, rd_rvalid);
  input clk;
  input rd_rvalid;

  BUFx2_ASAP7_75t_R u_buffer (.A(rd_rvalid), .Y());
endmodule
