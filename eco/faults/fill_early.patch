Deliberate fault for make eco-shadow-fault: the fill ends one slot early, at a counter of L.
--- a/rtl/stap_mask.sv
+++ b/rtl/stap_mask.sv
@@ -85,7 +85,7 @@
   // The fill ends in the first slot that reads a word written since the clear,
   // sample n - L with the counter at L + 1. A counter never passes the target,
   // because any change of L also clears it, so equality is enough.
-  assign fill_target = {1'b0, lookahead} + 9'd1;
+  assign fill_target = {1'b0, lookahead};
 
   always_comb begin
     for (int e = 0; e < 4; e++) begin
