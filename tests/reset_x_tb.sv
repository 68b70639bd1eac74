`timescale 1ns/1ps

module reset_x_tb;

  localparam int CORE_RESET_CYCLES = 8;
  localparam int CTRL_RESET_CYCLES = 8;
  localparam int WATCHED_CYCLES = 64;

  real          period = 0.937;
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
    void'($value$plusargs("period_ns=%f", period));
    forever begin
      #(period / 2.0);
      clk = 1'b1;
      ctrl_clk = !ctrl_clk;
      #(period / 2.0);
      clk = 1'b0;
    end
  end

  // A domain's handshakes must be 0 from the third edge of its reset, where the reset reaches
  // its logic, to the fourth edge after the reset rises. From there on every control output of
  // the domain must be known. rid_tready follows CONTROL.ENABLE, so it is watched once both
  // domains have left reset.
  string core_names [6] = '{"rid_tready", "rd_arvalid", "rd_rready", "out_tvalid", "out_tlast", "out_tdest"};
  string ctrl_names [6] = '{"csr_awready", "csr_wready", "csr_bvalid", "csr_arready", "csr_rvalid", "csr_irq"};
  bit    core_watched = 1'b0;
  bit    ctrl_watched = 1'b0;
  bit    core_in_reset = 1'b0;
  bit    ctrl_in_reset = 1'b0;
  string step = "";
  int    errors = 0;

  function automatic void problem(string name, logic value, string phase);
    if (errors < 20)
      $display("RESET FAIL: %s is %b %s, %s (%0t)", name, value, phase, step, $realtime);
    errors++;
  endfunction

  always @(negedge clk) begin
    logic [5:0] core_outputs;
    logic [5:0] ctrl_outputs;
    core_outputs = {rid_tready, rd_arvalid, rd_rready, out_tvalid, out_tlast, out_tdest};
    ctrl_outputs = {csr_awready, csr_wready, csr_bvalid, csr_arready, csr_rvalid, csr_irq};
    for (int k = 0; k < 6; k++) begin
      if (core_in_reset && k < 4 && core_outputs[5 - k] !== 1'b0)
        problem(core_names[k], core_outputs[5 - k], "while the core is in reset");
      else if (core_watched && (k > 0 || ctrl_watched) && $isunknown(core_outputs[5 - k]))
        problem(core_names[k], core_outputs[5 - k], "after the core reset");
      if (ctrl_in_reset && ctrl_outputs[5 - k] !== 1'b0)
        problem(ctrl_names[k], ctrl_outputs[5 - k], "while the control logic is in reset");
      else if (ctrl_watched && $isunknown(ctrl_outputs[5 - k]))
        problem(ctrl_names[k], ctrl_outputs[5 - k], "after the control reset");
    end
  end

  // each reset at its minimum length, with its port's inputs unknown while the logic is in reset
  task automatic core_reset();
    #(period / 4.0);
    rst_n = 1'b0;
    repeat (3) @(posedge clk);
    core_in_reset = 1'b1;
    #(period / 4.0);
    {rid_tvalid, rid_tdata, rid_tkeep, rid_tlast} = 'x;
    {rd_arready, rd_rvalid, rd_rdata, rd_rid, rd_rresp, rd_rlast} = 'x;
    out_tready = 1'bx;
    repeat (CORE_RESET_CYCLES - 3) @(posedge clk);
    #(period / 4.0);
    rst_n = 1'b1;
    {rid_tvalid, rd_arready, rd_rvalid, out_tready} = '0;
    repeat (4) @(posedge clk);
    core_in_reset = 1'b0;
    core_watched = 1'b1;
    $asserton(0, dut);
  endtask

  task automatic ctrl_reset();
    #(period / 4.0);
    ctrl_rst_n = 1'b0;
    repeat (3) @(posedge ctrl_clk);
    ctrl_in_reset = 1'b1;
    #(period / 4.0);
    {csr_awvalid, csr_awaddr, csr_wvalid, csr_wdata, csr_wstrb, csr_bready} = 'x;
    {csr_arvalid, csr_araddr, csr_rready} = 'x;
    repeat (CTRL_RESET_CYCLES - 3) @(posedge ctrl_clk);
    #(period / 4.0);
    ctrl_rst_n = 1'b1;
    {csr_awvalid, csr_wvalid, csr_bready, csr_arvalid, csr_rready} = '0;
    repeat (4) @(posedge ctrl_clk);
    ctrl_in_reset = 1'b0;
    ctrl_watched = 1'b1;
  endtask

  task automatic apply(string which, string start = "");
    step = {which == "both" ? "both resets" : {which, " reset alone"}, start};
    @(posedge ctrl_clk);
    case (which)
      "core": core_reset();
      "ctrl": ctrl_reset();
      default:
        fork
          core_reset();
          ctrl_reset();
        join
    endcase
    repeat (WATCHED_CYCLES) @(posedge clk);
  endtask

  // The reset named by +first= (core, ctrl or both) comes first, from power-up with every
  // register and input unknown, and the other domain's own reset follows. Then each reset is
  // applied once more from the known state. scan_en stays 0, because an unknown test enable
  // would leave every gated clock unknown, and the reset with it.
  initial begin
    string first = "both";
    void'($value$plusargs("first=%s", first));
    $timeformat(-9, 3, " ns", 0);

    // the design's own assertions hold only once the core has been reset
    $assertoff(0, dut);
    rst_n = 1'b1;
    ctrl_rst_n = 1'b1;
    scan_en = 1'b0;
    scan_in = 'x;
    {rid_tvalid, rid_tdata, rid_tkeep, rid_tlast} = 'x;
    {rd_arready, rd_rvalid, rd_rdata, rd_rid, rd_rresp, rd_rlast} = 'x;
    out_tready = 1'bx;
    {csr_awvalid, csr_awaddr, csr_wvalid, csr_wdata, csr_wstrb, csr_bready} = 'x;
    {csr_arvalid, csr_araddr, csr_rready} = 'x;

    apply(first, " from an unknown state");
    apply(first == "core" ? "ctrl" : "core");
    apply(first == "core" ? "core" : "ctrl");
    apply("both");

    if (!core_watched || !ctrl_watched)
      $error("RESET FAIL: a domain was never reset");
    else if (errors == 0)
      $display("RESET PASS");
    else
      $error("RESET FAIL: %0d unknown or active control outputs", errors);
    $finish;
  end

endmodule
