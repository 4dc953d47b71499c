# =============================================================================
# bench.patch : release 1.4 case folder and chained cases
# =============================================================================

--- a/tb/coloane_red_tb.sv
+++ b/tb/coloane_red_tb.sv
@@ -21,6 +21,8 @@
   localparam int ERROR_LIMIT  = 8;
   localparam int BEAT_WIDTH   = 305;
 
+  localparam string CASES = "build/release_1_4/src/tests/cases";
+
   // specification limits
   localparam int  LATENCY_LIMIT  = 11;
   localparam real INTERVAL_LIMIT = 4.0;
@@ -156,6 +158,8 @@
 
   string                 test_name;
   string                 case_name;
+  string                 next_case;
+  int                    case_start;
   int                    seed;
   int                    errors;
   bit                    finished;
@@ -242,14 +246,18 @@
     end
   endtask
 
+  task automatic report_case();
+    $display("test %s: %0d cycles, %0d beats in, %0d beats and %0d flits out",
+             case_name, cycle - case_start, beats_sent, beats_taken, flits_taken);
+  endtask
+
   task automatic finish_run();
     real interval;
     if (finished) begin
       return;
     end
     finished = 1'b1;
-    $display("test %s: %0d cycles, %0d beats in, %0d beats and %0d flits out",
-             case_name, cycle, beats_sent, beats_taken, flits_taken);
+    report_case();
 
     // figures and their limits
     if (window_used) begin
@@ -294,25 +302,43 @@
     if (!$value$plusargs("seed=%d", seed)) begin
       seed = 1;
     end
+    if (!$value$plusargs("then=%s", next_case)) begin
+      next_case = "";
+    end
     case_name = test_name == "random" ? $sformatf("random_%0d", seed) : test_name;
     random_state = 32'h1F2E3D4C ^ (seed * 32'h9E3779B9) ^ case_name.len();
 
+    errors          = 0;
+    finished        = 1'b0;
+    latency_max     = 0;
+    latency_seen    = 0;
+    latency_pointer = -1;
+    window_on       = 1'b0;
+    window_first    = -1;
+    window_last     = 0;
+    window_flits    = 0;
+    window_used     = 1'b0;
+    start_case();
+  end
+
+  // A case that follows another in the same run starts from a power-on reset
+  // of its own, because its expected stream assumes reset values throughout.
+  task automatic start_case();
     for (int i = 0; i < DEPTH; i++) begin
       stimulus[i] = '0;
       expected[i] = '0;
     end
-    $readmemh($sformatf("tests/cases/%s.stim.hex", case_name), stimulus);
-    $readmemh($sformatf("tests/cases/%s.expect.hex", case_name), expected);
+    $readmemh($sformatf("%s/%s.stim.hex", CASES, case_name), stimulus);
+    $readmemh($sformatf("%s/%s.expect.hex", CASES, case_name), expected);
     if (stimulus[0] == '0 || expected[0] == '0) begin
-      $display("BENCH ERROR: no cases for test %s", case_name);
+      $display("BENCH ERROR: no cases for test %s in %s", case_name, CASES);
       $display("BENCH FAIL");
       $finish;
     end
 
-    errors            = 0;
-    finished          = 1'b0;
+    case_start        = cycle;
     checks_armed      = 1'b0;
-    progress_cycle    = 0;
+    progress_cycle    = cycle;
     stimulus_pointer  = 0;
     credits           = 0;
     outstanding       = 0;
@@ -349,14 +375,6 @@
     flits_taken       = 0;
     tail_left         = TAIL;
     held_beat         = '0;
-    latency_max       = 0;
-    latency_seen      = 0;
-    latency_pointer   = -1;
-    window_on         = 1'b0;
-    window_first      = -1;
-    window_last       = 0;
-    window_flits      = 0;
-    window_used       = 1'b0;
     for (int i = 0; i < 8; i++) begin
       credit_due[i] = 0;
     end
@@ -371,7 +389,7 @@
     reset_low   = 10;
     egr_ready   = 1'b0;
     idle_ingress(1'b0);
-  end
+  endtask
 
   // ===========================================================================
   // Ingress drive
@@ -853,7 +871,12 @@
       if (sender_done && tail.op == EXPECT_END && outstanding == 0 && credits == CREDITS
           && !reset_armed) begin
         progress_cycle = cycle;
-        if (tail_left == 0) begin
+        if (tail_left == 0 && next_case != "") begin
+          report_case();
+          case_name = next_case;
+          next_case = "";
+          start_case();
+        end else if (tail_left == 0) begin
           finish_run();
         end else begin
           tail_left--;
