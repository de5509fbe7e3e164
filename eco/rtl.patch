--- a/rtl/rdo_cost.sv
+++ b/rtl/rdo_cost.sv
@@ -215,6 +215,12 @@
   // weighted + priced - minimum from a carry-save row and one carry chain.
   // The minimum restarts at all ones, which lies above every reachable cost
   // (below 2^58 + 2^38), so the first candidate of a block always ranks best.
+  // An errored candidate does not rank. Its error flag qualifies the early
+  // inputs (the valid bit, the tag) and only bit 27 sees it after the compare.
+  // The minimum still holds all ones while no error-free candidate has ranked,
+  // and bits 58 and 57 are both set only at that value. The best tag register
+  // loads with the minimum. While none has ranked, every candidate ranks best
+  // and reports its own tag, so the register is not read before it loads.
 
   logic [58:0] block_minimum;
   logic [7:0]  best_tag;
@@ -225,6 +231,8 @@
   logic [60:0] compare_sum;
   logic [60:0] compare_carry;
   logic        best_so_far;
+  logic        none_yet;
+  logic [7:0]  ranked_tag;
   logic [7:0]  best_tag_next;
   logic [39:0] cost_field;
 
@@ -235,7 +243,9 @@
   assign compare_sum   = compare_a ^ compare_b ^ compare_c;
   assign compare_carry = ((compare_a & compare_b) | (compare_a & compare_c) | (compare_b & compare_c)) << 1;
   assign best_so_far   = 1'((compare_sum + compare_carry + 61'd1) >> 60);
-  assign best_tag_next = best_so_far ? tag_3 : best_tag;
+  assign none_yet      = block_minimum[58] & block_minimum[57];
+  assign ranked_tag    = error_3 && !none_yet ? best_tag : tag_3;
+  assign best_tag_next = best_so_far ? ranked_tag : best_tag;
   assign cost_field    = |cost[58:40] ? 40'hFF_FFFF_FFFF : cost[39:0];
 
   always_ff @(posedge clk) begin
@@ -243,13 +253,13 @@
       block_minimum <= '1;
     else if (valid[2] && block_last_3)
       block_minimum <= '1;
-    else if (valid[2] && best_so_far)
+    else if (valid[2] && !error_3 && best_so_far)
       block_minimum <= cost;
   end
 
   always_ff @(posedge clk) begin
-    if (valid[2])
-      best_tag <= best_tag_next;
+    if (valid[2] && !error_3 && best_so_far)
+      best_tag <= tag_3;
   end
 
   always_ff @(posedge stage_clk[3]) begin
@@ -258,7 +268,7 @@
                     rate_3,
                     error_3,
                     block_last_3,
-                    best_so_far,
+                    best_so_far & ~error_3,
                     ~nonzero_3,
                     last_position_3,
                     best_tag_next,
