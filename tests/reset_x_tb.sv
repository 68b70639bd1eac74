`timescale 1ns/1ps

module reset_x_tb;

  localparam real PERIOD = 0.937;
  localparam int CORE_RESET_CYCLES = 8;
  localparam int CTRL_RESET_CYCLES = 8;
  localparam int WATCHED_CYCLES = 64;

  logic         clk = 1'b0;
  logic         ctrl_clk = 1'b0;
  logic         rst_n;
  logic         ctrl_rst_n;

  logic         rid_tvalid;
  logic         rid_tready;
  logic [255:0] rid_tdata;
  logic [31:0]  rid_tkeep;
  logic         rid_tlast;

  logic         rd_arvalid;
  logic         rd_arready;
  logic [39:0]  rd_araddr;
  logic [6:0]   rd_arid;
  logic [7:0]   rd_arlen;
  logic [2:0]   rd_arsize;
  logic [1:0]   rd_arburst;
  logic         rd_rvalid;
  logic         rd_rready;
  logic [511:0] rd_rdata;
  logic [6:0]   rd_rid;
  logic [1:0]   rd_rresp;
  logic         rd_rlast;

  logic         out_tvalid;
  logic         out_tready;
  logic [511:0] out_tdata;
  logic [63:0]  out_tkeep;
  logic         out_tlast;
  logic         out_tdest;

  logic         csr_awvalid;
  logic         csr_awready;
  logic [11:0]  csr_awaddr;
  logic         csr_wvalid;
  logic         csr_wready;
  logic [31:0]  csr_wdata;
  logic [3:0]   csr_wstrb;
  logic         csr_bvalid;
  logic         csr_bready;
  logic [1:0]   csr_bresp;
  logic         csr_arvalid;
  logic         csr_arready;
  logic [11:0]  csr_araddr;
  logic         csr_rvalid;
  logic         csr_rready;
  logic [31:0]  csr_rdata;
  logic [1:0]   csr_rresp;
  logic         csr_irq;

  logic         scan_en;
  logic [23:0]  scan_in;
  logic [23:0]  scan_out;

  gather_engine dut (.*);

  // ctrl_clk rises with every other clk edge
  initial begin
    forever begin
      #(PERIOD / 2.0);
      clk = 1'b1;
      ctrl_clk = !ctrl_clk;
      #(PERIOD / 2.0);
      clk = 1'b0;
    end
  end

  int errors = 0;

  task automatic expect_known(string phase);
    logic [11:0] control;
    string names [12] = '{"rid_tready", "rd_arvalid", "rd_rready", "out_tvalid", "out_tlast",
      "out_tdest", "csr_awready", "csr_wready", "csr_bvalid", "csr_arready", "csr_rvalid", "csr_irq"};
    control = {rid_tready, rd_arvalid, rd_rready, out_tvalid, out_tlast, out_tdest,
      csr_awready, csr_wready, csr_bvalid, csr_arready, csr_rvalid, csr_irq};
    for (int k = 0; k < 12; k++) begin
      if ($isunknown(control[11 - k])) begin
        if (errors < 20)
          $display("RESET FAIL: %s is %b %s (%0t)", names[k], control[11 - k], phase, $realtime);
        errors++;
      end
    end
  endtask

  task automatic expect_quiet(string phase);
    if (rid_tready !== 1'b0 || rd_arvalid !== 1'b0 || rd_rready !== 1'b0 || out_tvalid !== 1'b0) begin
      $display("RESET FAIL: core handshake not 0 %s (%b%b%b%b, %0t)", phase,
        rid_tready, rd_arvalid, rd_rready, out_tvalid, $realtime);
      errors++;
    end
  endtask

  initial begin
    // Power-up with both resets asserted and every other input unknown, but for scan_en: an
    // unknown test enable would leave every gated clock unknown, and the reset with it.
    rst_n = 1'b0;
    ctrl_rst_n = 1'b0;
    scan_en = 1'b0;
    scan_in = 'x;
    {rid_tvalid, rid_tdata, rid_tkeep, rid_tlast} = 'x;
    {rd_arready, rd_rvalid, rd_rdata, rd_rid, rd_rresp, rd_rlast} = 'x;
    out_tready = 1'bx;
    {csr_awvalid, csr_awaddr, csr_wvalid, csr_wdata, csr_wstrb, csr_bready} = 'x;
    {csr_arvalid, csr_araddr, csr_rready} = 'x;

    // each reset at its minimum length, handshakes idle from its release
    fork
      begin
        repeat (CORE_RESET_CYCLES) @(posedge clk);
        expect_quiet("while the core is in reset");
        #(PERIOD / 4.0);
        rst_n = 1'b1;
        {rid_tvalid, rd_rvalid, rd_arready, out_tready} = '0;
      end
      begin
        repeat (CTRL_RESET_CYCLES) @(posedge ctrl_clk);
        #(PERIOD / 4.0);
        ctrl_rst_n = 1'b1;
        {csr_awvalid, csr_wvalid, csr_bready, csr_arvalid, csr_rready} = '0;
      end
    join

    // from the fifth edge after release, every control output is known
    repeat (5) @(posedge ctrl_clk);
    for (int cycle = 0; cycle < WATCHED_CYCLES; cycle++) begin
      @(negedge clk);
      expect_known("after reset");
    end

    if (errors == 0)
      $display("RESET PASS");
    else
      $error("RESET FAIL: %0d unknown control outputs", errors);
    $finish;
  end

endmodule
