#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CELL_MODELS = "ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
SCAN_CELL = re.compile(r"sg13g2_sdfrbpq?_\d+$")
LOCKUP_CELL = re.compile(r"sg13g2_dllrq_\d+$")
BUFFER_CELL = re.compile(r"sg13g2_(buf_\d+|dlygate\w+)$")
INVERTER_CELL = re.compile(r"sg13g2_inv_\d+$")
CLOCK_GATE = "sg13g2_slgcp_1"
GATE_COUNT = re.compile(r"clock gates (\d+) held open in shift, (\d+) shut$")
FILL_CELL = re.compile(r"^[ \t]*sg13g2_(fill|decap)_\w+[ \t]+\S+[ \t]*\(\);[ \t]*\n", re.M)
INSTANCE = re.compile(r"^[ \t]*(\w+)[ \t]+(\\\S+|\w+)[ \t]*\((.*?)\);[ \t]*$", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]+)\s*\)")

# The kit's flop models have no delay from the clock to Q. Where two neighbours in a
# chain sit behind clock branches of different depth, the later one could then take
# the new value of the earlier one, so the copy of the models gives Q 0.1 ns.
Q_DELAY = ("buf (Q, int_fwire_IQ);", "buf #(0.1) (Q, int_fwire_IQ);")


def net_name(text):
    text = text.strip()
    return text[1:] if text.startswith("\\") else text


# NETLIST
class Netlist:
    def __init__(self, text):
        self.text = text
        self.instances = {}
        self.loads = {}
        self.driver = {}
        for match in INSTANCE.finditer(text):
            cell, name = match.group(1), net_name(match.group(2))
            if cell in ("module", "assign"):
                continue
            pins = {}
            for pin in PIN.finditer(match.group(3)):
                if not pin.group(2).startswith("{"):
                    pins[pin.group(1)] = net_name(pin.group(2))
            self.instances[name] = (cell, pins, match.span(3))
            for pin, net in pins.items():
                if pin in ("Q", "Q_N", "X", "Y"):
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    def next_stops(self, net):
        """Scan inputs, lockup latches and scan_out ports behind net, through buffers and inverters."""
        stops = []
        pending = [(net, 0)]
        visited = set()
        while pending:
            current, inversions = pending.pop()
            if current in visited:
                continue
            visited.add(current)
            if re.fullmatch(r"scan_out\[\d+\]", current):
                stops.append(("port", current, inversions))
            for name, pin in self.loads.get(current, []):
                cell, pins, _ = self.instances[name]
                if SCAN_CELL.match(cell) and pin == "SCD":
                    stops.append(("flop", name, inversions))
                elif LOCKUP_CELL.match(cell) and pin == "D":
                    stops.append(("lockup", name, inversions))
                elif BUFFER_CELL.match(cell) and pin == "A" and "X" in pins:
                    pending.append((pins["X"], inversions))
                elif INVERTER_CELL.match(cell) and pin == "A" and "Y" in pins:
                    pending.append((pins["Y"], inversions + 1))
        return stops

    def trace(self, chain):
        """Flops and lockup latches of the chain from scan_in[chain], as (kind, name) in
        shift order, the inversions from each one's output to the next stop, and the port
        it ends on, or a fault."""
        elements = []
        out_inversions = []
        lead = 0
        net = f"scan_in[{chain}]"
        while True:
            stops = self.next_stops(net)
            inner_stops = [stop for stop in stops if stop[0] != "port"]
            port_stops = [stop for stop in stops if stop[0] == "port"]
            if len(inner_stops) > 1:
                return elements, out_inversions, None, f"{net} feeds {len(inner_stops)} scan inputs"
            if inner_stops:
                kind, name, step = inner_stops[0]
                if (kind, name) in elements:
                    return elements, out_inversions, None, f"loop at {name}"
                if out_inversions:
                    out_inversions[-1] += step
                else:
                    lead = step
                elements.append((kind, name))
                # A flop with both outputs may carry the chain on either one, and Q_N
                # inverts what shifts through it.
                pins = self.instances[name][1]
                if "Q" in pins and "Q_N" in pins:
                    onward = [(pins[pin], flip) for pin, flip in (("Q", 0), ("Q_N", 1)) if self.next_stops(pins[pin])]
                    if len(onward) > 1:
                        return elements, out_inversions, None, f"{name} carries the chain on both Q and Q_N"
                    net, flip = onward[0] if onward else (pins["Q"], 0)
                elif "Q" in pins or "Q_N" in pins:
                    net, flip = (pins["Q"], 0) if "Q" in pins else (pins["Q_N"], 1)
                else:
                    return elements, out_inversions, None, f"{name} has no Q net"
                out_inversions.append(flip)
                continue
            if len(port_stops) != 1:
                return elements, out_inversions, None, f"{net} reaches no scan input and {len(port_stops)} scan_out ports"
            if out_inversions:
                out_inversions[-1] += port_stops[0][2]
            else:
                lead += port_stops[0][2]
            if (lead + sum(out_inversions)) % 2:
                return elements, out_inversions, None, "odd number of inversions"
            return elements, out_inversions, port_stops[0][1], None

    def reconnect(self, edits):
        """Text of the netlist with pins moved to other nets: {(instance, pin): net}."""
        pieces = []
        last = 0
        spans = sorted((self.instances[name][2], name, pin, net) for (name, pin), net in edits.items())
        for (begin, end), name, pin, net in spans:
            body = self.text[begin:end]
            target = net if re.fullmatch(r"[\w\[\]]+|1'b[01]", net) else "\\" + net + " "
            body, count = re.subn(r"\." + pin + r"\(\s*(\\\S+\s|[^()\s]+)\s*\)",
                                  lambda _: f".{pin}({target})", body)
            if count != 1:
                sys.exit(f"scan_flush: cannot reconnect {name}/{pin}")
            pieces += [self.text[last:begin], body]
            last = end
        pieces.append(self.text[last:])
        return "".join(pieces)


# STITCH REPORT
# A line for each chain, with its flops and lockups, and below it a line for each of them
# in shift order.
def read_report(path):
    chains = []
    with open(path) as report:
        for line in report:
            words = line.split()
            if len(words) == 7 and words[0] == "chain":
                chains.append({"number": int(words[1]), "region": words[2], "length": int(words[3]),
                               "lockups": int(words[4]), "head": words[5].replace("\\", ""),
                               "tail": words[6].replace("\\", ""), "elements": []})
            elif len(words) == 3 and words[0] in ("flop", "lockup") and chains:
                chains[-1]["elements"].append((words[0], words[1].replace("\\", "")))
    return sorted(chains, key=lambda chain: chain["number"])


# FAULTS
def fault_edits(netlist, traced, fault):
    """Pin moves for a fault: cut:C:I opens the scan input of flop I of chain C,
    swap:C:I:D:J exchanges the scan inputs of flop I of chain C and flop J of chain D, and
    shut:G ties low the test enable of clock gate G in the netlist's order."""
    words = fault.split(":")
    if words[0] == "shut" and len(words) == 2:
        gates = [name for name, (cell, pins, span) in netlist.instances.items() if cell == CLOCK_GATE]
        return {(gates[int(words[1])], "SCE"): "1'b0"}
    traced = {chain: [name for kind, name in elements if kind == "flop"] for chain, elements in traced.items()}
    scd = lambda chain, index: netlist.instances[traced[chain][index]][1]["SCD"]
    if words[0] == "cut" and len(words) == 3:
        chain, index = int(words[1]), int(words[2])
        return {(traced[chain][index], "SCD"): "scan_flush_cut"}
    if words[0] == "swap" and len(words) == 5:
        first, index, second, other = (int(word) for word in words[1:])
        return {(traced[first][index], "SCD"): scd(second, other),
                (traced[second][other], "SCD"): scd(first, index)}
    sys.exit(f"scan_flush: unknown fault {fault}")


def main():
    parser = argparse.ArgumentParser(description="Flush every scan chain of a layout netlist.")
    parser.add_argument("--netlist", default="build/stap/final/stap.v")
    parser.add_argument("--chains", default="build/stap/place/scan_chains.rpt",
                        help="stitch report with the flops and lockups of every chain")
    parser.add_argument("--out", default="build/dft/scan_flush")
    parser.add_argument("--margin", type=int, default=64, help="edges after the longest chain")
    parser.add_argument("--sim", default="tools/gate_sim.sh", help="gate-level simulator hook")
    parser.add_argument("--fault", help="cut:C:I, swap:C:I:D:J or shut:G, for a run that must fail")
    args = parser.parse_args()
    os.chdir(ROOT)
    os.makedirs(args.out, exist_ok=True)
    started = time.time()

    # REPORT AND NETLIST
    chains = read_report(args.chains)
    if [chain["number"] for chain in chains] != list(range(len(chains))) or not chains:
        sys.exit(f"scan_flush: {args.chains} does not list chains 0 to N-1")
    with open(args.netlist) as source:
        netlist = Netlist(source.read())
    gates = sum(1 for cell, pins, span in netlist.instances.values() if cell == CLOCK_GATE)
    if args.fault:
        traced = {chain["number"]: netlist.trace(chain["number"])[0] for chain in chains}
        netlist = Netlist(netlist.reconnect(fault_edits(netlist, traced, args.fault)))
        print(f"fault {args.fault} put into the copy of the netlist")

    # TRACE
    mismatched = []
    reset_ones = {}
    for chain in chains:
        number = chain["number"]
        elements, out_inversions, port, problem = netlist.trace(number)
        flops = [name for kind, name in elements if kind == "flop"]
        # Reset image: flop j shows at edge length - 1 - j, inverted by every Q_N and
        # inverter between it and scan_out.
        positions = [index for index, (kind, _) in enumerate(elements) if kind == "flop"]
        ones = 0
        for order, index in enumerate(positions):
            edge = len(positions) - 1 - order
            if edge >= 1 and sum(out_inversions[index:]) % 2:
                ones |= 1 << edge
        reset_ones[number] = ones
        lockups = len(elements) - len(flops)
        if problem is None and port != f"scan_out[{number}]":
            problem = f"ends on {port}"
        if problem is None and (len(flops), lockups) != (chain["length"], chain["lockups"]):
            problem = f"{len(flops)} flops and {lockups} lockups, the report says {chain['length']} and {chain['lockups']}"
        if problem is None and (flops[0] != chain["head"] or flops[-1] != chain["tail"]):
            problem = "head or tail differs from the report"
        if problem is None and elements != chain["elements"]:
            first = next(index for index, pair in enumerate(zip(elements, chain["elements"])) if pair[0] != pair[1])
            problem = f"element {first} is {elements[first][1]}, the report says {chain['elements'][first][1]}"
        state = "traced" if problem is None else f"MISMATCH {problem}"
        print(f"chain {number} {chain['region']:<6} {chain['length']:5d} {lockups:2d} lockups  {state}")
        if problem:
            mismatched.append(number)

    # SIMULATION INPUTS
    text, fills = FILL_CELL.subn("", netlist.text)
    with open(os.path.join(args.out, "stap.v"), "w") as copy:
        copy.write(text)

    with open(os.path.join(os.environ["PDK_ROOT"], CELL_MODELS)) as source:
        models = source.read().replace(*Q_DELAY)
    if Q_DELAY[1] not in models:
        sys.exit("scan_flush: no flop output found in the cell models")
    cells = os.path.join(args.out, "sg13g2_stdcell.v")
    with open(cells, "w") as copy:
        copy.write(models)

    file_list = os.path.join(args.out, "files.f")
    with open(file_list, "w") as listing:
        listing.write(f"-f tb/scan_flush.f\n-v {cells}\n{os.path.join(args.out, 'stap.v')}\n")

    # SIMULATION
    plusargs = [f"+length{chain['number']}={chain['length']}" for chain in chains]
    plusargs += [f"+reset_ones{number}={ones:x}" for number, ones in sorted(reset_ones.items()) if ones]
    plusargs.append(f"+margin={args.margin}")
    log_path = os.path.join(args.out, "scan_flush.log")
    with open(log_path, "w") as log:
        status = subprocess.call([args.sim, file_list, "scan_flush_tb", args.out] + plusargs,
                                 stdout=log, stderr=subprocess.STDOUT)
    with open(log_path) as log:
        lines = log.read().splitlines()
    for line in lines:
        if line.startswith(("chain ", "ERROR", "  scan_out", "clock gates")):
            print(line)
    passed = status == 0 and "SCAN FLUSH PASS" in lines and "SCAN FLUSH FAIL" not in lines

    # Every gate of the netlist must be held open in shift, counted by the bench's probes.
    counts = [match for match in map(GATE_COUNT.match, lines) if match]
    if len(counts) == 1:
        gates_open, gates_shut = int(counts[0].group(1)), int(counts[0].group(2))
        print(f"{gates} clock gates in the netlist, {gates_open} held open in shift")
    else:
        gates_open = gates_shut = None
        print(f"{gates} clock gates in the netlist, and {len(counts)} counts of open gates from the bench")
    gates_passed = gates_open == gates and gates_shut == 0

    seconds = time.time() - started
    longest = max(chain["length"] for chain in chains)
    print(f"{len(chains)} chains, longest {longest}, {longest + args.margin} shift edges, "
          f"{fills} fill cells left out, {seconds:.0f} s")
    if mismatched:
        print(f"netlist trace disagrees with {args.chains} on chains {mismatched}")
    if not gates_passed:
        print("clock gates held open in shift differ from the gates in the netlist")
    if not passed:
        print(f"scan flush failed, see {log_path}")
    passed = passed and gates_passed and not mismatched
    print("SCAN FLUSH " + ("PASS" if passed else "FAIL"))
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
