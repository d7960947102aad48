#!/usr/bin/env python3
import argparse
import bisect
import math
import re
import sys
from collections import Counter, defaultdict

from check_floorplan import RTL_GATE

# CELL CLASSES
FLOP = re.compile(r"sg13g2_s?df")
LATCH = re.compile(r"sg13g2_dl[hl]")
CLOCK_GATE = re.compile(r"sg13g2_s?lgcp")
RAM = re.compile(r"RM_")
BUFFER = re.compile(r"sg13g2_(buf|inv|dlygate|clkbuf|clkinv)_")
PHYSICAL = re.compile(r"sg13g2_(fill|decap|antenna)")

OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO", "A_DOUT", "B_DOUT"}
REGISTER_CLOCK = {"flop": {"CLK"}, "latch": {"GATE", "GATE_N"}, "ram": {"A_CLK", "B_CLK"}}

# UNITS
LANE = re.compile(r"g_lane\[(\d+)\]\.u_lane\.(?:(u_cmul|u_weights|u_detector|u_cfg|u_dly_ram)\.)?")
LANE_PARTS = ["u_cmul", "u_weights", "u_detector", "u_cfg", "u_dly_ram", "rest"]
CENTRE = [
    ("u_slot.", "u_slot"),
    ("u_config.", "u_config"),
    ("u_mask_line.", "u_mask_line, u_mask"),
    ("u_mask.", "u_mask_line, u_mask"),
    ("u_combiner.", "u_combiner"),
    ("u_solver.", "u_solver"),
]
TOP = "top: output, epoch and reset registers"
ADDED = "registers added in layout"
# Spare cells of an ECO stand outside every unit, with their clocks and inputs tied off.
SPARE_PREFIX = "spare_"
SPARES = "spare cells"
HEAD_UNITS = ["u_slot", "u_config", "u_mask_line, u_mask"]
TAIL_UNITS = ["u_combiner", "u_solver", TOP, ADDED, SPARES]

TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][\w$]*)|(\[[^\]]*\])|(\d+'[sS]?[bodhBODH][0-9a-fA-FxXzZ_]+)|(\d+)|(\S)")


def fail(message):
    sys.exit(f"power_table: {message}")


def cell_class(cell):
    if PHYSICAL.match(cell):
        return "physical"
    if RAM.match(cell):
        return "ram"
    if FLOP.match(cell):
        return "flop"
    if LATCH.match(cell):
        return "latch"
    if CLOCK_GATE.match(cell):
        return "gate"
    return "logic"


def unit_of(name, kind):
    if kind != "ram" and "$_" not in name:
        return ADDED
    lane = LANE.match(name)
    if lane:
        return f"g_lane[{lane.group(1)}] {lane.group(2) or 'rest'}"
    for prefix, unit in CENTRE:
        if name.startswith(prefix):
            return unit
    return TOP


def group_of(name, kind):
    merged = re.sub(r"^g_lane\[\d+\]\.", "", name)
    if kind == "ram":
        return merged + " (SRAM)"
    if "$_" not in name:
        return re.sub(r"_?\d+$", "", merged)
    return re.sub(r"(\[\d+\])?\$_.*$", "", merged)


def lane_of(name):
    lane = re.match(r"g_lane\[(\d+)\]\.", name)
    return lane.group(1) if lane else None


# NETLIST
def read_netlist(path, top):
    try:
        with open(path) as netlist:
            text = netlist.read()
    except OSError as error:
        fail(f"{path}: {error}")
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    start = re.search(rf"^\s*module\s+{re.escape(top)}\b", text, re.M)
    if not start:
        fail(f"{path}: no module {top}")
    end = text.find("endmodule", start.end())
    if end < 0:
        fail(f"{path}: module {top} has no endmodule")
    body = text[start.start():end]
    first_line = text.count("\n", 0, start.start()) + 1
    line_starts = [match.start() for match in re.finditer(r"\n", body)]

    def line_at(offset):
        return first_line + bisect.bisect_left(line_starts, offset)

    tokens = []
    for match in TOKEN.finditer(body):
        escaped, word, index, constant, number, mark = match.groups()
        if escaped is not None:
            tokens.append(("name", escaped, match.start()))
        elif word is not None:
            tokens.append(("name", word, match.start()))
        elif index is not None:
            tokens.append(("index", index, match.start()))
        elif constant is not None:
            tokens.append(("constant", constant, match.start()))
        elif number is not None:
            tokens.append(("number", number, match.start()))
        else:
            tokens.append(("mark", mark, match.start()))

    statements = []
    current = []
    for token in tokens:
        if token[0] == "mark" and token[1] == ";":
            statements.append(current)
            current = []
        else:
            current.append(token)
    if current:
        statements.append(current)

    cells = {}
    ports = {}
    aliases = []
    for statement in statements[1:]:
        where = f"{path}:{line_at(statement[0][2])}"
        keyword = statement[0][1]
        if keyword in ("input", "output", "inout"):
            read_ports(statement, keyword, ports, where)
        elif keyword in ("wire", "supply0", "supply1", "tri"):
            continue
        elif keyword == "assign":
            aliases.append(read_assign(statement, where))
        else:
            name, cell, pins = read_instance(statement, where)
            if name in cells:
                fail(f"{where}: instance {name} placed twice")
            cells[name] = (cell, pins)
    if not cells:
        fail(f"{path}: module {top} holds no instance")
    return cells, ports, aliases


def net_names(tokens, where):
    concatenation = bool(tokens) and tokens[0][1] == "{" and tokens[-1][1] == "}"
    if concatenation:
        tokens = tokens[1:-1]
    nets = []
    position = 0
    expect_net = True
    while position < len(tokens):
        kind, value, _ = tokens[position]
        if kind == "mark" and value == "," and concatenation and not expect_net:
            expect_net = True
        elif kind == "name" and expect_net:
            if position + 1 < len(tokens) and tokens[position + 1][0] == "index":
                index = tokens[position + 1][1]
                if ":" in index:
                    fail(f"{where}: part select {value}{index} is not read")
                value += index
                position += 1
            nets.append(value)
            expect_net = False
        elif kind == "constant" and expect_net:
            nets.append(None)
            expect_net = False
        else:
            fail(f"{where}: cannot read '{value}' in a connection")
        position += 1
    if concatenation and expect_net:
        fail(f"{where}: concatenation ends without a net")
    return nets


def read_ports(statement, direction, ports, where):
    width = None
    for kind, value, _ in statement[1:]:
        if kind == "index":
            bounds = re.fullmatch(r"\[\s*(\d+)\s*:\s*(\d+)\s*\]", value)
            if not bounds:
                fail(f"{where}: cannot read range {value}")
            high, low = int(bounds.group(1)), int(bounds.group(2))
            width = range(min(high, low), max(high, low) + 1)
        elif kind == "name" and value not in ("wire", "logic"):
            if width is None:
                ports[value] = direction
            else:
                for bit in width:
                    ports[f"{value}[{bit}]"] = direction
        elif not (kind == "mark" and value == ","):
            fail(f"{where}: cannot read '{value}' in a port declaration")


def read_assign(statement, where):
    equals = [position for position, token in enumerate(statement) if token[1] == "="]
    if len(equals) != 1:
        fail(f"{where}: cannot read the assignment")
    left = net_names(statement[1:equals[0]], where)
    right = net_names(statement[equals[0] + 1:], where)
    if len(left) != 1 or len(right) != 1 or left[0] is None:
        fail(f"{where}: only single nets are read in an assignment")
    return left[0], right[0]


def read_instance(statement, where):
    if len(statement) < 4 or statement[0][0] != "name" or statement[1][0] != "name" \
            or statement[2][1] != "(" or statement[-1][1] != ")":
        fail(f"{where}: cannot read the statement")
    cell, name = statement[0][1], statement[1][1]
    pins = []
    body = statement[3:-1]
    position = 0
    while position < len(body):
        if body[position][1] == ",":
            position += 1
            continue
        if body[position][1] != "." or position + 2 >= len(body) or body[position + 2][1] != "(":
            fail(f"{where}: instance {name} connects pins by order or cannot be read")
        pin = body[position + 1][1]
        depth = 0
        close = position + 2
        while close < len(body):
            if body[close][1] == "(":
                depth += 1
            elif body[close][1] == ")":
                depth -= 1
                if depth == 0:
                    break
            close += 1
        if close == len(body):
            fail(f"{where}: pin {pin} of {name} is not closed")
        pins.append((pin, net_names(body[position + 3:close], where)))
        position = close + 1
    return name, cell, pins


# POWER TABLE
def read_power(path):
    rows = {}
    try:
        with open(path) as table:
            header = table.readline().rstrip("\n").split("\t")
            if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
                fail(f"{path}:1: unexpected header {header}")
            for number, line in enumerate(table, start=2):
                fields = line.rstrip("\n").split("\t")
                if len(fields) != 6:
                    fail(f"{path}:{number}: {len(fields)} fields, 6 expected")
                try:
                    figures = [float(field) for field in fields[2:]]
                except ValueError:
                    fail(f"{path}:{number}: a power figure is not a number")
                # An antenna diode's internal power comes out a few pW below zero.
                if not all(math.isfinite(figure) and figure > -1e-9 for figure in figures):
                    fail(f"{path}:{number}: a power figure is below -1 nW or not finite")
                internal, switching, leakage, total = figures
                if abs(total - internal - switching - leakage) > 1e-6 * total + 1e-15:
                    fail(f"{path}:{number}: total is not the sum of its parts")
                if fields[0] in rows:
                    fail(f"{path}:{number}: instance {fields[0]} listed twice")
                rows[fields[0]] = (fields[1], internal, switching, leakage, total)
    except OSError as error:
        fail(f"{path}: {error}")
    if not rows:
        fail(f"{path}: no instance")
    return rows


# CONNECTIVITY
def connect(cells, ports, aliases):
    parent = {}

    def find(net):
        while parent.get(net, net) != net:
            net = parent[net]
        return net

    for left, right in aliases:
        if right is not None:
            parent[find(left)] = find(right)

    drivers = {}
    sinks = defaultdict(list)
    outputs = defaultdict(list)
    inputs = defaultdict(list)
    for name, (cell, pins) in cells.items():
        for pin, nets in pins:
            for net in nets:
                if net is None:
                    continue
                net = find(net)
                if pin in OUTPUT_PINS:
                    if net in drivers:
                        fail(f"net {net} has two drivers, {drivers[net]} and {name}")
                    drivers[net] = name
                    outputs[name].append(net)
                else:
                    sinks[net].append((name, pin))
                    inputs[name].append((pin, net))
    port_nets = {find(port): direction for port, direction in ports.items()}
    return find, drivers, sinks, outputs, inputs, port_nets


def trace_clock(root, cells, kinds, sinks, outputs):
    """Clock cells in order from the root, and the register clock pins under each."""
    order = []
    parent = {}
    registers = {}
    queue = [(root, None)]
    while queue:
        net, driver = queue.pop()
        for name, pin in sinks.get(net, []):
            kind = kinds[name]
            cell = cells[name][0]
            if (kind in REGISTER_CLOCK and pin in REGISTER_CLOCK[kind]) or (kind == "spare" and pin == "CLK"):
                if name in registers:
                    fail(f"register {name} has two clock pins on the tree")
                registers[name] = driver
            elif (kind == "gate" and pin == "CLK") or (kind == "logic" and BUFFER.match(cell)):
                if name in parent:
                    fail(f"clock cell {name} is reached twice")
                parent[name] = driver
                order.append(name)
                for child in outputs[name]:
                    queue.append((child, name))
            else:
                fail(f"clock net {net} reaches pin {pin} of {name} ({cell}), "
                     "which is no buffer, inverter, clock gate or register clock")
    return order, parent, registers


def reach(logic, outputs, sinks, endpoint):
    """Labels of the registers that each logic cell's output cone reaches."""
    done = {}
    interned = {}
    busy = set()
    for start in logic:
        if start in done:
            continue
        stack = [(start, False)]
        while stack:
            name, expanded = stack.pop()
            if name in done:
                continue
            if not expanded:
                busy.add(name)
                stack.append((name, True))
                for net in outputs[name]:
                    for sink, _ in sinks.get(net, []):
                        if sink in logic and sink not in done:
                            if sink in busy:
                                fail(f"combinational loop through {name} and {sink}")
                            stack.append((sink, False))
                continue
            labels = set()
            for net in outputs[name]:
                for sink, pin in sinks.get(net, []):
                    if sink in logic:
                        labels |= done[sink]
                    else:
                        labels |= endpoint(sink, pin)
            busy.discard(name)
            frozen = frozenset(labels)
            done[name] = interned.setdefault(frozen, frozen)
    return done


def feeders(name, logic, inputs, drivers, label):
    """Labels of the registers that drive a cell through logic, for cells whose cone ends at no register."""
    labels = set()
    seen = {name}
    queue = [name]
    while queue:
        current = queue.pop()
        for _, net in inputs[current]:
            driver = drivers.get(net)
            if driver is None or driver in seen:
                continue
            seen.add(driver)
            if driver in logic:
                queue.append(driver)
            else:
                labels |= label(driver)
    return labels


# TABLE OUTPUT
def table(title, header, rows, right):
    widths = [max(len(str(row[column])) for row in [header] + rows if row) for column in range(len(header))]
    rule = "   " + "  ".join("=" * width for width in widths)

    def line(row):
        cells = []
        for column, value in enumerate(row):
            value = str(value)
            cells.append(value.rjust(widths[column]) if column in right else value.ljust(widths[column]))
        return ("   " + "  ".join(cells)).rstrip()

    lines = [f".. table:: {title}", "", rule, line(header), rule]
    for row in rows:
        lines.append(rule.replace("=", "-") if row is None else line(row))
    lines += [rule, ""]
    return "\n".join(lines)


def milliwatts(value):
    text = f"{value * 1e3:.3f}"
    return "0.000" if text == "-0.000" else text


# Antenna diodes belong to no unit, and their few pW stay within the 1 nW allowed here.
def check_sum(name, value, total):
    if abs(value - total) > 1e-9:
        fail(f"{name} add up to {value * 1e3:.6f} mW, the power table to {total * 1e3:.6f} mW")


def main():
    parser = argparse.ArgumentParser(description="Power by part, unit and register group of a netlist.")
    parser.add_argument("--tsv", required=True, help="power of each instance")
    parser.add_argument("--netlist", required=True, help="final netlist in Verilog")
    parser.add_argument("--top", default="stap", help="module of the netlist")
    parser.add_argument("--clock", default="core_clk", help="clock port")
    parser.add_argument("--min-mw", type=float, default=0.0,
                        help="groups below this power are summed in one row")
    args = parser.parse_args()

    power = read_power(args.tsv)
    cells, ports, aliases = read_netlist(args.netlist, args.top)
    for name, row in power.items():
        if name not in cells:
            fail(f"{args.tsv}: instance {name} is not in {args.netlist}")
        if cells[name][0] != row[0]:
            fail(f"{name} is {row[0]} in {args.tsv} but {cells[name][0]} in {args.netlist}")
    for name in cells:
        if name not in power:
            fail(f"{args.netlist}: instance {name} is not in {args.tsv}")
    total = sum(row[4] for row in power.values())

    kinds = {name: "spare" if name.startswith(SPARE_PREFIX) else cell_class(cell) for name, (cell, _) in cells.items()}
    find, drivers, sinks, outputs, inputs, port_nets = connect(cells, ports, aliases)
    if port_nets.get(find(args.clock)) != "input":
        fail(f"{args.netlist}: no input port {args.clock}")

    # CLOCK NETWORK
    order, parent, clocked = trace_clock(find(args.clock), cells, kinds, sinks, outputs)
    clock_cells = set(order)
    for name, kind in kinds.items():
        if kind in REGISTER_CLOCK and name not in clocked:
            fail(f"register {name} is not clocked from {args.clock}")
        if kind == "gate" and name not in clock_cells:
            fail(f"clock gate {name} is not on the tree of {args.clock}")

    units = {}
    groups = {}
    for name, kind in kinds.items():
        if kind in REGISTER_CLOCK:
            units[name] = unit_of(name, kind)
            groups[name] = group_of(name, kind)
    # A spare flop that an ECO took is a clock sink, charged to the spares.
    for name in clocked:
        if kinds[name] == "spare":
            units[name] = SPARES
            groups[name] = SPARES

    # A clock cell's power is shared by the number of register clock pins below
    # it, so a leaf buffer over two units is charged by its fanout in each.
    unit_count = {name: Counter() for name in order}
    group_count = {name: Counter() for name in order}
    for register, driver in clocked.items():
        if driver is not None:
            unit_count[driver][units[register]] += 1
            group_count[driver][groups[register]] += 1
    # A clock buffer whose registers were all moved to another tap clocks nothing. Its power
    # goes to the top, under no register, and the table says how many there are.
    unloaded = 0
    for name in reversed(order):
        if not unit_count[name]:
            unit_count[name][TOP] += 1
            group_count[name]["(no register)"] += 1
            unloaded += 1
        if parent[name] is not None:
            unit_count[parent[name]].update(unit_count[name])
            group_count[parent[name]].update(group_count[name])

    # LOGIC CONES
    # Labels are unit names and ("group", name) pairs, kept in one set per cell.
    logic = {name for name, kind in kinds.items() if kind == "logic" and name not in clock_cells}

    def endpoint(name, pin):
        kind = kinds[name]
        if kind == "gate":
            return set(unit_count[name]) | {("group", group) for group in group_count[name]}
        if kind in REGISTER_CLOCK:
            return {units[name], ("group", groups[name])}
        return set()

    reached = reach(logic, outputs, sinks, endpoint)

    def source_labels(driver):
        if driver in units:
            return {units[driver], ("group", groups[driver])}
        return set()

    # Output buffers reach ports only, so they are charged to the registers
    # that feed them.
    fallback = 0
    for name in logic:
        if not reached[name]:
            labels = feeders(name, logic, inputs, drivers, source_labels)
            if labels:
                fallback += 1
            else:
                labels = {TOP, ("group", "(no register)")}
            reached[name] = frozenset(labels)

    # SUMS
    parts = defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    by_unit = defaultdict(lambda: defaultdict(float))
    by_group = defaultdict(lambda: defaultdict(float))
    group_bits = Counter()
    group_enable = defaultdict(set)
    group_lanes = defaultdict(set)
    unit_bits = Counter()

    for name, (cell, internal, switching, leakage, watts) in power.items():
        kind = kinds[name]
        if name in clock_cells:
            part = "Clock network"
        elif kind == "spare":
            part = "Spare cells"
        elif kind in ("flop", "latch"):
            part = "Flops and latches"
        elif kind == "ram":
            part = "SRAMs"
        elif kind == "physical":
            part = "Fill and antenna cells"
        else:
            part = "Logic"
        row = parts[part]
        row[0] += 1
        row[1] += internal
        row[2] += switching
        row[3] += leakage
        row[4] += watts

        if name in clock_cells:
            count = sum(unit_count[name].values())
            for unit, share in unit_count[name].items():
                by_unit[unit]["clock"] += watts * share / count
            for group, share in group_count[name].items():
                by_group[group]["clock"] += watts * share / count
        elif kind in REGISTER_CLOCK:
            column = "sram" if kind == "ram" else "flops"
            by_unit[units[name]][column] += watts
            by_group[groups[name]]["flops"] += watts
            group_lanes[groups[name]].add(lane_of(name))
            if kind != "ram":
                unit_bits[units[name]] += 1
                group_bits[groups[name]] += 1
                group_enable[groups[name]].add("$_DFFE_" in name or "$_SDFFE" in name)
        elif kind == "spare":
            by_unit[SPARES]["logic"] += watts
            by_group[SPARES]["logic"] += watts
        elif kind == "logic":
            labels = reached[name]
            unit_labels = [label for label in labels if isinstance(label, str)]
            group_labels = [label[1] for label in labels if isinstance(label, tuple)]
            for unit in unit_labels:
                by_unit[unit]["logic"] += watts / len(unit_labels)
            for group in group_labels:
                by_group[group]["logic"] += watts / len(group_labels)
        elif watts > 0:
            fail(f"physical cell {name} draws {watts} W")

    # PARTS
    rows = []
    for part in ("Flops and latches", "Clock network", "Logic", "SRAMs", "Spare cells", "Fill and antenna cells"):
        count, internal, switching, leakage, watts = parts[part]
        rows.append((part, f"{count:,}", milliwatts(internal), milliwatts(switching),
                     milliwatts(leakage), milliwatts(watts), f"{abs(100 * watts / total):.1f}" if abs(watts) < 1e-9 else f"{100 * watts / total:.1f}"))
    sums = [sum(parts[part][column] for part in parts) for column in range(5)]
    check_sum("the parts", sums[4], total)
    rows.append(None)
    rows.append(("Macro in all", f"{sums[0]:,}", milliwatts(sums[1]), milliwatts(sums[2]),
                 milliwatts(sums[3]), milliwatts(sums[4]), "100.0"))
    tables = [table("Power by part", ("Part", "Cells", "Internal (mW)", "Switching (mW)", "Leakage (mW)",
                            "Total (mW)", "Share (%)"), rows, range(1, 7))]

    # UNITS
    lanes = sorted({lane_of(name) for name in units if lane_of(name) is not None}, key=int)
    order_units = list(HEAD_UNITS)
    for lane in lanes:
        order_units += [f"g_lane[{lane}] {part}" for part in LANE_PARTS]
    order_units += TAIL_UNITS
    unknown = set(by_unit) - set(order_units)
    if unknown:
        fail(f"power lands on units outside the table: {sorted(unknown)}")

    def unit_row(label, names):
        figures = [sum(by_unit[name][column] for name in names)
                   for column in ("flops", "clock", "logic", "sram")]
        bits = sum(unit_bits[name] for name in names)
        return (label, f"{bits:,}", *[milliwatts(value) for value in figures], milliwatts(sum(figures)))

    rows = [unit_row(unit, [unit]) for unit in HEAD_UNITS]
    for lane in lanes:
        names = [f"g_lane[{lane}] {part}" for part in LANE_PARTS]
        rows.append(None)
        rows += [unit_row(name, [name]) for name in names]
        rows.append(unit_row(f"g_lane[{lane}] in all", names))
    rows.append(None)
    rows += [unit_row(unit, [unit]) for unit in TAIL_UNITS]
    rows.append(None)
    rows.append(unit_row("Macro in all", order_units))
    check_sum("the units", sum(sum(columns.values()) for columns in by_unit.values()), total)
    tables.append(table("Power by unit", ("Unit", "Registers", "Flops (mW)", "Clock (mW)", "Logic (mW)",
                            "SRAM (mW)", "Total (mW)"), rows, range(1, 7)))

    # CLOCK GATES
    # The RTL's own lane and solver gates are told from the bank gates of
    # synthesis by their instance path.
    def merged(unit):
        lane = re.match(r"g_lane\[\d+\] (.*)", unit)
        return f"lanes, {lane.group(1)}" if lane else unit

    gating = defaultdict(Counter)
    for register, driver in clocked.items():
        if kinds[register] == "ram":
            continue
        above = []
        cell = driver
        while cell is not None:
            if kinds[cell] == "gate":
                above.append(cell)
            cell = parent[cell]
        unit = merged(units[register])
        gating[unit]["registers"] += 1
        if any(not RTL_GATE.search(gate) for gate in above):
            gating[unit]["bank"] += 1
        elif above:
            gating[unit]["rtl"] += 1
        else:
            gating[unit]["free"] += 1
    for name in order:
        if kinds[name] == "gate" and not RTL_GATE.search(name):
            gating[merged(unit_count[name].most_common(1)[0][0])]["gates"] += 1
    gate_units = HEAD_UNITS + [f"lanes, {part}" for part in LANE_PARTS] + TAIL_UNITS
    if set(gating) - set(gate_units):
        fail(f"registers in no unit of the gate table: {sorted(set(gating) - set(gate_units))}")
    rows = []
    for unit in gate_units + [None, "Macro in all"]:
        if unit is None:
            rows.append(None)
            continue
        counts = gating[unit] if unit != "Macro in all" else sum(gating.values(), Counter())
        rows.append((unit, f"{counts['registers']:,}", f"{counts['bank']:,}", f"{counts['rtl']:,}",
                     f"{counts['free']:,}", f"{counts['gates']:,}"))
    tables.append(table("Clock gating by unit", ("Unit", "Registers", "Behind a bank gate",
                                                 "Behind a lane or solver gate alone", "Free",
                                                 "Bank gates"), rows, range(1, 6)))

    # REGISTER GROUPS
    check_sum("the register groups", sum(sum(columns.values()) for columns in by_group.values()), total)
    ranked = sorted(by_group, key=lambda group: (-sum(by_group[group].values()), group))
    rows = []
    rest = defaultdict(float)
    rest_count = 0
    rest_bits = 0
    for group in ranked:
        figures = by_group[group]
        watts = sum(figures.values())
        if watts * 1e3 < args.min_mw:
            rest_count += 1
            rest_bits += group_bits[group]
            for column, value in figures.items():
                rest[column] += value
            continue
        enables = group_enable.get(group, set())
        enable = "" if not enables else ("yes" if enables == {True} else "no" if enables == {False} else "some")
        lane_count = len(group_lanes[group] - {None})
        rows.append((group, str(lane_count) if lane_count else "",
                     f"{group_bits[group]:,}" if group_bits[group] else "", enable,
                     milliwatts(figures["flops"]), milliwatts(figures["clock"]),
                     milliwatts(figures["logic"]), milliwatts(watts)))
    if rest_count:
        rows.append((f"{rest_count} groups under {args.min_mw:g} mW", "", f"{rest_bits:,}", "",
                     milliwatts(rest["flops"]), milliwatts(rest["clock"]),
                     milliwatts(rest["logic"]), milliwatts(sum(rest.values()))))
    columns = [sum(by_group[group][column] for group in by_group) for column in ("flops", "clock", "logic")]
    rows.append(None)
    rows.append(("Macro in all", "", f"{sum(group_bits.values()):,}", "", *[milliwatts(value) for value in columns],
                 milliwatts(sum(columns))))
    tables.append(table("Power by register group", ("Register", "Lanes", "Bits", "Enable", "Flops (mW)", "Clock (mW)",
                                      "Logic (mW)", "Total (mW)"), rows, range(1, 8)))
    print("\n".join(tables))

    print(f"Logic cells whose cone reaches no register, attributed to the registers that feed them: {fallback:,}",
          file=sys.stderr)
    print(f"Clock cells that clock no register, charged to the top: {unloaded:,}", file=sys.stderr)


if __name__ == "__main__":
    main()
