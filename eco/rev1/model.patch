--- a/model/gather_model.sv
+++ b/model/gather_model.sv
@@ -2,6 +2,7 @@
 
   localparam int VIEW_INLINE = 12;
   localparam int LINE_BYTES = 64;
+  localparam logic [31:0] BLOCK_ID = 32'h4745_0101;
 
   // string bytes are a function of the byte address, so no data arrays are kept
   function automatic logic [7:0] byte_at(logic [39:0] address);
@@ -177,4 +178,30 @@
     endfunction
   endclass
 
+  // STATUS bits 4:1 and csr_irq, clk edge by clk edge
+  class status_register;
+    logic [4:1] bits = '0;
+    logic [4:1] enable = '0;
+    logic [4:1] clear = '0;
+    bit         irq = 1'b0;
+
+    // csr_irq takes the bits as they stand before a ctrl_clk edge, and an event
+    // registered at the edge of a clear beats it
+    function void clk_edge(bit ctrl_edge, logic [4:1] events);
+      if (ctrl_edge)
+        irq = |(bits & enable);
+      bits = events | (bits & ~clear);
+      clear = '0;
+    endfunction
+
+    // a write of STATUS taken at a ctrl_clk edge clears at the next clk edge alone
+    function void write_status(logic [4:1] ones);
+      clear = ones;
+    endfunction
+
+    function void write_irq_enable(logic [4:1] value);
+      enable = value;
+    endfunction
+  endclass
+
 endpackage
