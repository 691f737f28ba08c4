--- a/rtl/bse.sv
+++ b/rtl/bse.sv
@@ -36,6 +36,8 @@
 );
 
   logic rst;
+  logic rst_sync;
+  logic rst_stage_q;
   logic preset;
 
   bse_config_t cfg_staged;
@@ -114,9 +116,17 @@
     .clk       (clk_core),
     .rst_n_in  (core_rst_n),
     .test_mode (test_mode),
-    .rst_out   (rst)
+    .rst_out   (rst_sync)
   );
 
+  // The core reset acts one stage after the synchroniser. The estimate and result ports hold copies of this
+  // stage at their pins for their masks, since the synchroniser's first stage may feed one flip-flop alone.
+  always_ff @(posedge clk_core) begin
+    rst_stage_q <= rst_sync;
+  end
+
+  assign rst = test_mode ? rst_sync : rst_stage_q;
+
   bse_reset_sync u_apb_reset (
     .clk       (pclk),
     .rst_n_in  (presetn),
@@ -129,6 +139,8 @@
     .clk              (clk_core),
     .rst              (rst),
     .test_en          (scan_en),
+    .rst_sync         (rst_sync),
+    .test_mode        (test_mode),
     .est_tvalid       (est_tvalid),
     .est_tready       (est_tready),
     .est_tdata        (est_tdata),
@@ -282,6 +294,8 @@
     .clk          (clk_core),
     .rst          (rst),
     .test_en      (scan_en),
+    .rst_sync     (rst_sync),
+    .test_mode    (test_mode),
     .res_push     (res_push),
     .res_data     (res_data),
     .res_last     (res_last),
--- a/rtl/bse_ingest.sv
+++ b/rtl/bse_ingest.sv
@@ -4,6 +4,8 @@
   input  logic            clk,
   input  logic            rst,
   input  logic            test_en,
+  input  logic            rst_sync,
+  input  logic            test_mode,
 
   input  logic            est_tvalid,
   output logic            est_tready,
@@ -33,6 +35,8 @@
   logic gclk;
   logic gate_en_q;
 
+  logic         port_rst_q;
+  logic         port_rst;
   logic         ready_q;
   logic         port_load;
   logic         port_valid_q;
@@ -79,9 +83,16 @@
   logic [2:0]   cause_next;
   logic         write;
 
+  // copy of the core reset stage at the port, which masks the pin alone
+  always_ff @(posedge clk) begin
+    port_rst_q <= rst_sync;
+  end
+
+  assign port_rst = test_mode ? rst_sync : port_rst_q;
+
   // port registers and skid buffer
-  assign est_tready = ready_q & ~rst;
-  assign port_load = est_tvalid & est_tready;
+  assign est_tready = ready_q & ~port_rst;
+  assign port_load = est_tvalid & ready_q & ~rst;
 
   assign head_valid = skid_valid_q | port_valid_q;
   assign head_data = skid_valid_q ? skid_data_q : port_data_q;
--- a/rtl/bse_writer.sv
+++ b/rtl/bse_writer.sv
@@ -2,6 +2,8 @@
   input  logic        clk,
   input  logic        rst,
   input  logic        test_en,
+  input  logic        rst_sync,
+  input  logic        test_mode,
   input  logic        res_push,
   input  logic [63:0] res_data,
   input  logic        res_last,
@@ -19,6 +21,7 @@
   logic gate_enable;
   logic gclk;
   logic [3:0] count;
+  logic valid_out;
 
   assign gate_enable = rst || res_push || active;
 
@@ -26,7 +29,7 @@
     if (rst) begin
       active <= 1'b0;
     end else begin
-      active <= res_push || count != 4'd0 || res_tvalid || subband_done;
+      active <= res_push || count != 4'd0 || valid_out || subband_done;
     end
   end
 
@@ -44,10 +47,10 @@
   logic             advance;
   logic             pop;
 
-  assign advance = !res_tvalid || res_tready;
+  assign advance = !valid_out || res_tready;
   assign pop = advance && count != 4'd0;
   assign res_room = count == 4'd0;
-  assign res_pending = count != 4'd0 || res_tvalid;
+  assign res_pending = count != 4'd0 || valid_out;
 
   always_ff @(posedge gclk) begin
     if (res_push) begin
@@ -71,11 +74,22 @@
     end
   end
 
+  // copy of the core reset stage at the port, which masks the pin alone
+  logic port_rst_q;
+  logic port_rst;
+
+  always_ff @(posedge clk) begin
+    port_rst_q <= rst_sync;
+  end
+
+  assign port_rst = test_mode ? rst_sync : port_rst_q;
+
   // port registers
   // valid is masked by the reset so that no beat is taken in the cycle the reset arrives
   logic valid_q;
 
-  assign res_tvalid = valid_q & ~rst;
+  assign valid_out = valid_q & ~rst;
+  assign res_tvalid = valid_q & ~port_rst;
 
   always_ff @(posedge gclk) begin
     if (rst) begin
@@ -85,7 +99,7 @@
       if (advance) begin
         valid_q <= count != 4'd0;
       end
-      subband_done <= res_tvalid && res_tready && res_tlast;
+      subband_done <= valid_out && res_tready && res_tlast;
     end
   end
 
