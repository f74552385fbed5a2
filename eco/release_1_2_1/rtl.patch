--- a/rtl/ppe_din.sv
+++ b/rtl/ppe_din.sv
@@ -157,7 +157,8 @@
   end
 
   assign write_word = |(line_write & head_line);
-  assign flag_overrun = |(line_flag & head_line);
+  // Index 3 ends a call, so its word is dropped without a flag
+  assign flag_overrun = |(line_flag & head_line) & (head_index != 2'd3);
 
   // A clear of the same line drops the word without a flag
   assign accept = pop & ~head_cleared;
--- a/rtl/ppe_axi.sv
+++ b/rtl/ppe_axi.sv
@@ -37,7 +37,7 @@
   input  logic [3:0]  flag_any
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h5050_4501;
+  localparam logic [31:0] ID_VALUE = 32'h5050_4502;
   localparam logic [1:0]  OKAY = 2'b00;
   localparam logic [1:0]  SLVERR = 2'b10;
 
