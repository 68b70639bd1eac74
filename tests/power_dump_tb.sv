`timescale 1ns/1ps

module power_dump_tb;

  gather_engine_tb bench ();

  // activity of the engine over one window of the bench's run
  initial begin
    string path;
    real   from_ns;
    real   to_ns;
    if (!$value$plusargs("dump=%s", path) || !$value$plusargs("from_ns=%f", from_ns) || !$value$plusargs("to_ns=%f", to_ns))
      $fatal(1, "POWER DUMP FAIL: +dump, +from_ns and +to_ns are needed");
    $dumpfile(path);
    $dumpvars(0, bench.dut);
    $dumpoff;
    #(from_ns);
    $dumpon;
    #(to_ns - from_ns);
    $dumpoff;
  end

endmodule
