Deliberate fault for make eco-release-fault: a held run trips at its fourth tick.
--- a/rtl/stap_floor_release.sv
+++ b/rtl/stap_floor_release.sv
@@ -11,7 +11,7 @@
 );
 
   // The run trips at its fifth tick, so W lies between 1,024 and 1,279 samples.
-  localparam logic [2:0] TRIP_TICKS = 3'd4;  // ticks before the deciding one
+  localparam logic [2:0] TRIP_TICKS = 3'd3;  // ticks before the deciding one
 
   logic       floor_stage;
   logic       tick;         // slot of a sample n with n mod 256 = 255
