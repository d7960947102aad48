Deliberate fault for make eco-shadow-fault: the look-ahead acts one slot early, with the counter at L - Pe.
--- a/rtl/stap_mask.sv
+++ b/rtl/stap_mask.sv
@@ -133,7 +133,7 @@
 
   always_comb begin
     for (int e = 0; e < 4; e++) begin
-      ahead_written[e] = fill_count[e] > {1'b0, ahead_span};
+      ahead_written[e] = fill_count[e] >= {1'b0, ahead_span};
       ahead_det[e]     = ram_read_data[3*e] & ahead_written[e] & elem_act[e];
       guard_kept[e]    = (fill_count[e] == 9'd1) ? 8'd0 : guard[e];
       if (ahead_det[e]) begin
