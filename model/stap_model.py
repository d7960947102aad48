import argparse
import os
import sys

DEPTH = 256
SLOT_CYCLES = 6
LATENCY_K = 16
DEFAULT_TAPS = 2      # the RTL's default build
ALL_F = 0xFFFFFFFF

KIND_SAMPLE = 0x01
KIND_BYTE = 0x02
KIND_RESET = 0x03
KIND_END = 0x04
KIND_SAMPLE_L5 = 0x05


# ARITHMETIC

def rshift(value, shift):
    if shift == 0:
        return value
    quotient, remainder = divmod(value, 1 << shift)
    half = 1 << (shift - 1)
    if remainder > half or (remainder == half and quotient & 1):
        quotient += 1
    return quotient


def sat(value, width):
    top = (1 << (width - 1)) - 1
    bottom = -(1 << (width - 1))
    return max(bottom, min(top, value))


def log2_floor(value):
    return value.bit_length() - 1 if value > 0 else 0


def signed(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


def reference_tap(taps):
    return (taps - 1) // 2


def output_delay(taps):
    """Edges from the take of sample n to the load of output n."""
    return LATENCY_K - SLOT_CYCLES * reference_tap(taps)


class UnknownRead(Exception):
    """A visible result would depend on an SRAM word not written since reset."""


# REGISTER MAP

GLOBAL_RESET = {
    0x01: 0x0001,
    0x02: 0x000F,
    0x03: 0x0080,
    0x04: 0x0008,
    0x05: 0x0004,
}
ELEMENT_RESET = (0x0080, 0x0004, 0x0010, 0x0005)
WRITE_MASK = {0x01: 0x1, 0x02: 0xF, 0x03: 0xFF, 0x04: 0xFF, 0x05: 0xF}
ELEMENT_MASK = (0xFF, 0xFF, 0xFF, 0x7)


class Settings:
    def __init__(self, regs, taps):
        self.control = regs[0x01]
        self.enable = [bool(regs[0x02] >> e & 1) for e in range(4)]
        self.lookahead = regs[0x03]
        self.preguard = regs[0x04]
        self.mu = regs[0x05]
        self.thresh = [regs[0x10 * (e + 1)] for e in range(4)]
        self.post = [regs[0x10 * (e + 1) + 1] for e in range(4)]
        self.freeze = [regs[0x10 * (e + 1) + 2] for e in range(4)]
        self.floor_shift = [regs[0x10 * (e + 1) + 3] for e in range(4)]
        self.pe = min(self.preguard, self.lookahead - 1)
        self.fill_end = self.lookahead + 1


class Entry:
    __slots__ = ("i", "q", "power", "blank", "freeze", "written")

    def __init__(self, i, q, power, blank, freeze, written=None):
        self.i = i
        self.q = q
        self.power = power
        self.blank = blank
        self.freeze = freeze
        self.written = written  # slot that wrote the delay-line word, traced only


class Lane:
    def __init__(self, taps, reference):
        self.floor = 0
        self.post = 0
        self.freeze = 0
        self.det_prev = False
        self.fill = 0
        self.pre = 0
        self.history = [None] * (taps + 2)
        self.acc = [[0, 0] for _ in range(taps)]
        self.weight = [[0, 0] for _ in range(taps)]
        if reference is not None:
            self.acc[reference] = [1 << 24, 0]
            self.weight[reference] = [16384, 0]
        self.delay = [None] * DEPTH
        self.written = [None] * DEPTH


# INSTANCE

class Stap:
    def __init__(self, taps=DEFAULT_TAPS, ident=1):
        assert 2 <= taps <= 4
        self.taps = taps
        self.ident = ident
        self.reference = reference_tap(taps)
        self.output_delay = output_delay(taps)
        self.outputs = []
        self.forwarded = []
        self.trace = None
        self.in_reset = False
        self.reset_state(0)

    def reset_state(self, edge):
        self.accept_from = edge + 3
        self.regs = dict(GLOBAL_RESET)
        for e in range(4):
            for offset, value in enumerate(ELEMENT_RESET):
                self.regs[0x10 * (e + 1) + offset] = value
        self.status = 0x00F0
        self.sample_count = 0
        self.pulse_count = [0] * 4
        self.floor_visible = [0] * 4
        self.lanes = [Lane(self.taps, self.reference if e == 0 else None)
                      for e in range(4)]
        self.weight_visible = [[list(w) for w in lane.weight]
                               for lane in self.lanes]
        self.mask = [None] * DEPTH
        self.schedule = {}
        self.fill_clear = False
        self.prev_enable = [True] * 4
        self.enable_history = []
        self.pending_update = {}
        self.takes = []
        self.regular_from = 0
        self.last_take = None
        self.slot_due = None
        self.packet = None
        self.chain_drop = True

    def async_reset(self, edge):
        self.outputs = [o for o in self.outputs if o[0] < edge]
        self.forwarded = [f for f in self.forwarded if f[0] < edge]
        self.reset_state(edge)

    # SCHEDULED REGISTER CHANGES

    def at(self, edge, order, action):
        self.schedule.setdefault(edge, []).append((order, action))

    def apply_changes(self, edge):
        actions = self.schedule.pop(edge, None)
        if not actions:
            return
        actions.sort(key=lambda item: item[0])
        for _, action in actions:
            action()

    # EDGE

    def step(self, edge, reset_low, sample=None, byte=None):
        """Advance to a rising edge; returns the byte loaded into cfg_out."""
        if reset_low:
            if not self.in_reset:
                self.async_reset(edge)
            self.in_reset = True
            self.accept_from = edge + 3
            return None
        self.in_reset = False
        if edge < self.accept_from:
            return None

        loaded = None
        if byte is not None:
            loaded = self.chain_byte(edge, byte[0], byte[1])

        if self.slot_due is not None and self.slot_due[1] + 1 == edge:
            n, take, data = self.slot_due
            self.slot_due = None
            self.slot(n, take, data)

        self.apply_changes(edge)

        if sample is not None:
            self.sample_in(edge, sample)
        return loaded

    # SAMPLE ACCEPTANCE

    def sample_in(self, edge, data):
        if self.last_take is not None and edge - self.last_take < SLOT_CYCLES:
            self.at(edge + 1, 1, lambda: self.set_status(0x1))
            return
        n = len(self.takes)
        if n > 0 and edge - self.takes[-1] != SLOT_CYCLES:
            self.regular_from = n
        self.takes.append(edge)
        self.last_take = edge
        self.slot_due = (n, edge, data)

    def set_status(self, bits):
        self.status |= bits

    # SLOT

    def slot(self, n, take, data):
        taps = self.taps
        active = Settings(self.regs, taps)
        enable = active.enable
        lookahead = active.lookahead

        # fill counters
        clear = self.fill_clear
        self.fill_clear = False
        filling = []
        for e, lane in enumerate(self.lanes):
            if clear or (enable[e] and not self.prev_enable[e]):
                lane.fill = 0
            if enable[e]:
                lane.fill = min(lane.fill + 1, active.fill_end)
            filling.append(lane.fill < active.fill_end)
        self.prev_enable = list(enable)
        fill_bits = sum(1 << (4 + e) for e in range(4) if filling[e])
        sample_count = (n + 1) & 0xFFFF

        def slot_status():
            self.sample_count = sample_count
            self.status = (self.status & 0x0F) | fill_bits
        self.at(take + 1, 1, slot_status)

        # detectors
        bits = []
        for e, lane in enumerate(self.lanes):
            if not enable[e]:
                bits.append((False, False, False))
                continue
            xi, xq = data[e]
            power = xi * xi + xq * xq
            det = (power << 12) > lane.floor * active.thresh[e]
            blank = det or lane.post != 0
            freeze = det or lane.freeze != 0
            lane.post = active.post[e] if det else max(lane.post - 1, 0)
            lane.freeze = active.freeze[e] if det else max(lane.freeze - 1, 0)
            if filling[e] or not blank:
                shift = 2 if filling[e] else active.floor_shift[e] + 1
                lane.floor += rshift((power << 8) - lane.floor, shift)
            if det and not lane.det_prev:
                self.at(take + 5, 1, lambda e=e: self.pulse_increment(e))
            lane.det_prev = det
            floor = lane.floor
            self.at(take + 6, 1, lambda e=e, f=floor: self.floor_set(e, f))
            bits.append((det, blank, freeze))

        # mask and delay lines
        stored = self.mask[(n - lookahead) % DEPTH]
        ahead = self.mask[(n - lookahead + active.pe) % DEPTH]
        self.mask[n % DEPTH] = tuple(bits)
        delayed = []
        for e, lane in enumerate(self.lanes):
            delayed.append(lane.delay[(n - lookahead) % DEPTH])
            if enable[e]:
                lane.delay[n % DEPTH] = data[e]
                lane.written[n % DEPTH] = n

        # look-ahead, blanking and history
        for e, lane in enumerate(self.lanes):
            look = False
            if enable[e] and lane.fill > lookahead - active.pe:
                if ahead is None:
                    raise UnknownRead(f"look-ahead word, sample {n}, element {e}")
                look = ahead[e][0]
            if lane.fill == 1:
                lane.pre = 0
            lane.pre = active.pe if look else max(lane.pre - 1, 0)
            if not enable[e]:
                continue
            if filling[e]:
                entry = Entry(0, 0, 0, True, True)
            else:
                if stored is None:
                    raise UnknownRead(f"stored mask word, sample {n}, element {e}")
                b = stored[e][1] or lane.pre != 0
                s = b or stored[e][2]
                written = lane.written[(n - lookahead) % DEPTH]
                if b:
                    entry = Entry(0, 0, 0, True, s, written)
                else:
                    if delayed[e] is None:
                        raise UnknownRead(f"delay line, sample {n}, element {e}")
                    ui, uq = delayed[e]
                    entry = Entry(ui, uq, ui * ui + uq * uq, False, s, written)
            lane.history = [entry] + lane.history[:-1]

        # combiner
        total_i = 0
        total_q = 0
        out_blank = False
        for e, lane in enumerate(self.lanes):
            if not enable[e]:
                continue
            if filling[e]:
                out_blank = True
                continue
            window = self.window(lane, n, e)
            if any(entry.blank for entry in window):
                out_blank = True
            for k, entry in enumerate(window):
                wi, wq = lane.weight[k]
                total_i += wi * entry.i - wq * entry.q
                total_q += wi * entry.q + wq * entry.i
        yi = sat(rshift(total_i, 12), 16)
        yq = sat(rshift(total_q, 12), 16)

        # output, timed from the sample in the reference tap
        start = n - lookahead - self.reference
        if start >= 0 and start >= self.regular_from:
            older = self.takes[start]
        else:
            older = ALL_F
        self.outputs.append((take + self.output_delay + 1,
                             (take, older, lookahead, int(out_blank),
                              yi & 0xFFFF, yq & 0xFFFF)))

        if self.trace is not None:
            self.trace.append({
                "n": n, "take": take, "enable": list(enable),
                "fill": list(filling), "bits": bits,
                "b": [lane.history[0].blank if enable[e] else None
                      for e, lane in enumerate(self.lanes)],
                "s": [lane.history[0].freeze if enable[e] else None
                      for e, lane in enumerate(self.lanes)],
                "pre": [lane.pre for lane in self.lanes],
                "fill_count": [lane.fill for lane in self.lanes],
                "lookahead": lookahead, "pe": active.pe,
                "written": [[entry.written if entry else None
                             for entry in lane.history[:taps]]
                            if enable[e] else None
                            for e, lane in enumerate(self.lanes)],
                "floor": [lane.floor for lane in self.lanes],
                "y": (yi, yq), "blank": out_blank})

        # solver
        self.enable_history.append((list(enable), bool(active.control & 1)))
        self.enable_history = self.enable_history[-5:]
        if n % 2 == 0 and active.control & 1:
            self.solve(n, enable, filling, active.mu, yi, yq)
        if self.trace is not None:
            self.trace[-1]["update"] = n in self.pending_update
        self.commit(n, take)

    def window(self, lane, n, e):
        window = lane.history[:self.taps]
        if any(entry is None for entry in window):
            raise UnknownRead(f"history, sample {n}, element {e}")
        return window

    def solve(self, m, enable, filling, mu, yi, yq):
        windows = {}
        for e, lane in enumerate(self.lanes):
            if not enable[e]:
                continue
            if filling[e]:
                return
            window = self.window(lane, m, e)
            if any(entry.freeze for entry in window):
                return
            windows[e] = window
        energy = sum(entry.power for window in windows.values()
                     for entry in window)
        exponent = max(mu + log2_floor(energy) - 22, -8)
        steps = {}
        for e, window in windows.items():
            lane_steps = []
            for entry in window:
                gi = yi * entry.i + yq * entry.q
                gq = yq * entry.i - yi * entry.q
                if exponent >= 0:
                    step = (sat(rshift(gi, exponent), 26),
                            sat(rshift(gq, exponent), 26))
                else:
                    step = (sat(gi << -exponent, 26), sat(gq << -exponent, 26))
                lane_steps.append(step)
            steps[e] = lane_steps
        self.pending_update[m] = steps

    def commit(self, n, take):
        steps = self.pending_update.pop(n - 4, None)
        if steps is None:
            return
        if len(self.enable_history) < 5:
            return
        if not all(solver for _, solver in self.enable_history):
            return
        for e, lane_steps in steps.items():
            if not all(enable[e] for enable, _ in self.enable_history):
                continue
            lane = self.lanes[e]
            for k, (di, dq) in enumerate(lane_steps):
                if e == 0 and k == self.reference:
                    continue
                acc = lane.acc[k]
                acc[0] = sat(acc[0] - di, 26)
                acc[1] = sat(acc[1] - dq, 26)
                lane.weight[k] = [sat(rshift(acc[0], 10), 16),
                                  sat(rshift(acc[1], 10), 16)]
        snapshot = [[list(w) for w in lane.weight] for lane in self.lanes]
        self.at(take + 5, 1, lambda: setattr(self, "weight_visible", snapshot))

    def pulse_increment(self, e):
        self.pulse_count[e] = min(self.pulse_count[e] + 1, 0xFFFF)

    def floor_set(self, e, value):
        self.floor_visible[e] = value

    # REGISTERS

    def read_register(self, address):
        if address == 0x00:
            return 0x5A00 + self.taps
        if address in GLOBAL_RESET:
            return self.regs[address]
        if address == 0x06:
            return self.status
        if address == 0x07:
            return self.sample_count
        if 0x10 <= address < 0x50:
            e = (address >> 4) - 1
            offset = address & 0xF
            if offset < 4:
                return self.regs[address]
            if offset == 4:
                return self.pulse_count[e]
            if offset == 5:
                return self.floor_visible[e] >> 16
            if offset == 6:
                return self.floor_visible[e] & 0xFFFF
            return 0
        if 0x80 <= address < 0xC0:
            e = (address - 0x80) >> 4
            k = (address & 0xF) >> 1
            if k >= self.taps:
                return 0
            return self.weight_visible[e][k][address & 1] & 0xFFFF
        return 0

    def write_register(self, address, value):
        if address == 0x02 and not value & 1:
            self.set_status(0x2)
            return
        if address in WRITE_MASK:
            value &= WRITE_MASK[address]
            if address == 0x03:
                value = max(value, 32)
                self.fill_clear = True
            self.regs[address] = value
            return
        if address == 0x06:
            self.status &= ~(value & 0x3)
            return
        if 0x10 <= address < 0x50:
            offset = address & 0xF
            if offset < 4:
                self.regs[address] = value & ELEMENT_MASK[offset]
            elif offset == 4:
                self.pulse_count[(address >> 4) - 1] = 0

    def schedule_write(self, edge, address, value):
        # STATUS clears go ahead of the block's own sets at the same edge,
        # and a PULSE_COUNT clear after the increment, so that both win
        order = 0 if address == 0x06 else 2
        self.at(edge + 2, order,
                lambda: self.write_register(address, value))

    # CHAIN

    def chain_byte(self, edge, start, data):
        out = data
        if start:
            self.chain_drop = False
            self.packet = {"id": data >> 4, "op": data & 0xF, "index": 0}
        elif self.packet is None:
            if self.chain_drop:
                return None
        else:
            packet = self.packet
            packet["index"] += 1
            index = packet["index"]
            reading = (packet["op"] == 2 and packet["id"] == self.ident
                       and packet["id"] != 15)
            writing = packet["op"] == 1 and packet["id"] in (self.ident, 15)
            if index == 1:
                packet["address"] = data
            elif index == 2:
                packet["high"] = data
                if reading:
                    packet["value"] = self.read_register(packet["address"])
                    out = packet["value"] >> 8
            else:
                if reading:
                    out = packet["value"] & 0xFF
                if writing:
                    self.schedule_write(edge, packet["address"],
                                        packet["high"] << 8 | data)
                self.packet = None
        self.forwarded.append((edge + 1, int(start), out))
        return (int(start), out)


# RUNS

def parse_stim(path):
    events = []
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if not line or set(line) == {"F"} or set(line) == {"f"}:
                continue
            word = int(line, 16)
            edge = word >> 160
            kind = word >> 152 & 0xFF
            events.append((edge, kind, word & ((1 << 96) - 1)))
    return events


def unpack_sample(payload):
    smp_i = payload >> 48 & ((1 << 48) - 1)
    smp_q = payload & ((1 << 48) - 1)
    return [(signed(smp_i >> 12 * e, 12), signed(smp_q >> 12 * e, 12))
            for e in range(4)]


def expand(events):
    """Group events by edge; returns (per-edge dict, reset edges, end edge)."""
    by_edge = {}
    low = set()
    end = None
    for edge, kind, payload in events:
        slot = by_edge.setdefault(edge, {})
        if kind in (KIND_SAMPLE, KIND_SAMPLE_L5):
            slot[kind] = unpack_sample(payload)
        elif kind == KIND_BYTE:
            slot[KIND_BYTE] = (payload >> 8 & 1, payload & 0xFF)
        elif kind == KIND_RESET:
            low.update(range(edge, edge + (payload & ALL_F)))
        elif kind == KIND_END:
            end = edge
    if end is None:
        end = max(by_edge) + 64
    return by_edge, low, end


def run_single(events, taps=DEFAULT_TAPS, ident=1, trace=None):
    by_edge, low, end = expand(events)
    block = Stap(taps, ident)
    block.trace = trace
    for edge in range(end + 1):
        here = by_edge.get(edge, {})
        block.step(edge, edge in low, here.get(KIND_SAMPLE), here.get(KIND_BYTE))
    return [record for _, record in block.outputs], block.forwarded


def run_pair(events, taps=DEFAULT_TAPS):
    by_edge, low, end = expand(events)
    west = Stap(taps, 1)
    east = Stap(taps, 2)
    carry = None
    for edge in range(end + 1):
        here = by_edge.get(edge, {})
        reset_low = edge in low
        loaded = west.step(edge, reset_low, here.get(KIND_SAMPLE),
                           here.get(KIND_BYTE))
        east.step(edge, reset_low, here.get(KIND_SAMPLE_L5), carry)
        carry = None if reset_low else loaded
    return ([r for _, r in west.outputs], [r for _, r in east.outputs],
            east.forwarded)


def format_outputs(records):
    lines = []
    for take, older, lookahead, blank, yi, yq in records:
        word = (take << 96 | older << 64 | lookahead << 56 | blank << 32
                | yi << 16 | yq)
        lines.append(f"{word:032X}")
    lines.append("F" * 32)
    return "\n".join(lines) + "\n"


def format_chain(forwarded):
    lines = [f"{(edge << 32 | start << 8 | data):016X}"
             for edge, start, data in forwarded]
    lines.append("F" * 16)
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("stim")
    parser.add_argument("--taps", type=int, default=DEFAULT_TAPS)
    parser.add_argument("--pair", action="store_true")
    parser.add_argument("--out", default=".")
    args = parser.parse_args()
    events = parse_stim(args.stim)
    os.makedirs(args.out, exist_ok=True)
    if args.pair:
        west, east, chain = run_pair(events, args.taps)
        outputs = {"out_l1.hex": format_outputs(west),
                   "out_l5.hex": format_outputs(east)}
    else:
        records, chain = run_single(events, args.taps)
        outputs = {"out.hex": format_outputs(records)}
    outputs["chain.hex"] = format_chain(chain)
    for name, text in outputs.items():
        with open(os.path.join(args.out, name), "w") as handle:
            handle.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
