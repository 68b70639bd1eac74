diff --git a/rtl/csr_block.sv b/rtl/csr_block.sv
index 39b4e87..c0b88fa 100644
--- a/rtl/csr_block.sv
+++ b/rtl/csr_block.sv
@@ -51,7 +51,7 @@ module csr_block #(
   localparam logic [9:0] BATCHES = 10'h00A;
   localparam logic [9:0] ROWS = 10'h00B;
 
-  localparam logic [31:0] BLOCK_ID = 32'h4745_0100;
+  localparam logic [31:0] BLOCK_ID = 32'h4745_0101;
   localparam logic [31:0] CAPABILITY_VALUE = {4'd0, 12'd1024, 8'd128, 8'(NUM_TAGS)};
 
   logic [9:0] write_word;
diff --git a/rtl/engine_control.sv b/rtl/engine_control.sv
index 290da0c..0079a85 100644
--- a/rtl/engine_control.sv
+++ b/rtl/engine_control.sv
@@ -41,6 +41,8 @@ module engine_control (
 );
 
   logic [4:1] events;
+  logic       clear_applied;
+  logic [4:1] clear_now;
 
   // column, committed as one step
   always_ff @(posedge clk)
@@ -61,11 +63,22 @@ module engine_control (
   // sticky status, an event beats a clear
   assign events = {batch_sent, frame_error, offset_error, read_error};
 
+  // A clear comes from the control domain and so stands for two clk cycles. It takes effect at
+  // the first clk edge only: clear_applied marks that edge, and two clears are never in
+  // consecutive ctrl_clk cycles, so the mark never hides the next clear.
+  assign clear_now = clear_applied ? 4'd0 : status_clear;
+
+  always_ff @(posedge clk)
+    if (rst)
+      clear_applied <= 1'b0;
+    else
+      clear_applied <= |status_clear;
+
   always_ff @(posedge clk)
     if (rst)
       status_events <= '0;
     else
-      status_events <= events | (status_events & ~status_clear);
+      status_events <= events | (status_events & ~clear_now);
 
   always_ff @(posedge clk)
     if (rst)
