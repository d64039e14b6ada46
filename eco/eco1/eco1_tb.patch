--- a/tb/srsa_tb.sv
+++ b/tb/srsa_tb.sv
@@ -37,6 +37,9 @@
   // follows it a cycle or two late, so a beat taken from the eighth edge is an error.
   localparam int CORE_LAG_EDGES = 8;
 
+  // Cases of the ECO copy, written there by the patched generator
+  localparam string CASE_FOLDER = "build/eco1/src/tests/cases/";
+
   localparam int USER_BEATS = 2048;
   localparam int CASE_BEATS_MAX = 65536;
   localparam int CASE_REPORTS_MAX = 4096;
@@ -536,6 +539,11 @@
     end
     beat0[43:40] = thresh[3:0];
     beat0[46:44] = spread[2:0];
+
+    // Spread-limited: some rank above the reported one has a valid combination
+    for (int r = 4; r >= 1; r--)
+      if (found[r] && r > int'(beat0[2:0]))
+        beat0[47] = 1'b1;
     return {beat1, beat0};
   endfunction
 
@@ -838,7 +846,7 @@
 
     if (beat0[63:48] != expect_seq[15:0])
       fail($sformatf("report sequence number %0d, expected %0d", beat0[63:48], expect_seq[15:0]));
-    if (beat0[3] || beat0[47] || beat0[15] || beat0[23] || beat0[31] || beat0[39] || beat1[63:40] != 0)
+    if (beat0[3] || beat0[15] || beat0[23] || beat0[31] || beat0[39] || beat1[63:40] != 0)
       fail($sformatf("report reserved bits set: %016h %016h", beat1, beat0));
 
     // T and s of the configuration held at the first beat
@@ -1560,9 +1568,9 @@
     int          file_id;
 
     found = 1'b0;
-    base = {"tests/cases/", name};
+    base = {CASE_FOLDER, name};
     if (!file_exists({base, ".info"}) || !file_exists({base, ".beats"}) || !file_exists({base, ".expect"})) begin
-      fail($sformatf("case %s is missing from tests/cases", name));
+      fail($sformatf("case %s is missing from %s", name, CASE_FOLDER));
       return;
     end
     case_info[0] = '1;
@@ -1677,19 +1685,26 @@
   task automatic model_self_test();
     logic [127:0] report;
     logic [127:0] expected;
-    for (int example = 0; example < 3; example++) begin
+    logic [15:0]  ladder [4] = '{16'd1000, 16'd2000, 16'd200, 16'd2000};
+    for (int example = 0; example < 4; example++) begin
       for (int k = 0; k < USER_BEATS; k++)
         sb_beats[k] = (example == 1) ? {4{16'd1000, 16'd1000}} : 128'd0;
       if (example == 2)
         for (int p = 0; p < ports; p++)
           sb_beats[512 * p + 16][31:0] = {16'd1, 16'd2};
+      if (example == 3)
+        for (int p = 0; p < ports; p++)
+          sb_beats[512 * p + 16 * (5 + p)][32 * p +: 32] = {ladder[p], ladder[p]};
       case (example)
         // All zero: rank 4 at code 194, beams 3, 2, 1, 0
         0: expected = {64'd0, 64'h0000_2800_2142_63f4};
-        // I = Q = 1000 at T 15, s 7: rank 1, port 0, slot 0, beam 0
+        // I = Q = 1000 at T 15, s 7: rank 1, port 0, slot 0, beam 0, and no valid combination above
         1: expected = {64'd128000000, 64'h0000_7f00_0000_0011};
         // Beam 1 at power 5 in every port: candidates 1, 0, 2, 3, and only rank 1 passes the spread test
-        default: expected = {64'd5, 64'h0000_2800_0000_0111};
+        2: expected = {64'd5, 64'h0000_a800_0000_0111};
+        // Beam 5 + p of port p alone in subband p, at powers 1/4, 1, 1/100 and 1 of the largest:
+        // rank 4 fails the spread test and rank 3 passes with equality
+        default: expected = {64'd18000000, 64'h0000_a808_0006_05b3};
       endcase
       report = model_report(example == 1 ? 15 : 8, example == 1 ? 7 : 2);
       check(report == expected, $sformatf("reference model gives %032h for example %0d, expected %032h", report, example, expected));
@@ -1759,6 +1774,9 @@
     run_case("spread0", 40000.0);
     run_case("spread7", 40000.0);
     run_case("sensitive", 80000.0);
+    run_case("eco1_spread", 30000.0);
+    run_case("eco1_compatibility", 20000.0);
+    run_case("eco1_alternate", 60000.0);
     check_case_lines();
   endtask
 
