Deliberate fault for make eco-release-fault: the release is never cleared.
--- a/rtl/stap_floor_release.sv
+++ b/rtl/stap_floor_release.sv
@@ -33,8 +33,8 @@
         run_ticks <= '0;
       else if (tick)
         run_ticks <= run_ticks + 3'd1;
-      if (tick)
-        release_on <= held && run_ticks == TRIP_TICKS;
+      if (tick && held && run_ticks == TRIP_TICKS)
+        release_on <= 1'b1;
     end
   end
 
