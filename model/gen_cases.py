import argparse
import cmath
import math
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import stap_model as model  # noqa: E402

ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..")
CASES = os.path.join(ROOT, "tests", "cases")

RATE = 22.92e6
PULSE_WIDTH = 3.5e-6 * RATE        # half-amplitude width in samples
PAIR_SPACING = round(12e-6 * RATE)
FULL_SCALE = 2047

WRITE = 1
READ = 2
BROADCAST = 15
VARIED_SEED = 5000

INFO = 0x00
CONTROL = 0x01
ELEM_EN = 0x02
LOOKAHEAD = 0x03
PRE_GUARD = 0x04
MU_SHIFT = 0x05
STATUS = 0x06
SAMPLE_COUNT = 0x07


def element_register(e, offset):
    return 0x10 * (e + 1) + offset


THRESH, POST_GUARD, FREEZE_GUARD, FLOOR_SHIFT = 0, 1, 2, 3
PULSE_COUNT, FLOOR_HI, FLOOR_LO = 4, 5, 6


def weight_register(e, k, part):
    return 0x80 + 0x10 * e + 2 * k + part


# SIGNAL SCENES

class Scene:
    """Four-element baseband signal, indexed by stream position."""

    def __init__(self, seed, noise=150.0):
        self.rng = random.Random(seed)
        self.noise_rng = random.Random(seed + 1)
        self.noise = noise
        self.tones = []
        self.pulses = []
        self.spikes = {}
        self.cache = []

    def tone(self, amplitude, frequency, start=0, stop=None, phases=None):
        if phases is None:
            phases = [self.rng.uniform(0, 2 * math.pi) for _ in range(4)]
        self.tones.append((amplitude, frequency, phases, start, stop))

    def pulse(self, centre, amplitude, width=PULSE_WIDTH, frequency=None,
              offsets=(0, 0, 0, 0), gains=(1.0, 1.0, 1.0, 1.0)):
        if frequency is None:
            frequency = self.rng.uniform(-0.04, 0.04)
        phases = [self.rng.uniform(0, 2 * math.pi) for _ in range(4)]
        sigma = width / (2 * math.sqrt(2 * math.log(2)))
        self.pulses.append((centre, amplitude, sigma, frequency, phases,
                            offsets, gains))

    def spike(self, k, e, value):
        assert not self.cache
        self.spikes[k, e] = value

    def pulse_pair(self, centre, amplitude, **options):
        self.pulse(centre, amplitude, **options)
        self.pulse(centre + PAIR_SPACING, amplitude, **options)

    def pulse_train(self, first, last, count, low=1200, high=2600, **options):
        spacing = (last - first) / max(count, 1)
        for index in range(count):
            centre = int(first + index * spacing
                         + self.rng.uniform(0, spacing * 0.4))
            offsets = tuple(self.rng.randint(0, 6) for _ in range(4))
            self.pulse_pair(centre, self.rng.uniform(low, high),
                            offsets=offsets, **options)

    def value(self, k):
        while len(self.cache) <= k:
            self.cache.append(self.compute(len(self.cache)))
        return self.cache[k]

    def compute(self, k):
        values = []
        for e in range(4):
            total = complex(self.noise_rng.gauss(0, self.noise),
                            self.noise_rng.gauss(0, self.noise))
            for amplitude, frequency, phases, start, stop in self.tones:
                if k >= start and (stop is None or k < stop):
                    total += amplitude * cmath.exp(
                        1j * (2 * math.pi * frequency * k + phases[e]))
            for centre, amplitude, sigma, frequency, phases, offsets, gains \
                    in self.pulses:
                distance = k - centre - offsets[e]
                if abs(distance) > 6 * sigma:
                    continue
                envelope = amplitude * gains[e] * math.exp(
                    -distance * distance / (2 * sigma * sigma))
                total += envelope * cmath.exp(
                    1j * (2 * math.pi * frequency * k + phases[e]))
            values.append(self.spikes.get((k, e),
                                          (clip(total.real), clip(total.imag))))
        return values


def clip(value):
    return max(-FULL_SCALE - 1, min(FULL_SCALE, int(round(value))))


# FIGURES FROM THE MODEL

class CaseError(Exception):
    """A figure read from the model's own records is not the one its rule gives."""


class Run:
    """The model's outputs and slot trace of a case, found by take edge."""

    def __init__(self, name, records, trace, base=0):
        self.name = name
        self.outputs = {record[0]: record for record in records}
        self.slots = {slot["take"]: slot for slot in trace}
        self.base = base

    def shifted(self, base):
        run = Run(self.name, [], [], self.base + base)
        run.outputs = self.outputs
        run.slots = self.slots
        return run

    def fail(self, what):
        raise CaseError(f"{self.name}: {what}")

    def blank(self, edge):
        record = self.outputs.get(self.base + edge)
        if record is None:
            self.fail(f"no output of the sample taken at edge {self.base + edge}")
        return bool(record[3])

    def slot(self, edge):
        slot = self.slots.get(self.base + edge)
        if slot is None:
            self.fail(f"no slot of the sample taken at edge {self.base + edge}")
        return slot

    def frozen(self, t, n, taps):
        """An element enabled in slot n fills or has a freeze bit in its window."""
        enable = self.slot(t(n))["enable"]
        if any(enable[e] and self.slot(t(n))["fill"][e] for e in range(4)):
            return True
        for k in range(n - taps + 1, n + 1):
            freeze = self.slot(t(k))["s"]
            if any(enable[e] and freeze[e] for e in range(4)):
                return True
        return False


def first_clean(run, t, first, last):
    """First output from slot first to last with out_blank clear."""
    for n in range(first, last + 1):
        if not run.blank(t(n)):
            return n
    run.fail(f"out_blank set on every output from slot {first} to {last}")


def first_free(run, t, first, last, taps):
    """First slot from first to last whose window holds no freeze bit.

    The model's own update decision must agree on every even slot on the way.
    """
    for n in range(first, last + 1):
        frozen = run.frozen(t, n, taps)
        if n % 2 == 0 and run.slot(t(n))["update"] == frozen:
            run.fail(f"slot {n}: the solver's update does not follow its window")
        if not frozen:
            return n
    run.fail(f"the solver is frozen in every slot from {first} to {last}")


def expect(run, what, got, wanted):
    if got != wanted:
        run.fail(f"{what} is {got}, the rule gives {wanted}")


# CASE BUILDER

class Case:
    def __init__(self, name, pair=False, taps=model.DEFAULT_TAPS):
        self.name = name
        self.pair = pair
        self.taps = taps
        self.events = []
        self.checks = []
        self.byte_edges = set()
        self.sample_edges = {model.KIND_SAMPLE: set(),
                             model.KIND_SAMPLE_L5: set()}

    def scene(self, seed, noise=150.0):
        return Scene(seed, noise)

    def verify(self, check):
        """check(run) is called with the model's records once the case is written."""
        self.checks.append((0, check))

    def reset(self, edge, length=4):
        self.events.append((edge, model.KIND_RESET, length))
        return edge + length

    def sample(self, edge, values, kind=model.KIND_SAMPLE):
        assert edge not in self.sample_edges[kind]
        self.sample_edges[kind].add(edge)
        smp_i = 0
        smp_q = 0
        for e, (i, q) in enumerate(values):
            smp_i |= (i & 0xFFF) << (12 * e)
            smp_q |= (q & 0xFFF) << (12 * e)
        self.events.append((edge, kind, smp_i << 48 | smp_q))

    def attempt(self, edge, values):
        """A sample at R + 1, which the block must ignore."""
        self.sample(edge, values)

    def stream(self, scene, first_edge, count, start=0, spacing=6,
               kind=model.KIND_SAMPLE):
        """Regular stream; returns the edge after the last sample."""
        edge = first_edge
        for k in range(count):
            self.sample(edge, scene.value(start + k), kind)
            edge += spacing
        return edge

    def stream_edges(self, scene, edges, start=0, kind=model.KIND_SAMPLE):
        for k, edge in enumerate(edges):
            self.sample(edge, scene.value(start + k), kind)

    def byte(self, edge, start, data):
        assert edge not in self.byte_edges, (self.name, edge)
        self.byte_edges.add(edge)
        self.events.append((edge, model.KIND_BYTE, start << 8 | data))

    def packet(self, edge, ident, op, address, value=0, gaps=(1, 1, 1)):
        """Four bytes from edge on; returns the edge of byte 3."""
        data = (ident << 4 | op, address, value >> 8 & 0xFF, value & 0xFF)
        self.byte(edge, 1, data[0])
        for index in range(1, 4):
            edge += gaps[index - 1]
            self.byte(edge, 0, data[index])
        return edge

    def write(self, edge, address, value, ident=1, gaps=(1, 1, 1)):
        return self.packet(edge, ident, WRITE, address, value, gaps)

    def read(self, edge, address, ident=1, gaps=(1, 1, 1)):
        return self.packet(edge, ident, READ, address, 0, gaps)

    def write_at(self, byte3_edge, address, value, ident=1):
        """Write packet whose byte 3 is taken at byte3_edge."""
        return self.write(byte3_edge - 3, address, value, ident)

    def read_at(self, byte2_edge, address, ident=1):
        """Read packet placed so that its byte 2 is taken at byte2_edge."""
        self.read(byte2_edge - 2, address, ident)
        return byte2_edge + 1

    def bytes_after(self, edge, values):
        """Non-start bytes on consecutive edges; returns the next edge."""
        for value in values:
            self.byte(edge, 0, value)
            edge += 1
        return edge

    def reads(self, edge, addresses, ident=1):
        for address in addresses:
            edge = self.read(edge, address, ident) + 1
        return edge

    # output

    def end_edge(self, margin=8):
        """An edge past every output and byte that the events so far cause."""
        return max(edge for edge, _, _ in self.events) + 14 + margin

    def finish(self, root=CASES, margin=8):
        taps = self.taps
        self.events.sort(key=lambda event: (event[0], event[1]))
        end = self.end_edge(margin)
        self.events.append((end, model.KIND_END, 0))
        folder = os.path.join(root, self.name)
        os.makedirs(folder, exist_ok=True)
        stim = os.path.join(folder, "stim.hex")
        write_text(stim, format_stim(self.events))

        # the expected files come from the stimulus as the bench reads it
        events = model.parse_stim(stim)
        trace = [] if self.checks else None
        if self.pair:
            assert not self.checks, self.name
            west, east, chain = model.run_pair(events, taps)
            records = west + east
            write_text(os.path.join(folder, "out_l1.hex"),
                       model.format_outputs(west))
            write_text(os.path.join(folder, "out_l5.hex"),
                       model.format_outputs(east))
        else:
            records, chain = model.run_single(events, taps, trace=trace)
            write_text(os.path.join(folder, "out.hex"),
                       model.format_outputs(records))
        write_text(os.path.join(folder, "chain.hex"), model.format_chain(chain))
        seen = [r[0] + model.output_delay(taps) + 1 for r in records] + [c[0] for c in chain]
        assert max(seen, default=0) <= end, (self.name, max(seen), end)
        run = Run(self.name, records, trace or [])
        for base, check in self.checks:
            check(run.shifted(base))
        return {"name": self.name, "edges": end + 1, "outputs": len(records),
                "bytes": len(chain)}


# MACRO CASES ON THE PAIR

class Twin:
    """Scenes of the two instances, one as in the macro case, one varied."""

    def __init__(self, seed, noise, original_east):
        self.original = Scene(seed, noise)
        self.varied = Scene(seed + VARIED_SEED, noise)
        self.original_east = original_east
        self.rng = self.original.rng

    def tone(self, amplitude, frequency, start=0, stop=None):
        self.original.tone(amplitude, frequency, start, stop)
        self.varied.tone(amplitude, -0.9 * frequency, start, stop)

    def pulse(self, centre, amplitude, **options):
        self.original.pulse(centre, amplitude, **options)
        self.varied.pulse(centre, amplitude, **options)

    def pulse_pair(self, centre, amplitude, **options):
        self.original.pulse_pair(centre, amplitude, **options)
        self.varied.pulse_pair(centre, amplitude, **options)

    def pulse_train(self, first, last, count, **options):
        self.original.pulse_train(first, last, count, **options)
        self.varied.pulse_train(first, last, count, **options)

    def spike(self, k, e, value):
        self.original.spike(k, e, value)
        self.varied.spike(k, e, value)

    def value(self, k):
        if self.original_east:
            return self.varied.value(k), self.original.value(k)
        return self.original.value(k), self.varied.value(k)


class PairView(Case):
    """A macro case played into both instances of a pair case.

    ID 1 of the macro case stands for the focus instance. Its writes become
    broadcasts, single reads go to the focus and bursts of reads are repeated
    for the other instance. The u_l5 stream lags by one edge, as the chain
    does, so a packet reaches both instances at the same point of their slots.
    """

    def __init__(self, case, base, focus):
        self.case = case
        self.base = base
        self.focus = focus
        self.other = 3 - focus if focus else None
        self.taps = case.taps
        self.repeat = False

    def scene(self, seed, noise=150.0):
        return Twin(seed, noise, self.focus == 2)

    def reset(self, edge, length=4):
        self.case.reset(self.base + edge, length)
        return edge + length

    def sample(self, edge, values, kind=None):
        west, east = values
        self.case.sample(self.base + edge, west, model.KIND_SAMPLE)
        self.case.sample(self.base + edge + 1, east, model.KIND_SAMPLE_L5)

    def attempt(self, edge, values):
        # The u_l5 copy lags by one edge and so lands on the first accepting
        # edge, and u_l5 gets an attempt of its own at R + 1.
        self.sample(edge, values)
        self.case.sample(self.base + edge, values[1], model.KIND_SAMPLE_L5)

    def byte(self, edge, start, data):
        if start and self.focus and data >> 4 == 1:
            if data & 0xF == WRITE:
                ident = BROADCAST
            else:
                ident = self.other if self.repeat else self.focus
            data = ident << 4 | data & 0xF
        self.case.byte(self.base + edge, start, data)

    def reads(self, edge, addresses, ident=1):
        edge = super().reads(edge, addresses, ident)
        if self.focus and ident == 1:
            self.repeat = True
            edge = super().reads(edge, addresses, ident)
            self.repeat = False
        return edge


class Later(Case):
    """A macro case played from a later edge of another macro case."""

    def __init__(self, case, base):
        self.case = case
        self.base = base
        self.name = case.name
        self.pair = False
        self.taps = case.taps

    def reset(self, edge, length=4):
        self.case.reset(self.base + edge, length)
        return edge + length

    def sample(self, edge, values, kind=model.KIND_SAMPLE):
        self.case.sample(self.base + edge, values, kind)

    def byte(self, edge, start, data):
        self.case.byte(self.base + edge, start, data)

    def verify(self, check):
        self.case.checks.append((self.base, check))


def in_sequence(case, *builders):
    """Macro cases one after another, each from its own reset."""
    base = 0
    for builder in builders:
        builder(Later(case, base))
        base = case.end_edge()
    return case


def in_phases(case, *phases):
    """Cases one after another on both instances, each from its own reset."""
    base = 0
    for builder, focus in phases:
        builder(PairView(case, base, focus))
        base = case.end_edge()
    return case


def format_stim(events):
    lines = []
    for edge, kind, payload in events:
        lines.append(f"{(edge << 160 | kind << 152 | payload):048X}")
    lines.append("F" * 48)
    return "\n".join(lines) + "\n"


def write_text(path, text):
    with open(path, "w") as handle:
        handle.write(text)


# CASES

WEIGHTS = [weight_register(e, k, part)
           for e in range(4) for k in range(4) for part in (0, 1)]
DETECTOR = [element_register(e, offset) for e in range(4)
            for offset in (PULSE_COUNT, FLOOR_HI, FLOOR_LO)]


def configure(case, edge, settings, ident=1):
    """Back-to-back writes; returns the first edge whose sample sees all."""
    for address, value in settings:
        edge = case.write(edge, address, value, ident) + 1
    return edge + 1


def start(case, settings):
    """Reset, then the settings; returns the first sample edge and t(k)."""
    first = configure(case, case.reset(0) + 2, settings)
    return first, lambda k: first + 6 * k


def fill_done(case, clear, lookahead):
    """First slot past a fill cleared in slot clear, which counts L + 1 samples."""
    return clear + lookahead


def every_element(offset, value):
    return [(element_register(e, offset), value) for e in range(4)]


def four_tones(case, seed):
    """Four steady tones, the scene of the adaptation cases."""
    scene = case.scene(seed, noise=90)
    for amplitude, frequency in [(500, 0.0123), (400, -0.0571),
                                 (300, 0.1377), (250, 0.31)]:
        scene.tone(amplitude, frequency)
    return scene


def case_smoke(case):
    scene = case.scene(11, noise=120)
    scene.tone(250, 0.013)
    scene.pulse_pair(200, 2400, offsets=(0, 2, 3, 5))

    # A detection at sample 0 and a stronger sample 1 count as one pulse,
    # although the fill update of sample 0 lifts the floor above sample 0.
    scene.spike(0, 2, (100, 0))
    scene.spike(1, 2, (1500, 0))
    edge = case.reset(0) + 2
    edge = case.stream(scene, edge, 300)
    addresses = [INFO, LOOKAHEAD, STATUS, SAMPLE_COUNT]
    addresses += [element_register(e, PULSE_COUNT) for e in range(4)]
    case.reads(edge + 20, addresses)
    return case


def case_workload(case):
    scene = case.scene(101, noise=110)
    scene.tone(320, 0.0131)
    scene.tone(220, -0.0712)
    scene.tone(160, 0.173)
    scene.pulse_train(400, 5600, 10, low=1500, high=2900)
    first, t = start(case, every_element(FLOOR_SHIFT, 7))
    edge = case.stream(scene, first, 6000)
    case.reads(edge + 6, WEIGHTS + DETECTOR + [SAMPLE_COUNT, STATUS])
    return case


def case_lookahead_32(case):
    scene = case.scene(202, noise=120)
    scene.tone(300, 0.021)
    scene.tone(200, -0.052)
    scene.pulse_train(150, 2300, 4, low=1400, high=2800)
    first, t = start(case, [(LOOKAHEAD, 32), (PRE_GUARD, 20)]
                     + every_element(FLOOR_SHIFT, 7)
                     + every_element(THRESH, 0x60))
    edge = case.stream(scene, first, 2400)
    case.reads(edge + 6, WEIGHTS + DETECTOR + [LOOKAHEAD, PRE_GUARD])
    return case


def case_lookahead_255(case):
    scene = case.scene(255, noise=130)
    scene.tone(280, -0.0237)
    scene.tone(240, 0.0811)
    scene.pulse_train(350, 2000, 4, low=1600, high=2600)
    first, t = start(case, [(LOOKAHEAD, 255), (PRE_GUARD, 60)]
                     + every_element(FLOOR_SHIFT, 7))
    edge = case.stream(scene, first, 2200)
    case.reads(edge + 6, WEIGHTS + DETECTOR + [LOOKAHEAD, PRE_GUARD])
    return case


def case_staggered_lookahead(case):
    scene = case.scene(303, noise=120)
    scene.tone(200, 0.031)
    narrow = {"width": 2.5}
    scene.pulse(300, 2000, offsets=(0, 3, 7, 12), **narrow)
    scene.pulse(400, 2000, offsets=(12, 7, 3, 0), **narrow)
    scene.pulse(500, 2000, gains=(0, 0, 1, 0), **narrow)
    scene.pulse(580, 2000, gains=(0, 1, 0, 1), offsets=(0, 0, 0, 5), **narrow)
    scene.pulse(660, 2000, offsets=(0, 11, 22, 33), **narrow)
    scene.pulse(780, 1800, offsets=(0, 1, 2, 3), width=6)
    for k, e, value in [(1000, 0, (1900, -1500)), (1001, 0, (-1700, 1300)),
                        (1003, 1, (1800, 1200)), (1003, 2, (-1600, -1600)),
                        (1003, 3, (200, 2000)), (1004, 1, (-1500, 1500)),
                        (1004, 2, (1900, 300)), (1004, 3, (1200, -1700))]:
        scene.spike(k, e, value)
    for index in range(8):
        offsets = tuple(scene.rng.randint(0, 16) for _ in range(4))
        scene.pulse(1200 + 70 * index, scene.rng.uniform(1400, 2400),
                    offsets=offsets, **narrow)
    first, t = start(case, every_element(FLOOR_SHIFT, 7))
    case.stream(scene, first, 1800)
    case.reads(t(1150), WEIGHTS[:24])
    case.reads(t(1800) + 6, WEIGHTS + DETECTOR)
    return case


def case_disable_element(case):
    scene = case.scene(404, noise=120)
    scene.tone(300, 0.017)
    scene.tone(200, -0.043)
    scene.pulse_pair(820, 2300, offsets=(0, 1, 2, 3))
    scene.pulse_pair(1030, 2300, offsets=(3, 2, 1, 0))
    scene.pulse_pair(1800, 2200, offsets=(0, 2, 4, 6))
    first, t = start(case, [(LOOKAHEAD, 64)]
                     + every_element(FLOOR_SHIFT, 7)
                     + every_element(THRESH, 0x60))
    case.stream(scene, first, 2600)
    case.write_at(t(600) - 2, ELEM_EN, 0x7)
    case.write_at(t(650) - 2, ELEM_EN, 0x6)
    case.read_at(t(660), STATUS)
    case.write_at(t(670), STATUS, 0x0002)
    case.read_at(t(671), STATUS)
    held = [weight_register(3, k, part) for k in range(case.taps)
            for part in (0, 1)]
    held += [element_register(3, offset)
             for offset in (PULSE_COUNT, FLOOR_HI, FLOOR_LO)]
    case.reads(t(700), held + [ELEM_EN])
    case.reads(t(950), held)
    case.write_at(t(1000) - 2, ELEM_EN, 0xF)
    case.read_at(t(1010), STATUS)
    done = fill_done(case, 1000, 64)
    case.read_at(t(done) + 1, STATUS)
    case.read_at(t(done + 2), STATUS)
    case.write_at(t(1500) - 2, ELEM_EN, 0x5)
    case.write_at(t(1600) - 2, ELEM_EN, 0xF)
    case.reads(t(2600) + 6, WEIGHTS + DETECTOR + [ELEM_EN, STATUS])
    return case


def case_gating_toggle(case):
    scene = case.scene(505, noise=110)
    scene.tone(350, 0.0093)
    scene.tone(250, -0.061)
    scene.pulse_pair(300, 2400, offsets=(2, 0, 1, 3))
    scene.pulse_pair(820, 2200, offsets=(0, 2, 1, 3))
    first, t = start(case, [(LOOKAHEAD, 48), (MU_SHIFT, 3)]
                     + every_element(FLOOR_SHIFT, 7)
                     + every_element(THRESH, 0x60))
    case.stream(scene, first, 2600)
    toggles = [
        (500, 2, CONTROL, 0), (503, 2, CONTROL, 1),
        (800, 1, CONTROL, 0), (1000, 1, CONTROL, 1),
        (1201, 2, ELEM_EN, 0xD), (1203, 2, ELEM_EN, 0xF),
        (1401, 2, ELEM_EN, 0xB), (1402, 2, ELEM_EN, 0xF),
        (1600, 2, ELEM_EN, 0x7), (1700, 1, ELEM_EN, 0xF),
        (1803, 2, ELEM_EN, 0xB), (1804, 2, ELEM_EN, 0xF),
        (2000, 2, ELEM_EN, 0x1), (2001, 2, ELEM_EN, 0xF),
        (2200, 2, CONTROL, 0), (2201, 2, CONTROL, 1),
        (2402, 2, CONTROL, 0), (2402, 8, ELEM_EN, 0x9),
        (2410, 2, CONTROL, 1), (2410, 8, ELEM_EN, 0xF),
    ]
    for k, lead, address, value in toggles:
        case.write_at(t(k) - lead, address, value)

    # Element 2 off and on again between two slots' first edges, which no
    # slot sees, so its fill counter must not be cleared.
    case.write_at(t(2300), ELEM_EN, 0xB)
    case.write_at(t(2300) + 4, ELEM_EN, 0xF)
    case.reads(t(1100), WEIGHTS[:24])
    case.reads(t(2600) + 6, WEIGHTS + [CONTROL, ELEM_EN])
    return case


def case_fill_and_l_change(case):
    scene = case.scene(707, noise=120)
    scene.tone(300, 0.027)
    scene.tone(180, -0.0133)
    scene.pulse_train(300, 2600, 6, low=1500, high=2600)
    first, t = start(case, every_element(FLOOR_SHIFT, 7)
                     + every_element(THRESH, 0x60) + [(ELEM_EN, 0x7)])
    case.stream(scene, first, 2800)
    case.write_at(t(200) - 2, ELEM_EN, 0x3)
    case.write_at(t(400) - 6, ELEM_EN, 0x7)
    case.write_at(t(400) - 2, LOOKAHEAD, 96)
    case.write_at(t(450) - 2, LOOKAHEAD, 96)
    case.write_at(t(700) - 2, LOOKAHEAD, 40)
    case.write_at(t(701) - 2, ELEM_EN, 0x5)
    case.write_at(t(900) - 2, ELEM_EN, 0x7)
    case.write_at(t(1000) - 2, ELEM_EN, 0xF)
    case.read_at(t(1010), STATUS)
    case.read_at(t(fill_done(case, 1000, 40)) + 2, STATUS)
    case.write_at(t(1100) - 2, LOOKAHEAD, 200)
    case.read_at(t(1140), STATUS)
    case.write_at(t(1150) - 2, ELEM_EN, 0xB)
    case.write_at(t(1160) - 2, ELEM_EN, 0xF)
    case.read_at(t(fill_done(case, 1100, 200)) + 2, STATUS)
    case.read_at(t(1340), STATUS)
    case.write_at(t(1400) - 1, LOOKAHEAD, 64)
    case.read_at(t(1401) + 1, LOOKAHEAD)
    case.write_at(t(1490) - 2, ELEM_EN, 0xB)
    case.write_at(t(1500) - 8, ELEM_EN, 0xF)
    case.write_at(t(1500) - 2, LOOKAHEAD, 10)
    case.read_at(t(1510), LOOKAHEAD)
    case.read_at(t(1510) + 6, STATUS)
    case.write_at(t(2000) - 2, ELEM_EN, 0x3)
    case.write_at(t(2030) - 2, ELEM_EN, 0x7)
    case.write_at(t(2060) - 2, ELEM_EN, 0xF)
    case.reads(t(2800) + 6, WEIGHTS + [LOOKAHEAD, STATUS])
    return case


def case_preguard_limits(case):
    scene = case.scene(808, noise=120)
    scene.tone(220, -0.019)
    narrow = {"width": 2.0}
    for index in range(27):
        offsets = tuple(scene.rng.randint(0, 4) for _ in range(4))
        scene.pulse(100 + 90 * index, scene.rng.uniform(1600, 2400),
                    offsets=offsets, **narrow)
    scene.pulse(1961, 2200, **narrow)
    scene.spike(222, 2, (2000, 1500))
    scene.spike(230, 0, (2000, 1500))
    first, t = start(case, [(LOOKAHEAD, 32), (PRE_GUARD, 31)]
                     + every_element(POST_GUARD, 2))
    case.stream(scene, first, 2600)

    # These writes reach the register one and two edges after the takes of
    # slots 223 and 258, whose look-ahead words hold the spikes. Those slots
    # must still load the old pre-guard into the counter.
    case.write_at(t(223) - 1, PRE_GUARD, 4)
    case.write_at(t(258), PRE_GUARD, 31)

    case.write_at(t(700) - 2, PRE_GUARD, 32)
    case.write_at(t(1100) - 2, PRE_GUARD, 33)
    case.write_at(t(1400) - 2, PRE_GUARD, 0)
    case.write_at(t(1550) - 2, PRE_GUARD, 1)
    case.write_at(t(1700) - 6, LOOKAHEAD, 128)
    case.write_at(t(1700) - 2, PRE_GUARD, 40)
    case.write_at(t(2049) - 2, LOOKAHEAD, 32)
    case.read_at(t(2100), PRE_GUARD)
    case.reads(t(2600) + 6, WEIGHTS + [LOOKAHEAD, PRE_GUARD])
    return case


def case_adaptation_readback(case):
    scene = four_tones(case, 606)
    first, t = start(case, [(LOOKAHEAD, 32), (MU_SHIFT, 3)]
                     + every_element(THRESH, 0xC0))
    case.stream(scene, first, 5000)
    for k in range(500, 5000, 500):
        case.reads(t(k), WEIGHTS)
    for k in (700, 1700, 2700, 3700, 4700):
        case.read_at(t(k) + 5, weight_register(1, 0, 0))
        case.read_at(t(k + 2) + 6, weight_register(1, 0, 0))
        case.read_at(t(k + 6) + 5, weight_register(3, case.taps - 1, 1))
        case.read_at(t(k + 8) + 6, weight_register(3, case.taps - 1, 1))

    # Exponents 9 and 0 reach the rounding and the saturation of the accumulators.
    for k, mu in [(1800, 9), (2500, 6), (3500, 0), (3800, 1), (4200, 4)]:
        case.write_at(t(k) - 2, MU_SHIFT, mu)
    case.reads(t(5000) + 6, WEIGHTS + [MU_SHIFT])
    return case


def release_attempts(case, released, values):
    """A sample and a packet start at R + 1, an edge before the block takes any."""
    case.attempt(released + 1, values)
    case.byte(released + 1, 1, 0x12)


def case_reset_midtraffic(case):
    scene = case.scene(909, noise=120)
    scene.tone(300, 0.015)
    scene.pulse_train(100, 1300, 3, low=1800, high=2600)
    spare = 1400    # scene positions past the three runs

    # first accepting edge after the reset at edge 0, ahead of the settings
    released = case.reset(0)
    release_attempts(case, released, scene.value(spare))
    case.sample(released + 2, scene.value(spare + 1))
    first = configure(case, released + 2, [(LOOKAHEAD, 64), (PRE_GUARD, 10),
                                           (MU_SHIFT, 3)])

    # first run, cut by a reset just after a sample is taken
    count = 500
    case.stream(scene, first, count)
    last = first + 6 * (count - 1)
    reset_edge = last + 1
    case.read(last - 20, SAMPLE_COUNT)
    case.write(last - 4, THRESH + 0x10, 0x0060)
    case.byte(reset_edge + 1, 1, 0x12)
    case.sample(reset_edge + 2, scene.value(count))
    released = case.reset(reset_edge, 5)
    case.byte(released, 0, 0x33)
    release_attempts(case, released, scene.value(count + 1))

    # second run from the first accepting edge
    second = released + 2
    case.read(second, LOOKAHEAD)
    case.bytes_after(second + 4, [0x44, 0x55])
    case.reads(second + 10, [STATUS, SAMPLE_COUNT, THRESH + 0x10, PRE_GUARD])
    count2 = 400
    case.stream(scene, second, count2, start=count + 2)
    last = second + 6 * (count2 - 1)

    # third run, reset with bytes 2 and 3 of a packet still to come, which
    # arrive at R + 2 and R + 3 and must be dropped
    case.write(last - 3, LOOKAHEAD, 0x0030, gaps=(1, 11, 1))
    reset_edge = last + 3
    released = case.reset(reset_edge, 4)
    release_attempts(case, released, scene.value(spare + 2))
    third = released + 2
    case.sample(third, scene.value(spare + 3))

    # The stream starts three edges after the sample at R + 2, so its first
    # sample is early and sets STATUS bit 0.
    case.reads(third + 2, [LOOKAHEAD, SAMPLE_COUNT])
    case.stream(scene, third + 3, 300, start=count + 2 + count2)
    case.reads(third + 3 + 6 * 300, [SAMPLE_COUNT, STATUS] + WEIGHTS[:6])
    return case


def case_chain_corners(case):
    scene = case.scene(1111, noise=100)
    scene.tone(150, 0.011)
    edge = case.reset(0) + 2

    # read-back after reset and corner packets before any sample
    edge = case.reads(edge, [INFO, CONTROL, ELEM_EN, LOOKAHEAD, PRE_GUARD,
                             MU_SHIFT, STATUS, SAMPLE_COUNT])
    edge = case.reads(edge, [weight_register(0, k, part) for k in range(4)
                             for part in (0, 1)])
    edge = case.reads(edge, [element_register(1, offset)
                             for offset in range(8)])
    edge = case.write(edge, LOOKAHEAD, 5) + 1
    edge = case.read(edge, LOOKAHEAD) + 1
    edge = case.write(edge, INFO, 0x1234) + 1
    edge = case.write(edge, SAMPLE_COUNT, 0x1234) + 1
    edge = case.write(edge, element_register(0, FLOOR_LO), 0x1234) + 1
    edge = case.write(edge, weight_register(1, 0, 0), 0x1234) + 1
    edge = case.write(edge, 0x08, 0x1234) + 1
    edge = case.write(edge, 0x17, 0x1234) + 1
    edge = case.write(edge, 0x50, 0x1234) + 1
    edge = case.write(edge, 0xFF, 0x1234) + 1
    edge = case.reads(edge, [INFO, SAMPLE_COUNT, element_register(0, FLOOR_LO),
                             weight_register(1, 0, 0), 0x08, 0x17, 0x50, 0xFF,
                             0xC0, 0x87, 0xB6])
    edge = case.write(edge, CONTROL, 0xFFFE) + 1
    edge = case.write(edge, MU_SHIFT, 0xFFF5) + 1
    edge = case.write(edge, element_register(2, FLOOR_SHIFT), 0x00FF) + 1
    edge = case.write(edge, element_register(2, THRESH), 0x1290) + 1
    edge = case.reads(edge, [CONTROL, MU_SHIFT, element_register(2, FLOOR_SHIFT),
                             element_register(2, THRESH)])
    edge = case.write(edge, CONTROL, 1) + 1
    edge = case.write(edge, MU_SHIFT, 4) + 1

    # other IDs, operations and broadcast
    edge = case.packet(edge, 2, WRITE, PRE_GUARD, 0x0021) + 1
    edge = case.packet(edge, 0, WRITE, PRE_GUARD, 0x0022) + 1
    edge = case.packet(edge, 2, READ, PRE_GUARD, 0xA5C3) + 1
    edge = case.packet(edge, BROADCAST, READ, PRE_GUARD, 0x5AC3) + 1
    edge = case.packet(edge, 1, 0, PRE_GUARD, 0x0023) + 1
    edge = case.packet(edge, 1, 3, PRE_GUARD, 0x0024) + 1
    edge = case.packet(edge, 1, 0xF, PRE_GUARD, 0x0025) + 1
    edge = case.read(edge, PRE_GUARD) + 1
    edge = case.packet(edge, BROADCAST, WRITE, PRE_GUARD, 0x0006) + 1
    edge = case.read(edge, PRE_GUARD, gaps=(3, 1, 5)) + 1

    # cut-short packets and stray bytes
    case.byte(edge, 1, 0x11)
    case.byte(edge + 1, 0, POST_GUARD + 0x10)
    case.byte(edge + 2, 0, 0x00)
    edge = case.write(edge + 3, POST_GUARD + 0x10, 0x0003) + 1
    case.byte(edge, 1, 0x11)
    case.byte(edge + 1, 0, POST_GUARD + 0x20)
    edge = case.read(edge + 2, POST_GUARD + 0x10) + 1
    edge = case.bytes_after(edge, [0x11, PRE_GUARD, 0x00, 0x09])
    edge = case.reads(edge + 1, [POST_GUARD + 0x10, POST_GUARD + 0x20,
                                 POST_GUARD + 0x30, PRE_GUARD])
    edge = case.write(edge, LOOKAHEAD, 32, gaps=(2, 7, 3)) + 1

    # irregular stream with early smp_valid, status and pulse-count races
    edge += 3
    spikes = {}
    edges = []
    k = 0
    while len(edges) < 700:
        gap = 6 if k % 5 else (7, 8, 13, 6, 30)[(k // 5) % 5]
        edge += gap
        edges.append(edge)
        k += 1
    for index in (200, 260, 320, 380, 440):
        spikes[index] = edges[index]
        scene.spike(index, 1, (1900, -1500))
    for index in (600, 650):
        scene.spike(index, 3, (1900, -1500))
    case.stream_edges(scene, edges)

    # floor of element 0 during the fill, with its rounding shift of 2
    for index in (12, 24, 33, 40):
        case.read_at(edges[index] + 4, element_register(0, FLOOR_LO))

    case.sample(edges[100] + 3, scene.value(0))
    case.sample(edges[101] + 5, scene.value(1))
    case.read_at(edges[102] + 3, STATUS)
    case.write_at(edges[104], STATUS, 0x0001)
    case.read_at(edges[106] + 3, STATUS)
    case.sample(edges[110] + 1, scene.value(2))
    case.write_at(edges[110], STATUS, 0x0001)
    case.read_at(edges[112] + 2, STATUS)
    case.write_at(edges[114] - 4, STATUS, 0x0001)
    case.read_at(edges[116], STATUS)
    case.read_at(edges[120] + 1, SAMPLE_COUNT)
    case.read_at(edges[122] + 2, SAMPLE_COUNT)
    case.read_at(edges[130] + 6, element_register(2, FLOOR_LO))
    case.read_at(edges[131] + 7, element_register(2, FLOOR_LO))
    case.read_at(edges[132] + 6, element_register(2, FLOOR_HI))

    pulse = element_register(1, PULSE_COUNT)
    case.write_at(spikes[200] + 3, pulse, 0)
    case.read_at(spikes[200] + 8, pulse)
    case.write_at(spikes[260] + 2, pulse, 0)
    case.read_at(spikes[260] + 8, pulse)
    case.write_at(spikes[320] + 4, pulse, 0)
    case.read_at(spikes[320] + 8, pulse)
    case.read_at(spikes[380] + 5, pulse)
    case.read_at(spikes[440] + 6, pulse)
    case.write_at(edges[500], ELEM_EN, 0x000E)
    case.read_at(edges[500] + 3, STATUS)
    case.write_at(edges[502], STATUS, 0x0003)
    case.read_at(edges[504], STATUS)

    # threshold of element 1 written around a take edge, low for one slot
    thresh = element_register(1, THRESH)
    for index, offset in [(521, -1), (531, 0), (541, 1), (551, 2)]:
        case.write_at(edges[index] + offset, thresh, 0x04)
        case.write_at(edges[index + 1] + offset, thresh, 0x80)

    # The clear is the last write, so its bus word stays in place while
    # element 3 detects two pulses.
    case.write_at(edges[570], element_register(3, PULSE_COUNT), 0)
    case.reads(edges[-1] + 6, [STATUS, SAMPLE_COUNT, ELEM_EN]
               + [element_register(e, PULSE_COUNT) for e in range(4)])
    return case


def case_pair_chain(case):
    west = Scene(1212, noise=120)
    west.tone(300, 0.021)
    west.pulse_train(100, 800, 2, low=1800, high=2500)
    east = Scene(1313, noise=140)
    east.tone(250, -0.034)
    east.pulse_train(200, 800, 2, low=1800, high=2500)
    edge = case.reset(0) + 2
    edge = case.write(edge, LOOKAHEAD, 40, ident=1) + 1
    edge = case.write(edge, LOOKAHEAD, 50, ident=2) + 1
    edge = case.packet(edge, BROADCAST, WRITE, PRE_GUARD, 12) + 1
    edge = case.packet(edge, 3, WRITE, PRE_GUARD, 20) + 1
    first = edge + 1
    case.stream(west, first, 900)
    case.stream(east, first + 3, 900, kind=model.KIND_SAMPLE_L5)

    def t(k):
        return first + 6 * k

    edge = t(10)
    for ident in (1, 2, 3, BROADCAST, 0):
        edge = case.reads(edge, [INFO, LOOKAHEAD, PRE_GUARD, SAMPLE_COUNT],
                          ident=ident)
    case.write_at(t(300) - 2, element_register(1, THRESH), 0x0070, ident=2)
    case.write_at(t(310) - 2, MU_SHIFT, 3, ident=1)
    case.write_at(t(320) - 2, MU_SHIFT, 5, ident=BROADCAST)
    case.write_at(t(330) - 2, ELEM_EN, 0x0B, ident=2)
    case.write_at(t(500) - 2, ELEM_EN, 0x0F, ident=2)
    edge = t(900) + 6
    for ident in (1, 2):
        edge = case.reads(edge, WEIGHTS[:24] + DETECTOR
                          + [element_register(1, THRESH), MU_SHIFT, STATUS],
                          ident=ident)
    return case


def case_pair_reset(case):
    west = Scene(1414, noise=110)
    west.tone(200, 0.05)
    east = Scene(1515, noise=110)
    east.tone(260, -0.02)
    spare = 500    # scene positions past both runs

    # Both instances get a sample at R + 1, which they must ignore, and one
    # at R + 2. The first sample of the u_l1 stream then comes early.
    released = case.reset(0)
    edge = released + 2
    for offset, k in ((1, spare), (2, spare + 1)):
        case.sample(released + offset, west.value(k))
        case.sample(released + offset, east.value(k), kind=model.KIND_SAMPLE_L5)
    case.byte(released + 1, 1, 0x22)
    edge = case.write(edge, LOOKAHEAD, 32, ident=BROADCAST) + 1
    first = edge + 1
    case.stream(west, first, 200)
    case.stream(east, first + 1, 200, kind=model.KIND_SAMPLE_L5)
    last = first + 6 * 199
    case.reads(first + 6 * 100, [SAMPLE_COUNT], ident=1)
    case.reads(first + 6 * 101, [SAMPLE_COUNT], ident=2)
    case.write(last - 2, PRE_GUARD, 3, ident=2)
    released = case.reset(last + 3, 6)
    case.byte(released, 0, 0x00)
    case.sample(released + 1, west.value(spare + 2))
    case.sample(released + 1, east.value(spare + 2), kind=model.KIND_SAMPLE_L5)
    case.byte(released + 1, 1, 0x12)
    second = released + 2
    case.read(second, LOOKAHEAD, ident=2)
    case.reads(second + 5, [LOOKAHEAD, PRE_GUARD, STATUS], ident=1)
    case.stream(west, second, 200, start=200)
    case.stream(east, second, 200, start=200, kind=model.KIND_SAMPLE_L5)
    case.reads(second + 6 * 200, [SAMPLE_COUNT, STATUS], ident=2)
    return case


class MarkedStream:
    """Constant element 0 with marker samples, other elements zero."""

    def __init__(self, base, marker, positions):
        self.base = base
        self.marker = marker
        self.positions = set(positions)

    def value(self, k):
        first = self.marker if k in self.positions else self.base
        return [first, (0, 0), (0, 0), (0, 0)]


LATENCY_MARKER = (300, -200)
LATENCY_MARKERS = (300, 341, 520, 800, 833, 1200, 1263)


def case_reference_latency(case):
    # The solver is off and every weight but the reference tap is zero, so
    # each marker reaches out_i and out_q as four times its value. The
    # highest threshold keeps the markers below detection.
    stream = MarkedStream((100, 0), LATENCY_MARKER, LATENCY_MARKERS)
    first, t = start(case, [(CONTROL, 0)]
                     + every_element(THRESH, 0xFF))
    case.stream(stream, first, 1600)
    case.write_at(t(700) - 2, LOOKAHEAD, 40)
    case.write_at(t(900) - 2, LOOKAHEAD, 255)
    case.reads(t(1600) + 6, [LOOKAHEAD, STATUS]
                            + [element_register(0, PULSE_COUNT)])
    return case


PREGUARD_SPIKES = ((300, 1), (400, 0), (500, 2), (507, 3), (600, 1),
                   (610, 0), (800, 1), (805, 0), (900, 0), (900, 1),
                   (900, 2), (900, 3))


def case_preguard_elements(case):
    # Single-sample detections on one element at a time, with their own
    # post-guards, show the look-ahead blanking of each element apart.
    scene = case.scene(1212, noise=60)
    scene.tone(300, 0.0171)
    for k, e in PREGUARD_SPIKES:
        scene.spike(k, e, (2000, 1500))
    first, t = start(case, [(LOOKAHEAD, 64), (PRE_GUARD, 20)]
                     + every_element(THRESH, 0xC0)
                     + every_element(FLOOR_SHIFT, 7)
                     + [(element_register(e, POST_GUARD), guard)
                        for e, guard in enumerate((2, 6, 0, 3))])
    case.stream(scene, first, 1000)
    case.write_at(t(700) - 2, PRE_GUARD, 4)
    case.reads(t(1000) + 6, WEIGHTS[:24] + DETECTOR + [PRE_GUARD])
    return case


def case_fill_boundary(case):
    # A strong tone and a large step make any update from a window with
    # fill zeros show in the weights read just after each fill. Such windows
    # follow a fill in slots c + L to c + L + TAPS - 2, a single slot at
    # TAPS 2, so c + L is even to put it on an update slot.
    scene = case.scene(1313, noise=100)
    scene.tone(700, 0.0213)
    scene.tone(400, -0.0877)
    first, t = start(case, [(MU_SHIFT, 1)]
                     + every_element(FLOOR_SHIFT, 7))
    case.stream(scene, first, 1000)

    # Output c + L + TAPS - 1 is the first whose window holds no fill entry.
    def clear(c, lookahead):
        return fill_done(case, c, lookahead) + case.taps - 1
    case.reads(t(clear(0, 128) + 2), WEIGHTS[:24])
    case.reads(t(170), WEIGHTS[:24])
    case.write_at(t(400) - 2, LOOKAHEAD, 50)
    case.read_at(t(fill_done(case, 400, 50)), STATUS)
    case.reads(t(clear(400, 50) + 2), WEIGHTS[:24])
    case.write_at(t(600) - 2, ELEM_EN, 0xB)
    case.write_at(t(700) - 2, ELEM_EN, 0xF)
    case.read_at(t(clear(700, 50)), STATUS)
    case.reads(t(clear(700, 50) + 4), WEIGHTS[:24])
    case.reads(t(1000) + 6, WEIGHTS + [STATUS])
    return case


DISABLED_WRITES = ((THRESH, 0x0040), (POST_GUARD, 10), (FREEZE_GUARD, 30),
                   (FLOOR_SHIFT, 2), (PULSE_COUNT, 0))


def case_disabled_writes(case):
    # Element 2's registers are written while it is disabled. Its pulses
    # after the enable lie between the old threshold (8.0) and the new one
    # (4.0), so a lost write changes its blanking and pulse count.
    scene = case.scene(1414, noise=100)
    scene.tone(200, 0.0119)
    scene.pulse(200, 2200, gains=(0, 0, 1, 0), width=2.0)
    for k in (560, 640, 720, 800):
        scene.spike(k, 2, (560, -240))
    first, t = start(case, [(LOOKAHEAD, 64)]
                     + every_element(FLOOR_SHIFT, 7))
    case.stream(scene, first, 900)
    case.write_at(t(300) - 2, ELEM_EN, 0xB)
    edge = t(320)
    for offset, value in DISABLED_WRITES:
        edge = case.write(edge, element_register(2, offset), value) + 1
    case.reads(edge + 1, [element_register(2, offset)
                          for offset in range(7)] + [ELEM_EN])
    case.write_at(t(400) - 2, ELEM_EN, 0xF)
    case.reads(t(900) + 6, [element_register(2, offset) for offset in range(7)]
               + WEIGHTS[:24])
    return case


# CLEARS OF THE FILL COUNTERS
# A fill ends in slot c + L, the first whose delay-line read is of a word
# written since the clear in slot c, and the look-ahead acts on every word
# written since the clear. Each case below holds the model's own records to
# the figures that this rule gives for its settings.

PULSE = (1800, -1500)


def quiet_scene(case, seed):
    """A tone of steady power and no noise, which never crosses the threshold."""
    scene = case.scene(seed, noise=0)
    scene.tone(300, 0.0173)
    return scene


def expect_preguard(case, t, clear, pulse, lookahead):
    """Outputs that carry samples clear to pulse are blanked, and those past the pulse are not.

    The case runs with POST_GUARD 0, so the first clean output is the first
    whose window has left the pulse.
    """
    taps = case.taps
    wanted = pulse + lookahead + taps

    def check(run):
        for n in range(clear + lookahead, wanted):
            if not run.blank(t(n)):
                run.fail(f"output {n} carries samples {n - lookahead - taps + 1} to "
                         f"{n - lookahead}, between the clear in slot {clear} and "
                         f"the pulse at {pulse}, with out_blank clear")
        expect(run, f"the first clean output after the pulse at {pulse}",
               first_clean(run, t, pulse + lookahead, wanted + 8), wanted)
    case.verify(check)


def preguard_after_clears(case, lookahead, preguard, seed):
    # A single-sample pulse first detected 1 to Pe - 1 samples after a reset,
    # an element's enable and a LOOKAHEAD write, one pulse for each clear.
    pe = min(preguard, lookahead - 1)
    settings = ([(LOOKAHEAD, lookahead), (PRE_GUARD, preguard)]
                + every_element(POST_GUARD, 0))
    span = lookahead + case.taps + 6    # pulse to the next clear

    # one run from its own reset for each pulse
    edge = 0
    for j in range(1, pe):
        first = configure(case, case.reset(edge) + 2, settings)
        scene = quiet_scene(case, seed + j)
        scene.spike(j, j % 4, PULSE)
        count = j + span
        case.stream(scene, first, count)
        expect_preguard(case, lambda k, first=first: first + 6 * k, 0, j,
                        lookahead)
        edge = first + 6 * count + 24

    # one run with an enable and a LOOKAHEAD write for each pulse
    first = configure(case, case.reset(edge) + 2, settings)

    def t(k):
        return first + 6 * k
    scene = quiet_scene(case, seed)
    clear = lookahead + case.taps + 8
    for j in range(1, pe):
        e = 1 + j % 3
        case.write_at(t(clear - 2) - 2, ELEM_EN, 0xF & ~(1 << e))
        case.write_at(t(clear) - 2, ELEM_EN, 0xF)
        scene.spike(clear + j, e, PULSE)
        expect_preguard(case, t, clear, clear + j, lookahead)
        clear += j + span

        e = j % 4
        case.write_at(t(clear) - 2, LOOKAHEAD, lookahead)
        scene.spike(clear + j, e, PULSE)
        expect_preguard(case, t, clear, clear + j, lookahead)
        clear += j + span
    case.stream(scene, first, clear)
    case.reads(t(clear) + 6, [LOOKAHEAD, PRE_GUARD, STATUS])
    return case


def case_preguard_after_clear_32(case):
    return preguard_after_clears(case, 32, 31, 2525)


def case_preguard_after_clear_255(case):
    return preguard_after_clears(case, 255, model.GLOBAL_RESET[PRE_GUARD], 2626)


def case_fill_end(case):
    scene = quiet_scene(case, 2323)
    first, t = start(case, [(LOOKAHEAD, 32)])
    taps = case.taps

    def after(clear, lookahead):
        wanted = clear + lookahead + taps - 1

        def check(run):
            expect(run, f"the first clean output after the clear in slot {clear}",
                   first_clean(run, t, clear, wanted + 8), wanted)
            expect(run, f"the first slot with the solver free after the clear in slot {clear}",
                   first_free(run, t, clear, wanted + 8, taps), wanted)
        case.verify(check)

    # a LOOKAHEAD write of the value in force, then element 1 enabled again
    case.write_at(t(200) - 2, LOOKAHEAD, 32)
    after(200, 32)
    case.write_at(t(298) - 2, ELEM_EN, 0xD)
    case.write_at(t(300) - 2, ELEM_EN, 0xF)
    after(300, 32)
    case.write_at(t(400) - 2, LOOKAHEAD, 255)
    after(400, 255)
    case.write_at(t(798) - 2, ELEM_EN, 0x7)
    case.write_at(t(800) - 2, ELEM_EN, 0xF)
    after(800, 255)

    # L drops from 255 to 32 while a pre-guard of 254 samples, loaded from a
    # detection 100 samples earlier, still runs. Its post and freeze guards
    # end before the clear.
    case.write_at(t(1080) - 2, PRE_GUARD, 255)
    scene.spike(1100, 2, PULSE)
    case.write_at(t(1200) - 2, LOOKAHEAD, 32)
    after(1200, 32)
    case.stream(scene, first, 1260)
    case.reads(t(1260) + 6, [LOOKAHEAD, PRE_GUARD, STATUS])
    return case


def case_reset_noise(case):
    # Noise from the first sample. The floor starts at zero, so sample 0 is a
    # detection on every element, and its guards end the blanking and the
    # freeze after the fill has ended.
    scene = case.scene(2425, noise=60)
    scene.tone(300, -0.0291)
    lookahead = 32
    first, t = start(case, [(LOOKAHEAD, lookahead)])
    case.stream(scene, first, 120)
    taps = case.taps
    post = model.ELEMENT_RESET[POST_GUARD]
    freeze = model.ELEMENT_RESET[FREEZE_GUARD]

    def check(run):
        expect(run, "the first clean output after the reset",
               first_clean(run, t, 0, 110), lookahead + post + taps)
        expect(run, "the first slot with the solver free after the reset",
               first_free(run, t, 0, 110, taps),
               lookahead + max(post, freeze) + taps)
    case.verify(check)
    case.reads(t(120) + 6, DETECTOR + [STATUS])
    return case


def case_late_enable(case):
    # Elements 0, 1 and 3 run at L 128 and element 2 is enabled for the first
    # time at slot 1000, with its floor at zero and a pulse within its
    # pre-guard of the clear.
    scene = case.scene(2727, noise=110)
    scene.tone(300, 0.0157)
    scene.tone(200, -0.0419)
    scene.pulse_train(200, 1500, 6, low=1600, high=2600)
    scene.spike(1003, 2, PULSE)
    first, t = start(case, [(ELEM_EN, 0xB)] + every_element(FLOOR_SHIFT, 7))
    case.stream(scene, first, 1600)
    case.write_at(t(1000) - 2, ELEM_EN, 0xF)
    done = fill_done(case, 1000, 128)
    case.read_at(t(done - 1) + 2, STATUS)
    case.read_at(t(done) + 2, STATUS)
    case.reads(t(1600) + 6, WEIGHTS + DETECTOR + [ELEM_EN, STATUS])
    return case


def case_step_gaps(case):
    # Odd samples followed by a gap of two slots, each with a MU_SHIFT write
    # that reaches its slot. Cycle 10 of the odd slot then comes before the
    # next take, and the step of the update from the even sample before must
    # still carry that sample's exponent.
    scene = four_tones(case, 2828)
    first, _ = start(case, [(LOOKAHEAD, 32), (MU_SHIFT, 3)]
                     + every_element(THRESH, 0xC0))
    edges = []
    edge = first
    for k in range(1400):
        edges.append(edge)
        edge += 12 if k >= 200 and k % 100 == 51 else 6
    case.stream_edges(scene, edges)
    for index, k in enumerate(range(251, 1400, 100)):
        case.write_at(edges[k] - 2, MU_SHIFT, (6, 3)[index % 2])
    case.reads(edges[-1] + 6, WEIGHTS + [MU_SHIFT])
    return case


def case_directed(case):
    # The sign-off bench takes twelve runs, so the directed cases of the
    # second review, those of the fill clears, step_gaps and the smoke case
    # also run there as one case.
    return in_sequence(case, case_smoke, case_reference_latency,
                       case_preguard_elements, case_fill_boundary,
                       case_disabled_writes, case_preguard_after_clear_32,
                       case_preguard_after_clear_255, case_fill_end,
                       case_reset_noise, case_step_gaps)


# PAIR CASES

def quiet_adaptation(case):
    scene = case.scene(1717, noise=5)
    scene.tone(8, 0.0143)
    scene.tone(30, -0.0527, start=800)
    scene.tone(45, 0.131, start=1600, stop=3200)
    scene.tone(14, 0.22, start=2400)
    first, t = start(case, [(LOOKAHEAD, 32), (MU_SHIFT, 9)]
                     + every_element(THRESH, 0xC0))
    case.stream(scene, first, 4000)

    # Small samples keep the window energy below 2^16, so its low bits set
    # the step exponent, which MU_SHIFT then moves through both signs.
    for index, mu in enumerate([12, 3, 6, 0, 15, 2, 5, 8, 1, 4]):
        case.write_at(t(200 + 400 * index) - 2, MU_SHIFT, mu)
    for k in range(350, 4000, 400):
        case.reads(t(k), WEIGHTS)
    case.write_at(t(3060) - 2, ELEM_EN, 0xD)
    case.write_at(t(3120) - 2, ELEM_EN, 0xF)
    case.reads(t(4000) + 6, WEIGHTS + [MU_SHIFT, STATUS])
    return case


def slow_adaptation(case):
    scene = four_tones(case, 1919)
    first, t = start(case, [(LOOKAHEAD, 32), (MU_SHIFT, 10)]
                     + every_element(THRESH, 0xC0))
    # With large exponents a wrong rounding moves an accumulator by one step,
    # so the outputs show it only after some hundred updates.
    case.stream(scene, first, 6000)
    for k, mu in [(1500, 13), (3000, 11), (4500, 15)]:
        case.write_at(t(k) - 2, MU_SHIFT, mu)
    case.reads(t(6000) + 6, WEIGHTS)
    return case


def guard_extremes(case):
    scene = case.scene(1818, noise=100)
    scene.tone(400, 0.0171)
    scene.tone(300, -0.0433)
    for index in range(64):
        k = 150 + 40 * index + scene.rng.randint(0, 12)
        scene.spike(k, scene.rng.randint(0, 3), (2047, -2048))
    settings = [(LOOKAHEAD, 32), (PRE_GUARD, 0), (MU_SHIFT, 4)]
    settings += every_element(FLOOR_SHIFT, 7)
    for e, (post, freeze) in enumerate([(0, 0), (1, 2), (0, 40), (9, 0)]):
        settings += [(element_register(e, POST_GUARD), post),
                     (element_register(e, FREEZE_GUARD), freeze)]
    first, t = start(case, settings)

    case.stream(scene, first, 2800)
    case.reads(t(1300), WEIGHTS + DETECTOR)
    for e, (post, freeze) in enumerate([(2, 1), (0, 0), (0, 0), (1, 200)]):
        case.write_at(t(1400 + 2 * e) - 2, element_register(e, POST_GUARD), post)
        case.write_at(t(1401 + 2 * e) - 2, element_register(e, FREEZE_GUARD),
                      freeze)
    case.reads(t(2800) + 6, WEIGHTS + DETECTOR)
    return case


def enable_offsets(case):
    scene = case.scene(2020, noise=110)
    scene.tone(350, 0.0211)
    scene.tone(250, -0.047)
    first, t = start(case, [(LOOKAHEAD, 32), (MU_SHIFT, 3)]
                     + every_element(FLOOR_SHIFT, 7))
    # each lane off and on again with the write landing on every slot cycle
    case.stream(scene, first, 900)
    index = 0
    for e in (1, 2, 3):
        for offset in range(6):
            k = 100 + 45 * index
            case.write_at(t(k) + offset - 2, ELEM_EN, 0xF & ~(1 << e))
            case.write_at(t(k + 2) + offset - 2, ELEM_EN, 0xF)
            index += 1
    case.reads(t(900) + 6, WEIGHTS + [ELEM_EN, STATUS])
    return case


def register_sweep(case):
    element = list(range(0x10, 0x50))
    every = list(range(0x10)) + element
    edge = case.reset(0) + 2
    for ident in (1, 2):
        for address in element:
            value = (address * 0x9E37 + ident * 0x3C5) & 0xFFFF
            edge = case.write(edge, address, value, ident) + 1
    for ident in (1, 2):
        edge = case.reads(edge, every, ident)

    # Descending this time, so that a stray write into a higher register is
    # not covered by that register's own write.
    for address in reversed(element):
        value = (address * 0x4F1B + 0x2A) & 0xFFFF
        edge = case.packet(edge, BROADCAST, WRITE, address, value) + 1
    for ident in (2, 1):
        edge = case.reads(edge, every, ident)
    for ident, values in [(1, (0, 0xB, 0x1C3, 0x2D, 0x1E)),
                          (2, (0x10, 0x17, 0x41, 0x7, 0x3))]:
        for address, value in zip(range(CONTROL, STATUS), values):
            edge = case.write(edge, address, value, ident) + 1
    for ident in (1, 2):
        edge = case.reads(edge, every[:8], ident)
    return case


def case_pair_workload(case):
    return in_phases(case, (case_workload, 1), (quiet_adaptation, 2),
                     (slow_adaptation, 1))


def case_pair_lookahead(case):
    return in_phases(case, (case_lookahead_32, 1), (case_lookahead_255, 2))


def case_pair_staggered_lookahead(case):
    return in_phases(case, (case_staggered_lookahead, 2), (case_smoke, 1))


def case_pair_disable_element(case):
    return in_phases(case, (case_disable_element, 1), (case_disable_element, 2))


def case_pair_gating_toggle(case):
    return in_phases(case, (case_gating_toggle, 2), (enable_offsets, 1))


def case_pair_fill_and_l_change(case):
    return in_phases(case, (case_fill_and_l_change, 1),
                     (case_fill_and_l_change, 2))


def case_pair_preguard_limits(case):
    return in_phases(case, (case_preguard_limits, 1), (guard_extremes, 2))


def case_pair_adaptation_readback(case):
    return in_phases(case, (case_adaptation_readback, 2),
                     (case_adaptation_readback, 1))


def case_pair_chain_corners(case):
    return in_phases(case, (case_chain_corners, 1), (case_chain_corners, 2),
                     (register_sweep, None))


def case_pair_reset_midtraffic(case):
    return in_phases(case, (case_reset_midtraffic, 2),
                     (case_reset_midtraffic, 1))


CASE_BUILDERS = [case_smoke, case_workload, case_lookahead_32,
                 case_lookahead_255, case_staggered_lookahead,
                 case_disable_element, case_gating_toggle,
                 case_fill_and_l_change, case_preguard_limits,
                 case_adaptation_readback, case_reset_midtraffic,
                 case_chain_corners, case_reference_latency,
                 case_preguard_elements, case_fill_boundary,
                 case_disabled_writes, case_preguard_after_clear_32,
                 case_preguard_after_clear_255, case_fill_end,
                 case_reset_noise, case_late_enable, case_step_gaps,
                 case_directed, case_pair_chain,
                 case_pair_reset, case_pair_workload, case_pair_lookahead,
                 case_pair_staggered_lookahead, case_pair_disable_element,
                 case_pair_gating_toggle, case_pair_fill_and_l_change,
                 case_pair_preguard_limits, case_pair_adaptation_readback,
                 case_pair_chain_corners, case_pair_reset_midtraffic]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("names", nargs="*")
    parser.add_argument("--taps", type=int, default=model.DEFAULT_TAPS)
    parser.add_argument("--out", default=CASES)
    args = parser.parse_args()
    total = 0
    for builder in CASE_BUILDERS:
        name = builder.__name__[len("case_"):]
        if args.names and name not in args.names:
            continue
        case = Case(name, pair=name.startswith("pair_"), taps=args.taps)
        try:
            summary = builder(case).finish(args.out)
        except CaseError as error:
            print(f"CASE FAIL {error}", file=sys.stderr)
            return 1
        if not summary["name"].startswith("pair_"):
            total += summary["edges"]
        print(f"{summary['name']:24s} edges {summary['edges']:7d} "
              f"outputs {summary['outputs']:6d} bytes {summary['bytes']:4d}")
    print(f"{'stap total':24s} edges {total:7d}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
