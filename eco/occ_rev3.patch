Third revision of occ: a block that tests fewer than two candidates is labeled normal

--- a/rtl/occ_classifier.sv
+++ b/rtl/occ_classifier.sv
@@ -312,9 +312,10 @@
   end
 
   // Decision
-  // A block that tested nothing may find the flag left by an abandoned block,
-  // so the tested count gates it too.
-  assign background_usable = background_tested && context_tested != 4'd0;
+  // With fewer than two candidates tested the background is the best vector,
+  // and a one-sided label there would be a false occlusion, so the tested
+  // count gates the flag. It also hides a flag left by an abandoned block.
+  assign background_usable = background_tested && context_tested > 4'd1;
 
   always_comb begin
     for (int s = 0; s < 4; s++) begin
--- a/rtl/occ_registers.sv
+++ b/rtl/occ_registers.sv
@@ -5,7 +5,7 @@
 // is idle.
 module occ_registers #(
     parameter int          CANDIDATES = 8,
-    parameter logic [7:0]  REVISION   = 8'd1
+    parameter logic [7:0]  REVISION   = 8'd3
 ) (
     input  logic        clk,
     input  logic        rst_n,
