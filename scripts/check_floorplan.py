#!/usr/bin/env python3
"""Hold a floorplan and its placement to the block's floorplan and scan targets."""

import argparse
import os
import re
import sys
from collections import defaultdict

# TARGETS
UTILIZATION = 0.53
UTILIZATION_TOLERANCE = 0.03
ASPECT_RATIO = 4.0
ASPECT_TOLERANCE = 0.1
MASK_CHANNEL_UM = 100.0
CENTRE_WIDTH_UM = (420.0, 460.0)    # mask SRAM of 236.8 um and two channels, 436.8 um
SCAN_CHAINS = 8
TOP_SIGNAL_LAYER = "Metal5"
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
SUPPLY_PIN_LAYER = "TopMetal1"
DELAY_RAM = "RM_IHPSG13_1P_256x32_c2_bm_bist"
MASK_RAM = "RM_IHPSG13_1P_256x16_c2_bm_bist"
SCAN_FLOPS = {"sg13g2_sdfrbpq_1", "sg13g2_sdfrbpq_2", "sg13g2_sdfrbp_1", "sg13g2_sdfrbp_2"}
LOCKUP_LATCHES = {"sg13g2_dllrq_1"}
CLOCK_GATE = "sg13g2_slgcp_1"
# The RTL's own gates, one for each lane and one for the solver. Every other gate is a bank
# gate of synthesis and belongs to the root of the gate or port that feeds it.
RTL_GATE = re.compile(r"^(g_lane\[\d+\]\.u_lane\.u_clock_gate|u_solver\.u_gate)\.u_gate$")
REGIONS = ["lane0", "lane1", "centre", "lane2", "lane3"]
# Legalization after the stitch may push a flop this far over a region's edge.
REGION_TOLERANCE_UM = 15.0


def unescape(name):
    return name.replace("\\", "")


# READING
def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] in ("MACRO", "SITE") and words[-1] != ";":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_kit_sizes():
    """Sizes of the standard cells, the sites and the two SRAMs."""
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2", "lef")
    kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef")
    return read_lef_sizes([os.path.join(platform, "sg13g2_stdcell.lef"),
                           os.path.join(kit, DELAY_RAM + ".lef"), os.path.join(kit, MASK_RAM + ".lef")])


def read_settings(path):
    settings = {}
    with open(path) as text:
        for line in text:
            match = re.match(r"\s*set\s+(\w+)\s+(\S+)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def statements(lines):
    """Yield the ';'-ended statements of a DEF section."""
    buffer = []
    for line in lines:
        buffer.append(line.strip())
        if line.rstrip().endswith(";"):
            yield " ".join(buffer)
            buffer = []


class Def:
    def __init__(self, path):
        self.units = 1000.0
        self.die = None
        self.rows = []
        self.components = {}
        self.pins = {}
        self.nets = {}
        with open(path) as text:
            lines = text.read().split("\n")
        section = None
        body = []
        for line in lines:
            words = line.split()
            if not words:
                continue
            if section:
                if words[0] == "END" and len(words) > 1 and words[1] == section:
                    self.read_section(section, body)
                    section = None
                    body = []
                else:
                    body.append(line)
                continue
            if words[0] in ("COMPONENTS", "PINS", "NETS"):
                section = words[0]
            elif words[0] == "UNITS":
                self.units = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(value) for value in re.findall(r"-?\d+", line)]
                self.die = [value / self.units for value in numbers[:4]]
            elif words[0] == "ROW":
                x, y = float(words[3]), float(words[4])
                count, step = int(words[7]), float(words[11])
                self.rows.append((x / self.units, y / self.units, (x + count * step) / self.units))

    def read_section(self, section, body):
        for statement in statements(body):
            if section == "COMPONENTS":
                match = re.match(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", statement)
                if match:
                    name, master, _, x, y, orient = match.groups()
                    self.components[unescape(name)] = (master, float(x) / self.units, float(y) / self.units, orient)
                else:
                    name, master = statement.split()[1:3]
                    self.components[unescape(name)] = (master, None, None, None)
            elif section == "PINS":
                name = unescape(statement.split()[1])
                layers = re.findall(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
                places = re.findall(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", statement)
                use = re.search(r"\+\s+USE\s+(\S+)", statement)
                ports = []
                for layer, place in zip(layers, places):
                    ports.append((layer[0], tuple(float(value) / self.units for value in layer[1:]),
                                  float(place[0]) / self.units, float(place[1]) / self.units, place[2]))
                self.pins[name] = (use.group(1) if use else "SIGNAL", ports)
            elif section == "NETS":
                name = unescape(statement.split()[1])
                members = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement)
                self.nets[name] = [(unescape(inst), pin) for inst, pin in members]


# CHECKS
class Checker:
    def __init__(self):
        self.failures = []
        self.passes = 0

    def check(self, condition, what):
        if condition:
            self.passes += 1
        else:
            self.failures.append(what)
            print(f"FAIL {what}")
        return condition


def lane_of(name):
    match = re.match(r"^[A-Za-z_]*lane\W*([0-3])\W", name)
    return int(match.group(1)) if match else None


def check_rams(design, sizes, checker):
    rams = {}
    for name, (master, x, y, orient) in design.components.items():
        if master == DELAY_RAM:
            rams[f"lane{lane_of(name)}"] = (name, master, x, y, orient)
        elif master == MASK_RAM:
            rams["mask"] = (name, master, x, y, orient)
    checker.check(sorted(rams) == ["lane0", "lane1", "lane2", "lane3", "mask"],
                  f"five SRAMs found by lane and role, found {sorted(rams)}")
    if len(rams) != 5:
        return None
    boxes = {}
    for role, (name, master, x, y, orient) in rams.items():
        width, height = sizes[master]
        boxes[role] = (x, y, x + width, y + height)
        checker.check(orient == "FS", f"{name} is mirrored about x (MX), found {orient}")
    order = sorted(boxes, key=lambda role: boxes[role][0])
    checker.check(order == ["lane0", "lane1", "mask", "lane2", "lane3"], f"SRAM row order west to east, found {order}")
    bottoms = {round(box[1], 3) for box in boxes.values()}
    checker.check(len(bottoms) == 1, f"SRAMs in one row, bottoms at {sorted(bottoms)}")
    west = boxes["mask"][0] - boxes["lane1"][2]
    east = boxes["lane2"][0] - boxes["mask"][2]
    checker.check(west >= MASK_CHANNEL_UM - 1 and east >= MASK_CHANNEL_UM - 1,
                  f"channels beside the mask SRAM of {MASK_CHANNEL_UM} um or more, found {west:.1f} and {east:.1f}")
    checker.check(abs(west - east) < 1.0, f"channels beside the mask SRAM alike, found {west:.1f} and {east:.1f}")
    return boxes


def columns(design, boxes):
    core_left = min(row[0] for row in design.rows)
    core_right = max(row[2] for row in design.rows)
    centre_left = boxes["mask"][0] - MASK_CHANNEL_UM
    centre_right = boxes["mask"][2] + MASK_CHANNEL_UM
    west = (centre_left - core_left) / 2
    east = (core_right - centre_right) / 2
    return [core_left, core_left + west, centre_left, centre_right, centre_right + east, core_right]


def check_outline(design, sizes, boxes, settings, checker):
    die = design.die
    width, height = die[2] - die[0], die[3] - die[1]
    checker.check(abs(width / height - ASPECT_RATIO) <= ASPECT_TOLERANCE, f"outline {ASPECT_RATIO}:1, found {width / height:.3f}")
    row_height = sizes["CoreSite"][1]
    core = (min(r[0] for r in design.rows), min(r[1] for r in design.rows),
            max(r[2] for r in design.rows), max(r[1] for r in design.rows) + row_height)
    ram_area = sum((box[2] - box[0]) * (box[3] - box[1]) for box in boxes.values())
    cell_area = 0.0
    for master, *_ in design.components.values():
        if master in (DELAY_RAM, MASK_RAM):
            continue
        cell_width, cell_height = sizes[master]
        cell_area += cell_width * cell_height
    utilization = (cell_area + ram_area) / ((core[2] - core[0]) * (core[3] - core[1]))
    checker.check(abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE,
                  f"starting utilization {UTILIZATION} within {UTILIZATION_TOLERANCE}, found {utilization:.3f}")
    edges = columns(design, boxes)
    centre = edges[3] - edges[2]
    checker.check(CENTRE_WIDTH_UM[0] <= centre <= CENTRE_WIDTH_UM[1], f"centre column {CENTRE_WIDTH_UM} um wide, found {centre:.1f}")
    print(f"outline {width:.1f} x {height:.1f} um, utilization {utilization:.3f}, centre column {centre:.1f} um")


def check_keepouts(design, sizes, boxes, settings, checker, what):
    halo_x = float(settings["ram_halo_x"])
    halo_y = float(settings["ram_halo_y"])
    intruders = []
    rows_in = []
    for role, box in boxes.items():
        keepout = (box[0] - halo_x + 0.001, box[1], box[2] + halo_x - 0.001, box[3] + halo_y - 0.001)
        for row in design.rows:
            if row[0] < keepout[2] and row[2] > keepout[0] and keepout[1] <= row[1] < keepout[3]:
                rows_in.append((role, row))
        for name, (master, x, y, orient) in design.components.items():
            if master in (DELAY_RAM, MASK_RAM) or x is None:
                continue
            width, height = sizes[master]
            if x < keepout[2] and x + width > keepout[0] and y < keepout[3] and y + height > keepout[1]:
                intruders.append(name)
    checker.check(not rows_in, f"{what}: no rows in the SRAM keep-outs, found {len(rows_in)}")
    checker.check(not intruders, f"{what}: no cells in the SRAM keep-outs, found {len(intruders)} such as {intruders[:3]}")


def pin_side(design, ports):
    layer, shape, x, y, orient = ports[0]
    die = design.die
    if abs(y - die[3]) < 2:
        return "north"
    if abs(y - die[1]) < 2:
        return "south"
    if abs(x - die[0]) < 2:
        return "west"
    if abs(x - die[2]) < 2:
        return "east"
    return "inside"


def check_pins(design, boxes, checker, supplies=True):
    edges = columns(design, boxes)
    lane_span = {0: (edges[0], edges[1]), 1: (edges[1], edges[2]), 2: (edges[3], edges[4]), 3: (edges[4], edges[5])}
    centre = (edges[2], edges[3])
    north_centre = {"core_clk", "core_rst_n", "smp_valid", "scan_en", "test_mode"}
    wrong = []
    signal = {name: ports for name, (use, ports) in design.pins.items() if use == "SIGNAL"}
    for name, ports in signal.items():
        if not ports:
            wrong.append(f"{name} unplaced")
            continue
        side = pin_side(design, ports)
        x = ports[0][2]
        base = name.split("[")[0]
        bit = int(re.search(r"\[(\d+)\]", name).group(1)) if "[" in name else None
        if base in ("smp_i", "smp_q"):
            lane = bit // 12
            expected = side == "north" and lane_span[lane][0] <= x <= lane_span[lane][1]
            where = f"north above lane {lane}"
        elif name in north_centre or base in ("cfg_id", "scan_in"):
            expected = side == "north" and centre[0] <= x <= centre[1]
            where = "north centre"
        elif base in ("out_i", "out_q", "out_valid", "out_blank"):
            expected = side == "south" and (boxes["lane1"][2] <= x <= boxes["mask"][0] or boxes["mask"][2] <= x <= boxes["lane2"][0])
            where = "south beside the mask SRAM"
        elif base == "scan_out":
            over = any(box[0] <= x <= box[2] for box in boxes.values())
            expected = side == "south" and not over
            where = "south between the SRAMs"
        elif base.startswith("cfg_in") or base == "epoch_in":
            expected = side == "west"
            where = "west"
        elif base.startswith("cfg_out") or base == "epoch_out":
            expected = side == "east"
            where = "east"
        else:
            expected = False
            where = "a known side"
        if not expected:
            wrong.append(f"{name} not {where}")
    checker.check(not wrong, f"pins on their sides, {len(wrong)} wrong such as {wrong[:4]}")

    # West inputs and east outputs must meet at the abutment.
    mismatched = []
    for name in signal:
        if not (name.startswith("cfg_in") or name.startswith("epoch_in")):
            continue
        partner = name.replace("cfg_in", "cfg_out").replace("epoch_in", "epoch_out")
        if partner not in signal:
            mismatched.append(f"{partner} missing")
            continue
        west, east = signal[name][0], signal[partner][0]
        west_size = (west[1][2] - west[1][0], west[1][3] - west[1][1])
        east_size = (east[1][2] - east[1][0], east[1][3] - east[1][1])
        if west[0] != east[0] or abs(west[3] - east[3]) > 0.0005 or west_size != east_size:
            mismatched.append(f"{name}/{partner}")
    checker.check(not mismatched, f"west and east chain pins at the same heights and layer, {len(mismatched)} apart such as {mismatched[:4]}")

    layers = {ports[0][0] for ports in signal.values() if ports}
    checker.check(layers <= set(SIGNAL_LAYERS), f"signal pins on {SIGNAL_LAYERS[0]}-{SIGNAL_LAYERS[-1]}, found {sorted(layers)}")
    if supplies:
        found = [(name, port[0]) for name, (use, ports) in design.pins.items() if use in ("POWER", "GROUND") for port in ports]
        checker.check(found and all(layer == SUPPLY_PIN_LAYER for _, layer in found),
                      f"supply pins on {SUPPLY_PIN_LAYER}, found {sorted({layer for _, layer in found})}")


def check_scan(design, sizes, boxes, checker):
    edges = columns(design, boxes)

    def centre_of(name):
        master, x, y, orient = design.components[name]
        return x + sizes[master][0] / 2

    def region(name):
        for index in range(5):
            if centre_of(name) < edges[index + 1]:
                return index
        return 4

    def overshoot(name, index):
        return max(edges[index] - centre_of(name), centre_of(name) - edges[index + 1], 0.0)

    loads = defaultdict(list)
    output_net = {}
    pin_nets = {}
    for net, members in design.nets.items():
        for inst, pin in members:
            loads[net].append((inst, pin))
            pin_nets[(inst, pin)] = net
            if inst != "PIN" and pin in ("Q", "X", "Y"):
                output_net[(inst, pin)] = net

    def next_stops(net, seen, inverted=False):
        """Scan inputs and ports that a net reaches, through buffers and inverters."""
        stops = []
        for inst, pin in loads[net]:
            if inst == "PIN":
                stops.append(("PIN", pin, inverted))
            elif pin == "SCD" or (pin == "D" and design.components[inst][0] in LOCKUP_LATCHES):
                stops.append((inst, pin, inverted))
            elif pin == "A" and inst not in seen:
                master = design.components[inst][0]
                if master.startswith("sg13g2_buf_") or master.startswith("sg13g2_inv_"):
                    seen.add(inst)
                    output = output_net.get((inst, "X" if master.startswith("sg13g2_buf_") else "Y"))
                    if output:
                        stops.extend(next_stops(output, seen, inverted != master.startswith("sg13g2_inv_")))
        return stops

    pin_net = {}
    for net, members in design.nets.items():
        for inst, pin in members:
            if inst == "PIN":
                pin_net[pin] = net

    roots = {}

    def clock_root(net):
        """The port or RTL gate behind a clock net, through buffers, inverters and bank gates."""
        start = net
        if start in roots:
            return roots[start]
        root = None
        for _ in range(64):
            ports = [pin for inst, pin in loads[net] if inst == "PIN"]
            drivers = [(inst, pin) for inst, pin in loads[net] if inst != "PIN" and pin in ("X", "Y", "GCLK")]
            if ports:
                root = ports[0]
                break
            if len(drivers) != 1:
                break
            inst = drivers[0][0]
            master = design.components[inst][0]
            if master.startswith(("sg13g2_buf_", "sg13g2_inv_")):
                net = pin_nets.get((inst, "A"))
            elif master == CLOCK_GATE and not RTL_GATE.match(inst):
                net = pin_nets.get((inst, "CLK"))
            else:
                root = inst
                break
            if net is None:
                break
        roots[start] = root
        return root

    chained = set()
    lockups = set()
    problems = []
    for number in range(SCAN_CHAINS):
        start = f"scan_in[{number}]"
        if start not in pin_net:
            problems.append(f"{start} drives nothing")
            continue
        net = pin_net[start]
        flops = []
        latches = []
        latched = False
        while True:
            stops = [stop for stop in next_stops(net, set()) if stop[0] != "PIN" or stop[1].startswith("scan_out")]
            if any(inverted for inst, pin, inverted in stops):
                problems.append(f"chain {number} inverts after {len(flops)} flops")
            scan_inputs = [(inst, pin) for inst, pin, inverted in stops if pin in ("SCD", "D")]
            ends = [pin for inst, pin, inverted in stops if inst == "PIN"]
            if len(scan_inputs) > 1:
                problems.append(f"chain {number} forks after {len(flops)} flops")
                break
            if scan_inputs:
                inst, pin = scan_inputs[0]
                if inst in chained or inst in flops or inst in latches:
                    problems.append(f"chain {number} meets {inst} twice")
                    break

                # A lockup latch follows a flop and takes that flop's clock branch.
                if pin == "D":
                    if not flops or latched:
                        problems.append(f"chain {number} has lockup {inst} behind no flop")
                    elif pin_nets.get((inst, "GATE_N")) != pin_nets.get((flops[-1], "CLK")):
                        problems.append(f"chain {number} has lockup {inst} on another clock net than {flops[-1]}")
                    latches.append(inst)
                    latched = True

                # Each change of clock root must pass a lockup latch.
                else:
                    root = clock_root(pin_nets.get((inst, "CLK")))
                    if root is None:
                        problems.append(f"chain {number} has {inst} on a clock without a root")
                    elif flops and not latched and root != clock_root(pin_nets[(flops[-1], "CLK")]):
                        problems.append(f"chain {number} changes clock root at {inst} without a lockup")
                    flops.append(inst)
                    latched = False
                net = output_net.get((inst, "Q"))
                if net is None:
                    problems.append(f"chain {number} stops at {inst}")
                    break
                continue
            if ends != [f"scan_out[{number}]"]:
                problems.append(f"chain {number} ends at {ends or 'nothing'} after {len(flops)} flops")
            break
        chained.update(flops)
        lockups.update(latches)
        places = defaultdict(int)
        for inst in flops:
            places[REGIONS[region(inst)]] += 1
        found = ", ".join(f"{count} in {place}" for place, count in places.items())
        home = REGIONS.index(max(places, key=places.get)) if places else 0
        # The last flop drives scan_out and stands at that pin, which may lie past the column.
        farthest = max((overshoot(inst, home) for inst in flops[:-1]), default=0.0)
        checker.check(farthest <= REGION_TOLERANCE_UM,
                      f"chain {number} within {REGIONS[home]}, {farthest:.1f} um over its edge at most")
        print(f"chain {number}: {len(flops)} flops and {len(latches)} lockups, {found}, {farthest:.1f} um over at most")
    checker.check(not problems, f"eight whole chains from scan_in to scan_out, problems: {problems[:4]}")
    # Spare flops rest in reset with their clock and scan pins tied off, on no chain.
    scan_flops = {name for name, (master, *_) in design.components.items()
                  if master in SCAN_FLOPS and not name.startswith("spare_")}
    checker.check(scan_flops == chained, f"every scan flop on a chain, {len(scan_flops - chained)} left out")
    latch_cells = {name for name, (master, *_) in design.components.items() if master in LOCKUP_LATCHES}
    checker.check(latch_cells == lockups, f"every lockup latch on a chain, {len(latch_cells - lockups)} left out")


def report_columns(design, sizes, boxes):
    """Cell area over the area of each column that the SRAMs leave."""
    edges = columns(design, boxes)
    row_height = sizes["CoreSite"][1]
    bottom = min(row[1] for row in design.rows)
    top = max(row[1] for row in design.rows) + row_height
    used = [0.0] * 5
    for master, x, y, orient in design.components.values():
        if x is None or master in (DELAY_RAM, MASK_RAM) or master not in sizes:
            continue
        width, height = sizes[master]
        centre = x + width / 2
        index = next((i for i in range(5) if centre < edges[i + 1]), 4)
        used[index] += width * height
    free = []
    for index in range(5):
        area = (edges[index + 1] - edges[index]) * (top - bottom)
        for box in boxes.values():
            overlap = max(0.0, min(box[2], edges[index + 1]) - max(box[0], edges[index]))
            area -= overlap * (box[3] - bottom)
        free.append(area)
    found = ", ".join(f"{REGIONS[i]} {100 * used[i] / free[i]:.1f}%" for i in range(5))
    print(f"density over the free area of each column: {found}")


def check_settings(settings, checker):
    low, high = settings.get("signal_layer_min"), settings.get("signal_layer_max")
    checker.check(low in SIGNAL_LAYERS and high == TOP_SIGNAL_LAYER,
                  f"signal routing within {SIGNAL_LAYERS[0]}-{TOP_SIGNAL_LAYER} up to {TOP_SIGNAL_LAYER}, found {low}-{high}")
    checker.check(settings.get("scan_chains") == str(SCAN_CHAINS), f"{SCAN_CHAINS} scan chains set, found {settings.get('scan_chains')}")
    checker.check(float(settings.get("core_utilization", 0)) == UTILIZATION, f"core utilization set to {UTILIZATION}")
    checker.check(float(settings.get("aspect_ratio", 0)) == ASPECT_RATIO, f"aspect ratio set to {ASPECT_RATIO}")
    checker.check(float(settings.get("mask_channel", 0)) == MASK_CHANNEL_UM, f"mask channel set to {MASK_CHANNEL_UM} um")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--floorplan", required=True, help="DEF of the floorplan stage")
    parser.add_argument("--placed", help="DEF of the placement stage")
    arguments = parser.parse_args()

    sizes = read_kit_sizes()
    settings = read_settings(arguments.settings)
    checker = Checker()

    check_settings(settings, checker)
    floorplan = Def(arguments.floorplan)
    boxes = check_rams(floorplan, sizes, checker)
    if boxes:
        check_outline(floorplan, sizes, boxes, settings, checker)
        check_keepouts(floorplan, sizes, boxes, settings, checker, "floorplan")
        check_pins(floorplan, boxes, checker, supplies=False)
    if arguments.placed and boxes:
        placed = Def(arguments.placed)
        placed_boxes = check_rams(placed, sizes, checker)
        if placed_boxes:
            checker.check(placed_boxes == boxes, "SRAMs where the floorplan put them")
            check_keepouts(placed, sizes, placed_boxes, settings, checker, "placement")
            check_pins(placed, placed_boxes, checker)
            check_scan(placed, sizes, placed_boxes, checker)
            report_columns(placed, sizes, placed_boxes)

    print(f"{checker.passes} passed, {len(checker.failures)} failed")
    return 1 if checker.failures else 0


if __name__ == "__main__":
    sys.exit(main())
