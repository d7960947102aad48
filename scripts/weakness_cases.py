import argparse
import math
import os
import subprocess
import sys
import time

STEADY_FROM = 1200
SAMPLES = 5000
AMPLITUDES = (600, 1000, 1500)
NOISE = 120
FREQUENCY = 0.0173
SEED = 2101

# release 2.0's held floor as recorded for these cases
HELD_FIRST = 2000
HELD_LAST = 4999
SOLVER_FROM = 1400

# host workaround, in samples
ENABLE_TRY = 2500
ENABLE_OFF = 2700
ENABLE_ON = 2702
RESTART = 3000


def load(tree):
    sys.path.insert(0, os.path.join(os.path.abspath(tree), "model"))
    import gen_cases
    import stap_model
    return gen_cases, stap_model


def trip_sample(start):
    """The fifth tick of a held-floor run from sample start, by release 2.1's rule."""
    return start + (255 - start) % 256 + 4 * 256


def detection_bound(thresh):
    return math.ceil(math.log(thresh / (thresh - 16)) / math.log(4 / 3)) + 1


class Stimulus:
    def __init__(self, gen, name, amplitude):
        self.gen = gen
        self.case = gen.Case(name)
        self.scene = self.case.scene(SEED, noise=NOISE)
        self.scene.tone(amplitude, FREQUENCY, STEADY_FROM)
        self.first, self.t = gen.start(self.case, [])

    def finish(self, root):
        self.case.stream(self.scene, self.first, SAMPLES)
        self.case.reads(self.t(SAMPLES) + 6, self.gen.WEIGHTS[:16]
                        + [self.gen.ELEM_EN, self.gen.STATUS])
        self.case.finish(root)


def sustained(gen, amplitude):
    return Stimulus(gen, f"sustained_tone_{amplitude}", amplitude)


def workaround(gen):
    # An ELEM_EN write with bit 0 clear is refused, so element 0 cannot be
    # restarted. Restarting elements 1 to 3 leaves element 0 held, and only
    # the LOOKAHEAD write of the value in force restarts every fill.
    stimulus = Stimulus(gen, "host_workaround", 1000)
    case = stimulus.case
    t = stimulus.t
    case.write_at(t(ENABLE_TRY) - 2, gen.ELEM_EN, 0xE)
    case.reads(t(ENABLE_TRY) + 12, [gen.ELEM_EN, gen.STATUS])
    case.write_at(t(ENABLE_OFF) - 2, gen.ELEM_EN, 0x1)
    case.write_at(t(ENABLE_ON) - 2, gen.ELEM_EN, 0xF)
    case.write_at(t(RESTART) - 2, gen.LOOKAHEAD, 128)
    return stimulus


def model_run(model, folder):
    events = model.parse_stim(os.path.join(folder, "stim.hex"))
    by_edge, low, end = model.expand(events)
    block = model.Stap(model.DEFAULT_TAPS, 1)
    block.trace = []
    registers = {}
    for edge in range(end + 1):
        here = by_edge.get(edge, {})
        block.step(edge, edge in low, here.get(model.KIND_SAMPLE),
                   here.get(model.KIND_BYTE))
        registers[len(block.takes)] = (block.regs[0x02], block.status)
    return block, registers


# CHECKS

def held_stretches(trace, e):
    """Stretches of samples from STEADY_FROM on with the element's blank bit set, past its fill."""
    stretches = []
    begin = None
    for n in range(STEADY_FROM, SAMPLES + 1):
        record = trace.get(n)
        blank = record is not None and record["bits"][e][1] and not record["fill"][e]
        if blank and begin is None:
            begin = n
        elif not blank and begin is not None:
            stretches.append((begin, n))
            begin = None
    return stretches


def rule_check(block, post):
    """Release 2.1's rule on a noisy interferer.

    Every element's blanked stretch that reaches its fifth tick t must end by
    the end of the release, t + 256 + POST_GUARD. The outputs must then come
    back unblanked and the solver commit updates.
    """
    trace = {record["n"]: record for record in block.trace}
    trips = []
    for e in range(4):
        for begin, end in held_stretches(trace, e):
            trip = trip_sample(begin)
            if end <= trip:
                continue
            if end > trip + 256 + post + 1:
                return False, f"element {e} blanked from {begin} to {end - 1}, past its trip at {trip}"
            trips.append(trip)
    after = max(trips, default=STEADY_FROM)
    clean = next((n for n in range(after, SAMPLES) if not trace[n]["blank"]), None)
    if clean is None:
        return False, f"no clean output after sample {after}"
    updates = sum(1 for n in range(clean, SAMPLES) if trace[n]["update"])
    if not updates:
        return False, f"first clean output {clean}, then no update committed"
    return True, f"trips at {sorted(set(trips))}, first clean output {clean}, {updates} updates"


def held_as_recorded(block):
    """Release 2.0's failure: every output from HELD_FIRST to HELD_LAST blanked, no update."""
    trace = {record["n"]: record for record in block.trace}
    blanked = all(trace[n]["blank"] for n in range(HELD_FIRST, HELD_LAST + 1))
    updates = sum(1 for n in range(SOLVER_FROM, SAMPLES) if trace[n]["update"])
    return blanked and updates == 0, f"outputs {HELD_FIRST} to {HELD_LAST} blanked {blanked}, " \
        f"updates from {SOLVER_FROM} {updates}"


def workaround_check(block, registers, thresh, post, lookahead):
    """The restart's fast shift ends the detections within K(T), and its guards the blanking."""
    trace = {record["n"]: record for record in block.trace}
    findings = []
    enable, status = registers[ENABLE_TRY + 2]
    if enable != 0xF or not status & 0x2:
        findings.append(f"ELEM_EN {enable:#x} and STATUS {status:#x} after the write of 0xE")
    bound = detection_bound(thresh)
    detected = [n for n in range(RESTART, SAMPLES)
                if any(trace[n]["bits"][e][0] for e in range(4))]
    if detected and detected[-1] >= RESTART + bound:
        findings.append(f"detections after the restart up to {detected[-1]}")
    last = detected[-1] if detected else RESTART - 1
    restart = max(RESTART + lookahead + block.taps - 1, last + post + lookahead + block.taps)
    kept = [n for n in range(HELD_FIRST, restart) if not trace[n]["blank"]]
    if kept:
        findings.append(f"clean outputs before the LOOKAHEAD write took effect: {kept[:5]}")
    if trace[restart]["blank"]:
        findings.append(f"output {restart} blanked")
    updates = sum(1 for n in range(restart, SAMPLES) if trace[n]["update"])
    if not updates:
        findings.append("no update after the restart")
    if findings:
        return False, "; ".join(findings)
    return True, f"ELEM_EN 0xE refused (STATUS {status:#06x}), detections {detected}, " \
        f"first clean output {restart}, {updates} updates"


# BENCH

def build_bench(tree, out):
    folder = os.path.join(out, "obj")
    log = os.path.join(out, "build.log")
    with open(log, "w") as handle:
        status = subprocess.call(
            ["verilator", "--binary", "--timing", "-j", "3", "--timescale", "1ns/1ps",
             "-Wno-fatal", "-f", "tb/stap.f", "--top-module", "stap_tb",
             "-Mdir", folder, "-o", "stap_tb"],
            cwd=tree, stdout=handle, stderr=subprocess.STDOUT)
    if status:
        print(f"bench build failed, see {log}")
        return None
    return os.path.join(folder, "stap_tb")


def run_bench(binary, out, name, period):
    log = os.path.join(out, "logs", f"{name}.log")
    begin = time.time()
    with open(log, "w") as handle:
        status = subprocess.call([binary, f"+cases={os.path.join(out, 'cases')}",
                                  f"+case={name}", f"+period_ns={period}"],
                                 stdout=handle, stderr=subprocess.STDOUT)
    seconds = time.time() - begin
    with open(log) as handle:
        lines = [line.strip() for line in handle
                 if line.strip() and not line.startswith("- ")]
    passed = status == 0 and lines and lines[-1] == "BENCH PASS" \
        and not any(line == "BENCH FAIL" for line in lines)
    return passed, f"{seconds:.1f} s, {log}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tree", default=".")
    parser.add_argument("--out", required=True)
    parser.add_argument("--release", choices=("2.0", "2.1"), required=True)
    parser.add_argument("--period", default="6.0606")
    args = parser.parse_args()
    tree = os.path.abspath(args.tree)
    out = os.path.abspath(args.out)
    gen, model = load(tree)
    os.makedirs(os.path.join(out, "logs"), exist_ok=True)
    cases = os.path.join(out, "cases")

    stimuli = [sustained(gen, amplitude) for amplitude in AMPLITUDES]
    if args.release == "2.0":
        stimuli.append(workaround(gen))
    for stimulus in stimuli:
        stimulus.finish(cases)

    binary = build_bench(tree, out)
    thresh, post = model.ELEMENT_RESET[0], model.ELEMENT_RESET[1]
    lookahead = model.GLOBAL_RESET[0x03]
    passed = 0
    failed = 0
    for stimulus in stimuli:
        name = stimulus.case.name
        block, registers = model_run(model, os.path.join(cases, name))
        if name == "host_workaround":
            ok, note = workaround_check(block, registers, thresh, post, lookahead)
            verdict = "PASS" if ok else "FAIL"
        else:
            ok, note = rule_check(block, post)
            verdict = "rule PASS" if ok else "rule FAIL"
            if args.release == "2.0":
                recorded, held = held_as_recorded(block)
                ok = not ok and recorded
                note += f"; {held}"
                if ok:
                    verdict += ", as recorded for release 2.0"
        bench_ok, bench_note = (False, "not built") if binary is None else \
            run_bench(binary, out, name, args.period)
        ok = ok and bench_ok
        print(f"{name:22s} model {verdict}: {note}")
        print(f"{'':22s} bench {'PASS' if bench_ok else 'FAIL'} ({bench_note})")
        if ok:
            passed += 1
        else:
            failed += 1
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
