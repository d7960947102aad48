#!/usr/bin/env python3
import argparse
import concurrent.futures
import os
import re
import shutil
import subprocess
import sys
import time

MODULE = "rtl/stap_floor_release.sv"
LANE = "rtl/stap_lane.sv"
CASES = ["floor_release", "floor_release_noise", "floor_release_runs", "floor_release_events",
         "lookahead", "enables", "guards", "resets", "pair_floor_release"]

SWAPS = {"&&": "||", "||": "&&", "&": "|", "|": "&", "==": "!=", "!=": "==", "+": "-", "-": "+"}
OPERATOR_NAMES = {"&&": "land", "||": "lor", "&": "and", "|": "or", "==": "eq", "!=": "ne",
                  "+": "plus", "-": "minus"}
OPERATOR = re.compile(r"&&|\|\||==|!=|<=|&|\||\+|-")
LITERAL = re.compile(r"(\d+)'d(\d+)")
CONDITION = re.compile(r"^(\s*(?:end\s+)?(?:else\s+)?if\s*)\((.*)\)(\s*(?:begin)?\s*)$")
TARGET = r"^(\s*(?:assign\s+)?){}(\s*<?=(?!=))"
DECLARATION = re.compile(r"^\s*(input|output)?\s*logic\s*(?:\[(\d+):(\d+)\])?\s*(\w+)\s*[,;]?\s*$")
CONNECTION = re.compile(r"\.(\w+)\s*\(([^)]*)\)")

# Nets of the lane that may stand in for a connection of the new lines.
LANE_SUBSTITUTES = {"lane_clk": ["clk"], "blk_fill": ["slot_fill"], "floor_fast": ["slot_fill"]}


class Mutant:
    def __init__(self, name, path, text, change):
        self.name = name
        self.path = path
        self.text = text
        self.change = change
        self.verdict = None
        self.case = ""
        self.note = ""


def split_code(line):
    if "//" in line:
        at = line.index("//")
        return line[:at], line[at:]
    return line, ""


def replace_line(lines, index, code):
    _, comment = split_code(lines[index])
    changed = list(lines)
    changed[index] = code.rstrip() + ("  " + comment if comment else "")
    return "\n".join(changed) + "\n"


def binary(value, width):
    return "{}'b{}".format(width, format(value, "0{}b".format(width)))


# MODULE MUTANTS
def module_mutants(text):
    lines = text.rstrip("\n").split("\n")
    ports_end = next(i for i, line in enumerate(lines) if line.strip() == ");")
    module_end = next(i for i, line in enumerate(lines) if line.strip() == "endmodule")

    widths, inputs, driven = {}, [], []
    for i, line in enumerate(lines[:module_end]):
        match = DECLARATION.match(split_code(line)[0])
        if match:
            kind, high, low, name = match.groups()
            widths[name] = int(high) - int(low) + 1 if high else 1
            (inputs if kind == "input" else driven).append(name)

    mutants = []

    def add(name, new_text, change):
        mutants.append(Mutant(name, MODULE, new_text, change))

    # Sites: every line of the body outside declarations and process headers.
    in_reset = False
    for i in range(ports_end + 1, module_end):
        code, _ = split_code(lines[i])
        number = i + 1
        stripped = code.strip()
        if not stripped or stripped.startswith("always_ff") or DECLARATION.match(code):
            continue
        if "if (!rst_n)" in stripped:
            in_reset = True
            continue
        if stripped.startswith("end") or stripped.startswith("else"):
            in_reset = False

        # constants changed by one
        if stripped.startswith("localparam") or not in_reset:
            for match in LITERAL.finditer(code):
                width, value = int(match.group(1)), int(match.group(2))
                for new in sorted({(value - 1) % 2 ** width, (value + 1) % 2 ** width}):
                    new_code = code[:match.start()] + "{}'d{}".format(width, new) + code[match.end():]
                    add("const_{}_{}".format(number, new), replace_line(lines, i, new_code),
                        "{}: {} -> {}'d{}".format(number, match.group(0), width, new))
        target = re.match(r"^\s*(\w+)\s*<=\s*'0\s*;", code)
        if target and not in_reset:
            width = widths[target.group(1)]
            for new in (1, 2 ** width - 1):
                new_code = code.replace("'0", "{}'d{}".format(width, new))
                add("const_{}_{}".format(number, new), replace_line(lines, i, new_code),
                    "{}: '0 -> {}'d{}".format(number, width, new))

        if stripped.startswith("localparam"):
            continue

        # reset values flipped
        if in_reset:
            match = re.match(r"^(\s*\w+\s*<=\s*)(1'b0|1'b1|'0|'1)(\s*;.*)$", code)
            if match:
                flipped = {"1'b0": "1'b1", "1'b1": "1'b0", "'0": "'1", "'1": "'0"}[match.group(2)]
                add("reset_{}".format(number),
                    replace_line(lines, i, match.group(1) + flipped + match.group(3)),
                    "{}: reset {} -> {}".format(number, match.group(2), flipped))
            continue

        # conditions negated, enables dropped
        match = CONDITION.match(code)
        if match:
            head, condition, tail = match.groups()
            add("negate_{}".format(number),
                replace_line(lines, i, "{}(!({})){}".format(head, condition, tail)),
                "{}: if ({}) -> if (!({}))".format(number, condition, condition))
            add("enable_{}".format(number),
                replace_line(lines, i, "{}(1'b1){}".format(head, tail)),
                "{}: if ({}) -> if (1'b1)".format(number, condition))
            continue

        # operators swapped
        for match in OPERATOR.finditer(code):
            operator = match.group(0)
            if operator == "<=":
                continue
            new_code = code[:match.start()] + SWAPS[operator] + code[match.end():]
            add("swap_{}_{}".format(number, OPERATOR_NAMES[operator]), replace_line(lines, i, new_code),
                "{}: {} -> {}".format(number, stripped, new_code.strip()))

        # inversions dropped
        for match in re.finditer(r"~(\w+)", code):
            new_code = code[:match.start()] + match.group(1) + code[match.end():]
            add("invert_{}".format(number), replace_line(lines, i, new_code),
                "{}: {} -> {}".format(number, stripped, new_code.strip()))

        # one operand kept of a two-operand logic expression
        match = re.match(r"^(\s*(?:assign\s+\w+\s*=|\w+\s*<=)\s*)([^;()]+?)\s*(&&|\|\||&|\|)\s*([^;()]+?)(\s*;\s*)$", code)
        if match:
            head, left, operator, right, tail = match.groups()
            for side, operand in (("left", left), ("right", right)):
                add("keep_{}_{}".format(number, side), replace_line(lines, i, head + operand + tail),
                    "{}: {} -> {}".format(number, stripped, (head + operand + tail).strip()))

        # assignments dropped, so the register keeps its value
        match = re.match(r"^(\s*)(\w+)(\s*<=\s*).+;\s*$", code)
        if match:
            indent, name, arrow = match.groups()
            add("drop_{}".format(number), replace_line(lines, i, indent + name + arrow + name + ";"),
                "{}: {} -> {} <= {};".format(number, stripped, name, name))

    # STUCK-AT
    def stuck_values(name):
        width = widths[name]
        values = [("0", binary(0, width)), ("1", binary(2 ** width - 1, width))]
        if width > 1:
            for bit in range(width):
                mask = 1 << bit
                values.append(("0_bit{}".format(bit), "{{}} & {}".format(binary(2 ** width - 1 - mask, width))))
                values.append(("1_bit{}".format(bit), "{{}} | {}".format(binary(mask, width))))
        return values

    def declare(name, suffix):
        width = widths[name]
        vector = "[{}:0] ".format(width - 1) if width > 1 else ""
        return "  logic {}{}_{};".format(vector, name, suffix)

    for name in inputs:
        for label, value in stuck_values(name):
            body = [re.sub(r"\b{}\b".format(name), name + "_stuck", split_code(line)[0]) + split_code(line)[1]
                    for line in lines[ports_end + 1:module_end]]
            value = value.format(name)
            stuck = [declare(name, "stuck"), "  assign {}_stuck = {};".format(name, value), ""]
            new_lines = lines[:ports_end + 1] + stuck + body + lines[module_end:]
            add("stuck{}_{}".format(label, name), "\n".join(new_lines) + "\n",
                "input {} stuck: {}".format(name, value))

    for name in driven:
        for label, value in stuck_values(name):
            pattern = re.compile(TARGET.format(name))
            body = [pattern.sub(r"\g<1>{}_free\g<2>".format(name), line)
                    for line in lines[ports_end + 1:module_end]]
            value = value.format(name + "_free")
            new_lines = (lines[:ports_end + 1] + [declare(name, "free")] + body
                         + ["  assign {} = {};".format(name, value), ""] + lines[module_end:])
            add("stuck{}_{}".format(label, name), "\n".join(new_lines) + "\n",
                "{} stuck: {}".format(name, value))
    return mutants


# LANE MUTANTS
def patch_lines(patch_text, path):
    """Line numbers and text of the lines that the patch adds to path."""
    added, number, inside = [], 0, False
    for line in patch_text.split("\n"):
        if line.startswith("+++ "):
            inside = line[4:].split("\t")[0].endswith("/" + path)
            continue
        if not inside:
            continue
        hunk = re.match(r"^@@ -\d+(?:,\d+)? \+(\d+)(?:,\d+)? @@", line)
        if hunk:
            number = int(hunk.group(1))
        elif line.startswith("+"):
            added.append((number, line[1:]))
            number += 1
        elif line.startswith(" "):
            number += 1
    return added


def lane_mutants(text, patch_text):
    lines = text.rstrip("\n").split("\n")
    mutants = []
    added = patch_lines(patch_text, LANE)
    if not added:
        raise ValueError("the patch adds no line to " + LANE)
    for number, patch_line in added:
        if lines[number - 1] != patch_line:
            raise ValueError("{} line {} is not the patch's line: {!r}".format(LANE, number, patch_line))
        code, _ = split_code(patch_line)
        for match in CONNECTION.finditer(code):
            port, net = match.group(1), match.group(2).strip()
            substitutes = list(LANE_SUBSTITUTES.get(net, []))
            strobe = re.match(r"^cycle\[(\d+)\]$", net)
            if strobe:
                index = int(strobe.group(1))
                substitutes = ["cycle[{}]".format(index - 1), "cycle[{}]".format(index + 1)]
            if port == "fast":
                continue
            for new in substitutes:
                new_code = code[:match.start(2)] + match.group(2).replace(net, new) + code[match.end(2):]
                label = re.sub(r"\W+", "_", new).strip("_")
                mutants.append(Mutant("lane_{}_{}".format(number, label), LANE,
                                      replace_line(lines, number - 1, new_code),
                                      "{} {}: .{} ({}) -> ({})".format(LANE, number, port, net, new)))
    return mutants


# BENCH RUNS
def run_copy(mutant, tree, out, cases, period, keep_builds):
    copy = os.path.join(out, mutant.name)
    shutil.rmtree(copy, ignore_errors=True)
    os.makedirs(copy)
    for folder in ("rtl", "tb"):
        shutil.copytree(os.path.join(tree, folder), os.path.join(copy, folder), symlinks=True)
    os.symlink(os.path.join(tree, "tests"), os.path.join(copy, "tests"))
    if mutant.text is not None:
        with open(os.path.join(copy, mutant.path), "w") as handle:
            handle.write(mutant.text)

    # Lane cases first, then the pair's, whose build is only paid when the lane cases pass.
    groups = [[case for case in cases if not case.startswith("pair_")],
              [case for case in cases if case.startswith("pair_")]]
    failed = []
    with open(os.path.join(copy, "bench.log"), "w") as log:
        for group in groups:
            if not group:
                continue
            try:
                result = subprocess.run(["tb/run.sh", "--period", period] + group, cwd=copy,
                                        stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                        text=True, timeout=1800)
            except subprocess.TimeoutExpired:
                log.write("timed out\n")
                return "error", "", "timed out"
            log.write(result.stdout)
            seen = {}
            for line in result.stdout.split("\n"):
                match = re.match(r"^(\S+)\s+(PASS|FAIL)\s", line)
                if match:
                    seen[match.group(1)] = match.group(2)
            missing = [case for case in group if case not in seen]
            if missing:
                tail = [line for line in result.stdout.split("\n") if line.strip()][-1:]
                return "error", "", "no result for {} ({})".format(missing[0], " ".join(tail))
            for case in group:
                if seen[case] == "FAIL":
                    if bench_verdict(copy, case) != "BENCH FAIL":
                        return "error", case, "no bench verdict in " + case
                    failed.append(case)
            if failed:
                break
    if not keep_builds:
        shutil.rmtree(os.path.join(copy, "build", "bench", "verilator"), ignore_errors=True)
    if failed:
        return "killed", failed[0], ""
    return "survived", "", ""


def bench_verdict(copy, case):
    path = os.path.join(copy, "build", "bench", "logs", "verilator", case + ".log")
    if not os.path.exists(path):
        return ""
    with open(path) as handle:
        lines = [line.rstrip("\n") for line in handle if line.strip() and not line.startswith("- ")]
    return lines[-1] if lines else ""


def read_equivalent(path):
    equivalent = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.strip():
                continue
            fields = line.split(None, 1)
            if len(fields) < 2:
                raise ValueError("{}:{}: {} has no reason".format(path, number, fields[0]))
            equivalent[fields[0]] = fields[1].strip()
    return equivalent


def table(mutants):
    rows = [("mutant", "change", "verdict", "first failing case")]
    rows += [(m.name, m.change, m.verdict + (" (" + m.note + ")" if m.note else ""), m.case or "-")
             for m in mutants]
    widths = [max(len(row[k]) for row in rows) for k in range(4)]
    return "\n".join("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip()
                     for row in rows) + "\n"


def main():
    parser = argparse.ArgumentParser(
        description="Mutants of release 2.1's floor release on copies of the patched RTL.")
    parser.add_argument("--tree", default="build/eco/src")
    parser.add_argument("--patch", default="eco/rtl.patch")
    parser.add_argument("--out", default="build/eco/mutants")
    parser.add_argument("--equivalent", default="eco/mutants_equivalent.txt")
    parser.add_argument("--period", default="6.0606")
    parser.add_argument("--cases", nargs="+", default=CASES)
    parser.add_argument("--only", nargs="+", help="run these mutants alone")
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--cpus", type=int, default=4)
    parser.add_argument("--list", action="store_true", help="list the mutants and stop")
    parser.add_argument("--keep-builds", action="store_true")
    args = parser.parse_args()

    begin = time.time()
    tree = os.path.abspath(args.tree)
    out = os.path.abspath(args.out)

    # MUTANTS
    with open(os.path.join(tree, MODULE)) as handle:
        module_text = handle.read()
    with open(os.path.join(tree, LANE)) as handle:
        lane_text = handle.read()
    with open(args.patch) as handle:
        patch_text = handle.read()
    generated = module_mutants(module_text) + lane_mutants(lane_text, patch_text)

    mutants, texts = [], {}
    for mutant in generated:
        original = module_text if mutant.path == MODULE else lane_text
        key = (mutant.path, mutant.text)
        if mutant.text == original:
            sys.exit("{} leaves {} unchanged".format(mutant.name, mutant.path))
        if key in texts:
            print("{} is the same text as {}, left out".format(mutant.name, texts[key]))
            continue
        if any(m.name == mutant.name for m in mutants):
            sys.exit("two mutants named " + mutant.name)
        texts[key] = mutant.name
        mutants.append(mutant)

    if args.list:
        for mutant in mutants:
            print("{:24} {}".format(mutant.name, mutant.change))
        print("{} mutants".format(len(mutants)))
        return 0

    try:
        equivalent = read_equivalent(args.equivalent)
    except (OSError, ValueError) as error:
        print("cannot read the equivalent mutants: {}".format(error))
        return 2
    names = {mutant.name for mutant in mutants}
    unknown = sorted(set(equivalent) - names)
    if unknown:
        print("{} lists mutants that are not generated: {}".format(args.equivalent, " ".join(unknown)))
        return 2
    if args.only:
        wanted = set(args.only)
        if wanted - names:
            print("no such mutant: " + " ".join(sorted(wanted - names)))
            return 2
        mutants = [mutant for mutant in mutants if mutant.name in wanted]

    # Verilator builds with three jobs of its own, so the whole run is held to a few CPUs.
    cpus = sorted(os.sched_getaffinity(0))[:args.cpus]
    os.sched_setaffinity(0, cpus)
    print("{} mutants, cases {}, {} at a time on CPUs {}".format(
        len(mutants), " ".join(args.cases), args.jobs, ",".join(map(str, cpus))))
    os.makedirs(out, exist_ok=True)

    # BASELINE
    baseline = Mutant("baseline", MODULE, None, "none")
    verdict, case, note = run_copy(baseline, tree, out, args.cases, args.period, args.keep_builds)
    if verdict != "survived":
        print("the unchanged copy does not pass the cases: {} {} {}".format(verdict, case, note))
        return 2
    print("baseline passes in {:.0f} s".format(time.time() - begin))

    # MUTANT RUNS
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = {pool.submit(run_copy, mutant, tree, out, args.cases, args.period,
                               args.keep_builds): mutant for mutant in mutants}
        for future in concurrent.futures.as_completed(futures):
            mutant = futures[future]
            mutant.verdict, mutant.case, mutant.note = future.result()
            if mutant.verdict == "survived" and mutant.name in equivalent:
                mutant.verdict = "equivalent"
            elif mutant.verdict == "killed" and mutant.name in equivalent:
                mutant.note = "listed as equivalent"
            print("{:24} {:10} {}".format(mutant.name, mutant.verdict, mutant.case or mutant.note))
            sys.stdout.flush()

    # TABLE
    text = table(mutants)
    with open(os.path.join(out, "mutants.txt"), "w") as handle:
        handle.write(text)
    print()
    print(text)
    counts = {verdict: sum(m.verdict == verdict for m in mutants)
              for verdict in ("killed", "equivalent", "survived", "error")}
    wrongly_listed = [m.name for m in mutants if m.note == "listed as equivalent"]
    print("{} mutants: {} killed, {} equivalent, {} survived, {} errors in {:.0f} s".format(
        len(mutants), counts["killed"], counts["equivalent"], counts["survived"], counts["error"],
        time.time() - begin))
    if wrongly_listed:
        print("killed, but listed as equivalent: " + " ".join(wrongly_listed))
    if counts["error"]:
        return 2
    if counts["survived"] or wrongly_listed:
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
