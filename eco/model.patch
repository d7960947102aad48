--- a/model/stap_model.py
+++ b/model/stap_model.py
@@ -14,6 +14,9 @@
 KIND_END = 0x04
 KIND_SAMPLE_L5 = 0x05
 
+TICK = 255            # n mod 256 of a tick slot
+TRIP_TICKS = 4        # ticks of a held run before the deciding one
+
 
 # ARITHMETIC
 
@@ -104,6 +107,8 @@
         self.det_prev = False
         self.fill = 0
         self.pre = 0
+        self.run = 0           # ticks of the held-floor run, 3 bits
+        self.release = False   # the floor takes the fast shift after a long run
         self.history = [None] * (taps + 2)
         self.acc = [[0, 0] for _ in range(taps)]
         self.weight = [[0, 0] for _ in range(taps)]
@@ -259,9 +264,21 @@
             freeze = det or lane.freeze != 0
             lane.post = active.post[e] if det else max(lane.post - 1, 0)
             lane.freeze = active.freeze[e] if det else max(lane.freeze - 1, 0)
-            if filling[e] or not blank:
-                shift = 2 if filling[e] else active.floor_shift[e] + 1
+            fast = filling[e] or lane.release
+            held = blank and not fast
+            if fast or not blank:
+                shift = 2 if fast else active.floor_shift[e] + 1
                 lane.floor += rshift((power << 8) - lane.floor, shift)
+
+            # floor release (release 2.1)
+            tick = n % DEPTH == TICK
+            run = lane.run
+            if not held:
+                lane.run = 0
+            elif tick:
+                lane.run = (run + 1) & 0x7
+            if tick:
+                lane.release = held and run == TRIP_TICKS
             if det and not lane.det_prev:
                 self.at(take + 5, 1, lambda e=e: self.pulse_increment(e))
             lane.det_prev = det
@@ -355,6 +372,8 @@
                             if enable[e] else None
                             for e, lane in enumerate(self.lanes)],
                 "floor": [lane.floor for lane in self.lanes],
+                "run": [lane.run for lane in self.lanes],
+                "release": [lane.release for lane in self.lanes],
                 "y": (yi, yq), "blank": out_blank})
 
         # solver
--- a/model/test_rules.py
+++ b/model/test_rules.py
@@ -1,4 +1,6 @@
+import math
 import os
+import pickle
 import sys
 import unittest
 
@@ -266,5 +268,131 @@
         self.assertEqual(block.weight_visible, expected)
 
 
+# FLOOR RELEASE (release 2.1)
+
+def constant_block(thresh, post=0, lookahead=32):
+    block = model.Stap(model.DEFAULT_TAPS, 1)
+    block.regs[gen.LOOKAHEAD] = lookahead
+    for e in range(4):
+        block.regs[gen.element_register(e, gen.THRESH)] = thresh
+        block.regs[gen.element_register(e, gen.POST_GUARD)] = post
+    block.trace = []
+    return block
+
+
+def feed(block, value, count):
+    """Slots of count samples of one value on every element, six edges apart."""
+    for _ in range(count):
+        n = len(block.takes)
+        take = 6 * n
+        block.takes.append(take)
+        block.slot(n, take, [value] * 4)
+        for edge in range(take + 1, take + 7):
+            block.apply_changes(edge)
+
+
+def run_length(start):
+    """Samples from the start of a held run to its trip, W(s)."""
+    return 1024 + (255 - start) % 256
+
+
+def detection_bound(thresh):
+    return math.ceil(math.log(thresh / (thresh - 16)) / math.log(4 / 3)) + 1
+
+
+BACKGROUND = (200, 0)
+INTERFERER = (1000, 0)
+
+
+class FloorRelease(unittest.TestCase):
+    """A held-floor run trips at its fifth tick and the floor then follows the fast shift."""
+
+    def held_run(self, start, length, thresh=0x80):
+        """A constant background, then the interferer on samples start to start + length - 1."""
+        block = constant_block(thresh)
+        feed(block, BACKGROUND, start)
+        feed(block, INTERFERER, length)
+        feed(block, BACKGROUND, 300)
+        return block
+
+    def test_fifth_tick(self):
+        start = 300
+        block = self.held_run(start, 1500)
+        trace = block.trace
+        trip = start + run_length(start)
+        self.assertEqual(trip, 1535)
+        ticks = [n for n in range(start, trip) if n % 256 == 255]
+        self.assertEqual(ticks, [511, 767, 1023, 1279])
+        for count, n in enumerate(ticks, 1):
+            self.assertEqual(trace[n]["run"][0], count)
+            self.assertEqual(trace[n - 1]["run"][0], count - 1)
+            self.assertFalse(trace[n]["release"][0])
+        self.assertTrue(trace[trip]["release"][0])
+        self.assertEqual(trace[trip]["run"][0], 5)
+        self.assertEqual(trace[trip + 1]["run"][0], 0)
+
+        # kept up to the next tick, where the fast shift makes the sample not held
+        released = [n for n in range(len(trace)) if trace[n]["release"][0]]
+        self.assertEqual(released, list(range(trip, trip + 256)))
+
+        # the floor is held over the run and moves in the slot after the trip
+        held = trace[start]["floor"][0]
+        self.assertTrue(all(trace[n]["floor"][0] == held for n in range(start, trip + 1)))
+        self.assertNotEqual(trace[trip + 1]["floor"][0], held)
+
+    def test_run_ends(self):
+        # W(s) is 1024 for a run from a tick and 1279 from the sample after one
+        for start, wanted in ((255 + 256, 1024), (256 + 256, 1279)):
+            self.assertEqual(run_length(start), wanted)
+            for length, trips in ((wanted - 1, False), (wanted, False), (wanted + 1, True)):
+                trace = self.held_run(start, length).trace
+                released = [n for n in range(len(trace)) if trace[n]["release"][0]]
+                if trips:
+                    self.assertEqual(released[0], start + wanted, (start, length))
+                else:
+                    self.assertEqual(released, [], (start, length))
+
+    def test_no_trip_at_runs_of_w(self):
+        for start in range(600, 856, 51):
+            length = run_length(start)
+            self.assertTrue(1024 <= length <= 1279)
+            trace = self.held_run(start, length).trace
+            self.assertFalse(any(record["release"][0] for record in trace), start)
+            trace = self.held_run(start, length + 1).trace
+            released = [n for n in range(len(trace)) if trace[n]["release"][0]]
+            self.assertEqual(released[0], start + length, start)
+
+    def test_detection_bound(self):
+        # The floor starts from zero, the farthest below any interferer, so
+        # the detections after the trip last longest. The snapshot at the
+        # trip then runs on at every threshold over 1.0.
+        start = 255
+        block = constant_block(0x11)
+        feed(block, (0, 0), start)
+        feed(block, INTERFERER, run_length(start) + 1)
+        trip = start + run_length(start)
+        self.assertTrue(block.trace[trip]["release"][0])
+        self.assertEqual(block.trace[trip]["floor"][0], 0)
+        block.trace = []
+        block.outputs = []
+        snapshot = pickle.dumps(block)
+        longest = {}
+        for thresh in range(17, 256):
+            copy = pickle.loads(snapshot)
+            for e in range(4):
+                copy.regs[gen.element_register(e, gen.THRESH)] = thresh
+            feed(copy, INTERFERER, 40)
+            detected = [j + 1 for j, record in enumerate(copy.trace)
+                        if record["bits"][0][0]]
+            bound = detection_bound(thresh)
+            self.assertEqual(detected, list(range(1, len(detected) + 1)), thresh)
+            self.assertLessEqual(len(detected), bound, thresh)
+            self.assertGreaterEqual(len(detected), bound - 1, thresh)
+            longest[thresh] = len(detected)
+        self.assertEqual(longest[17], 10)
+        self.assertEqual(detection_bound(17), 11)
+        self.assertEqual(longest[255], 1)
+
+
 if __name__ == "__main__":
     unittest.main()
