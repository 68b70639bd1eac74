diff -ruN a/rtl/csr_block.sv b/rtl/csr_block.sv
--- a/rtl/csr_block.sv
+++ b/rtl/csr_block.sv
@@ -32,6 +32,7 @@
   output logic [4:1]  status_clear,
 
   // from the core, read directly since the clocks are synchronous
+  input  logic        core_reset,
   input  logic        status_idle,
   input  logic [4:1]  status_events,
   input  logic [31:0] batches,
@@ -51,7 +52,7 @@
   localparam logic [9:0] BATCHES = 10'h00A;
   localparam logic [9:0] ROWS = 10'h00B;
 
-  localparam logic [31:0] BLOCK_ID = 32'h4745_0101;
+  localparam logic [31:0] BLOCK_ID = 32'h4745_0102;
   localparam logic [31:0] CAPABILITY_VALUE = {4'd0, 12'd1024, 8'd128, 8'(NUM_TAGS)};
 
   logic [9:0] write_word;
@@ -146,12 +147,14 @@
     end
 
   // pulses to the core
+  // A commit is held while the core is in reset, since the core ignores it there, and
+  // loads the column at the first clk edge after the core leaves reset.
   always_ff @(posedge ctrl_clk)
     if (ctrl_rst) begin
       commit <= 1'b0;
       status_clear <= '0;
     end else begin
-      commit <= write_fire && write_word == COMMIT && csr_wstrb[0] && csr_wdata[0];
+      commit <= (write_fire && write_word == COMMIT && csr_wstrb[0] && csr_wdata[0]) || (commit && core_reset);
       status_clear <= (write_fire && write_word == STATUS && csr_wstrb[0]) ? csr_wdata[4:1] : 4'd0;
     end
 
diff -ruN a/rtl/gather_engine.sv b/rtl/gather_engine.sv
--- a/rtl/gather_engine.sv
+++ b/rtl/gather_engine.sv
@@ -94,6 +94,7 @@
 
   logic batch_valid;
   logic batch_ready;
+  logic offset_batch_valid;
   logic offset_batch_ready;
   logic [10:0] batch_count;
   logic [33:0] batch_offset_line;
@@ -186,7 +187,9 @@
   // handshakes into gated units wait for their clock
   assign sorter_rid_tvalid = rid_tvalid && sort_clock_enable;
   assign rid_tready = sorter_rid_tready && sort_clock_enable;
+  // both receivers of a sorted batch take it at the same edge
   assign batch_ready = offset_batch_ready && count_ready && engine_clock_enable;
+  assign offset_batch_valid = batch_valid && count_ready && engine_clock_enable;
   assign count_valid = batch_valid && offset_batch_ready && engine_clock_enable;
 
   csr_block #(
@@ -194,6 +197,7 @@
   ) u_csr (
     .ctrl_clk            (ctrl_clk),
     .ctrl_rst            (ctrl_rst),
+    .core_reset          (rst),
     .csr_awvalid         (csr_awvalid),
     .csr_awready         (csr_awready),
     .csr_awaddr          (csr_awaddr),
@@ -287,7 +291,7 @@
   ) u_offset (
     .clk                   (engine_clk),
     .rst                   (rst),
-    .batch_valid           (batch_valid),
+    .batch_valid           (offset_batch_valid),
     .batch_ready           (offset_batch_ready),
     .batch_count           (batch_count),
     .batch_offset_line     (batch_offset_line),
