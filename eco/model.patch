diff --git a/model/stap_model.py b/model/stap_model.py
index af6cb3b..36c97ae 100644
--- a/model/stap_model.py
+++ b/model/stap_model.py
@@ -81,7 +81,7 @@ class Settings:
         self.freeze = [regs[0x10 * (e + 1) + 2] for e in range(4)]
         self.floor_shift = [regs[0x10 * (e + 1) + 3] for e in range(4)]
         self.pe = min(self.preguard, self.lookahead - 1)
-        self.fill_end = self.lookahead + taps
+        self.fill_end = self.lookahead + 1
 
 
 class Entry:
@@ -283,10 +283,12 @@ class Stap:
         # look-ahead, blanking and history
         for e, lane in enumerate(self.lanes):
             look = False
-            if enable[e] and not filling[e]:
+            if enable[e] and lane.fill > lookahead - active.pe:
                 if ahead is None:
                     raise UnknownRead(f"look-ahead word, sample {n}, element {e}")
                 look = ahead[e][0]
+            if lane.fill == 1:
+                lane.pre = 0
             lane.pre = active.pe if look else max(lane.pre - 1, 0)
             if not enable[e]:
                 continue
