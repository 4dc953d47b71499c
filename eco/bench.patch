--- a/tb/coloane_red_tb.sv
+++ b/tb/coloane_red_tb.sv
@@ -301,8 +301,8 @@
       stimulus[i] = '0;
       expected[i] = '0;
     end
-    $readmemh($sformatf("tests/cases/%s.stim.hex", case_name), stimulus);
-    $readmemh($sformatf("tests/cases/%s.expect.hex", case_name), expected);
+    $readmemh($sformatf("build/release_1_2/src/tests/cases/%s.stim.hex", case_name), stimulus);
+    $readmemh($sformatf("build/release_1_2/src/tests/cases/%s.expect.hex", case_name), expected);
     if (stimulus[0] == '0 || expected[0] == '0) begin
       $display("BENCH ERROR: no cases for test %s", case_name);
       $display("BENCH FAIL");
