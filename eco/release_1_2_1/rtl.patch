--- a/rtl/ppe_din.sv
+++ b/rtl/ppe_din.sv
@@ -124,6 +124,7 @@
   assign head_slot = write_slot[head_tag];
 
   // Apply the framing rules for every line at once, so the update needs no lookup
+  // Index 3 ends a call, so its word is dropped without a flag and an active line waits for index 0
   always_comb begin
     for (int l = 0; l < 64; l++) begin
       head_line[l] = (head_tag == 6'(l));
@@ -131,7 +132,11 @@
       line_flag[l] = 1'b0;
       line_close[l] = 1'b0;
       line_expected[l] = expected[l];
-      if (!line_active[l]) begin
+      if (head_index == 2'd3) begin
+        if (line_active[l]) begin
+          line_expected[l] = 2'd0;
+        end
+      end else if (!line_active[l]) begin
         line_flag[l] = 1'b1;
       end else if (head_index == 2'd0) begin
         if (slot_full[l]) begin
--- a/rtl/ppe_axi.sv
+++ b/rtl/ppe_axi.sv
@@ -37,7 +37,7 @@
   input  logic [3:0]  flag_any
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h5050_4501;
+  localparam logic [31:0] ID_VALUE = 32'h5050_4502;
   localparam logic [1:0]  OKAY = 2'b00;
   localparam logic [1:0]  SLVERR = 2'b10;
 
