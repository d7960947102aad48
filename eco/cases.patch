--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -56,12 +56,18 @@
         self.tones = []
         self.pulses = []
         self.spikes = {}
+        self.noise_steps = []
         self.cache = []
 
-    def tone(self, amplitude, frequency, start=0, stop=None, phases=None):
+    def tone(self, amplitude, frequency, start=0, stop=None, phases=None,
+             gains=(1, 1, 1, 1), focus_only=False):
         if phases is None:
             phases = [self.rng.uniform(0, 2 * math.pi) for _ in range(4)]
-        self.tones.append((amplitude, frequency, phases, start, stop))
+        self.tones.append((amplitude, frequency, phases, start, stop, gains))
+
+    def noise_step(self, start, level):
+        """Noise of the given level per rail from sample start on."""
+        self.noise_steps.append((start, level))
 
     def pulse(self, centre, amplitude, width=PULSE_WIDTH, frequency=None,
               offsets=(0, 0, 0, 0), gains=(1.0, 1.0, 1.0, 1.0)):
@@ -96,12 +102,16 @@
 
     def compute(self, k):
         values = []
+        noise = self.noise
+        for start, level in self.noise_steps:
+            if k >= start:
+                noise = level
         for e in range(4):
-            total = complex(self.noise_rng.gauss(0, self.noise),
-                            self.noise_rng.gauss(0, self.noise))
-            for amplitude, frequency, phases, start, stop in self.tones:
+            total = complex(self.noise_rng.gauss(0, noise),
+                            self.noise_rng.gauss(0, noise))
+            for amplitude, frequency, phases, start, stop, gains in self.tones:
                 if k >= start and (stop is None or k < stop):
-                    total += amplitude * cmath.exp(
+                    total += amplitude * gains[e] * cmath.exp(
                         1j * (2 * math.pi * frequency * k + phases[e]))
             for centre, amplitude, sigma, frequency, phases, offsets, gains \
                     in self.pulses:
@@ -340,9 +350,12 @@
         self.original_east = original_east
         self.rng = self.original.rng
 
-    def tone(self, amplitude, frequency, start=0, stop=None):
-        self.original.tone(amplitude, frequency, start, stop)
-        self.varied.tone(amplitude, -0.9 * frequency, start, stop)
+    def tone(self, amplitude, frequency, start=0, stop=None, phases=None,
+             gains=(1, 1, 1, 1), focus_only=False):
+        self.original.tone(amplitude, frequency, start, stop, phases, gains)
+        if not focus_only:
+            self.varied.tone(amplitude, -0.9 * frequency, start, stop, phases,
+                             gains)
 
     def pulse(self, centre, amplitude, **options):
         self.original.pulse(centre, amplitude, **options)
@@ -1471,6 +1484,689 @@
                      (case_reset_midtraffic, 1))
 
 
+# FLOOR RELEASE
+# Release 2.1 gives an element's floor the fast shift for 256 samples when a
+# held-floor run reaches its fifth tick (a slot of a sample n with n mod 256 =
+# 255). The cases below hold the model's trace to the trip sample that the
+# rule gives, to the detections after it and to the end of the blanking.
+
+DME_RATE = 27.5e6                    # release 2.0's sample rate
+DME_WIDTH = 3.5e-6 * DME_RATE        # half-amplitude width in samples
+DME_SPACING = {"X": round(12e-6 * DME_RATE), "Y": round(36e-6 * DME_RATE)}
+DME_PEAK = 30000                     # clipped at full scale
+RELEASE_LOOKAHEAD = 32
+TICK = 255                           # n mod 256 of a tick
+TRIP_TICKS = 4                       # ticks of a run before the one that trips it
+ADAPTATION_DROP_DB = 29              # interferer power, outputs 256 to 511 after the release
+
+
+def trip_sample(start):
+    """The fifth tick of a held-floor run from sample start."""
+    first = start + (TICK - start) % model.DEPTH
+    return first + TRIP_TICKS * model.DEPTH
+
+
+def next_phase(k, phase):
+    """First sample from k on whose number mod 256 is phase."""
+    return k + (phase - k) % model.DEPTH
+
+
+def detection_bound(thresh):
+    """Samples after the trip on which a constant interferer can still be detected."""
+    return math.ceil(math.log(thresh / (thresh - 16)) / math.log(4 / 3)) + 1
+
+
+def release_settings(post, thresh, extra=(), lookahead=RELEASE_LOOKAHEAD):
+    return ([(LOOKAHEAD, lookahead)] + every_element(POST_GUARD, post)
+            + every_element(THRESH, thresh) + list(extra))
+
+
+def stepped_tone(scene, levels, frequency, gains=(1, 1, 1, 1), focus_only=False):
+    """A tone whose amplitude changes at each (start, amplitude), with one phase throughout."""
+    phases = [scene.rng.uniform(0, 2 * math.pi) for _ in range(4)]
+    stops = [start for start, _ in levels[1:]] + [None]
+    for (start, amplitude), stop in zip(levels, stops):
+        if amplitude:
+            scene.tone(amplitude, frequency, start, stop, phases, gains, focus_only)
+
+
+def held_span(run, t, e, first, last):
+    """Longest run of samples from first to last with the element's blank bit set."""
+    longest = 0
+    length = 0
+    for n in range(first, last + 1):
+        length = length + 1 if run.slot(t(n))["bits"][e][1] else 0
+        longest = max(longest, length)
+    return longest
+
+
+def expect_trip(case, t, elements, start, window=True):
+    """Every sample of the run is blanked, and the release starts at the fifth tick."""
+    trip = trip_sample(start)
+
+    def check(run):
+        for e in elements:
+            for n in range(start, trip + 1):
+                slot = run.slot(t(n))
+                if not slot["bits"][e][1]:
+                    run.fail(f"element {e}: sample {n} of the run from {start} is not blanked")
+                if slot["release"][e] != (n == trip):
+                    run.fail(f"element {e}: the release after sample {n} is "
+                             f"{slot['release'][e]}, the run from {start} trips at {trip}")
+            if window:
+                released = [n for n in range(trip, trip + model.DEPTH + 2)
+                            if run.slot(t(n))["release"][e]]
+                expect(run, f"element {e}: samples with the release after the trip at {trip}",
+                       released, list(range(trip, trip + model.DEPTH)))
+    case.verify(check)
+    return trip
+
+
+def expect_no_trip(case, t, elements, first, last, longest=None):
+    """No release from first to last, and the longest held run, when given."""
+    def check(run):
+        for e in elements:
+            for n in range(first, last + 1):
+                if run.slot(t(n))["release"][e]:
+                    run.fail(f"element {e}: a release after sample {n}")
+            if longest is not None:
+                expect(run, f"element {e}: the longest held run from {first} to {last}",
+                       held_span(run, t, e, first, last), longest)
+    case.verify(check)
+
+
+def expect_clear_after(case, t, elements, trip, thresh, post, freeze, until):
+    """A constant interferer: detections end within K(T) of the trip, and the guards after them.
+
+    The first clean output and the first free solver slot follow from the
+    last detection, because the other elements see no detection.
+    """
+    taps = case.taps
+    bound = detection_bound(thresh)
+
+    def check(run):
+        lasts = []
+        for e in elements:
+            detected = [n for n in range(trip + 1, until)
+                        if run.slot(t(n))["bits"][e][0]]
+            if detected != list(range(trip + 1, trip + 1 + len(detected))):
+                run.fail(f"element {e}: detections after the trip at {trip} are {detected}")
+            last = detected[-1] if detected else trip
+            if last > trip + bound:
+                run.fail(f"element {e}: detected up to sample {last}, past the bound "
+                         f"{trip} + {bound} of THRESH {thresh:#x}")
+            for n in range(trip + 1, until):
+                _, blank, frozen = run.slot(t(n))["bits"][e]
+                if blank != (n <= last + post) or frozen != (n <= last + freeze):
+                    run.fail(f"element {e}: sample {n} has blank {blank} and freeze "
+                             f"{frozen}, the last detection {last}")
+            lasts.append(last)
+        last = max(lasts)
+        lookahead = run.slot(t(trip))["lookahead"]
+        clean = last + post + lookahead + taps
+        expect(run, f"the first clean output after the trip at {trip}",
+               first_clean(run, t, trip, until - 1), clean)
+        expect(run, f"the first slot with the solver free after the trip at {trip}",
+               first_free(run, t, trip, until - 1, taps),
+               last + max(post, freeze) + lookahead + taps)
+    case.verify(check)
+
+
+def expect_recovery(case, t, trip, post, until):
+    """A noisy interferer: outputs come back unblanked within the release, and the solver commits."""
+    taps = case.taps
+
+    def check(run):
+        lookahead = run.slot(t(trip))["lookahead"]
+        latest = trip + model.DEPTH + post + lookahead + taps
+        clean = first_clean(run, t, trip, min(latest, until - 1))
+        updates = [n for n in range(clean, until) if run.slot(t(n))["update"]]
+        if not updates:
+            run.fail(f"no update committed from output {clean} to {until - 1}")
+    case.verify(check)
+
+
+# M1: STEADY INTERFERERS
+
+def release_steps(case, post, thresh, levels, seed, k):
+    """Tone steps on every element from sample k, each held on until its release is over."""
+    scene = case.scene(seed, noise=0)
+    first, t = start(case, release_settings(post, thresh))
+    freeze = model.ELEMENT_RESET[FREEZE_GUARD]
+    settle = model.DEPTH + post + 96
+    schedule = [(0, levels[0])]
+    steps = []
+    for amplitude in levels[1:]:
+        schedule.append((k, amplitude))
+        trip = expect_trip(case, t, range(4), k)
+        steps.append((k, trip))
+        k = trip + settle
+    stepped_tone(scene, schedule, 0.0173)
+    for index, (begin, trip) in enumerate(steps):
+        until = steps[index + 1][0] if index + 1 < len(steps) else k
+        expect_clear_after(case, t, range(4), trip, thresh, post, freeze, until)
+    case.stream(scene, first, k)
+    case.reads(t(k) + 6, DETECTOR + [STATUS])
+    return case
+
+
+def release_noisy(case, post, seed):
+    """A steady tone in noise at the reset threshold, then a broadband noise step."""
+    scene = case.scene(seed, noise=120)
+    first, t = start(case, release_settings(post, model.ELEMENT_RESET[THRESH]))
+    begin = 300
+    trip = trip_sample(begin)
+    until = trip + model.DEPTH + post + 200
+    scene.tone(1500, 0.0217, begin, until if post else None)
+    expect_trip(case, t, range(4), begin)
+    expect_recovery(case, t, trip, post, until)
+    count = until
+    if post:
+        # Without a post-guard the run breaks at the step's quiet samples, and
+        # each of them lifts the floor as in release 2.0.
+        scene.noise_step(until, 40)
+        begin = next_phase(until + 300, 0)
+        scene.noise_step(begin, 1400)
+        trip = expect_trip(case, t, range(4), begin)
+        count = trip + model.DEPTH + post + 200
+        expect_recovery(case, t, trip, post, count)
+    case.stream(scene, first, count)
+    case.reads(t(count) + 6, DETECTOR + WEIGHTS[:8])
+    return case
+
+
+def release_steps_0(case):
+    release_steps(case, 0, 0x11, (1000, 1040, 2047), 3101, 255)
+    return case
+
+
+def release_steps_4(case):
+    release_steps(case, 4, 0xFF, (120, 500, 2047), 3102, 256)
+    return case
+
+
+def release_steps_255(case):
+    release_steps(case, 255, 0x11, (1000, 1040, 2047), 3103, 400)
+    return case
+
+
+def release_steps_high(case):
+    release_steps(case, 0, 0xFF, (120, 500, 2047), 3104, 511)
+    return case
+
+
+def release_noisy_0(case):
+    return release_noisy(case, 0, 3111)
+
+
+def release_noisy_4(case):
+    return release_noisy(case, 4, 3112)
+
+
+def release_noisy_255(case):
+    return release_noisy(case, 255, 3113)
+
+
+def case_floor_release(case):
+    return in_sequence(case, release_steps_0, release_steps_4, release_steps_255,
+                       release_steps_high)
+
+
+def case_floor_release_noise(case):
+    return in_sequence(case, release_noisy_0, release_noisy_4, release_noisy_255)
+
+
+# M2: RUN LENGTHS, PULSES AND EVENTS DURING A RUN
+
+def release_run_lengths(case):
+    # A constant interferer on a constant background at POST_GUARD 0, so the
+    # run is exactly as long as the interferer. From a tick W is 1,024 and
+    # from the sample after one 1,279. Runs of W samples or fewer never trip.
+    scene = case.scene(3201, noise=0)
+    first, t = start(case, release_settings(0, 0x80))
+    schedule = [(0, 400)]
+    k = 100
+    for phase, length in ((255, 1023), (255, 1024), (255, 1025),
+                          (0, 1278), (0, 1279), (0, 1280)):
+        begin = next_phase(k, phase)
+        end = begin + length
+        schedule += [(begin, 1600), (end, 400)]
+        if length == trip_sample(begin) - begin + 1:
+            expect_trip(case, t, range(4), begin)
+            k = end + model.DEPTH + 1
+        else:
+            expect_no_trip(case, t, range(4), begin, end, length)
+            k = end + 1
+    stepped_tone(scene, schedule, 0.0219)
+    k += 64
+    case.stream(scene, first, k)
+    case.reads(t(k) + 6, DETECTOR)
+    return case
+
+
+def release_dme(case):
+    # DME pulse pairs far over full scale on a silent input, at the lowest
+    # threshold over 1.0 and the longest post-guard. No run reaches W, so
+    # nothing trips and the blanking is release 2.0's. A steady background
+    # is left out on purpose, because a pulse beating with it pulls the floor
+    # under the background's own power at this threshold.
+    scene = case.scene(3202, noise=0)
+    first, t = start(case, release_settings(255, 0x11))
+    k = 600
+    spans = []
+    for mode in ("X", "Y", "X", "Y"):
+        for centre in (k, k + DME_SPACING[mode]):
+            scene.pulse(centre, DME_PEAK, width=DME_WIDTH, offsets=(0, 1, 2, 3))
+        spans.append((k - 400, k + DME_SPACING[mode] + 500))
+        k += DME_SPACING[mode] + 900
+    for begin, end in spans:
+        expect_no_trip(case, t, range(4), begin, end)
+
+    def check(run):
+        for begin, end in spans:
+            for e in range(4):
+                longest = held_span(run, t, e, begin, end)
+                if not 500 <= longest <= 1024:
+                    run.fail(f"element {e}: the longest held run from {begin} to "
+                             f"{end} is {longest} samples")
+    case.verify(check)
+    case.stream(scene, first, k)
+    case.reads(t(k) + 6, DETECTOR)
+    return case
+
+
+def release_tick_in_fill(case):
+    # A LOOKAHEAD write at L 255 restarts the fill so that a tick lies among
+    # its last samples, and the interferer comes on before that tick. The
+    # fill's fast shift does not reach it at THRESH 0x11, so the element
+    # blanks across the tick, but the tick is not one of the run's ticks.
+    scene = case.scene(3203, noise=0)
+    lookahead = 255
+    first, t = start(case, release_settings(0, 0x11, lookahead=lookahead))
+    clear = 2
+    case.write_at(t(clear) - 2, LOOKAHEAD, lookahead)
+    begin = fill_done(case, clear, lookahead)
+    tick = next_phase(begin - 4, TICK)
+    assert tick < begin, (tick, begin)
+    stepped_tone(scene, [(0, 300), (begin - 4, 1200)], 0.0191)
+    trip = expect_trip(case, t, range(4), begin)
+
+    def check(run):
+        slot = run.slot(t(tick))
+        expect(run, "the fill flags in the tick's slot", slot["fill"], [True] * 4)
+        expect(run, "the blank bits in the tick's slot",
+               [bits[1] for bits in slot["bits"]], [True] * 4)
+        for n in range(clear, begin):
+            if run.slot(t(n))["run"] != [0] * 4:
+                run.fail(f"a run counted in slot {n} of the fill")
+        expect(run, "the fill flags in the first slot past the fill",
+               run.slot(t(begin))["fill"], [False] * 4)
+    case.verify(check)
+    until = trip + model.DEPTH + 64
+    expect_clear_after(case, t, range(4), trip, 0x11, 0,
+                       model.ELEMENT_RESET[FREEZE_GUARD], until)
+    case.stream(scene, first, until)
+    case.reads(t(until) + 6, DETECTOR)
+    return case
+
+
+def release_one_element(case):
+    # An interferer on element 1 alone. Only its floor is released, and the
+    # outputs are blanked while it alone blanks.
+    scene = case.scene(3301, noise=0)
+    scene.tone(300, 0.0191, gains=(1, 0, 1, 1))
+    first, t = start(case, release_settings(4, 0x80))
+    begin = 420
+    stepped_tone(scene, [(0, 300), (begin, 1200)], 0.0191, gains=(0, 1, 0, 0))
+    trip = expect_trip(case, t, [1], begin)
+    until = trip + model.DEPTH + 64
+    expect_no_trip(case, t, [0, 2, 3], 0, until - 1)
+    expect_clear_after(case, t, [1], trip, 0x80, 4, model.ELEMENT_RESET[FREEZE_GUARD],
+                       until)
+    case.stream(scene, first, until)
+    case.reads(t(until) + 6, DETECTOR)
+    return case
+
+
+def release_in_pulse(case):
+    # The run starts with a flat pulse and the interferer comes on under it,
+    # so the run is counted from the pulse's first sample.
+    scene = case.scene(3302, noise=0)
+    first, t = start(case, release_settings(0, 0x80))
+    begin = 700
+    for k in range(begin, begin + 24):
+        for e in range(4):
+            scene.spike(k, e, PULSE)
+    stepped_tone(scene, [(0, 300), (begin + 12, 1200)], 0.0191)
+    trip = expect_trip(case, t, range(4), begin)
+    until = trip + model.DEPTH + 64
+    expect_clear_after(case, t, range(4), trip, 0x80, 0,
+                       model.ELEMENT_RESET[FREEZE_GUARD], until)
+    case.stream(scene, first, until)
+    case.reads(t(until) + 6, DETECTOR)
+    return case
+
+
+def release_in_fill(case):
+    # The interferer comes on four samples before the end of a fill that a
+    # LOOKAHEAD write started. The fill's fast shift does not reach it at
+    # THRESH 0x11, and the run is counted from the first slot past the fill.
+    scene = case.scene(3303, noise=0)
+    first, t = start(case, release_settings(0, 0x11))
+    clear = 300
+    case.write_at(t(clear) - 2, LOOKAHEAD, RELEASE_LOOKAHEAD)
+    begin = fill_done(case, clear, RELEASE_LOOKAHEAD)
+    stepped_tone(scene, [(0, 300), (begin - 4, 1200)], 0.0191)
+    trip = expect_trip(case, t, range(4), begin)
+
+    def check(run):
+        for n in range(clear, begin):
+            if run.slot(t(n))["run"] != [0] * 4:
+                run.fail(f"a run counted in slot {n} of the fill")
+    case.verify(check)
+    until = trip + model.DEPTH + 64
+    expect_clear_after(case, t, range(4), trip, 0x11, 0,
+                       model.ELEMENT_RESET[FREEZE_GUARD], until)
+    case.stream(scene, first, until)
+    case.reads(t(until) + 6, DETECTOR)
+    return case
+
+
+def release_enable(case):
+    # Element 2 is disabled during its run, which keeps its run count, and is
+    # enabled again, which restarts its fill. The fill's fast shift takes the
+    # floor to the interferer, so nothing trips.
+    scene = case.scene(3304, noise=0)
+    scene.tone(300, 0.0191, gains=(1, 1, 0, 1))
+    post = 4
+    first, t = start(case, release_settings(post, 0x80))
+    begin = 300
+    stepped_tone(scene, [(0, 300), (begin, 1200)], 0.0191, gains=(0, 0, 1, 0))
+    off = 900
+    on = 1100
+    case.write_at(t(off) - 2, ELEM_EN, 0xB)
+    case.write_at(t(on) - 2, ELEM_EN, 0xF)
+    until = on + 1500
+    expect_no_trip(case, t, range(4), 0, until - 1)
+    taps = case.taps
+
+    def check(run):
+        kept = run.slot(t(off - 1))["run"][2]
+        expect(run, "element 2's run count before the disable", kept, 2)
+        for n in range(off, on):
+            expect(run, f"element 2's run count in slot {n}, disabled",
+                   run.slot(t(n))["run"][2], kept)
+        expect(run, "element 2's run count in the slot of the enable",
+               run.slot(t(on))["run"][2], 0)
+        detected = [n for n in range(on, until) if run.slot(t(n))["bits"][2][0]]
+        if not detected or detected[-1] >= on + detection_bound(0x80):
+            run.fail(f"element 2's detections after the enable are {detected}")
+        expect(run, "the first clean output after the enable",
+               first_clean(run, t, on, until - 1),
+               detected[-1] + post + RELEASE_LOOKAHEAD + taps)
+    case.verify(check)
+    case.stream(scene, first, until)
+    case.reads(t(until) + 6, DETECTOR + [ELEM_EN])
+    return case
+
+
+def release_lookahead_write(case):
+    # A LOOKAHEAD write of the value in force during the run restarts every
+    # fill, which ends the run before it trips.
+    scene = case.scene(3305, noise=0)
+    post = 4
+    first, t = start(case, release_settings(post, 0x80))
+    begin = 300
+    stepped_tone(scene, [(0, 300), (begin, 1200)], 0.0191)
+    clear = 1000
+    case.write_at(t(clear) - 2, LOOKAHEAD, RELEASE_LOOKAHEAD)
+    until = clear + 1500
+    expect_no_trip(case, t, range(4), 0, until - 1)
+    taps = case.taps
+
+    def check(run):
+        last = max(n for n in range(clear, until)
+                   if any(run.slot(t(n))["bits"][e][0] for e in range(4)))
+        if last >= clear + detection_bound(0x80):
+            run.fail(f"detected up to sample {last} after the clear in slot {clear}")
+        expect(run, "the first clean output after the LOOKAHEAD write",
+               first_clean(run, t, clear, until - 1),
+               max(last + post + RELEASE_LOOKAHEAD + taps,
+                   clear + RELEASE_LOOKAHEAD + taps - 1))
+    case.verify(check)
+    case.stream(scene, first, until)
+    case.reads(t(until) + 6, DETECTOR + [LOOKAHEAD])
+    return case
+
+
+def release_reset(case):
+    # A reset during the run clears the run count. After it the floor starts
+    # at zero and the fill takes it to the interferer, as after any reset.
+    scene = case.scene(3306, noise=0)
+    settings = release_settings(4, 0x80)
+    first, t = start(case, settings)
+    begin = 300
+    stepped_tone(scene, [(0, 300), (begin, 1200)], 0.0191)
+    cut = 1000
+    case.stream(scene, first, cut)
+    expect_no_trip(case, t, range(4), 0, cut - 1)
+    edge = case.reset(t(cut) + 3)
+    again = configure(case, edge + 2, settings)
+
+    def u(k):
+        return again + 6 * k
+    count = 600
+    case.stream(scene, again, count, start=cut)
+    expect_no_trip(case, u, range(4), 0, count - 1)
+    taps = case.taps
+    post = 4
+    freeze = model.ELEMENT_RESET[FREEZE_GUARD]
+
+    def check(run):
+        expect(run, "the run count before the reset", run.slot(t(cut - 1))["run"], [2] * 4)
+        expect(run, "the run count after the reset", run.slot(u(0))["run"], [0] * 4)
+        expect(run, "the first clean output after the reset",
+               first_clean(run, u, 0, count - 1), RELEASE_LOOKAHEAD + post + taps)
+        expect(run, "the first slot with the solver free after the reset",
+               first_free(run, u, 0, count - 1, taps),
+               RELEASE_LOOKAHEAD + max(post, freeze) + taps)
+    case.verify(check)
+    case.reads(u(count) + 6, DETECTOR)
+    return case
+
+
+def release_pulse_at_trip(case):
+    # A flat pulse lies across the deciding tick of a new interferer's run.
+    # The run trips there all the same, the floor follows the pulse up and
+    # then down, and the blanking ends within the release.
+    scene = case.scene(3307, noise=60)
+    post = 4
+    first, t = start(case, release_settings(post, 0x80))
+    begin = 600
+    stepped_tone(scene, [(0, 300), (begin, 1200)], 0.0191)
+    trip = trip_sample(begin)
+    for k in range(trip - 20, trip + 21):
+        for e in range(4):
+            scene.spike(k, e, PULSE)
+    expect_trip(case, t, range(4), begin)
+    until = trip + model.DEPTH + 300
+    expect_recovery(case, t, trip, post, until)
+    case.stream(scene, first, until)
+    case.reads(t(until) + 6, DETECTOR)
+    return case
+
+
+def release_adaptation(case):
+    # After the release the solver, at the reset MU_SHIFT, cancels the
+    # interferer. Outputs 256 to 511 after the first clean one must carry at
+    # most its input power less ADAPTATION_DROP_DB, which the noise limits.
+    scene = case.scene(3308, noise=20)
+    amplitude = 1000
+    first, t = start(case, release_settings(4, 0x80))
+    begin = 300
+    stepped_tone(scene, [(0, 0), (begin, amplitude)], 0.0191)
+    trip = expect_trip(case, t, range(4), begin)
+    count = trip + model.DEPTH + 600
+    expect_recovery(case, t, trip, 4, count)
+
+    def check(run):
+        clean = first_clean(run, t, trip, count - 1)
+        window = [run.slot(t(n)) for n in range(clean + 256, clean + 512)]
+        if any(slot["blank"] for slot in window):
+            run.fail(f"a blanked output from {clean + 256} to {clean + 511}")
+
+        # y carries two fraction bits
+        power = sum(i * i + q * q for slot in window for i, q in [slot["y"]])
+        power /= 16 * len(window)
+        drop = 10 * math.log10(amplitude * amplitude / power)
+        if drop < ADAPTATION_DROP_DB:
+            run.fail(f"the interferer's power at the output fell by {drop:.1f} dB")
+    case.verify(check)
+    case.stream(scene, first, count)
+    case.reads(t(count) + 6, WEIGHTS[:16])
+    return case
+
+
+def release_one_instance(case):
+    # The interferer reaches one instance of the pair only.
+    scene = case.scene(3309, noise=40)
+    scene.tone(300, 0.0191)
+    first, t = start(case, release_settings(4, 0x80))
+    begin = 256
+    stepped_tone(scene, [(begin, 1200)], -0.0377, focus_only=True)
+    count = trip_sample(begin) + model.DEPTH + 300
+    case.stream(scene, first, count)
+    case.reads(t(count) + 6, DETECTOR + [STATUS])
+    return case
+
+
+def release_enable_at_tick(case):
+    # Element 1 is disabled after the fourth tick of its run and enabled again
+    # by a write that lands in the slot of the next tick, after that slot's
+    # enable was taken. The element does not run in that slot, so nothing
+    # trips there. After the refill its floor is in the slow shift up to the
+    # next tick, where FLOOR_HI and FLOOR_LO are read.
+    scene = case.scene(3310, noise=40)
+    scene.tone(300, 0.0191, gains=(1, 0, 1, 1))
+    lookahead = 128
+    post = 4
+    first, t = start(case, release_settings(post, 0x80, lookahead=lookahead))
+    begin = TICK
+    stepped_tone(scene, [(0, 300), (begin, 1200)], 0.0191, gains=(0, 1, 0, 0))
+    off = begin + 3 * model.DEPTH + 8
+    on = trip_sample(begin)
+    case.write_at(t(off) - 2, ELEM_EN, 0xD)
+    case.write_at(t(on) + 2, ELEM_EN, 0xF)
+    refilled = fill_done(case, on + 1, lookahead)
+    tick = on + model.DEPTH
+    read = tick - 40
+    case.reads(t(read), [element_register(1, FLOOR_HI), element_register(1, FLOOR_LO)])
+    until = tick + 8
+    expect_no_trip(case, t, range(4), 0, until - 1)
+
+    def check(run):
+        expect(run, "element 1's run count after its fourth tick",
+               run.slot(t(off - 1))["run"][1], TRIP_TICKS)
+        for n in range(off, on + 1):
+            slot = run.slot(t(n))
+            expect(run, f"element 1's enable in slot {n}", slot["enable"][1], False)
+            expect(run, f"element 1's run count in slot {n}, disabled", slot["run"][1],
+                   TRIP_TICKS)
+        filling = [n for n in range(on, tick + 1) if run.slot(t(n))["fill"][1]]
+        expect(run, "element 1's fill after the enable", filling,
+               list(range(on + 1, refilled)))
+        expect(run, "element 1's run count after the enable",
+               run.slot(t(on + 1))["run"][1], 0)
+        detected = [n for n in range(on + 1, tick) if run.slot(t(n))["bits"][1][0]]
+        if not detected or detected[-1] >= on + 1 + detection_bound(0x80):
+            run.fail(f"element 1's detections after the enable are {detected}")
+        for n in range(detected[-1] + post + 1, tick + 1):
+            if run.slot(t(n))["bits"][1][1]:
+                run.fail(f"element 1 blanks sample {n} after the refill")
+    case.verify(check)
+    case.stream(scene, first, until)
+    case.reads(t(until) + 6, DETECTOR + [ELEM_EN])
+    return case
+
+
+def release_reset_in_release(case):
+    # A reset between the deciding tick and the next one ends the release.
+    # After it the fill of L 128 ends at sample 128 and the floor takes the
+    # slow shift from there, so FLOOR_HI and FLOOR_LO are read before sample 255.
+    scene = case.scene(3311, noise=40)
+    lookahead = 128
+    post = 4
+    settings = release_settings(post, 0x80, lookahead=lookahead)
+    first, t = start(case, settings)
+    begin = TICK
+    stepped_tone(scene, [(0, 300), (begin, 1200)], 0.0191)
+    trip = expect_trip(case, t, range(4), begin, window=False)
+    cut = trip + 24
+    case.stream(scene, first, cut)
+    edge = case.reset(t(cut) + 3)
+    again = configure(case, edge + 2, settings)
+
+    def u(k):
+        return again + 6 * k
+    count = model.DEPTH + 8
+    case.stream(scene, again, count, start=cut)
+    read = TICK - 40
+    case.reads(u(read), [element_register(e, offset) for e in range(4)
+                         for offset in (FLOOR_HI, FLOOR_LO)])
+    expect_no_trip(case, u, range(4), 0, count - 1)
+    refilled = fill_done(case, 0, lookahead)
+
+    def check(run):
+        for n in range(trip, cut):
+            expect(run, f"the release in slot {n}", run.slot(t(n))["release"], [True] * 4)
+        for n in range(count):
+            slot = run.slot(u(n))
+            expect(run, f"the fill flags in slot {n} after the reset", slot["fill"],
+                   [n < refilled] * 4)
+        for n in range(refilled, count):
+            if any(bits[1] for bits in run.slot(u(n))["bits"]):
+                run.fail(f"sample {n} after the reset is blanked")
+    case.verify(check)
+    case.reads(u(count) + 6, DETECTOR)
+    return case
+
+
+def case_floor_release_runs(case):
+    return in_sequence(case, release_run_lengths, release_dme, release_tick_in_fill)
+
+
+def case_floor_release_events(case):
+    return in_sequence(case, release_one_element, release_in_pulse, release_in_fill,
+                       release_enable, release_lookahead_write, release_reset,
+                       release_pulse_at_trip, release_adaptation, release_enable_at_tick,
+                       release_reset_in_release)
+
+
+# The sign-off bench takes twelve runs, so these play locked cases in pairs to
+# make room for the floor release cases.
+def case_lookahead(case):
+    return in_sequence(case, case_lookahead_32, case_lookahead_255)
+
+
+def case_enables(case):
+    return in_sequence(case, case_disable_element, case_gating_toggle)
+
+
+def case_guards(case):
+    return in_sequence(case, case_preguard_limits, case_staggered_lookahead)
+
+
+def case_resets(case):
+    return in_sequence(case, case_reset_midtraffic, case_chain_corners)
+
+
+def case_pair_floor_release(case):
+    # The pair's twelve runs are all taken, so this case first replays
+    # reset_midtraffic's phases.
+    return in_phases(case, (case_reset_midtraffic, 2), (case_reset_midtraffic, 1),
+                     (release_one_instance, 1), (release_one_instance, 2))
+
+
 CASE_BUILDERS = [case_smoke, case_workload, case_lookahead_32,
                  case_lookahead_255, case_staggered_lookahead,
                  case_disable_element, case_gating_toggle,
@@ -1486,7 +2182,11 @@
                  case_pair_staggered_lookahead, case_pair_disable_element,
                  case_pair_gating_toggle, case_pair_fill_and_l_change,
                  case_pair_preguard_limits, case_pair_adaptation_readback,
-                 case_pair_chain_corners, case_pair_reset_midtraffic]
+                 case_pair_chain_corners, case_pair_reset_midtraffic,
+                 case_floor_release, case_floor_release_noise,
+                 case_floor_release_runs, case_floor_release_events,
+                 case_lookahead, case_enables, case_guards, case_resets,
+                 case_pair_floor_release]
 
 
 def main():
