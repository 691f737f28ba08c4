The core reset now takes effect and ends one clk_core edge later, with est_tready and res_tvalid masked
at their pins, so the bench moves its core reset edges by one.
--- a/tb/bse_tb.sv
+++ b/tb/bse_tb.sv
@@ -22,7 +22,7 @@
   localparam logic [11:0] NOISE_FLOOR = 12'h100;
 
   // outputs are judged from this edge of a reset on
-  localparam int CORE_RESET_EDGES = 3;
+  localparam int CORE_RESET_EDGES = 4;
   localparam int APB_RESET_EDGES = 3;
   localparam int APB_HOLD_EDGES = 4;
 
@@ -333,7 +333,7 @@
       assert (est_tready === 1'b0) else fail("est_tready is not 0 during core reset");
       assert (res_tvalid === 1'b0) else fail("res_tvalid is not 0 during core reset");
     end
-    if (core_rst_n === 1'b1 && core_high_edges <= 2 && started) begin
+    if (core_rst_n === 1'b1 && core_high_edges <= 3 && started) begin
       assert (est_tready === 1'b0) else fail("est_tready rises right at the end of core reset");
     end
     if (core_rst_n === 1'b0 && core_low_edges == CORE_RESET_EDGES) begin
@@ -713,7 +713,7 @@
       commit_config(record_commit(r));
     end
 
-    // no beat in the two edges before a core reset takes effect
+    // no beat in the three edges before a core reset takes effect
     while (core_rst_n === 1'b0 && core_low_edges < CORE_RESET_EDGES) begin
       @(posedge clk_core);
     end
