diff -ruN a/rtl/stap_floor_release.sv b/rtl/stap_floor_release.sv
--- a/rtl/stap_floor_release.sv
+++ b/rtl/stap_floor_release.sv
@@ -0,0 +1,52 @@
+// Release of a held noise floor after a long held-floor run.
+module stap_floor_release (
+  input  logic       clk,
+  input  logic       rst_n,
+  input  logic       step_cycle,   // cycle 5 of a slot
+  input  logic       live,         // the element runs in this slot
+  input  logic [7:0] write_ptr,    // n + 1 mod 256 in cycle 5 of slot n
+  input  logic       fill_stage,   // cycle 4 of a slot
+  input  logic       blk_fill,     // fill flag of the slot from the centre
+  input  logic       blank,        // blank(n), loaded in cycle 4
+  output logic       fast          // the floor updates with the fast shift
+);
+
+  // The run trips at its fifth tick, so W lies between 1,024 and 1,279 samples.
+  localparam logic [2:0] TRIP_TICKS = 3'd4;  // ticks before the deciding one
+
+  logic       floor_stage;
+  logic       tick;         // slot of a sample n with n mod 256 = 255
+  logic       held;         // the floor is kept in this slot
+  logic [2:0] run_ticks;
+  logic       release_on;
+
+  assign floor_stage = step_cycle & live;
+  assign tick = write_ptr == 8'd0;
+  assign held = blank & ~fast;
+
+  // The fast flag is loaded beside the slot's fill flag, so that the floor's adder sees no
+  // more logic on its select than in release 2.0. The release flag changes only at a floor
+  // stage, after the fill stage of its slot.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n)
+      fast <= 1'b0;
+    else if (fill_stage)
+      fast <= blk_fill | release_on;
+  end
+
+  // RUN AND RELEASE
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      run_ticks <= '0;
+      release_on <= 1'b0;
+    end else if (floor_stage) begin
+      if (!held)
+        run_ticks <= '0;
+      else if (tick)
+        run_ticks <= run_ticks + 3'd1;
+      if (tick)
+        release_on <= held && run_ticks == TRIP_TICKS;
+    end
+  end
+
+endmodule
diff -ruN a/rtl/stap_lane.sv b/rtl/stap_lane.sv
--- a/rtl/stap_lane.sv
+++ b/rtl/stap_lane.sv
@@ -277,6 +277,20 @@
   logic blank;
   logic freeze;
   logic slot_fill;
+  logic floor_fast;
+
+  // A long held-floor run releases the floor (release 2.1).
+  stap_floor_release u_release (
+    .clk        (lane_clk),
+    .rst_n      (rst_n),
+    .step_cycle (cycle[5]),
+    .live       (slot_live),
+    .write_ptr  (write_ptr),
+    .fill_stage (cycle[4]),
+    .blk_fill   (blk_fill),
+    .blank      (blank),
+    .fast       (floor_fast)
+  );
 
   stap_detector u_detector (
     .clk              (lane_clk),
@@ -289,7 +303,7 @@
     .detect_stage     (detect_step),
     .floor_stage      (enter_step),
     .power            (power),
-    .fill             (slot_fill),
+    .fill             (floor_fast),
     .det              (det),
     .blank            (blank),
     .freeze           (freeze),
diff -ruN a/tb/stap_rtl.f b/tb/stap_rtl.f
--- a/tb/stap_rtl.f
+++ b/tb/stap_rtl.f
@@ -4,6 +4,7 @@
 rtl/stap_cmul.sv
 rtl/stap_squarer.sv
 rtl/stap_detector.sv
+rtl/stap_floor_release.sv
 rtl/stap_dly_ram.sv
 rtl/stap_lane_cfg.sv
 rtl/stap_lane_weights.sv
