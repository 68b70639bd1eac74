`timescale 1ns/1ps

module scan_shift_tb;

  localparam real PERIOD = 10.0;
  localparam int CHAINS = 24;

  logic clk = 1'b0;
  logic ctrl_clk = 1'b0;
  logic rst_n = 1'b1;
  logic ctrl_rst_n = 1'b1;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  // functional inputs rest at 0 in shift mode
  gather_engine dut (
    .clk(clk),
    .rst_n(rst_n),
    .ctrl_clk(ctrl_clk),
    .ctrl_rst_n(ctrl_rst_n),
    .rid_tvalid(1'b0),
    .rid_tready(),
    .rid_tdata(256'b0),
    .rid_tkeep(32'b0),
    .rid_tlast(1'b0),
    .rd_arvalid(),
    .rd_arready(1'b0),
    .rd_araddr(),
    .rd_arid(),
    .rd_arlen(),
    .rd_arsize(),
    .rd_arburst(),
    .rd_rvalid(1'b0),
    .rd_rready(),
    .rd_rdata(512'b0),
    .rd_rid(7'b0),
    .rd_rresp(2'b0),
    .rd_rlast(1'b0),
    .out_tvalid(),
    .out_tready(1'b0),
    .out_tdata(),
    .out_tkeep(),
    .out_tlast(),
    .out_tdest(),
    .csr_awvalid(1'b0),
    .csr_awready(),
    .csr_awaddr(12'b0),
    .csr_wvalid(1'b0),
    .csr_wready(),
    .csr_wdata(32'b0),
    .csr_wstrb(4'b0),
    .csr_bvalid(),
    .csr_bready(1'b0),
    .csr_bresp(),
    .csr_arvalid(1'b0),
    .csr_arready(),
    .csr_araddr(12'b0),
    .csr_rvalid(),
    .csr_rready(1'b0),
    .csr_rdata(),
    .csr_rresp(),
    .csr_irq(),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // both clocks at the shift period, edges aligned
  initial begin
    forever begin
      #(PERIOD / 2.0);
      clk = 1'b1;
      ctrl_clk = 1'b1;
      #(PERIOD / 2.0);
      clk = 1'b0;
      ctrl_clk = 1'b0;
    end
  end

  int expected_length [CHAINS];
  int expected_invert [CHAINS];
  int longest = 0;
  int errors = 0;

  // an LFSR per chain, so that neighbouring chains see different streams
  function automatic logic [31:0] step(logic [31:0] state);
    return {state[30:0], state[31] ^ state[21] ^ state[1] ^ state[0]};
  endfunction

  initial begin
    logic [31:0] state [CHAINS];
    logic        sent [CHAINS][$];
    int          first_bad [CHAINS];

    for (int k = 0; k < CHAINS; k++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", k), expected_length[k]))
        $fatal(1, "SCAN FAIL: no +length%0d", k);
      if (!$value$plusargs($sformatf("invert%0d=%%d", k), expected_invert[k]))
        $fatal(1, "SCAN FAIL: no +invert%0d", k);
      longest = expected_length[k] > longest ? expected_length[k] : longest;
      state[k] = 32'h1 + 32'h9e37 * k;
      first_bad[k] = -1;
    end

    // Every chain carries a stream of pseudo-random bits long enough to pass through it twice.
    // Output bit t must equal input bit t - length, inverted where the chain has an odd number
    // of inversions.
    for (int t = 0; t < 2 * longest + 8; t++) begin
      for (int k = 0; k < CHAINS; k++) begin
        state[k] = step(state[k]);
        sent[k].push_back(state[k][0]);
      end
      @(negedge clk);
      for (int k = 0; k < CHAINS; k++)
        scan_in[k] = sent[k][t];
      @(posedge clk);
      #(PERIOD / 4.0);
      for (int k = 0; k < CHAINS; k++) begin
        logic expected;
        if (t + 1 < expected_length[k])
          continue;
        expected = sent[k][t + 1 - expected_length[k]] ^ expected_invert[k][0];
        if (scan_out[k] !== expected && first_bad[k] < 0) begin
          first_bad[k] = t;
          errors++;
          $display("SCAN FAIL: chain %0d: scan_out %b at shift %0d, expected %b", k, scan_out[k], t + 1, expected);
        end
      end
    end

    for (int k = 0; k < CHAINS; k++)
      if (first_bad[k] < 0)
        $display("chain %0d: %0d flops, %0s, pattern passed", k, expected_length[k],
          expected_invert[k] ? "inverting" : "non-inverting");
    if (errors == 0)
      $display("SCAN PASS");
    else
      $error("SCAN FAIL: %0d chains", errors);
    $finish;
  end

endmodule
