import os
import sys
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import gen_cases as gen  # noqa: E402
import stap_model as model  # noqa: E402


def sealed(case):
    """The case's events in order, with its end event."""
    case.events.sort(key=lambda event: (event[0], event[1]))
    case.events.append((case.end_edge(), model.KIND_END, 0))
    return case.events


def events_of(builder, taps=model.DEFAULT_TAPS, pair=False):
    case = gen.Case(builder.__name__[len("case_"):], taps=taps, pair=pair)
    builder(case)
    return sealed(case)


def run(events, taps=model.DEFAULT_TAPS, block_class=model.Stap):
    """Model run with a trace; returns (block, trace)."""
    by_edge, low, end = model.expand(events)
    block = block_class(taps, 1)
    block.trace = []
    for edge in range(end + 1):
        here = by_edge.get(edge, {})
        block.step(edge, edge in low, here.get(model.KIND_SAMPLE),
                   here.get(model.KIND_BYTE))
    return block, block.trace


def element_value(payload, e):
    smp_i = payload >> 48
    smp_q = payload & ((1 << 48) - 1)
    return (model.signed(smp_i >> 12 * e, 12), model.signed(smp_q >> 12 * e, 12))


def epochs(trace):
    """Split a trace at every reset, where the sample numbers restart."""
    parts = []
    for record in trace:
        if record["n"] == 0 or not parts:
            parts.append([])
        parts[-1].append(record)
    return parts


class ReferenceTapLatency(unittest.TestCase):
    """A sample reaches the output through the reference tap 6L + K edges later."""

    def test_markers(self):
        self.check(gen.case_reference_latency, (2, 3, 4))

    def test_markers_in_directed(self):
        # No other sample or output of the combined case may look like a marker.
        self.check(gen.case_directed, (2, 3, 4))

    def check(self, builder, taps_values):
        marker_out = tuple(4 * value & 0xFFFF for value in gen.LATENCY_MARKER)
        for taps in taps_values:
            events = events_of(builder, taps)
            takes = [edge for edge, kind, payload in events
                     if kind == model.KIND_SAMPLE
                     and element_value(payload, 0) == gen.LATENCY_MARKER]
            self.assertEqual(len(takes), len(gen.LATENCY_MARKERS), taps)
            block, _ = run(events, taps)
            seen = [(edge, record[2]) for edge, record in block.outputs
                    if (record[4], record[5]) == marker_out]
            self.assertEqual(len(seen), len(takes), taps)
            for take, (edge, lookahead) in zip(takes, seen):
                # the output register is loaded at the edge before it is seen
                excess = edge - 1 - take - 6 * lookahead
                self.assertEqual(excess, model.LATENCY_K, (taps, take, lookahead))


class PreGuardPerElement(unittest.TestCase):
    """Each element blanks its own Pe samples before each of its detections."""

    def test_blanking(self):
        block, trace = run(events_of(gen.case_preguard_elements))
        post_guard = (2, 6, 0, 3)
        by_slot = {record["n"]: record for record in trace}
        detections = {e: [record["n"] for record in trace
                          if record["n"] >= 100 and record["bits"][e][0]]
                      for e in range(4)}
        for e in range(4):
            expected = sorted(k for k, element in gen.PREGUARD_SPIKES
                              if element == e)
            self.assertEqual(detections[e], expected, e)

        # Pe must not change over the look-ahead reads that can see m.
        lookahead = trace[0]["lookahead"]
        self.assertTrue(all(record["lookahead"] == lookahead for record in trace))
        intervals = {e: [] for e in range(4)}
        for e in range(4):
            for m in detections[e]:
                read_slot = m + lookahead
                pe = by_slot[read_slot]["pe"]
                self.assertTrue(all(by_slot[k]["pe"] == pe for k in
                                    range(read_slot - 20, read_slot + 1)))
                intervals[e].append((m - pe, m + post_guard[e]))

        checked = 0
        for record in trace:
            sample = record["n"] - lookahead
            if sample < 150 or any(record["fill"]):
                continue
            for e in range(4):
                blanked = any(low <= sample <= high for low, high in intervals[e])
                self.assertEqual(record["b"][e], blanked, (record["n"], e))
                checked += 1
        self.assertGreater(checked, 3000)


class FillWindow(unittest.TestCase):
    """No output or update uses a tap that holds no sample written since the clear."""

    CASES = (gen.case_fill_boundary, gen.case_fill_and_l_change,
             gen.case_disable_element, gen.case_gating_toggle,
             gen.case_reset_midtraffic, gen.case_smoke)

    def check(self, builder, taps):
        _, trace = run(events_of(builder, taps), taps)
        incomplete = 0
        updates_after_fill = 0
        for part in epochs(trace):
            clear = [None] * 4
            for record in part:
                n = record["n"]
                complete = True
                for e in range(4):
                    if record["fill_count"][e] == 1:
                        clear[e] = n
                    if not record["enable"][e]:
                        continue
                    written = record["written"][e]
                    if any(w is None or w < clear[e] for w in written):
                        complete = False
                if not complete:
                    incomplete += 1
                    self.assertTrue(record["blank"], (builder.__name__, taps, n))
                    self.assertFalse(record["update"], (builder.__name__, taps, n))
                elif record["update"]:
                    updates_after_fill += 1
        self.assertGreater(incomplete, 0)
        self.assertGreater(updates_after_fill, 0)

    def test_cases(self):
        for builder in self.CASES:
            self.check(builder, model.DEFAULT_TAPS)

    def test_taps(self):
        for taps in (3, 4):
            self.check(gen.case_fill_boundary, taps)

    def test_first_complete_output(self):
        # With no detection near it, output c + L + TAPS - 1 is the first
        # one clear after a fill cleared in slot c. The clear at reset is left
        # out, because the floor starts at zero and the first samples detect.
        for taps in (2, 3, 4):
            _, trace = run(events_of(gen.case_fill_boundary, taps), taps)
            self.assertFalse(any(any(record["bits"][e][0] for e in range(4))
                                 for record in trace if record["n"] > 20))
            by_slot = {record["n"]: record for record in trace}
            clears = sorted({record["n"] for record in trace
                             if 1 in record["fill_count"]})
            self.assertEqual(clears, [0, 400, 700])
            for c in clears[1:]:
                lookahead = by_slot[c]["lookahead"]
                first = c + lookahead + taps - 1
                self.assertTrue(all(by_slot[n]["blank"] for n in range(c, first)))
                self.assertFalse(by_slot[first]["blank"], (taps, c))

                # Between the fill and the first clear output lies an update
                # slot (even n), which would adapt on fill zeros without b.
                past_fill = [n for n in range(c, first)
                             if not any(by_slot[n]["fill"])]
                self.assertTrue(any(n % 2 == 0 for n in past_fill), (taps, c))


class LostWrites(model.Stap):
    """A block whose element 2 ignores register writes while disabled."""

    def write_register(self, address, value):
        if address >> 4 == 3 and not self.regs[0x02] >> 2 & 1:
            return
        super().write_register(address, value)


class WritesWhileDisabled(unittest.TestCase):
    """Settings written to a disabled element are kept and used once it is enabled."""

    def test_new_settings_used(self):
        events = events_of(gen.case_disabled_writes)
        block, trace = run(events)
        lost, lost_trace = run(events, block_class=LostWrites)
        spikes = [560, 640, 720, 800]
        detected = [record["n"] for record in trace
                    if record["n"] in spikes and record["bits"][2][0]]
        missed = [record["n"] for record in lost_trace
                  if record["n"] in spikes and record["bits"][2][0]]
        self.assertEqual(detected, spikes)
        self.assertEqual(missed, [])
        self.assertNotEqual(block.outputs, lost.outputs)
        self.assertNotEqual(block.forwarded, lost.forwarded)


class FirstAcceptingEdge(unittest.TestCase):
    """After every reset, accesses at R + 1 are ignored and those at R + 2 taken."""

    def check(self, builder, pair):
        events = events_of(builder, pair=pair)
        if pair:
            west, east, forwarded = model.run_pair(events)
            takes = {model.KIND_SAMPLE: {record[0] for record in west},
                     model.KIND_SAMPLE_L5: {record[0] for record in east}}
            chain_delay = 2
        else:
            records, forwarded = model.run_single(events)
            takes = {model.KIND_SAMPLE: {record[0] for record in records}}
            chain_delay = 1
        at = {(edge, kind): payload for edge, kind, payload in events}
        seen = {edge for edge, _, _ in forwarded}
        releases = [edge + length for edge, kind, length in events
                    if kind == model.KIND_RESET]
        self.assertGreaterEqual(len(releases), 2)
        for released in releases:
            for kind, taken in takes.items():
                self.assertIn((released + 1, kind), at, (released, kind))
                self.assertIn((released + 2, kind), at, (released, kind))
                self.assertFalse(released + 1 in taken, (released, kind))
                self.assertTrue(released + 2 in taken, (released, kind))

            # a start byte at R + 1 is dropped, a start at R + 2 is forwarded
            self.assertEqual(at[released + 1, model.KIND_BYTE] >> 8, 1, released)
            self.assertFalse(released + 1 + chain_delay in seen, released)
            first = at[released + 2, model.KIND_BYTE] >> 8
            self.assertEqual(released + 2 + chain_delay in seen, first == 1, released)

    def test_macro(self):
        self.check(gen.case_reset_midtraffic, False)

    def test_pair(self):
        for builder in (gen.case_pair_reset, gen.case_pair_reset_midtraffic):
            self.check(builder, True)


class ZeroEnergy(unittest.TestCase):
    """An update from a window of zero samples is committed and moves no weight."""

    def test_zero_window(self):
        case = gen.Case("zero_energy")
        first, t = gen.start(case, [(gen.LOOKAHEAD, 32), (gen.MU_SHIFT, 15)])
        case.stream(gen.MarkedStream((0, 0), (0, 0), ()), first, 120)
        block, trace = run(sealed(case))
        updates = [record["n"] for record in trace
                   if record["update"] and not any(record["fill"])]
        self.assertGreater(len(updates), 40)
        self.assertTrue(all(record["y"] == (0, 0) for record in trace))
        expected = [[[0, 0] for _ in range(block.taps)] for _ in range(4)]
        expected[0][block.reference] = [16384, 0]
        self.assertEqual(block.weight_visible, expected)


if __name__ == "__main__":
    unittest.main()
