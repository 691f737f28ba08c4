Ingest raises each error event from the beat that reveals it, by a copy of the framing rules on the port register,
so the event no longer waits for the frame's end or for a free estimate bank.
--- a/rtl/bse_ingest.sv
+++ b/rtl/bse_ingest.sv
@@ -83,6 +83,24 @@
   logic [2:0]   cause_next;
   logic         write;
 
+  logic         port_new_q;
+  logic         check_frame_q;
+  logic [15:0]  check_user_q;
+  logic [1:0]   check_group_q;
+  logic [7:0]   check_word_q;
+  logic         check_over_q;
+  logic [2:0]   check_cause_q;
+  logic         check_first;
+  logic [4:0]   check_count;
+  logic         check_range;
+  logic [1:0]   check_group_max;
+  logic [1:0]   check_group;
+  logic [7:0]   check_word;
+  logic         check_over;
+  logic         check_end;
+  logic [2:0]   check_cause;
+  logic [2:0]   check_seen;
+
   // copy of the core reset stage at the port, which masks the pin alone
   always_ff @(posedge clk) begin
     port_rst_q <= rst_sync;
@@ -249,11 +267,51 @@
     end
   end
 
-  always_ff @(posedge gclk) begin
+  // Error events come from a second copy of the framing rules, applied to each beat in the cycle after its
+  // transfer. The copy at the head only sees a frame's first beat once a bank is free, which can take as long
+  // as the result stream stalls.
+  assign check_first = ~check_frame_q;
+  assign check_count = check_first ? port_user_q[4:0] : check_user_q[4:0];
+  assign check_range = (check_count == 5'd0) | (check_count > 5'(NUM_USERS));
+  assign check_group_max = 2'((check_count - 5'd1) >> 2);
+  assign check_group = check_first ? 2'd0 : check_group_q;
+  assign check_word = check_first ? 8'd0 : check_word_q;
+  assign check_over = ~check_first & check_over_q;
+  assign check_end = (check_word == 8'd255) & (check_group == check_group_max);
+  assign check_cause[2] = check_range;
+  assign check_cause[1] = ~check_first & (port_user_q != check_user_q);
+  assign check_cause[0] = ~check_range & (check_over | (port_last_q & ~check_end));
+  assign check_seen = check_first ? 3'd0 : check_cause_q;
+
+  always_ff @(posedge clk) begin
     if (rst) begin
+      port_new_q <= 1'b0;
+      check_frame_q <= 1'b0;
       err_event <= '0;
     end else begin
-      err_event <= (take & head_last) ? cause_next : 3'd0;
+      port_new_q <= port_load;
+      if (port_new_q) begin
+        check_frame_q <= ~port_last_q;
+      end
+      err_event <= port_new_q ? check_cause & ~check_seen : 3'd0;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (port_new_q) begin
+      check_cause_q <= check_seen | check_cause;
+      if (check_group == check_group_max) begin
+        check_group_q <= 2'd0;
+        check_word_q <= check_word + 8'd1;
+        check_over_q <= check_over | (check_word == 8'd255);
+      end else begin
+        check_group_q <= check_group + 2'd1;
+        check_word_q <= check_word;
+        check_over_q <= check_over;
+      end
+      if (check_first) begin
+        check_user_q <= port_user_q;
+      end
     end
   end
 
