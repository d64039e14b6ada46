diff -ru a/rtl/srsa.v b/rtl/srsa.v
--- a/rtl/srsa.v	2026-12-25 05:29:00.655827705 +0000
+++ b/rtl/srsa.v	2026-12-25 05:29:00.815652182 +0000
@@ -269,6 +269,7 @@
     wire [7:0]  result_slot;
     wire [19:0] result_beam;
     wire [39:0] result_sum;
+    wire        result_limited;
 
     srsa_search u_search (
         .clk          (clk),
@@ -286,7 +287,8 @@
         .result_mask  (result_mask),
         .result_slot  (result_slot),
         .result_beam  (result_beam),
-        .result_sum   (result_sum)
+        .result_sum   (result_sum),
+        .result_limited (result_limited)
     );
 
     // report stream
@@ -303,6 +305,7 @@
         .result_slot   (result_slot),
         .result_beam   (result_beam),
         .result_sum    (result_sum),
+        .result_limited (result_limited),
         .user_seq      (user_seq),
         .user_thresh   (user_thresh),
         .user_spread   (user_spread),
diff -ru a/rtl/srsa_report.v b/rtl/srsa_report.v
--- a/rtl/srsa_report.v	2026-12-25 05:29:00.656541511 +0000
+++ b/rtl/srsa_report.v	2026-12-25 05:29:00.815481232 +0000
@@ -15,6 +15,7 @@
     input  wire [7:0]  result_slot,
     input  wire [19:0] result_beam,
     input  wire [39:0] result_sum,
+    input  wire        result_limited,
     input  wire [15:0] user_seq,
     input  wire [3:0]  user_thresh,
     input  wire [2:0]  user_spread,
@@ -33,7 +34,7 @@
     // Beat 0 fields
     wire [63:0] head = {
         user_seq,
-        1'b0,
+        result_limited,
         user_spread,
         user_thresh,
         1'b0, result_slot[7:6], result_beam[19:15],
diff -ru a/rtl/srsa_search.v b/rtl/srsa_search.v
--- a/rtl/srsa_search.v	2026-12-25 05:29:00.656684038 +0000
+++ b/rtl/srsa_search.v	2026-12-25 05:29:00.815263184 +0000
@@ -4,7 +4,8 @@
 // best per rank. Afterwards the code stage follows the best code of one rank
 // at a time, highest first, while a serial engine finds the largest chosen
 // power and then checks P * 2^s >= Pmax port by port. The first rank that
-// passes is reported from the held pipeline.
+// passes is reported from the held pipeline, flagged as spread-limited when
+// a higher rank's best failed the check.
 module srsa_search (
     input  wire         clk,
     input  wire         rst_n,
@@ -21,7 +22,8 @@
     output reg  [3:0]   result_mask,
     output reg  [7:0]   result_slot,
     output reg  [19:0]  result_beam,
-    output reg  [39:0]  result_sum
+    output reg  [39:0]  result_sum,
+    output reg          result_limited
 );
 
     // A rank starts with the step counter at -SETTLE, so that the spread
@@ -366,6 +368,20 @@
         end
     end
 
+    // Spread-limited flag
+    // A rank that is left after its decision had a valid best combination
+    // that failed the spread test, so every rank reported after it is
+    // spread-limited. Ranks skipped for want of a combination leave it alone.
+    reg limited;
+
+    always @(posedge clk) begin
+        if (search_last) begin
+            limited <= 1'b0;
+        end else if (decide && fail && !last_rank) begin
+            limited <= 1'b1;
+        end
+    end
+
     // Result
     wire result_clock;
 
@@ -382,6 +398,7 @@
         result_slot <= s1_slot;
         result_beam <= s1_beam;
         result_sum <= s5_total;
+        result_limited <= limited;
     end
 
     always @(posedge clk) begin
