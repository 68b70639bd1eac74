`timescale 1ns/1ps

module power_dump_tb;

  gather_engine_tb bench ();

  localparam int IDLE_CYCLES_LEAST = 2000;
  localparam int WORKLOAD_CYCLES_LEAST = 1000;

  // window edges fall 50 ps after a clk edge, where no net changes, so that the
  // dump holds whole cycles and its first and last stamps bound the window
  localparam realtime SETTLE = 0.05;

  // coarse gates as the layout names them
  wire sort_enable = bench.dut.\u_sort_gate.u_icg .ENA;
  wire engine_enable = bench.dut.\u_engine_gate.u_icg .ENA;
  wire sort_clock = bench.dut.\u_sort_gate.u_icg .GCLK;
  wire engine_clock = bench.dut.\u_engine_gate.u_icg .GCLK;

  string   path;
  string   test_name;
  bit      dumping = 1'b0;
  bit      watch_idle = 1'b0;
  int      cycles = 0;
  int      problems = 0;
  realtime start_time;

  function automatic void problem(string text);
    if (problems < 10)
      $display("POWER DUMP FAIL: %s (%0t)", text, $realtime);
    problems++;
  endfunction

  always @(posedge bench.clk)
    if (dumping)
      cycles++;

  // idle: gates closed, ports quiet
  always @(posedge sort_clock)
    if (watch_idle)
      problem("u_sort_gate passed a clock edge");

  always @(posedge engine_clock)
    if (watch_idle)
      problem("u_engine_gate passed a clock edge");

  always @(negedge bench.clk)
    if (watch_idle) begin
      if (sort_enable !== 1'b0 || engine_enable !== 1'b0)
        problem($sformatf("gate enables sort %b engine %b", sort_enable, engine_enable));
      if (bench.rid_tvalid !== 1'b0 || bench.rd_arvalid !== 1'b0 || bench.rd_rvalid !== 1'b0 || bench.out_tvalid !== 1'b0)
        problem($sformatf("stream traffic: rid_tvalid %b rd_arvalid %b rd_rvalid %b out_tvalid %b",
                          bench.rid_tvalid, bench.rd_arvalid, bench.rd_rvalid, bench.out_tvalid));
      if (bench.csr_awvalid !== 1'b0 || bench.csr_wvalid !== 1'b0 || bench.csr_arvalid !== 1'b0
          || bench.csr_bvalid !== 1'b0 || bench.csr_rvalid !== 1'b0 || bench.csr_bready !== 1'b0 || bench.csr_rready !== 1'b0)
        problem("control port traffic");
    end

  task automatic start_dump();
    #(SETTLE);
    start_time = $realtime;
    $dumpfile(path);
    $dumpvars(0, bench.dut);
    dumping = 1'b1;
  endtask

  task automatic stop_dump();
    #(SETTLE);
    $dumpoff;
    $dumpflush;
    dumping = 1'b0;
    $display("FIGURE dump_start_ns %.3f", start_time);
    $display("FIGURE dump_end_ns %.3f", $realtime);
    $display("FIGURE dump_cycles %0d", cycles);
    $display("FIGURE dump_period_ps %.1f", bench.period * 1000.0);
  endtask

  // from the bench's idle period once both gates have closed, to the first control
  // request that ends it
  task automatic dump_idle();
    int waited = 0;
    wait (bench.expect_quiet);
    while ((sort_enable !== 1'b0 || engine_enable !== 1'b0) && waited < 100) begin
      @(posedge bench.clk);
      waited++;
    end
    if (waited >= 100)
      problem("the coarse gates did not close within 100 cycles of the idle period's start");
    if (bench.batches.size() != 0 || bench.outstanding.size() != 0)
      problem($sformatf("%0d batches and %0d reads in flight at the idle period's start",
                        bench.batches.size(), bench.outstanding.size()));
    $display("FIGURE gates_closed_after_cycles %0d", waited);

    // the bench's last status read drops csr_rready just after the idle period starts
    repeat (2) @(posedge bench.ctrl_clk);
    start_dump();
    watch_idle = 1'b1;
    wait (bench.csr_read_busy || bench.csr_write_busy || !bench.expect_quiet);
    watch_idle = 1'b0;
    stop_dump();
    if (cycles < IDLE_CYCLES_LEAST)
      problem($sformatf("idle window of %0d cycles, under %0d", cycles, IDLE_CYCLES_LEAST));
  endtask

  // the bench's throughput window: from the first batch's last view beat to the last
  // view beat of the batches it counts
  task automatic dump_workload();
    wait (bench.window_start != 0);
    start_dump();
    wait (bench.window_batches == bench.WINDOW_BATCHES);
    stop_dump();
    if (cycles < WORKLOAD_CYCLES_LEAST)
      problem($sformatf("workload window of %0d cycles, under %0d", cycles, WORKLOAD_CYCLES_LEAST));
  endtask

  initial begin
    if (!$value$plusargs("dump=%s", path) || !$value$plusargs("test=%s", test_name))
      $fatal(1, "POWER DUMP FAIL: +dump and +test are needed");
    case (test_name)
      "idle":     dump_idle();
      "workload": dump_workload();
      default:    $fatal(1, "POWER DUMP FAIL: no window for +test=%s", test_name);
    endcase
    if (problems == 0)
      $display("POWER DUMP PASS");
    else
      $display("POWER DUMP FAIL: %0d problems", problems);
  end

  // a window that never opens is a failure too
  final
    if (dumping || start_time == 0.0)
      $display("POWER DUMP FAIL: the %s window did not close", test_name);

endmodule
