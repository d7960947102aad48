diff --git a/rtl/stap_mask.sv b/rtl/stap_mask.sv
index fef8181..a73d45b 100644
--- a/rtl/stap_mask.sv
+++ b/rtl/stap_mask.sv
@@ -40,8 +40,11 @@ module stap_mask #(
   logic [8:0]  count_next [4];
   logic        clear [4];
   logic [15:0] stored_word;
+  logic [7:0]  ahead_span;
   logic [7:0]  guard [4];
+  logic [7:0]  guard_kept [4];
   logic [7:0]  guard_next [4];
+  logic [3:0]  ahead_written;
   logic [3:0]  ahead_det;
   logic [3:0]  b_next;
   logic [3:0]  s_next;
@@ -79,9 +82,10 @@ module stap_mask #(
     end
   end
 
-  // A counter never passes the target, because any change of L also clears
-  // it, so equality is enough for the comparisons.
-  assign fill_target = {1'b0, lookahead} + 9'(TAPS);
+  // The fill ends in the first slot that reads a word written since the clear,
+  // sample n - L with the counter at L + 1. A counter never passes the target,
+  // because any change of L also clears it, so equality is enough.
+  assign fill_target = {1'b0, lookahead} + 9'd1;
 
   always_comb begin
     for (int e = 0; e < 4; e++) begin
@@ -120,14 +124,22 @@ module stap_mask #(
   end
 
   // PRE-GUARD AND BLANKING
-  // In cycle 3 the read register holds the look-ahead word.
+  // In cycle 3 the read register holds the look-ahead word, of sample
+  // n - L + Pe. It was written since the element's clear once the counter
+  // (n - c + 1) exceeds L - Pe, the distance between the write and look-ahead
+  // pointers, which were both loaded at the accept of this slot. The counter
+  // reads 1 only in the first slot after a clear, where the guard restarts.
+  assign ahead_span = write_addr - ahead_addr;
+
   always_comb begin
     for (int e = 0; e < 4; e++) begin
-      ahead_det[e] = ram_read_data[3*e] & ~filling[e] & elem_act[e];
+      ahead_written[e] = fill_count[e] > {1'b0, ahead_span};
+      ahead_det[e]     = ram_read_data[3*e] & ahead_written[e] & elem_act[e];
+      guard_kept[e]    = (fill_count[e] == 9'd1) ? 8'd0 : guard[e];
       if (ahead_det[e]) begin
         guard_next[e] = pre_guard_act;
-      end else if (guard[e] != 8'd0) begin
-        guard_next[e] = guard[e] - 8'd1;
+      end else if (guard_kept[e] != 8'd0) begin
+        guard_next[e] = guard_kept[e] - 8'd1;
       end else begin
         guard_next[e] = 8'd0;
       end
