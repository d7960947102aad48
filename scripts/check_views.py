#!/usr/bin/env python3
import argparse
import concurrent.futures
import os
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

CORNERS = ("slow", "typ", "fast")
KINDS = {"setup": "input setup", "hold": "input hold", "late": "clock to output, late", "early": "clock to output, early"}


def wrapper(netlist, top, path):
    """A module with the block's ports around one instance of its model."""
    text = netlist.read_text()
    declarations = re.findall(r"^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*([\w$]+)\s*;", text, re.M)
    names = [name for _, _, name in declarations]
    lines = [f"module {top}_model ({', '.join(names)});"]
    lines += [f"  {direction} {width + ' ' if width else ''}{name};" for direction, width, name in declarations]
    lines.append(f"  {top} u_model ({', '.join(f'.{name}({name})' for name in names)});")
    lines.append("endmodule")
    path.write_text("\n".join(lines) + "\n")


def shifted(lib, pin, timing_type, amount, path):
    """A copy of the Liberty file with the first table of one arc moved, for the check's own test."""
    text = lib.read_text()
    start = text.index(f'pin("{pin}")')
    start = text.index(f"timing_type : {timing_type};", start)
    head = text.index("values(", start)
    tail = text.index(");", head)
    moved = re.sub(r"-?\d+(?:\.\d+)?(?:[eE]-?\d+)?", lambda number: f"{float(number[0]) + float(amount):.5f}", text[head:tail])
    path.write_text(text[:head] + moved + text[tail:])


def measure(timer, environment, log):
    started = time.time()
    with open(log, "w") as output:
        status = subprocess.run(shlex.split(timer) + ["scripts/check_views.tcl"], env=os.environ | environment,
                                stdout=output, stderr=subprocess.STDOUT).returncode
    if status:
        raise RuntimeError(f"timing session failed, see {log}")
    return time.time() - started


def table(path):
    conditions, values = {}, {}
    for line in path.read_text().splitlines():
        index, name, *rest = line.split("\t")
        if name == "condition":
            conditions[index] = tuple(rest)
        else:
            values[index, name, rest[0]] = None if rest[1] == "INF" else float(rest[1])
    return conditions, values


def compare(corner, netlist, model, limit, report):
    conditions, measured = table(netlist)
    _, modelled = table(model)
    worst = {}
    missing = []
    for key in sorted(measured.keys() | modelled.keys()):
        ours, theirs = measured.get(key), modelled.get(key)    # netlist, model
        if ours is None and theirs is None:
            continue
        if ours is None or theirs is None:
            missing.append((key, ours, theirs))
            continue
        kind = key[2].split("_")[0]
        difference = theirs - ours
        if kind not in worst or abs(difference) > abs(worst[kind][0]):
            worst[kind] = (difference, key, ours, theirs)
    count = sum(1 for key in measured.keys() | modelled.keys() if measured.get(key) is not None or modelled.get(key) is not None)
    report.append(f"{corner}: {count} arc values in {len(conditions)} conditions "
                  "(clock slew, data slew in ns, load in pF: " + "; ".join(" ".join(value) for value in conditions.values()) + ")")
    report.append(f"  {'check':24} {'model - netlist':>16}  {'netlist':>8} {'model':>8}  where")
    failed = False
    for kind, label in KINDS.items():
        if kind not in worst:
            continue
        difference, (index, port, check), ours, theirs = worst[kind]
        mark = "FAIL" if abs(difference) > limit else ""
        failed |= bool(mark)
        report.append(f"  {label:24} {difference * 1000:+13.1f} ps  {ours:8.4f} {theirs:8.4f}  "
                      f"{port} {check}, condition {index} {mark}")
    for (index, port, check), ours, theirs in missing:
        failed = True
        report.append(f"  missing arc: {port} {check} condition {index}: netlist {ours}, model {theirs} FAIL")
    overall = max((abs(value[0]) for value in worst.values()), default=0.0)
    report.append(f"  worst {overall * 1000:.1f} ps against a limit of {limit * 1000:.0f} ps: {'FAIL' if failed else 'PASS'}")
    return failed, overall


def main():
    parser = argparse.ArgumentParser(description="Compare the block's Liberty models with its extracted netlist at the boundary.")
    parser.add_argument("--views", type=Path, default=Path("build/stap/views"))
    parser.add_argument("--top", default="stap")
    parser.add_argument("--sdc", default="constraints/stap_views.sdc")
    parser.add_argument("--out", type=Path, default=Path("build/stap/views/check"))
    parser.add_argument("--timer", required=True, help="command that runs a Tcl script in the timer, one session each")
    parser.add_argument("--corners", nargs="+", default=list(CORNERS), choices=CORNERS)
    parser.add_argument("--limit", type=float, default=0.050, help="largest difference allowed, ns")
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--shift", nargs=3, metavar=("PIN", "TIMING_TYPE", "NS"), help="check a copy of each model with this arc moved")
    args = parser.parse_args()

    args.out.mkdir(parents=True, exist_ok=True)
    model_wrapper = args.out / f"{args.top}_model.v"
    wrapper(args.views / f"{args.top}.v", args.top, model_wrapper)
    libs = {}
    for corner in args.corners:
        libs[corner] = args.views / f"{args.top}_{corner}.lib"
        if args.shift:
            copy = args.out / f"{args.top}_{corner}_shifted.lib"
            shifted(libs[corner], *args.shift, copy)
            libs[corner] = copy

    sessions = {}
    for corner in args.corners:
        for side in ("netlist", "model"):
            sessions[corner, side] = {"CHECK_CORNER": corner, "CHECK_SIDE": side, "CHECK_VIEWS": str(args.views),
                                      "CHECK_TOP": args.top, "CHECK_SDC": args.sdc, "CHECK_LIB": str(libs[corner]),
                                      "CHECK_WRAPPER": str(model_wrapper), "CHECK_OUT": str(args.out / f"{corner}_{side}.tsv")}
    # A session that fails exits with 2, so that a test of the check can tell it from a failed comparison.
    try:
        with concurrent.futures.ThreadPoolExecutor(args.jobs) as pool:
            times = dict(zip(sessions, pool.map(lambda key: measure(args.timer, sessions[key], args.out / f"{key[0]}_{key[1]}.log"), sessions)))
    except RuntimeError as error:
        print(error, file=sys.stderr)
        return 2

    report = [f"Liberty models of {args.top} against the extracted netlist{', with ' + ' '.join(args.shift[:2]) + ' moved by ' + args.shift[2] + ' ns' if args.shift else ''}"]
    failed = False
    for corner in args.corners:
        report.append("")
        missed, _ = compare(corner, args.out / f"{corner}_netlist.tsv", args.out / f"{corner}_model.tsv", args.limit, report)
        failed |= missed
        report.append(f"  sessions: netlist {times[corner, 'netlist']:.0f} s, model {times[corner, 'model']:.0f} s")
    report += ["", "FAIL" if failed else "PASS"]
    (args.out / "report.txt").write_text("\n".join(report) + "\n")
    print("\n".join(report))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
