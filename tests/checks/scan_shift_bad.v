module gather_engine (clk, rst_n, ctrl_clk, ctrl_rst_n, rid_tvalid, rid_tready, rid_tdata, rid_tkeep, rid_tlast, rd_arvalid, rd_arready, rd_araddr, rd_arid, rd_arlen, rd_arsize, rd_arburst, rd_rvalid, rd_rready, rd_rdata, rd_rid, rd_rresp, rd_rlast, out_tvalid, out_tready, out_tdata, out_tkeep, out_tlast, out_tdest, csr_awvalid, csr_awready, csr_awaddr, csr_wvalid, csr_wready, csr_wdata, csr_wstrb, csr_bvalid, csr_bready, csr_bresp, csr_arvalid, csr_arready, csr_araddr, csr_rvalid, csr_rready, csr_rdata, csr_rresp, csr_irq, scan_en, scan_in, scan_out);
  input clk;
  input rst_n;
  input ctrl_clk;
  input ctrl_rst_n;
  input rid_tvalid;
  output rid_tready;
  input [255:0] rid_tdata;
  input [31:0] rid_tkeep;
  input rid_tlast;
  output rd_arvalid;
  input rd_arready;
  output [39:0] rd_araddr;
  output [6:0] rd_arid;
  output [7:0] rd_arlen;
  output [2:0] rd_arsize;
  output [1:0] rd_arburst;
  input rd_rvalid;
  output rd_rready;
  input [511:0] rd_rdata;
  input [6:0] rd_rid;
  input [1:0] rd_rresp;
  input rd_rlast;
  output out_tvalid;
  input out_tready;
  output [511:0] out_tdata;
  output [63:0] out_tkeep;
  output out_tlast;
  output out_tdest;
  input csr_awvalid;
  output csr_awready;
  input [11:0] csr_awaddr;
  input csr_wvalid;
  output csr_wready;
  input [31:0] csr_wdata;
  input [3:0] csr_wstrb;
  output csr_bvalid;
  input csr_bready;
  output [1:0] csr_bresp;
  input csr_arvalid;
  output csr_arready;
  input [11:0] csr_araddr;
  output csr_rvalid;
  input csr_rready;
  output [31:0] csr_rdata;
  output [1:0] csr_rresp;
  output csr_irq;
  input scan_en;
  input [23:0] scan_in;
  output [23:0] scan_out;

  wire [23:0] middle;
  wire [23:0] last;

  // two flops a chain, with an inverter planted after the second flop of chain 5
  genvar k;
  generate
    for (k = 0; k < 24; k = k + 1) begin : g_chain
      SDFHx1_ASAP7_75t_R u_first (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[k]), .QN(middle[k]));
      SDFHx1_ASAP7_75t_R u_second (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(middle[k]), .QN(last[k]));
      if (k == 5) begin : g_planted
        INVx1_ASAP7_75t_R u_planted (.A(last[k]), .Y(scan_out[k]));
      end else begin : g_plain
        BUFx2_ASAP7_75t_R u_out (.A(last[k]), .Y(scan_out[k]));
      end
    end
  endgenerate

  assign rid_tready = 1'b0;
  assign rd_arvalid = 1'b0;
  assign rd_araddr = '0;
  assign rd_arid = '0;
  assign rd_arlen = '0;
  assign rd_arsize = '0;
  assign rd_arburst = '0;
  assign rd_rready = 1'b0;
  assign out_tvalid = 1'b0;
  assign out_tdata = '0;
  assign out_tkeep = '0;
  assign out_tlast = 1'b0;
  assign out_tdest = 1'b0;
  assign csr_awready = 1'b0;
  assign csr_wready = 1'b0;
  assign csr_bvalid = 1'b0;
  assign csr_bresp = '0;
  assign csr_arready = 1'b0;
  assign csr_rvalid = 1'b0;
  assign csr_rdata = '0;
  assign csr_rresp = '0;
  assign csr_irq = 1'b0;
endmodule
