--- a/model/gather_model.sv
+++ b/model/gather_model.sv
@@ -2,7 +2,7 @@
 
   localparam int VIEW_INLINE = 12;
   localparam int LINE_BYTES = 64;
-  localparam logic [31:0] BLOCK_ID = 32'h4745_0101;
+  localparam logic [31:0] BLOCK_ID = 32'h4745_0102;
 
   // string bytes are a function of the byte address, so no data arrays are kept
   function automatic logic [7:0] byte_at(logic [39:0] address);
