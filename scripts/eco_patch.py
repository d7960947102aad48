#!/usr/bin/env python3
"""Functional ECO patch: copy the fan-in cones of changed registers into a layout.

The registers whose next state differs come from an equivalence run of the frozen and the
new synthesized netlist. For each one, the combinational cone in front of its D pin is taken
from the new netlist, back to register outputs, macro outputs and input ports, which keep
their names in the layout. The result is a Tcl script of database edits that creates the
cone's cells and nets under the prefix eco_ and moves each changed register's D pin to it.
"""

import argparse
import json
import re
import sys
from collections import defaultdict

PREFIX = "eco_"


class PatchError(Exception):
    pass


# LIBERTY
def read_liberty(paths):
    """Cell name -> (output pins, input pins, kind), kind 'logic', 'sequential' or 'tie'."""
    cells = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r'^\s*cell\s*\(\s*"?([\w]+)"?\s*\)\s*\{', text, re.M):
            name = match.group(1)
            body = block_at(text, match.end() - 1)
            outputs, inputs = [], []
            for pin in re.finditer(r'\b(pin|bus)\s*\(\s*"?([\w]+)"?\s*\)\s*\{', body):
                pin_body = block_at(body, pin.end() - 1)
                direction = re.search(r'\bdirection\s*:\s*"?(\w+)"?', pin_body)
                if direction is None:
                    continue
                if direction.group(1) == "output":
                    outputs.append(pin.group(2))
                elif direction.group(1) == "input":
                    inputs.append(pin.group(2))
            if "clock_gating_integrated_cell" in body:
                kind = "gate"
            elif re.search(r'\b(ff|latch|ff_bank|latch_bank|memory)\s*\(', body):
                kind = "sequential"
            elif not inputs and outputs:
                kind = "tie"
            else:
                kind = "logic"
            cells[name] = (outputs, inputs, kind)
    if not cells:
        raise PatchError("no cell read from the Liberty files")
    return cells


def block_at(text, start):
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[start:index + 1]
    raise PatchError("unbalanced braces in a Liberty file")


# NETLIST
def plain_name(token):
    token = token.strip()
    if token.startswith("\\"):
        return token[1:].strip()
    return token


def split_connection(text):
    """Net names of one pin connection, a single net or a concatenation."""
    text = text.strip()
    if not text:
        return []
    if text.startswith("{"):
        inner = text[1:-1]
        return [plain_name(part) for part in split_top(inner)]
    return [plain_name(text)]


def split_top(text):
    parts, current = [], ""
    escaped = False
    for char in text:
        if char == "\\":
            escaped = True
        elif escaped and char == " ":
            escaped = False
        if char == "," and not escaped:
            parts.append(current)
            current = ""
        else:
            current += char
    if current.strip():
        parts.append(current)
    return parts


class Netlist:
    def __init__(self, path, cells):
        self.instances = {}                 # name -> (cell, {pin: net})
        self.ports = {}                     # net -> direction
        text = open(path).read()
        if re.search(r'^\s*assign\b', text, re.M):
            raise PatchError(f"{path}: assign statements are not read")
        for match in re.finditer(r'^\s*(input|output)\s+(\[(\d+):(\d+)\]\s+)?([\w\\\[\].$]+)\s*;', text, re.M):
            direction, width, high, low, name = match.groups()
            if width:
                for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                    self.ports[f"{name}[{bit}]"] = direction
            else:
                self.ports[name] = direction
        statement = re.compile(r'^\s*([A-Za-z_][\w]*)\s+(\\\S+\s|[A-Za-z_][\w$]*)\s*\((.*?)\);\s*$', re.M | re.S)
        for match in statement.finditer(text):
            cell, name, body = match.groups()
            if cell in ("module", "input", "output", "wire", "endmodule"):
                continue
            if cell not in cells:
                raise PatchError(f"{path}: cell {cell} of {plain_name(name)} is not in the Liberty files")
            pins = {}
            for pin in re.finditer(r'\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)', body):
                nets = split_connection(pin.group(2))
                if len(nets) == 1:
                    pins[pin.group(1)] = nets[0]
                elif nets:
                    pins[pin.group(1)] = nets
            self.instances[plain_name(name)] = (cell, pins)
        if not self.instances:
            raise PatchError(f"{path}: no instance read")
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (cell, pins) in self.instances.items():
            outputs, inputs, _ = cells[cell]
            for pin, net in pins.items():
                if isinstance(net, list):
                    if pin in outputs:
                        for index, bit in enumerate(net):
                            self.driver[bit] = (name, f"{pin}[{len(net) - 1 - index}]")
                    continue
                if pin in outputs:
                    if net in self.driver:
                        raise PatchError(f"{path}: net {net} has two drivers")
                    self.driver[net] = (name, pin)
                elif pin in inputs:
                    self.loads[net].append((name, pin))


# DIFFERENCES
def changed_registers(report_path):
    report = json.load(open(report_path))
    if report.get("verdict") != "NOT-EQUIVALENT":
        raise PatchError(f"{report_path}: verdict {report.get('verdict')}, so there is nothing to patch or the run failed")
    comparison = report["comparison"]
    if comparison.get("differences_truncated"):
        raise PatchError(f"{report_path}: the list of differences is truncated")
    registers = []
    for difference in comparison["differences"]:
        golden, candidate = difference["golden"], difference["candidate"]
        if golden != candidate:
            raise PatchError(f"difference pairs {golden} with {candidate}")
        name, _, point = golden.rpartition(":")
        if point != "data":
            raise PatchError(f"difference at {golden}: only register data points can be patched")
        registers.append(name)
    if len(registers) != comparison["differences_found"]:
        raise PatchError(f"{report_path}: {comparison['differences_found']} differences found, {len(registers)} listed")
    return sorted(set(registers))


# STRUCTURE
# A net's structure is its driving cell's function over the structures of its inputs, back to
# registers, macros, ports and ties. Drive strength is left out and buffers are transparent, so
# that cells that the layout resized or buffered still match. Equal structure gives equal
# function, so a cone net whose structure the layout already has is taken from the layout.
class Structure:
    def __init__(self, netlist, cells, codes):
        self.netlist = netlist
        self.cells = cells
        self.codes = codes
        self.memo = {}

    def function(self, cell):
        return re.sub(r'_\d+$', '', cell)

    def is_buffer(self, cell):
        function = self.function(cell)
        return function == "sg13g2_buf" or function.startswith("sg13g2_dlygate")

    def of(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.memo:
                stack.pop()
                continue
            key, missing = self.key(current)
            if missing:
                stack.extend(missing)
                continue
            if key[0] == "alias":
                self.memo[current] = key[1]
            else:
                self.memo[current] = self.codes.setdefault(key, len(self.codes))
            stack.pop()
        return self.memo[net]

    def key(self, net):
        netlist = self.netlist
        if net in netlist.ports and netlist.ports[net] == "input":
            return ("port", net), []
        if net not in netlist.driver:
            return ("undriven", net), []
        name, pin = netlist.driver[net]
        cell, pins = netlist.instances[name]
        outputs, inputs, kind = self.cells[cell]
        if kind in ("sequential", "gate"):
            return ("register", name, pin), []
        if kind == "tie":
            return ("tie", self.function(cell)), []
        missing = [pins[input_pin] for input_pin in inputs if pins[input_pin] not in self.memo]
        if missing:
            return None, missing
        if self.is_buffer(cell):
            return ("alias", self.memo[pins[inputs[0]]]), []
        return (self.function(cell), pin) + tuple((input_pin, self.memo[pins[input_pin]]) for input_pin in inputs), []


def layout_nets_by_structure(structure):
    """Structure code -> the layout net nearest its source that has it."""
    base = structure.netlist
    found = {}
    for net in list(base.driver) + [port for port, direction in base.ports.items() if direction == "input"]:
        code = structure.of(net)
        name = base.driver.get(net, (None, None))[0]
        buffered = name is not None and structure.is_buffer(base.instances[name][0])
        if code not in found or found[code][1] and not buffered:
            found[code] = (net, buffered)
    return {code: net for code, (net, _) in found.items()}


# CLOCK GATES
# Synthesis folds part of a register's next state, such as a counter's hold at its end, into
# the enable of the bank gate in front of it. Where the gate of a changed register has a new
# enable, the layout's gate takes it, provided that every register behind the layout's gate
# stands behind a gate with that same enable in the new netlist.
def gate_of(netlist, cells, register):
    """The clock gate in front of a register, through clock buffers, or None."""
    net = netlist.instances[register][1].get("CLK")
    while net in netlist.driver:
        name, pin = netlist.driver[net]
        cell, pins = netlist.instances[name]
        if cells[cell][2] == "gate":
            return name
        if not re.match(r'sg13g2_buf_\d+$', cell):
            return None
        net = pins[cells[cell][1][0]]
    return None


def registers_behind(netlist, cells, gate):
    found = set()
    pending = [netlist.instances[gate][1]["GCLK"]]
    while pending:
        net = pending.pop()
        for name, pin in netlist.loads.get(net, []):
            cell, pins = netlist.instances[name]
            if cells[cell][2] == "sequential":
                found.add(name)
            elif re.match(r'sg13g2_buf_\d+$', cell):
                pending.extend(pins[output] for output in cells[cell][0] if output in pins)
    return found


def changed_gates(netlist, base, cells, registers, structure, base_structure):
    """Layout gate -> new enable net, for the changed registers whose enable differs."""
    changes = {}
    for register in registers:
        new_gate = gate_of(netlist, cells, register)
        base_gate = gate_of(base, cells, register)
        if (new_gate is None) != (base_gate is None):
            raise PatchError(f"{register} is gated in one netlist only")
        if new_gate is None:
            continue
        new_enable = netlist.instances[new_gate][1]["GATE"]
        base_enable = base.instances[base_gate][1]["GATE"]
        if structure.of(new_enable) == base_structure.of(base_enable):
            continue
        behind_new = registers_behind(netlist, cells, new_gate)
        behind_base = registers_behind(base, cells, base_gate)
        if not behind_base <= behind_new:
            raise PatchError(f"gate {base_gate} of {register} clocks {len(behind_base - behind_new)} registers "
                             f"that the new gate {new_gate} does not")
        if changes.get(base_gate, new_enable) != new_enable:
            raise PatchError(f"gate {base_gate} would take two enables")
        changes[base_gate] = new_enable
    return changes


# CONES
def fan_in_cone(netlist, cells, registers, structure, layout_nets, extra_nets=()):
    """Cells to copy, and each boundary net of the new netlist with its layout net."""
    cone = set()
    boundary = {}
    pending = []
    for register in registers:
        if register not in netlist.instances:
            raise PatchError(f"changed register {register} is not in the new netlist")
        cell, pins = netlist.instances[register]
        if "D" not in pins:
            raise PatchError(f"changed register {register} ({cell}) has no D pin")
        pending.append(pins["D"])
    pending.extend(extra_nets)
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        code = structure.of(net)
        if code in layout_nets:
            boundary[net] = layout_nets[code]
            continue
        if net not in netlist.driver:
            raise PatchError(f"net {net} in a cone has no driver and no match in the layout")
        name, pin = netlist.driver[net]
        cell, pins = netlist.instances[name]
        if cells[cell][2] not in ("logic", "tie"):
            raise PatchError(f"{name} ({cell}) drives a cone and has no match in the layout")
        cone.add(name)
        for input_pin in cells[cell][1]:
            if input_pin not in pins:
                raise PatchError(f"input {input_pin} of {name} ({cell}) is not connected")
            pending.append(pins[input_pin])
    return cone, boundary


def safe_name(text):
    return PREFIX + re.sub(r'[^A-Za-z0-9_]', '_', text).strip('_')


def tcl_word(text):
    return "{" + text + "}"


def write_patch(netlist, cells, registers, gates, cone, boundary, base, out):
    names = {}
    used = set()

    def new_name(text):
        name = safe_name(text)
        while name in used:
            name += "_"
        used.add(name)
        return name

    lines = ["# Generated by scripts/eco_patch.py from the equivalence run and the new netlist; do not edit.",
             "set eco_block [ord::get_db_block]",
             "set eco_db [ord::get_db]",
             "set eco_new_insts {}",
             "set eco_touched_nets {}",
             ""]

    # boundary nets: a layout net of the same structure, found by its driver's pin or its port
    lines.append("# BOUNDARY NETS")
    for net in sorted(boundary):
        layout_net = boundary[net]
        if layout_net in base.driver:
            name, pin = base.driver[layout_net]
            lines.append(f"set eco_net({tcl_word(net)}) [eco_pin_net {tcl_word(name)} {tcl_word(pin)}]")
        else:
            lines.append(f"set eco_net({tcl_word(net)}) [eco_port_net {tcl_word(layout_net)}]")
        lines.append(f"lappend eco_touched_nets $eco_net({tcl_word(net)})")
    lines.append("")

    # cone nets and cells
    lines.append("# CELLS OF THE CONES")
    cone_nets = set()
    for instance in sorted(cone):
        cell, pins = netlist.instances[instance]
        for pin in cells[cell][0]:
            if pin in pins:
                cone_nets.add(pins[pin])
    for net in sorted(cone_nets):
        names[net] = new_name("net_" + net)
        lines.append(f"set eco_net({tcl_word(net)}) [odb::dbNet_create $eco_block {names[net]}]")
        lines.append(f"lappend eco_touched_nets $eco_net({tcl_word(net)})")
    for instance in sorted(cone):
        cell, pins = netlist.instances[instance]
        inst_name = new_name(instance)
        lines.append(f"set eco_inst [eco_make_inst {cell} {inst_name}]")
        outputs, inputs, _ = cells[cell]
        for pin in outputs + inputs:
            if pin in pins:
                lines.append(f"eco_connect $eco_inst {pin} $eco_net({tcl_word(pins[pin])})")
    lines.append("")

    # changed registers take the new D
    lines.append("# CHANGED REGISTERS")
    for register in registers:
        if register not in base.instances:
            raise PatchError(f"changed register {register} is not in the layout's netlist")
        net = netlist.instances[register][1]["D"]
        lines.append(f"eco_move_pin {tcl_word(register)} D $eco_net({tcl_word(net)})")
    lines.append("")

    lines.append("# CHANGED GATE ENABLES")
    for gate in sorted(gates):
        lines.append(f"eco_move_pin {tcl_word(gate)} GATE $eco_net({tcl_word(gates[gate])})")
    lines.append("")
    open(out, "w").write("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--diff", required=True, help="report of the equivalence run of the two netlists (JSON)")
    parser.add_argument("--new", required=True, help="synthesized netlist of the changed RTL")
    parser.add_argument("--base", required=True, help="netlist of the routed layout")
    parser.add_argument("--liberty", required=True, nargs="+")
    parser.add_argument("--out", required=True, help="Tcl script of database edits")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()
    try:
        cells = read_liberty(args.liberty)
        registers = changed_registers(args.diff)
        new = Netlist(args.new, cells)
        base = Netlist(args.base, cells)
        codes = {}
        base_structure = Structure(base, cells, codes)
        layout_nets = layout_nets_by_structure(base_structure)
        new_structure = Structure(new, cells, codes)
        gates = changed_gates(new, base, cells, registers, new_structure, base_structure)
        cone, boundary = fan_in_cone(new, cells, registers, new_structure, layout_nets, gates.values())
        write_patch(new, cells, registers, gates, cone, boundary, base, args.out)
    except (PatchError, OSError, KeyError, json.JSONDecodeError) as error:
        print(f"ERROR {error}", file=sys.stderr)
        return 1
    usage = defaultdict(int)
    for instance in cone:
        usage[new.instances[instance][0]] += 1
    with open(args.report, "w") as report:
        report.write(f"changed_registers {len(registers)}\n")
        report.write(f"cone_cells {len(cone)}\n")
        report.write(f"boundary_nets {len(boundary)}\n")
        report.write(f"changed_gates {len(gates)}\n")
        for gate in sorted(gates):
            report.write(f"gate {gate} {gates[gate]}\n")
        for cell in sorted(usage):
            report.write(f"cell {cell} {usage[cell]}\n")
        for register in registers:
            report.write(f"register {register}\n")
        for net in sorted(boundary):
            report.write(f"boundary {net} {boundary[net]}\n")
    print(open(args.report).read().split("register ")[0].strip())
    return 0


if __name__ == "__main__":
    sys.exit(main())
