--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -121,6 +121,81 @@
     return max(-FULL_SCALE - 1, min(FULL_SCALE, int(round(value))))
 
 
+# FIGURES FROM THE MODEL
+
+class CaseError(Exception):
+    """A figure read from the model's own records is not the one its rule gives."""
+
+
+class Run:
+    """The model's outputs and slot trace of a case, found by take edge."""
+
+    def __init__(self, name, records, trace, base=0):
+        self.name = name
+        self.outputs = {record[0]: record for record in records}
+        self.slots = {slot["take"]: slot for slot in trace}
+        self.base = base
+
+    def shifted(self, base):
+        run = Run(self.name, [], [], self.base + base)
+        run.outputs = self.outputs
+        run.slots = self.slots
+        return run
+
+    def fail(self, what):
+        raise CaseError(f"{self.name}: {what}")
+
+    def blank(self, edge):
+        record = self.outputs.get(self.base + edge)
+        if record is None:
+            self.fail(f"no output of the sample taken at edge {self.base + edge}")
+        return bool(record[3])
+
+    def slot(self, edge):
+        slot = self.slots.get(self.base + edge)
+        if slot is None:
+            self.fail(f"no slot of the sample taken at edge {self.base + edge}")
+        return slot
+
+    def frozen(self, t, n, taps):
+        """An element enabled in slot n fills or has a freeze bit in its window."""
+        enable = self.slot(t(n))["enable"]
+        if any(enable[e] and self.slot(t(n))["fill"][e] for e in range(4)):
+            return True
+        for k in range(n - taps + 1, n + 1):
+            freeze = self.slot(t(k))["s"]
+            if any(enable[e] and freeze[e] for e in range(4)):
+                return True
+        return False
+
+
+def first_clean(run, t, first, last):
+    """First output from slot first to last with out_blank clear."""
+    for n in range(first, last + 1):
+        if not run.blank(t(n)):
+            return n
+    run.fail(f"out_blank set on every output from slot {first} to {last}")
+
+
+def first_free(run, t, first, last, taps):
+    """First slot from first to last whose window holds no freeze bit.
+
+    The model's own update decision must agree on every even slot on the way.
+    """
+    for n in range(first, last + 1):
+        frozen = run.frozen(t, n, taps)
+        if n % 2 == 0 and run.slot(t(n))["update"] == frozen:
+            run.fail(f"slot {n}: the solver's update does not follow its window")
+        if not frozen:
+            return n
+    run.fail(f"the solver is frozen in every slot from {first} to {last}")
+
+
+def expect(run, what, got, wanted):
+    if got != wanted:
+        run.fail(f"{what} is {got}, the rule gives {wanted}")
+
+
 # CASE BUILDER
 
 class Case:
@@ -129,6 +204,7 @@
         self.pair = pair
         self.taps = taps
         self.events = []
+        self.checks = []
         self.byte_edges = set()
         self.sample_edges = {model.KIND_SAMPLE: set(),
                              model.KIND_SAMPLE_L5: set()}
@@ -136,6 +212,10 @@
     def scene(self, seed, noise=150.0):
         return Scene(seed, noise)
 
+    def verify(self, check):
+        """check(run) is called with the model's records once the case is written."""
+        self.checks.append((0, check))
+
     def reset(self, edge, length=4):
         self.events.append((edge, model.KIND_RESET, length))
         return edge + length
@@ -226,7 +306,9 @@
 
         # the expected files come from the stimulus as the bench reads it
         events = model.parse_stim(stim)
+        trace = [] if self.checks else None
         if self.pair:
+            assert not self.checks, self.name
             west, east, chain = model.run_pair(events, taps)
             records = west + east
             write_text(os.path.join(folder, "out_l1.hex"),
@@ -234,12 +316,15 @@
             write_text(os.path.join(folder, "out_l5.hex"),
                        model.format_outputs(east))
         else:
-            records, chain = model.run_single(events, taps)
+            records, chain = model.run_single(events, taps, trace=trace)
             write_text(os.path.join(folder, "out.hex"),
                        model.format_outputs(records))
         write_text(os.path.join(folder, "chain.hex"), model.format_chain(chain))
         seen = [r[0] + model.output_delay(taps) + 1 for r in records] + [c[0] for c in chain]
         assert max(seen, default=0) <= end, (self.name, max(seen), end)
+        run = Run(self.name, records, trace or [])
+        for base, check in self.checks:
+            check(run.shifted(base))
         return {"name": self.name, "edges": end + 1, "outputs": len(records),
                 "bytes": len(chain)}
 
@@ -354,6 +439,9 @@
     def byte(self, edge, start, data):
         self.case.byte(self.base + edge, start, data)
 
+    def verify(self, check):
+        self.case.checks.append((self.base, check))
+
 
 def in_sequence(case, *builders):
     """Macro cases one after another, each from its own reset."""
@@ -408,8 +496,8 @@
 
 
 def fill_done(case, clear, lookahead):
-    """First slot past a fill cleared in slot clear, which counts L + TAPS samples."""
-    return clear + lookahead + case.taps - 1
+    """First slot past a fill cleared in slot clear, which counts L + 1 samples."""
+    return clear + lookahead
 
 
 def every_element(offset, value):
@@ -976,8 +1064,8 @@
 def case_fill_boundary(case):
     # A strong tone and a large step make any update from a window with
     # fill zeros show in the weights read just after each fill. Such windows
-    # follow a fill in slots c + L + TAPS - 1 to c + L + 2 TAPS - 3, a single
-    # slot at TAPS 2, so c + L is odd to put it on an update slot.
+    # follow a fill in slots c + L to c + L + TAPS - 2, a single slot at
+    # TAPS 2, so c + L is even to put it on an update slot.
     scene = case.scene(1313, noise=100)
     scene.tone(700, 0.0213)
     scene.tone(400, -0.0877)
@@ -985,18 +1073,18 @@
                      + every_element(FLOOR_SHIFT, 7))
     case.stream(scene, first, 1000)
 
-    # Output c + L + 2 TAPS - 2 is the first whose window holds no fill entry.
+    # Output c + L + TAPS - 1 is the first whose window holds no fill entry.
     def clear(c, lookahead):
         return fill_done(case, c, lookahead) + case.taps - 1
     case.reads(t(clear(0, 128) + 2), WEIGHTS[:24])
     case.reads(t(170), WEIGHTS[:24])
-    case.write_at(t(400) - 2, LOOKAHEAD, 51)
-    case.read_at(t(fill_done(case, 400, 51)), STATUS)
-    case.reads(t(clear(400, 51) + 2), WEIGHTS[:24])
+    case.write_at(t(400) - 2, LOOKAHEAD, 50)
+    case.read_at(t(fill_done(case, 400, 50)), STATUS)
+    case.reads(t(clear(400, 50) + 2), WEIGHTS[:24])
     case.write_at(t(600) - 2, ELEM_EN, 0xB)
     case.write_at(t(700) - 2, ELEM_EN, 0xF)
-    case.read_at(t(clear(700, 51)), STATUS)
-    case.reads(t(clear(700, 51) + 4), WEIGHTS[:24])
+    case.read_at(t(clear(700, 50)), STATUS)
+    case.reads(t(clear(700, 50) + 4), WEIGHTS[:24])
     case.reads(t(1000) + 6, WEIGHTS + [STATUS])
     return case
 
@@ -1029,12 +1117,206 @@
     return case
 
 
+# CLEARS OF THE FILL COUNTERS
+# A fill ends in slot c + L, the first whose delay-line read is of a word
+# written since the clear in slot c, and the look-ahead acts on every word
+# written since the clear. Each case below holds the model's own records to
+# the figures that this rule gives for its settings.
+
+PULSE = (1800, -1500)
+
+
+def quiet_scene(case, seed):
+    """A tone of steady power and no noise, which never crosses the threshold."""
+    scene = case.scene(seed, noise=0)
+    scene.tone(300, 0.0173)
+    return scene
+
+
+def expect_preguard(case, t, clear, pulse, lookahead):
+    """Outputs that carry samples clear to pulse are blanked, and those past the pulse are not.
+
+    The case runs with POST_GUARD 0, so the first clean output is the first
+    whose window has left the pulse.
+    """
+    taps = case.taps
+    wanted = pulse + lookahead + taps
+
+    def check(run):
+        for n in range(clear + lookahead, wanted):
+            if not run.blank(t(n)):
+                run.fail(f"output {n} carries samples {n - lookahead - taps + 1} to "
+                         f"{n - lookahead}, between the clear in slot {clear} and "
+                         f"the pulse at {pulse}, with out_blank clear")
+        expect(run, f"the first clean output after the pulse at {pulse}",
+               first_clean(run, t, pulse + lookahead, wanted + 8), wanted)
+    case.verify(check)
+
+
+def preguard_after_clears(case, lookahead, preguard, seed):
+    # A single-sample pulse first detected 1 to Pe - 1 samples after a reset,
+    # an element's enable and a LOOKAHEAD write, one pulse for each clear.
+    pe = min(preguard, lookahead - 1)
+    settings = ([(LOOKAHEAD, lookahead), (PRE_GUARD, preguard)]
+                + every_element(POST_GUARD, 0))
+    span = lookahead + case.taps + 6    # pulse to the next clear
+
+    # one run from its own reset for each pulse
+    edge = 0
+    for j in range(1, pe):
+        first = configure(case, case.reset(edge) + 2, settings)
+        scene = quiet_scene(case, seed + j)
+        scene.spike(j, j % 4, PULSE)
+        count = j + span
+        case.stream(scene, first, count)
+        expect_preguard(case, lambda k, first=first: first + 6 * k, 0, j,
+                        lookahead)
+        edge = first + 6 * count + 24
+
+    # one run with an enable and a LOOKAHEAD write for each pulse
+    first = configure(case, case.reset(edge) + 2, settings)
+
+    def t(k):
+        return first + 6 * k
+    scene = quiet_scene(case, seed)
+    clear = lookahead + case.taps + 8
+    for j in range(1, pe):
+        e = 1 + j % 3
+        case.write_at(t(clear - 2) - 2, ELEM_EN, 0xF & ~(1 << e))
+        case.write_at(t(clear) - 2, ELEM_EN, 0xF)
+        scene.spike(clear + j, e, PULSE)
+        expect_preguard(case, t, clear, clear + j, lookahead)
+        clear += j + span
+
+        e = j % 4
+        case.write_at(t(clear) - 2, LOOKAHEAD, lookahead)
+        scene.spike(clear + j, e, PULSE)
+        expect_preguard(case, t, clear, clear + j, lookahead)
+        clear += j + span
+    case.stream(scene, first, clear)
+    case.reads(t(clear) + 6, [LOOKAHEAD, PRE_GUARD, STATUS])
+    return case
+
+
+def case_preguard_after_clear_32(case):
+    return preguard_after_clears(case, 32, 31, 2525)
+
+
+def case_preguard_after_clear_255(case):
+    return preguard_after_clears(case, 255, model.GLOBAL_RESET[PRE_GUARD], 2626)
+
+
+def case_fill_end(case):
+    scene = quiet_scene(case, 2323)
+    first, t = start(case, [(LOOKAHEAD, 32)])
+    taps = case.taps
+
+    def after(clear, lookahead):
+        wanted = clear + lookahead + taps - 1
+
+        def check(run):
+            expect(run, f"the first clean output after the clear in slot {clear}",
+                   first_clean(run, t, clear, wanted + 8), wanted)
+            expect(run, f"the first slot with the solver free after the clear in slot {clear}",
+                   first_free(run, t, clear, wanted + 8, taps), wanted)
+        case.verify(check)
+
+    # a LOOKAHEAD write of the value in force, then element 1 enabled again
+    case.write_at(t(200) - 2, LOOKAHEAD, 32)
+    after(200, 32)
+    case.write_at(t(298) - 2, ELEM_EN, 0xD)
+    case.write_at(t(300) - 2, ELEM_EN, 0xF)
+    after(300, 32)
+    case.write_at(t(400) - 2, LOOKAHEAD, 255)
+    after(400, 255)
+    case.write_at(t(798) - 2, ELEM_EN, 0x7)
+    case.write_at(t(800) - 2, ELEM_EN, 0xF)
+    after(800, 255)
+
+    # L drops from 255 to 32 while a pre-guard of 254 samples, loaded from a
+    # detection 100 samples earlier, still runs. Its post and freeze guards
+    # end before the clear.
+    case.write_at(t(1080) - 2, PRE_GUARD, 255)
+    scene.spike(1100, 2, PULSE)
+    case.write_at(t(1200) - 2, LOOKAHEAD, 32)
+    after(1200, 32)
+    case.stream(scene, first, 1260)
+    case.reads(t(1260) + 6, [LOOKAHEAD, PRE_GUARD, STATUS])
+    return case
+
+
+def case_reset_noise(case):
+    # Noise from the first sample. The floor starts at zero, so sample 0 is a
+    # detection on every element, and its guards end the blanking and the
+    # freeze after the fill has ended.
+    scene = case.scene(2425, noise=60)
+    scene.tone(300, -0.0291)
+    lookahead = 32
+    first, t = start(case, [(LOOKAHEAD, lookahead)])
+    case.stream(scene, first, 120)
+    taps = case.taps
+    post = model.ELEMENT_RESET[POST_GUARD]
+    freeze = model.ELEMENT_RESET[FREEZE_GUARD]
+
+    def check(run):
+        expect(run, "the first clean output after the reset",
+               first_clean(run, t, 0, 110), lookahead + post + taps)
+        expect(run, "the first slot with the solver free after the reset",
+               first_free(run, t, 0, 110, taps),
+               lookahead + max(post, freeze) + taps)
+    case.verify(check)
+    case.reads(t(120) + 6, DETECTOR + [STATUS])
+    return case
+
+
+def case_late_enable(case):
+    # Elements 0, 1 and 3 run at L 128 and element 2 is enabled for the first
+    # time at slot 1000, with its floor at zero and a pulse within its
+    # pre-guard of the clear.
+    scene = case.scene(2727, noise=110)
+    scene.tone(300, 0.0157)
+    scene.tone(200, -0.0419)
+    scene.pulse_train(200, 1500, 6, low=1600, high=2600)
+    scene.spike(1003, 2, PULSE)
+    first, t = start(case, [(ELEM_EN, 0xB)] + every_element(FLOOR_SHIFT, 7))
+    case.stream(scene, first, 1600)
+    case.write_at(t(1000) - 2, ELEM_EN, 0xF)
+    done = fill_done(case, 1000, 128)
+    case.read_at(t(done - 1) + 2, STATUS)
+    case.read_at(t(done) + 2, STATUS)
+    case.reads(t(1600) + 6, WEIGHTS + DETECTOR + [ELEM_EN, STATUS])
+    return case
+
+
+def case_step_gaps(case):
+    # Odd samples followed by a gap of two slots, each with a MU_SHIFT write
+    # that reaches its slot. Cycle 10 of the odd slot then comes before the
+    # next take, and the step of the update from the even sample before must
+    # still carry that sample's exponent.
+    scene = four_tones(case, 2828)
+    first, _ = start(case, [(LOOKAHEAD, 32), (MU_SHIFT, 3)]
+                     + every_element(THRESH, 0xC0))
+    edges = []
+    edge = first
+    for k in range(1400):
+        edges.append(edge)
+        edge += 12 if k >= 200 and k % 100 == 51 else 6
+    case.stream_edges(scene, edges)
+    for index, k in enumerate(range(251, 1400, 100)):
+        case.write_at(edges[k] - 2, MU_SHIFT, (6, 3)[index % 2])
+    case.reads(edges[-1] + 6, WEIGHTS + [MU_SHIFT])
+    return case
+
+
 def case_directed(case):
     # The sign-off bench takes twelve runs, so the directed cases of the
-    # second review and the smoke case also run there as one case.
+    # second review, those of the fill clears, step_gaps and the smoke case
+    # also run there as one case.
     return in_sequence(case, case_smoke, case_reference_latency,
                        case_preguard_elements, case_fill_boundary,
-                       case_disabled_writes)
+                       case_disabled_writes, case_preguard_after_clear_32,
+                       case_preguard_after_clear_255, case_fill_end,
+                       case_reset_noise, case_step_gaps)
 
 
 # PAIR CASES
@@ -1196,7 +1478,10 @@
                  case_adaptation_readback, case_reset_midtraffic,
                  case_chain_corners, case_reference_latency,
                  case_preguard_elements, case_fill_boundary,
-                 case_disabled_writes, case_directed, case_pair_chain,
+                 case_disabled_writes, case_preguard_after_clear_32,
+                 case_preguard_after_clear_255, case_fill_end,
+                 case_reset_noise, case_late_enable, case_step_gaps,
+                 case_directed, case_pair_chain,
                  case_pair_reset, case_pair_workload, case_pair_lookahead,
                  case_pair_staggered_lookahead, case_pair_disable_element,
                  case_pair_gating_toggle, case_pair_fill_and_l_change,
@@ -1216,7 +1501,11 @@
         if args.names and name not in args.names:
             continue
         case = Case(name, pair=name.startswith("pair_"), taps=args.taps)
-        summary = builder(case).finish(args.out)
+        try:
+            summary = builder(case).finish(args.out)
+        except CaseError as error:
+            print(f"CASE FAIL {error}", file=sys.stderr)
+            return 1
         if not summary["name"].startswith("pair_"):
             total += summary["edges"]
         print(f"{summary['name']:24s} edges {summary['edges']:7d} "
--- a/model/test_rules.py
+++ b/model/test_rules.py
@@ -158,7 +158,7 @@
             self.check(gen.case_fill_boundary, taps)
 
     def test_first_complete_output(self):
-        # With no detection near it, output c + L + 2 TAPS - 2 is the first
+        # With no detection near it, output c + L + TAPS - 1 is the first
         # one clear after a fill cleared in slot c. The clear at reset is left
         # out, because the floor starts at zero and the first samples detect.
         for taps in (2, 3, 4):
@@ -171,7 +171,7 @@
             self.assertEqual(clears, [0, 400, 700])
             for c in clears[1:]:
                 lookahead = by_slot[c]["lookahead"]
-                first = c + lookahead + 2 * taps - 2
+                first = c + lookahead + taps - 1
                 self.assertTrue(all(by_slot[n]["blank"] for n in range(c, first)))
                 self.assertFalse(by_slot[first]["blank"], (taps, c))
 
--- a/tb/stap_pair_tb.sv
+++ b/tb/stap_pair_tb.sv
@@ -121,8 +121,11 @@
 
   // CASE LOADING
   task automatic load_case();
+    string cases_root;
     string folder;
-    folder = {"tests/cases/pair_", case_name, "/"};
+    cases_root = "tests/cases";
+    void'($value$plusargs("cases=%s", cases_root));
+    folder = {cases_root, "/pair_", case_name, "/"};
     if (!file_exists({folder, "stim.hex"}) || !file_exists({folder, "out_l1.hex"}) ||
         !file_exists({folder, "out_l5.hex"}) || !file_exists({folder, "chain.hex"})) begin
       mismatch(0, {"missing vector files in ", folder});
--- a/tests/cases/README.rst
+++ b/tests/cases/README.rst
@@ -10,8 +10,8 @@
 The vectors are for the default build, TAPS 2. ``--taps 3`` or ``--taps 4``
 writes them for another size (with ``--out`` to another folder), as ``make
 taps-bench`` does. A few reads are timed from the end of a fill, which counts
-L + TAPS samples, and a few read the last tap's weights, so the stimulus
-too differs with TAPS.
+L + 1 samples in release 1.2, and a few read the last tap's weights, so the
+stimulus too differs with TAPS.
 
 The ``pair_*`` folders are for the ``stap_pair`` testbench. Their stimulus
 uses kind 01 for samples of ``u_l1`` (ID 1, first on the chain) and kind 05
@@ -29,10 +29,54 @@
 small and very large step exponents, guard timers of 0 and 200, and writes to
 every element register address through IDs 1, 2 and 15.
 
-``directed`` plays ``smoke`` and the four directed cases of the second review
+``directed`` plays ``smoke``, the four directed cases of the second review
 (``reference_latency``, ``preguard_elements``, ``fill_boundary`` and
-``disabled_writes``) one after another, each from its own reset, because the
-sign-off bench takes at most twelve runs.
+``disabled_writes``), four cases of the fill clears
+(``preguard_after_clear_32``, ``preguard_after_clear_255``, ``fill_end`` and
+``reset_noise``) and ``step_gaps`` one after another, each from its own
+reset, because the sign-off bench takes at most twelve runs.
+
+``step_gaps`` follows some odd samples with a gap of 12 edges and changes
+MU_SHIFT at each of them. Cycle 10 of such a slot comes before the next take,
+where the lanes copy the step of the update from the even sample before, and
+that step must keep the exponent of its own slot.
+
+Fill clears
+-----------
+
+These cases follow release 1.2's fill rule, under which a fill cleared in
+slot c ends in slot c + L and the look-ahead acts on every word written since
+the clear. The generator reads the figures below from the model's own
+outputs and slot trace and stops with ``CASE FAIL`` and a nonzero exit when
+one differs from what the rule gives for the case's settings.
+
+``preguard_after_clear_32`` (L 32, PRE_GUARD 31, so Pe = 31) and
+``preguard_after_clear_255`` (L 255, PRE_GUARD 8) have a single-sample pulse
+first detected at each of samples c + 1 to c + Pe - 1 after a reset, after an
+element's enable and after a LOOKAHEAD write of the value in force, one pulse
+for each clear. POST_GUARD is 0 and the other samples are a tone of steady
+power that never crosses the threshold. For a pulse at sample m, every output
+from c + L to m + L + TAPS - 1 must have ``out_blank`` set and output
+m + L + TAPS must have it clear.
+
+``fill_end`` writes LOOKAHEAD and enables an element again, at L 32 and at
+L 255, with no detection near. The first output with ``out_blank`` clear and
+the first slot whose solver window holds no freeze bit must both be
+c + L + TAPS - 1. Its last clear lowers L from 255 to 32 while a pre-guard of
+254 samples from a detection 100 samples earlier still runs, which the clear
+must stop.
+
+``reset_noise`` has noise from the first sample after the reset, at L 32 and
+the other settings at their reset values. Sample 0 is a detection, because
+the floor starts at zero, so the first clean output must be
+c + L + POST_GUARD + TAPS and the first slot with the solver free
+c + L + max(POST_GUARD, FREEZE_GUARD) + TAPS. The noise seed is one in which
+no later sample crosses while the floor settles.
+
+``late_enable`` runs elements 0, 1 and 3 at L 128 and enables element 2 for
+the first time at slot 1000, with a pulse on it three samples later. The
+fill shadow monitor's fault check runs it on each faulty copy of the RTL
+(``scripts/shadow_bench.sh --fault late_enable``).
 
 Resets
 ------
