--- a/tb/batch_check.sv
+++ b/tb/batch_check.sv
@@ -15,10 +15,33 @@
     byte unsigned    buffer[$];
     bit              partial_seen;
     string           problems[$];
+    bit              lines [logic [39:0]];
 
     function void close(memory fabric);
       closed = 1;
       expected = new(fabric, source, rows);
+      foreach (rows[i])
+        add_lines(rows[i]);
+    endfunction
+
+    // every line that the row may need: its offset pair and its string's bytes
+    function void add_lines(longint unsigned row);
+      int start = source.offset(row);
+      int finish = source.offset(row + 1);
+      longint length = longint'(finish) - longint'(start);
+      logic [39:0] address = source.string_address(row);
+      longint count;
+      lines[source.offset_line(row)] = 1;
+      lines[source.offset_line(row + 1)] = 1;
+      if (length <= 0 || length > 32'h7FFF_FFFF)
+        return;
+      count = (line_of(address + 40'(length - 1)) - line_of(address)) / LINE_BYTES + 1;
+      for (longint k = 0; k < count; k++)
+        lines[line_of(address) + 40'(k * LINE_BYTES)] = 1;
+    endfunction
+
+    function bit holds_line(logic [39:0] address);
+      return closed && lines.exists(address);
     endfunction
 
     function void add_view(logic [127:0] view);
--- a/tb/gather_engine_tb.sv
+++ b/tb/gather_engine_tb.sv
@@ -115,6 +115,8 @@
   int    extra_delay [logic [39:0]];
   longint fabric_release = 0;
   longint out_ready_cycle = -1;
+  bit    okay_responses = 1'b0;
+  int    stall_limit = 0;
 
   memory fabric = new();
   int    error_count = 0;
@@ -160,6 +162,8 @@
   bit  core_quiet;
   bit  core_live;
   int  core_epoch = 0;
+  int  reach_epoch = -1;
+  real reach_time = 0.0;
   int  ctrl_low = 0;
   int  ctrl_high = 0;
   bit  ctrl_reset_done = 1'b0;
@@ -195,6 +199,7 @@
   batch_record batches[$];
   batch_record filling = null;
   longint      rid_last_handshake = -10;
+  longint      last_progress = 0;
 
   // fabric
   typedef struct {
@@ -365,6 +370,8 @@
     if (out_tdest) begin
       if (out_tlast)
         fail("TLAST on a data beat");
+      if (head.buffer.size() + count > head.expected.buffer_bytes)
+        fail($sformatf("data beat of %0d bytes past the end of a %0d-byte data buffer", count, head.expected.buffer_bytes));
       head.add_data(out_tdata, count);
       return;
     end
@@ -505,6 +512,13 @@
     end
   endfunction
 
+  function automatic bit line_wanted(logic [39:0] address);
+    foreach (batches[i])
+      if (batches[i].holds_line(address))
+        return 1'b1;
+    return 1'b0;
+  endfunction
+
   // fabric: AR accepted, one beat returned later with the same tag
   function automatic void watch_fabric();
     logic [60:0] ar = {rd_araddr, rd_arid, rd_arlen, rd_arsize, rd_arburst};
@@ -530,6 +544,8 @@
         fail($sformatf("tag %0d at or above NUM_TAGS %0d", rd_arid, read_tags));
       if (outstanding.exists(rd_arid))
         fail($sformatf("tag %0d reused while outstanding", rd_arid));
+      if (!line_wanted(rd_araddr))
+        fail($sformatf("read of line %h, which no batch in flight needs", rd_araddr));
       outstanding[rd_arid] = read;
     end
 
@@ -563,10 +579,22 @@
     rd_rvalid <= 1'b1;
     rd_rid <= 7'(returning_tag);
     rd_rdata <= fabric.read_line(read.address);
-    rd_rresp <= fabric.line_error(read.address) ? 2'(random_range(2, 3)) : 2'(random_range(0, 1));
+    rd_rresp <= fabric.line_error(read.address) ? 2'(random_range(2, 3)) : okay_responses ? 2'd0 : 2'(random_range(0, 1));
     rd_rlast <= rvalid_gap_percent > 0 ? 1'($urandom) : 1'b1;
   endfunction
 
+  // no handshake on any port while a batch is in flight and the output is offered
+  function automatic void watch_progress();
+    if ((rid_tvalid && rid_tready === 1'b1) || (rd_arvalid === 1'b1 && rd_arready) || (rd_rvalid && rd_rready === 1'b1)
+        || (out_tvalid === 1'b1 && out_tready) || batches.size() == 0 || out_ready_percent == 0)
+      last_progress = cycle;
+    else if (cycle - last_progress >= stall_limit) begin
+      fail($sformatf("no handshake on any port for %0d cycles, %0d batches and %0d reads in flight",
+                     stall_limit, batches.size(), outstanding.size()));
+      $finish;
+    end
+  endfunction
+
   // core clock process
   always @(posedge clk) begin
     cycle++;
@@ -584,6 +612,10 @@
 
     if (rst_n !== 1'b1 && core_low == 1)
       flush_core();
+    if (rst_n !== 1'b1 && core_low == 3) begin
+      reach_epoch = core_epoch;
+      reach_time = $realtime;
+    end
 
     if (core_quiet) begin
       if (rid_tready !== 1'b0 || rd_rready !== 1'b0 || rd_arvalid !== 1'b0 || out_tvalid !== 1'b0)
@@ -616,6 +648,8 @@
         watch_latency();
       if (status_model != null)
         watch_status();
+      if (stall_limit > 0)
+        watch_progress();
       rd_arready <= chance(arready_percent);
       out_tready <= chance(out_ready_percent) || cycle + 1 == out_ready_cycle;
     end
@@ -810,13 +844,14 @@
     write_base(DATA_BASE_HI, 32'(c.data_base[39:32]));
   endtask
 
-  // new column from the fourth clk cycle after the commit's bvalid
+  // New column from the fourth clk cycle after the commit's bvalid. A commit taken once a core
+  // reset has reached the core is kept through it, and one taken just before is not predicted.
   task automatic commit(bit settle = 1'b1);
     int epoch = core_epoch;
     commit_in_progress = 1'b1;
     csr_write(COMMIT, 32'h1);
     commit_in_progress = 1'b0;
-    if (!write_done || epoch != core_epoch)
+    if (!write_done || (epoch != core_epoch && !(reach_epoch == core_epoch && write_accept_time >= reach_time)))
       current_known = 1'b0;
     else begin
       commit_bases = pending_bases;
@@ -1870,6 +1905,171 @@
     check_status("after the clear cases");
   endtask
 
+  task automatic test_handover();
+    column c;
+    longint unsigned rows[$];
+    int lengths[$];
+    bit sending = 1'b1;
+    latency_min = 200;
+    latency_max = 200;
+    arready_percent = 100;
+    rvalid_gap_percent = 0;
+    out_ready_percent = 100;
+    rid_jitter = 1'b0;
+    csr_jitter = 1'b0;
+    okay_responses = 1'b1;
+    watchdog_cycles = cycle + 90000;
+    stall_limit = 6000;
+    c = new(40'h50_0fd8_f3c0, 40'h58_4d20_1a40);
+    repeat (4096) lengths.push_back(random_range(0, 120));
+    lengths[12'h212] = 40;
+    lengths[12'h213] = 110;
+    c.fill(32'h0F0A_A000, 0, lengths);
+    fabric.add(c);
+    start_up();
+    configure(c);
+    set_irq_enable(READ_ERROR | OFFSET_ERROR | FRAME_ERROR | BATCH_DONE);
+
+    // a slow batch and three empty ones fill the output's size queue ahead of the fifth
+    send_batch('{32'h0F0A_A212});
+    repeat (3)
+      send_batch('{});
+    send_batch('{32'h0F0A_A213});
+    @(posedge clk);
+    if (batches.size() != 5)
+      fail($sformatf("%0d batches in flight at the fifth batch, so the case was not exercised", batches.size()));
+    wait_done();
+    check_status("after a batch behind a full size queue");
+
+    // one-row batches behind a stalled output
+    out_ready_percent = 0;
+    fork
+      for (int b = 0; b < 8; b++)
+        send_batch('{32'h0F0A_A000 + random_range(0, 4095)});
+    join_none
+    repeat (5000) @(posedge clk);
+    out_ready_percent = 100;
+    wait_done();
+    check_status("after one-row batches behind a stalled output");
+
+    // empty, one-row and larger batches, up to six in flight, with the output stalled at times
+    latency_min = 1;
+    latency_max = 250;
+    arready_percent = 80;
+    fork
+      begin
+        for (int b = 0; b < 60; b++) begin
+          int kind = random_range(0, 9);
+          if (kind < 3)
+            rows.delete();
+          else if (kind < 6)
+            random_rows(rows, 1, 32'h0F0A_A000, 32'h0F0A_AFFF);
+          else
+            random_rows(rows, random_range(2, 120), 32'h0F0A_A000, 32'h0F0A_AFFF, 10);
+          while (batches.size() >= 6)
+            @(posedge clk);
+          send_batch(rows);
+        end
+        sending = 1'b0;
+      end
+      while (sending) begin
+        out_ready_percent = chance(30) ? 0 : random_range(20, 100);
+        repeat (random_range(100, 1500)) @(posedge clk);
+      end
+    join
+    out_ready_percent = 100;
+    wait_done(30000);
+    check_status("after mixed batches");
+  endtask
+
+  task automatic test_commit_reset();
+    column c;
+    column next;
+    column columns[2];
+    longint unsigned rows[$];
+    int taken;
+    // each case's core reset length, and the clk edges from the reset reaching the core to the commit being taken
+    int lengths[$] =   '{8, 8, 8, 8, 8, 8, 8, 8, 8, 8, 9, 12, 20, 20, 33, 60, 60, 60, 60};
+    int distances[$] = '{0, 1, 2, 3, 4, 5, 6, 7, 8, 9, 2, 4,  2,  19, 10, 2,  31, 59, 61};
+    latency_min = 20;
+    latency_max = 150;
+    arready_percent = 100;
+    rvalid_gap_percent = 0;
+    out_ready_percent = 100;
+    watchdog_cycles = cycle + 60000;
+    c = make_column(12, 2048, 0, 0, 80);
+    columns[0] = make_column(10, 2048, 0, 0, 80);
+    columns[1] = make_column(11, 2048, 0, 0, 80);
+    if (zero_column == null)
+      zero_column = make_column(0, 2048, 32'h0010_0000, 0, 40);
+
+    // power-up, with the column programmed while the core alone is still in reset
+    @(posedge ctrl_clk);
+    fork
+      core_reset(2 * CTRL_RESET_CYCLES + 100);
+      begin
+        ctrl_reset(CTRL_RESET_CYCLES);
+        write_bases(c);
+        commit(1'b0);
+        set_irq_enable(READ_ERROR | OFFSET_ERROR | FRAME_ERROR | BATCH_DONE);
+        set_enable(1'b1);
+        if (rst_n !== 1'b0)
+          fail("the core left reset before the column was programmed, so the case was not exercised");
+      end
+    join
+    send_batch('{random_range(0, 2047)});
+    wait_done();
+    check_status("after a commit while the core was in reset");
+    expect_register(ID, BLOCK_ID, '1, "ID");
+
+    // a column committed well before a core reset is cleared by it
+    core_reset();
+    send_batch('{random_range(0, 2047), random_range(0, 2047)});
+    wait_done();
+    check_status("after a core reset with no commit");
+
+    // The commit is taken at a set distance from the edge at which the reset reaches the core.
+    // A write is taken two ctrl_clk edges after it is offered from a ctrl_clk edge, and three clk
+    // edges after it is offered between them.
+    foreach (lengths[k]) begin
+      int length = lengths[k];
+      int distance = distances[k];
+      next = columns[k % 2];
+      write_bases(next);
+      out_ready_percent = k % 3 == 0 ? 100 : 0;
+      fork
+        traffic(1, 150);
+      join_none
+      repeat (out_ready_percent > 0 ? random_range(100, 200) : random_range(200, 400)) @(posedge clk);
+      @(posedge ctrl_clk);
+      if (distance % 2 == 0)
+        @(posedge clk);
+      if (batches.size() == 0)
+        fail("no batch in flight at the core reset, so the case was not exercised");
+      fork
+        core_reset(length);
+        begin
+          repeat (distance - distance % 2) @(posedge clk);
+          commit(1'b0);
+        end
+      join
+      taken = int'((write_accept_time - reach_time) / period);
+      if (taken != distance)
+        fail($sformatf("commit taken %0d clk edges after a %0d-cycle reset reached the core, not %0d", taken, length, distance));
+      wait (!rid_busy);
+      out_ready_percent = 100;
+
+      // a batch in the first cycle that both the reset and the commit allow
+      while (commit_waiting && $realtime < commit_time - period / 4.0)
+        @(posedge clk);
+      random_rows(rows, random_range(1, 40), 0, 2047, 10);
+      send_batch(rows);
+      traffic(1, 60);
+      wait_done();
+    end
+    check_status("after commits during core resets");
+  endtask
+
   // watchdog
   initial begin
     wait (cycle > 0);
@@ -1889,9 +2089,15 @@
       "workload":     test_workload();
       "directed":     test_directed();
       "errors":       test_errors();
-      "backpressure": test_backpressure();
+      "backpressure": begin
+        test_backpressure();
+        test_handover();
+      end
       "column":       test_column();
-      "reset_core":   test_reset_core();
+      "reset_core":   begin
+        test_reset_core();
+        test_commit_reset();
+      end
       "reset_ctrl":   test_reset_ctrl();
       "reset_both":   test_reset_both();
       "reset_min":    test_reset_min();
