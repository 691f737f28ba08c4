A test selected by +test=error_timing checks that each framing error sets its ERROR bit within
16 pclk cycles of the transfer of the beat that reveals it.
--- a/tb/bse_tb.sv
+++ b/tb/bse_tb.sv
@@ -20,6 +20,10 @@
   localparam logic [11:0] IRQ_ENABLE = 12'h018;
   localparam logic [11:0] SUBBAND_COUNT = 12'h01C;
   localparam logic [11:0] NOISE_FLOOR = 12'h100;
+  localparam real PCLK_NS = 10.0;
+  localparam int ERROR_BOUND = 16;
+  localparam int ERROR_WAIT = 1000;
+  localparam longint BEAT_WAIT = 60000;
 
   // outputs are judged from this edge of a reset on
   localparam int CORE_RESET_EDGES = 4;
@@ -147,6 +151,12 @@
   int current_beat;
   int records_sent;
 
+  // error timing
+  bit revealed;
+  bit abandoned;
+  realtime reveal_ns;
+  longint stall_cycles;
+
   // register model
   bit apb_locked;
   bit apb_busy;
@@ -1509,6 +1519,209 @@
     apb_unlock();
   endtask
 
+  // error timing
+
+  // one beat, offered from the next falling edge until est_tready takes it
+  task automatic offer_beat(input int n, input logic [15:0] tuser, input logic last, input bit reveal,
+                            output bit transferred);
+    longint start;
+    @(negedge clk_core);
+    est_tvalid = 1'b1;
+    est_tdata = {4{xorshift32(32'(n + 1))}};
+    est_tuser = tuser;
+    est_tlast = last;
+    start = cycle;
+    transferred = 0;
+    while (!transferred && cycle - start < BEAT_WAIT) begin
+      @(posedge clk_core);
+      transferred = est_tready === 1'b1;
+    end
+    stall_cycles += cycle - start;
+    if (transferred && reveal) begin
+      reveal_ns = $realtime;
+      revealed = 1;
+    end
+  endtask
+
+  // est_tuser is changed by flip on beat flip_at, and est_tlast is set on the final beat
+  task automatic send_frame(input int length, input logic [15:0] tuser, input int flip_at, input logic [15:0] flip,
+                            input int reveal_at, output bit completed);
+    bit transferred;
+    completed = 0;
+    for (int n = 0; n < length; n++) begin
+      offer_beat(n, (n == flip_at) ? tuser ^ flip : tuser, n == length - 1, n == reveal_at, transferred);
+      if (!transferred) begin
+        fail($sformatf("beat %0d of a frame with est_tuser %04h not transferred in %0d cycles", n, tuser, BEAT_WAIT));
+        abandoned = 1;
+        return;
+      end
+    end
+    records_sent++;
+    completed = 1;
+  endtask
+
+  // record r holds the ERROR beat of a discarded frame for the scoreboard
+  task automatic expect_error_beat(input int r, input logic [15:0] tuser, input logic [2:0] causes);
+    // one option, configuration 0, of one beat
+    cases[record_base(r) + 5] = 64'h1001;
+    cases[record_base(r) + 6] = 64'h1_0000 | 64'(tuser[12:5]);
+    cases[record_base(r) + 8] = {11'h0, causes, 2'b10, 3'h0, tuser[4:0], tuser[12:5], 32'h0};
+    push_expected(r);
+  endtask
+
+  // The delay is taken from the transfer edge of the revealing beat to the falling pclk edge that
+  // starts the setup phase of the read. A read set up before that edge must see the bit at 0.
+  task automatic watch_error(input int cause, input string what, output bit seen);
+    logic [31:0] value;
+    realtime setup_ns;
+    real delay;
+    seen = 0;
+    forever begin
+      fork
+        begin
+          @(negedge pclk);
+          setup_ns = $realtime;
+        end
+        apb_read(ERROR, value, 0);
+      join
+
+      if (value[31:3] != 0 || (value[2:0] & ~(3'b001 << cause)) != 0) begin
+        fail($sformatf("%s: ERROR reads %08h", what, value));
+        return;
+      end
+      if (!revealed || setup_ns < reveal_ns) begin
+        if (value[cause] !== 1'b0) begin
+          fail($sformatf("%s: ERROR reads %08h before the revealing beat was transferred", what, value));
+          return;
+        end
+        if (abandoned) begin
+          return;
+        end
+        continue;
+      end
+
+      delay = (setup_ns - reveal_ns) / PCLK_NS;
+      if (value[cause] === 1'b1) begin
+        seen = 1;
+        $display("%s: ERROR bit %0d read as 1 by a read set up %.1f pclk cycles after the transfer", what, cause,
+                 delay);
+        if (delay > ERROR_BOUND) begin
+          fail($sformatf("%s: ERROR bit %0d set %.1f pclk cycles after the revealing beat, bound %0d", what, cause,
+                         delay, ERROR_BOUND));
+        end
+        return;
+      end
+      if (delay > ERROR_WAIT) begin
+        fail($sformatf("%s: ERROR bit %0d still 0 %0d pclk cycles after the revealing beat", what, cause, ERROR_WAIT));
+        return;
+      end
+    end
+  endtask
+
+  task automatic open_error_case(input string what);
+    apb_check(ERROR, 32'h0, {what, ": ERROR before the frames"});
+    revealed = 0;
+    abandoned = 0;
+    stall_cycles = 0;
+  endtask
+
+  task automatic close_error_case(input logic [2:0] expected, input bit seen, input string what);
+    repeat (20) @(posedge pclk);
+    if (seen) begin
+      apb_check(ERROR, 32'(expected), {what, ": ERROR after the frames"});
+      check_irq(expected, what);
+    end
+    clear_error(3'b111);
+    apb_check(ERROR, 32'h0, {what, ": ERROR after its clear"});
+  endtask
+
+  task automatic reset_both();
+    fork
+      apb_reset(6);
+      core_reset(16);
+    join
+    wait_stream_ready(20000);
+  endtask
+
+  task automatic run_error_timing();
+    logic [15:0] tuser;
+    string what;
+    bit seen;
+    bit completed;
+
+    ready_mode = 0;
+    apb_lock();
+    wait_stream_ready(20000);
+
+    // est_tuser change on beat 1 of an idle U = 16 frame
+    what = "TUSER_CHANGE on beat 1";
+    tuser = {3'b000, 8'h5A, 5'd16};
+    open_error_case(what);
+    fork
+      begin
+        presenting = 1;
+        send_frame(1024, tuser, 1, 16'h0020, 1, completed);
+        presenting = 0;
+        if (completed) begin
+          expect_error_beat(0, tuser, 3'b010);
+        end
+      end
+      watch_error(1, what, seen);
+    join
+    wait_drain(20000);
+    close_error_case(3'b010, seen, what);
+
+    // no est_tlast until beat 1,755 of an idle U = 4 frame
+    what = "BEAT_COUNT at beat 256";
+    tuser = {3'b000, 8'hA5, 5'd4};
+    open_error_case(what);
+    fork
+      begin
+        presenting = 1;
+        send_frame(1756, tuser, -1, 16'h0, 256, completed);
+        presenting = 0;
+        if (completed) begin
+          expect_error_beat(1, tuser, 3'b001);
+        end
+      end
+      watch_error(0, what, seen);
+    join
+    wait_drain(20000);
+    close_error_case(3'b001, seen, what);
+
+    // U = 0 after full U = 16 frames, with res_tready at 0 since a reset of both domains
+    ready_mode = 2;
+    for (int frames = 5; frames >= 4; frames--) begin
+      what = $sformatf("CAND_RANGE after %0d frames", frames);
+      reset_both();
+      open_error_case(what);
+      fork
+        begin
+          presenting = 1;
+          for (int f = 0; f < frames && !abandoned; f++) begin
+            send_frame(1024, {3'b000, 8'(f), 5'd16}, -1, 16'h0, -1, completed);
+          end
+          if (!abandoned) begin
+            send_frame(1, {3'b000, 8'hF0, 5'd0}, -1, 16'h0, 0, completed);
+          end
+          presenting = 0;
+        end
+        watch_error(2, what, seen);
+      join
+      $display("%s: est_tready held the frames for %0d cycles", what, stall_cycles);
+      if (revealed && stall_cycles == 0) begin
+        fail($sformatf("%s: the stream never stalled, so the estimate banks were not full", what));
+      end
+      close_error_case(3'b100, seen, what);
+    end
+
+    // The results held back are dropped by the core reset before res_tready returns, so these
+    // frames never reach the scoreboard.
+    reset_both();
+    ready_mode = 0;
+    apb_unlock();
+  endtask
+
   task automatic run_small();
     ready_mode = 0;
     commit_config(0);
@@ -2235,16 +2448,22 @@
     bad_sent = 0;
     if (test == "random") begin
       path = $sformatf("tests/cases/bench/random_%0d.hex", seed);
+    end else if (test == "error_timing") begin
+      path = "no case file";
     end else begin
       path = {"tests/cases/bench/", test, ".hex"};
     end
     for (int i = 0; i < CASE_WORDS; i++) begin
       cases[i] = '0;
     end
-    $readmemh(path, cases);
-    if (cases[0] !== 64'h4253454300000001) begin
-      $display("BENCH FAIL: no case file %s for test %s", path, test);
-      $finish;
+
+    // error_timing builds its frames and expected beats itself
+    if (test != "error_timing") begin
+      $readmemh(path, cases);
+      if (cases[0] !== 64'h4253454300000001) begin
+        $display("BENCH FAIL: no case file %s for test %s", path, test);
+        $finish;
+      end
     end
     $display("test %s, seed %0d, clk_core period %.3f ns, %0d records from %s", test, seed, period_ns,
              record_count(), path);
@@ -2282,6 +2501,7 @@
       "resets": run_resets();
       "test_mode": run_test_mode();
       "registers": run_registers();
+      "error_timing": run_error_timing();
       default: fail({"unknown test ", test});
     endcase
 
