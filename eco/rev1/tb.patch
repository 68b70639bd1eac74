--- a/tb/gather_engine_tb.sv
+++ b/tb/gather_engine_tb.sv
@@ -30,6 +30,13 @@
   localparam int LINE_LATENCY = 8;
   localparam int SORTER_LATENCY = 2100;
 
+  // clk edges from the handshake that causes an event to the edge that registers it
+  localparam int READ_ERROR_LATENCY   = 1;
+  localparam int OFFSET_ERROR_LATENCY = 7;
+  localparam int FRAME_ERROR_LATENCY  = 2;
+  localparam int BATCH_DONE_LATENCY   = 1;
+  localparam longint NEVER = 64'h7FFF_FFFF_FFFF_FFFF;
+
   // inputs change 100 ps after the edge, because Verilator lets a flop see a value that the bench assigned at the same edge
   localparam realtime HOLD = 0.1;
 
@@ -106,6 +113,8 @@
   bit    check_line_latency = 1'b0;
   bit    expect_quiet = 1'b0;
   int    extra_delay [logic [39:0]];
+  longint fabric_release = 0;
+  longint out_ready_cycle = -1;
 
   memory fabric = new();
   int    error_count = 0;
@@ -174,6 +183,14 @@
   real         commit_time = 0.0;
   real         last_bvalid_time = 0.0;
 
+  // STATUS edge by edge, in the status_clear run only, where every event is placed uncontended
+  status_register status_model = null;
+  logic [4:1]     events_due [longint];
+  longint         event_cycle [logic [4:1]];
+  longint         clear_cycle = -1;
+  logic [4:1]     status_read = '0;
+  bit             irq_wrong = 1'b0;
+
   // batches from first accepted beat to last view beat
   batch_record batches[$];
   batch_record filling = null;
@@ -308,8 +325,10 @@
       filling.cut = last_row_cut;
       if (filling.source != null)
         filling.close(fabric);
-      if (last_row_cut)
+      if (last_row_cut) begin
         status_expected |= FRAME_ERROR;
+        note_event(FRAME_ERROR, FRAME_ERROR_LATENCY);
+      end
       if (filling.rows.size() == MAX_ROWS && filling.found_idle) begin
         sorter_deadline = cycle + SORTER_LATENCY;
         sorter_checks_armed++;
@@ -370,6 +389,7 @@
       if (head.expected.offset_error)
         status_expected |= OFFSET_ERROR;
       status_expected |= BATCH_DONE;
+      note_event(BATCH_DONE, BATCH_DONE_LATENCY);
       batches_expected++;
       void'(batches.pop_front());
       if (measuring && window_start == 0)
@@ -382,6 +402,50 @@
     end
   endfunction
 
+  function automatic void note_event(logic [4:1] status_bit, int latency);
+    longint due = cycle + latency;
+    if (status_model == null)
+      return;
+    events_due[due] = events_due.exists(due) ? events_due[due] | status_bit : status_bit;
+    event_cycle[status_bit] = due;
+  endfunction
+
+  // a row with reversed offsets, both in the line just returned
+  function automatic void note_offset_errors(logic [39:0] address);
+    foreach (batches[i])
+      if (batches[i].expected != null)
+        foreach (batches[i].expected.rows[k])
+          if (batches[i].expected.rows[k].offset_error
+              && batches[i].source.offset_line(batches[i].expected.rows[k].row) == address
+              && batches[i].source.offset_line(batches[i].expected.rows[k].row + 1) == address)
+            note_event(OFFSET_ERROR, OFFSET_ERROR_LATENCY);
+  endfunction
+
+  // csr_irq in every cycle, and the bits that a STATUS read takes at its address edge
+  function automatic void watch_status();
+    bit ctrl_edge = ctrl_clk === 1'b1;
+    logic [4:1] events = events_due.exists(cycle) ? events_due[cycle] : '0;
+    events_due.delete(cycle);
+
+    // a wrong csr_irq is reported in its first cycle only
+    if (csr_irq !== status_model.irq && !irq_wrong)
+      fail($sformatf("csr_irq %b, expected %b (STATUS bits 4:1 %b)", csr_irq, status_model.irq, status_model.bits));
+    irq_wrong = csr_irq !== status_model.irq;
+    if (ctrl_edge && csr_arvalid && csr_arready === 1'b1 && csr_araddr[11:2] == STATUS[11:2])
+      status_read = status_model.bits;
+
+    status_model.clk_edge(ctrl_edge, events);
+
+    if (ctrl_edge && csr_awvalid && csr_wvalid && csr_awready === 1'b1 && csr_wready === 1'b1 && csr_wstrb[0]) begin
+      if (csr_awaddr[11:2] == STATUS[11:2]) begin
+        status_model.write_status(csr_wdata[4:1]);
+        clear_cycle = cycle + 1;
+      end
+      if (csr_awaddr[11:2] == IRQ_ENABLE[11:2])
+        status_model.write_irq_enable(csr_wdata[4:1]);
+    end
+  endfunction
+
   function automatic longint line_delay(logic [39:0] address, bit offset_line);
     longint due = cycle + random_range(latency_min, latency_max);
     if (extra_delay.exists(address))
@@ -470,6 +534,10 @@
     end
 
     if (returning && rd_rready === 1'b1) begin
+      if (fabric.line_error(outstanding[returning_tag].address))
+        note_event(READ_ERROR, READ_ERROR_LATENCY);
+      else if (outstanding[returning_tag].offset_line)
+        note_offset_errors(outstanding[returning_tag].address);
       if (check_line_latency && outstanding[returning_tag].offset_line)
         arm_line_check(outstanding[returning_tag].address);
       if (outstanding[returning_tag].offset_line)
@@ -483,7 +551,7 @@
     foreach (outstanding[tag])
       if (outstanding[tag].due <= cycle)
         due_tags.push_back(tag);
-    if (due_tags.size() == 0 || chance(rvalid_gap_percent)) begin
+    if (due_tags.size() == 0 || chance(rvalid_gap_percent) || cycle < fabric_release) begin
       rd_rvalid <= 1'b0;
       rd_rdata <= {16{$urandom}};
       return;
@@ -546,8 +614,10 @@
       watch_fabric();
       if (check_line_latency || sorter_deadline >= 0)
         watch_latency();
+      if (status_model != null)
+        watch_status();
       rd_arready <= chance(arready_percent);
-      out_tready <= chance(out_ready_percent);
+      out_tready <= chance(out_ready_percent) || cycle + 1 == out_ready_cycle;
     end
 
   end
@@ -593,6 +663,20 @@
     end
   end
 
+  // A write response starts where csr_bvalid rises or follows an accepted one. Two never
+  // start in consecutive ctrl_clk cycles, so neither do two STATUS clears.
+  bit  response_valid = 1'b0;
+  bit  response_taken = 1'b0;
+  wire response_start = csr_bvalid === 1'b1 && (!response_valid || response_taken);
+
+  always @(posedge ctrl_clk) begin
+    response_valid <= csr_bvalid === 1'b1;
+    response_taken <= csr_bvalid === 1'b1 && csr_bready;
+  end
+
+  assert property (@(posedge ctrl_clk) disable iff (!ctrl_live) response_start |=> !response_start)
+    else fail("write responses in consecutive ctrl_clk cycles");
+
   // control port
   bit  csr_write_busy = 1'b0;
   bit  csr_read_busy = 1'b0;
@@ -906,7 +990,7 @@
   endtask
 
   task automatic check_reset_values();
-    expect_register(ID, 32'h4745_0100, '1, "ID");
+    expect_register(ID, BLOCK_ID, '1, "ID");
     expect_register(CAPABILITY, {4'd0, 12'd1024, 8'd128, 8'd0}, 32'hFFFF_FF00, "CAPABILITY");
     expect_register(CONTROL, 32'h0, 32'h1, "CONTROL at reset");
     expect_register(STATUS, 32'h1, 32'h1F, "STATUS at reset");
@@ -1662,6 +1746,130 @@
     check_status("after the idle period");
   endtask
 
+  task automatic read_status(string what);
+    logic [31:0] value;
+    csr_read(STATUS, value);
+    if (read_done && value[4:1] !== status_read)
+      fail($sformatf("%s: STATUS %h, expected bits 4:1 %b", what, value, status_read));
+  endtask
+
+  // one event placed at an offset from the clear's edge, with STATUS polled throughout
+  task automatic clear_case(logic [4:1] kind, int offset, longint unsigned row, string name);
+    longint unsigned rows[$];
+    int     latency;
+    int     delay;
+    longint start;
+    longint cause;
+    bit     polling = 1'b1;
+    // the clears at the ends of the window write the event's own bit alone
+    logic [4:1] ones = offset inside {-2, 2} ? kind : 4'b1111;
+    string  what = $sformatf("%s at offset %0d", name, offset);
+
+    // bring the batch to the handshake that causes the event, and hold it there
+    out_ready_percent = 0;
+    case (kind)
+      READ_ERROR: begin
+        latency = READ_ERROR_LATENCY;
+        fabric_release = NEVER;
+        send_batch('{row});
+        wait (outstanding.size() > 0);
+      end
+      OFFSET_ERROR: begin
+        latency = OFFSET_ERROR_LATENCY;
+        fabric_release = NEVER;
+        send_batch('{row});
+        wait (outstanding.size() > 0);
+      end
+      FRAME_ERROR: begin
+        latency = FRAME_ERROR_LATENCY;
+        random_rows(rows, MAX_ROWS - 8, row, row + 127);
+        send_batch(rows, 1'b0);
+      end
+      default: begin
+        latency = BATCH_DONE_LATENCY;
+        send_batch('{row});
+        wait (out_tvalid === 1'b1);
+      end
+    endcase
+    repeat (latency_max + 4) @(posedge clk);
+
+    // A write offered after a ctrl_clk edge clears at the fifth clk edge after that edge. The
+    // write waits until the cause lies at least two edges ahead, so that the clock process
+    // still sees its settings in time.
+    do
+      @(negedge clk);
+    while (ctrl_clk !== 1'b1);
+    start = cycle;
+    delay = latency - offset > 3 ? (latency - offset - 2) / 2 : 0;
+    cause = start + 2 * delay + 5 + offset - latency;
+    if (kind inside {READ_ERROR, OFFSET_ERROR})
+      fabric_release = cause - 1;
+    if (kind == BATCH_DONE)
+      out_ready_cycle = cause;
+
+    fork
+      while (polling)
+        read_status(what);
+      begin
+        fork
+          begin
+            repeat (2 * delay) @(negedge clk);
+            csr_write(STATUS, {27'd0, ones, 1'b0});
+          end
+          if (kind == FRAME_ERROR) begin
+            repeat (cause - 1 - start) @(negedge clk);
+            random_rows(rows, 8, row, row + 127);
+            send_batch(rows, 1'b0);
+          end
+        join
+        repeat (8) @(posedge clk);
+        polling = 1'b0;
+      end
+    join
+    read_status(what);
+    if (event_cycle[kind] - clear_cycle != offset)
+      fail($sformatf("%s: the event came at offset %0d, so the case was not exercised", what, event_cycle[kind] - clear_cycle));
+
+    fabric_release = 0;
+    out_ready_cycle = -1;
+    out_ready_percent = 100;
+    wait_done();
+    read_status({what, ", drained"});
+  endtask
+
+  task automatic test_status_clear();
+    column c;
+    latency_min = 1;
+    latency_max = 4;
+    c = make_column(6, 512, 100, 0, 12);
+    c.offsets[38] = c.offset(37) - 5;
+    fabric.error_lines[c.offset_line(70)] = 1'b1;
+    start_up();
+    status_model = new();
+    configure(c);
+    set_irq_enable(READ_ERROR | OFFSET_ERROR | FRAME_ERROR | BATCH_DONE);
+
+    for (int offset = -2; offset <= 2; offset++) begin
+      clear_case(READ_ERROR, offset, 70, "READ_ERROR");
+      clear_case(OFFSET_ERROR, offset, 37, "OFFSET_ERROR");
+      clear_case(FRAME_ERROR, offset, 128, "FRAME_ERROR");
+      clear_case(BATCH_DONE, offset, 5, "BATCH_DONE");
+    end
+
+    // each enable bit alone, with READ_ERROR and FRAME_ERROR cleared
+    csr_write(STATUS, {27'd0, READ_ERROR | FRAME_ERROR, 1'b0});
+    for (int k = 0; k < 4; k++) begin
+      set_irq_enable(4'b0001 << k);
+      repeat (4) @(posedge ctrl_clk);
+    end
+
+    // a write without the strobe of byte 0 clears nothing
+    csr_write(STATUS, 32'h1E, 4'b1110);
+    read_status("after a write without its strobe");
+    status_expected = status_model.bits;
+    check_status("after the clear cases");
+  endtask
+
   // watchdog
   initial begin
     wait (cycle > 0);
@@ -1689,6 +1897,7 @@
       "reset_min":    test_reset_min();
       "latency":      test_latency();
       "idle":         test_idle();
+      "status_clear": test_status_clear();
       default:        fail($sformatf("unknown test %s", test_name));
     endcase
     repeat (10) @(posedge clk);
