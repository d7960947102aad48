#!/usr/bin/env python3
"""Map the floor-release patch of each lane onto spare cells of the routed macro."""

import argparse
import collections
import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+\s|[A-Za-z_][\w$]*)\s*\((.*?)\);\s*$", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)")
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_LO", "L_HI"}
BUFFER = re.compile(r"sg13g2_(buf|inv)_\d+$")
SEQUENTIAL = re.compile(r"sg13g2_(s?dfrbp|dll|dlh|s?lgcp)")

# Patch cell kind to the spare kind that takes it
SPARE_KIND = {
    "sg13g2_inv_1": "inv", "sg13g2_nand2_1": "nand2", "sg13g2_nor2_1": "nor2",
    "sg13g2_xor2_1": "xor2", "sg13g2_mux2_1": "mux2", "sg13g2_a21o_1": "a21o",
    "sg13g2_buf_2": "buf", "sg13g2_dfrbpq_1": "sdff",
}
MAX_FANOUT = 8
# Leaves of the port registers' own clock taps are left alone.
PORT_CLOCK = "port_clock_"
# A spare flop's leaf arrives within this of the mean flop arrival at the slow corner (ns).
ARRIVAL_WINDOW = 0.15


def stored_inverted(register):
    """A register that resets to 1 sits inverted in a flop with a clear."""
    return re.search(r"\$_DFFE?_[PN][PN]1[PN]?_$", register) is not None


def net_name(text):
    return text.strip().lstrip("\\").strip()


def tcl_word(name):
    return "{" + name + "}"


# NETLISTS
class Netlist:
    def __init__(self, path):
        text = re.sub(r"/\*.*?\*/", "", open(path).read(), flags=re.S)
        self.cells = {}
        self.driver = {}
        self.loads = collections.defaultdict(list)
        self.ports = {}
        header = re.search(r"module\s+(\w+)\s*\((.*?)\);", text, re.S)
        self.name = header.group(1)
        for direction, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", text, re.M):
            for port in names.split(","):
                port = net_name(port)
                if width:
                    high, low = map(int, width[1:-1].split(":"))
                    for bit in range(low, high + 1):
                        self.ports[f"{port}[{bit}]"] = direction
                else:
                    self.ports[port] = direction
        for match in INSTANCE.finditer(text):
            cell, name, body = match.groups()
            if cell in ("module", "input", "output", "wire", "assign"):
                continue
            name = net_name(name)
            pins = {pin: net_name(net) for pin, net in PIN.findall(body)}
            self.cells[name] = (cell, pins)
            for pin, net in pins.items():
                if pin in OUTPUT_PINS:
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def output_net(self, name):
        cell, pins = self.cells[name]
        return next(net for pin, net in pins.items() if pin in OUTPUT_PINS)

    def register(self, prefix, name):
        """Instance of the register whose name, less the synthesis suffix, is prefix + name."""
        wanted = prefix + name
        for instance in self.cells:
            if instance.split("$")[0] == wanted:
                return instance
        sys.exit(f"no register {wanted} in the netlist")

    def leaf_nets(self, root):
        """Nets below root through buffers and inverters, with their inversion parity."""
        found = []
        pending = [(root, 0)]
        while pending:
            net, parity = pending.pop()
            found.append((net, parity))
            for instance, pin in self.loads.get(net, []):
                cell = self.cells[instance][0]
                if BUFFER.match(cell) and not instance.startswith("spare_") \
                        and self.output_net(instance) not in self.ports:
                    pending.append((self.output_net(instance), parity ^ cell.startswith("sg13g2_inv")))
        return found

    def reaches_only(self, instance, targets):
        """Every register pin in the forward cone of instance is one of targets."""
        seen = set()
        pending = [instance]
        while pending:
            current = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            for net in [n for p, n in self.cells[current][1].items() if p in OUTPUT_PINS]:
                for load, pin in self.loads.get(net, []):
                    if SEQUENTIAL.match(self.cells[load][0]):
                        if (load, pin) not in targets:
                            return False
                    else:
                        pending.append(load)
        return True

    def output_tree(self, register):
        """Loads of a register's output through buffers and inverters, with their net and
        inversion, split into the rest and those that keep the register's own value (its hold
        path and scan inputs)."""
        others, own = [], []
        for net, parity in self.leaf_nets(self.cells[register][1]["Q"]):
            for instance, pin in self.loads.get(net, []):
                cell = self.cells[instance][0]
                if BUFFER.match(cell) and not instance.startswith("spare_"):
                    continue
                if pin == "SCD" or (not SEQUENTIAL.match(cell)
                                    and self.reaches_only(instance, {(register, "D")})):
                    own.append((instance, pin, net, parity))
                else:
                    others.append((instance, pin, net, parity))
        return others, own


def read_positions(def_path, lef_paths):
    sizes = {}
    for path in lef_paths:
        for macro, width, height in re.findall(r"MACRO\s+(\S+).*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)",
                                               open(path).read(), re.S):
            sizes[macro] = (float(width), float(height))
    text = open(def_path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    positions = {}
    for name, master, x, y in re.findall(r"-\s+(\S+)\s+(\S+)\s+(?:\+\s+SOURCE\s+\w+\s+)?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                                        components):
        width, height = sizes.get(master, (0.0, 0.0))
        positions[name.replace("\\", "")] = (int(x) / units + width / 2, int(y) / units + height / 2)
    return positions


def read_chains(path):
    chains = []
    for line in open(path):
        words = line.split()
        if words and words[0] == "chain":
            chains.append({"header": words, "elements": []})
        elif len(words) == 3 and words[0] in ("flop", "lockup"):
            chains[-1]["elements"].append([words[0], words[1].replace("\\", ""), words[2].replace("\\", "")])
    return chains


def write_chains(path, chains):
    def escaped(name):
        return re.sub(r"([\[\]])", r"\\\1", name)
    with open(path, "w") as out:
        for chain in chains:
            header = list(chain["header"])
            header[3] = str(sum(1 for element in chain["elements"] if element[0] == "flop"))
            first = [e for e in chain["elements"] if e[0] == "flop"]
            header[5] = escaped(first[0][1])
            header[6] = escaped(first[-1][1])
            out.write(" ".join(header) + "\n")
            for kind, name, gate in chain["elements"]:
                out.write(f"  {kind} {escaped(name)} {escaped(gate)}\n")


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def centre(points):
    points = list(points)
    return (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))


# THE MAPPING
class Mapper:
    def __init__(self, args):
        self.base = Netlist(args.netlist)
        self.patch = Netlist(args.patch)
        self.positions = read_positions(args.def_file, args.lef)
        self.chains = read_chains(args.chains)
        self.spares = collections.defaultdict(list)
        for name, (cell, pins) in self.base.cells.items():
            match = re.match(r"spare_c(\d+)_(\w+?)_(\d+)$", name)
            if match and match.group(2) != "tie_lo":
                self.spares[match.group(2)].append(name)
        self.used = {}
        self.moves = []          # (instance, pin, net or None)
        self.new_nets = []
        self.touched = set()
        self.report = []
        self.fanout = collections.Counter({net: len(loads) for net, loads in self.base.loads.items()})

    def port_registers(self):
        """Flops whose output reaches an output port, or whose data input comes from an input
        port, through buffers and inverters alone."""
        found = set()
        for port, direction in self.base.ports.items():
            if direction == "output":
                net = port
                while net in self.base.driver:
                    instance, pin = self.base.driver[net]
                    cell = self.base.cells[instance][0]
                    if SEQUENTIAL.match(cell):
                        found.add(instance)
                        break
                    if not BUFFER.match(cell):
                        break
                    net = self.base.cells[instance][1]["A"]
            else:
                pending = [port]
                while pending:
                    for instance, pin in self.base.loads.get(pending.pop(), []):
                        cell = self.base.cells[instance][0]
                        if SEQUENTIAL.match(cell) and pin == "D":
                            found.add(instance)
                        elif BUFFER.match(cell):
                            pending.append(self.base.output_net(instance))
        return found

    def position(self, instance):
        return self.positions[instance]

    def move(self, instance, pin, net):
        cell, pins = self.base.cells[instance]
        old = pins.get(pin)
        if old is not None:
            self.touched.add(old)
            self.fanout[old] -= 1
        if net is not None:
            self.touched.add(net)
            self.fanout[net] += 1
        self.moves.append((instance, pin, net))

    def nearest_net(self, pattern, point, exclude=()):
        """Nearest driver of a net named like pattern with fanout to spare."""
        best = None
        for net, (instance, pin) in self.base.driver.items():
            if not re.match(pattern, net) or net in exclude or self.fanout[net] >= MAX_FANOUT:
                continue
            if net in self.port_nets:
                continue
            if instance not in self.positions:
                continue
            d = distance(self.position(instance), point)
            if best is None or d < best[0]:
                best = (d, net)
        if best is None:
            sys.exit(f"eco_map: no net like {pattern} with fanout to spare")
        return best[1]

    def take_spare(self, kind, point):
        free = [name for name in self.spares[kind] if name not in self.used.values()]
        if not free:
            sys.exit(f"eco_map: no spare {kind} left")
        return min(free, key=lambda name: distance(self.position(name), point))

    def map_lane(self, lane, clock_root):
        prefix = f"g_lane[{lane}].u_lane."
        registers = {"fill_stage": "cycle[4]", "step_cycle": "cycle[5]", "live": "slot_live",
                     "blank": "u_detector.blank"}
        registers.update({f"write_ptr[{bit}]": f"write_ptr[{bit}]" for bit in range(8)})
        port_nets = {}
        anchors = {}
        for port, register in registers.items():
            instance = self.base.register(prefix, register)
            port_nets[port] = self.base.cells[instance][1]["Q"]
            anchors[port] = self.position(instance)
        fill_flop = self.base.register(prefix, "slot_fill")
        fill_root = self.base.cells[fill_flop][1]["Q"]

        # The centre's fill flag of the lane. A register that resets to 1 is stored inverted, so
        # the patch then reads it through a spare inverter of its own.
        source = self.base.register("", f"u_mask_line.blk_fill[{lane}]")
        source_inverted = stored_inverted(source)
        port_nets["blk_fill"] = (f"eco_blk_fill_{lane}" if source_inverted
                                 else self.base.cells[source][1]["Q"])
        anchors["blk_fill"] = self.position(self.base.driver[self.base.cells[fill_flop][1]["D"]][0])

        # Loads of the fill tree in the floor's cone, found through buffers and inverters with
        # their inversion. They move to the fast flag. The tree keeps its other loads (the fill
        # register's hold path, the chain, a chain-end port), and where the fill register is a
        # port register its own net is never touched.
        floor = []
        others, own = self.base.output_tree(fill_flop)
        for instance, pin, net, parity in own:
            self.report.append(f"lane {lane} keeps plain fill on {instance}/{pin} (parity {parity})")
        for instance, pin, net, parity in others:
            cell = self.base.cells[instance][0]
            if SEQUENTIAL.match(cell) and not cell.startswith("sg13g2_slgcp"):
                sys.exit(f"eco_map: the fill tree of lane {lane} reaches {instance}/{pin}")
            if net == fill_root and fill_flop in self.port_flops:
                sys.exit(f"eco_map: {instance}/{pin} of the floor's cone sits on a port register's net")
            floor.append((instance, pin, parity))
        anchors["fast"] = centre(self.position(instance) for instance, pin, parity in floor)

        # Patch cells onto spares, placed next to what they connect
        cells = self.patch.cells
        local = {}
        for name in cells:
            local[name] = None
        net_points = collections.defaultdict(list)
        for port, point in anchors.items():
            net_points[port].append(point)
        start = centre(anchors.values())
        for round_number in range(3):
            for name, (cell, pins) in cells.items():
                points = []
                for pin, net in pins.items():
                    if pin == "CLK" or pin == "RESET_B":
                        continue
                    points += [p for p in net_points.get(net, [])]
                    for other, (_, other_pins) in cells.items():
                        if other != name and local[other] and net in other_pins.values():
                            points.append(self.position(local[other]))
                target = centre(points) if points else start
                if local[name]:
                    del self.used[(lane, name)]
                local[name] = self.take_spare(SPARE_KIND[cell], target)
                self.used[(lane, name)] = local[name]

        # Nets of the patch in the layout
        lane_net = {}
        for port, direction in self.patch.ports.items():
            if port in port_nets:
                lane_net[port] = port_nets[port]
        lane_net["fast"] = f"eco_floor_fast_{lane}"
        self.new_nets.append(lane_net["fast"])
        clock_leaves = [net for net, parity in self.base.leaf_nets(clock_root)
                        if parity == 0 and not net.startswith(PORT_CLOCK)
                        and any(SEQUENTIAL.match(self.base.cells[i][0])
                                               and not self.base.cells[i][0].startswith("sg13g2_slgcp")
                                               for i, p in self.base.loads.get(net, []))]
        for name, (cell, pins) in cells.items():
            for pin, net in pins.items():
                if pin in OUTPUT_PINS and net not in lane_net:
                    lane_net[net] = f"eco_{net.replace('[', '_').replace(']', '').replace('$', '_').strip('_')}_{lane}"
                    self.new_nets.append(lane_net[net])

        if source_inverted:
            readers = [local[name] for name, (cell, pins) in cells.items() if "blk_fill" in pins.values()]
            inverter = self.take_spare("inv", centre(self.position(reader) for reader in readers))
            self.used[(lane, "blk_fill_inverter")] = inverter
            self.new_nets.append(port_nets["blk_fill"])
            self.move(inverter, "A", self.base.cells[source][1]["Q"])
            self.move(inverter, "Y", port_nets["blk_fill"])
            self.report.append(f"lane {lane} blk_fill inverter -> {inverter}")

        # Connections of every mapped cell
        for name, (cell, pins) in cells.items():
            spare = local[name]
            point = self.position(spare)
            for pin, net in pins.items():
                if pin == "CLK":
                    self.move(spare, pin, self.clock_leaf(clock_leaves, point))
                elif pin == "RESET_B":
                    self.move(spare, pin, self.nearest_net(r"reset_tree_", point))
                else:
                    self.move(spare, pin, lane_net[net])
            if SPARE_KIND[cell] == "sdff":
                self.move(spare, "SCE", self.nearest_net(r"scan_en_tree_", point))
                self.stitch(lane, spare, point)
            self.report.append(f"lane {lane} {name} {cell} -> {spare} at {point[0]:.1f} {point[1]:.1f}")

        # The floor's loads take the fast flag through a spare buffer, or its complement through a
        # spare inverter, each next to their loads.
        for parity, kind in ((0, "buf"), (1, "inv")):
            loads = [(instance, pin) for instance, pin, bit in floor if bit == parity]
            if not loads:
                continue
            driver = self.take_spare(kind, centre(self.position(instance) for instance, pin in loads))
            self.used[(lane, f"fast_{kind}")] = driver
            branch = f"eco_floor_fast_{kind}_{lane}"
            self.new_nets.append(branch)
            self.move(driver, "A", lane_net["fast"])
            self.move(driver, "X" if kind == "buf" else "Y", branch)
            for instance, pin in loads:
                self.move(instance, pin, branch)
            self.report.append(f"lane {lane} fast {kind} {driver} drives {len(loads)} loads of the floor's cone")

    def clock_leaf(self, leaves, point):
        """Nearest leaf with fanout to spare whose flops arrive near the mean."""
        free = [net for net in leaves if self.fanout[net] < MAX_FANOUT and net in self.arrival]
        if not free:
            sys.exit("eco_map: no clock leaf of the lane has fanout to spare")
        near = [net for net in free if abs(self.arrival[net] - self.mean_arrival) <= ARRIVAL_WINDOW]
        return min(near or free, key=lambda net: (distance(self.position(self.base.driver[net][0]), point)
                                                 if near else abs(self.arrival[net] - self.mean_arrival)))

    def stitch(self, lane, spare, point):
        """Put spare into the chain between two neighbours under the lane's clock gate."""
        gate = f"g_lane[{lane}].u_lane.u_clock_gate.u_gate"
        best = None
        for chain in self.chains:
            elements = chain["elements"]
            for index in range(len(elements) - 1):
                first, second = elements[index], elements[index + 1]
                if first[0] != "flop" or second[0] != "flop" or first[2] != gate or second[2] != gate:
                    continue
                if first[1] in self.port_flops or second[1] in self.port_flops:
                    continue
                if second[1] not in self.base.cells or first[1] not in self.base.cells:
                    continue
                if any(moved[0] == second[1] and moved[1] == "SCD" for moved in self.moves):
                    continue
                d = distance(self.position(first[1]), point) + distance(self.position(second[1]), point)
                if best is None or d < best[0]:
                    best = (d, chain, index)
        if best is None:
            sys.exit(f"eco_map: no chain link under {gate}")
        d, chain, index = best
        following = chain["elements"][index + 1][1]
        scan_net = self.base.cells[following][1]["SCD"]
        self.move(spare, "SCD", scan_net)
        spare_q = None
        for instance, pin, net in self.moves:
            if instance == spare and pin == "Q":
                spare_q = net
        self.move(following, "SCD", spare_q)
        chain["elements"].insert(index + 1, ["flop", spare, f"g_lane[{lane}].u_lane.u_clock_gate.u_gate"])
        self.report.append(f"lane {lane} chain {chain['header'][1]}: {chain['elements'][index][1]} -> {spare} -> {following}")

    def write(self, tcl_path, touched_path, used_path, chains_path):
        with open(tcl_path, "w") as out:
            out.write("set block [ord::get_db_block]\n")
            for net in self.new_nets:
                out.write(f"odb::dbNet_create $block {tcl_word(net)}\n")
            for instance, pin, net in self.moves:
                out.write(f"eco_connect {tcl_word(instance)} {pin} {tcl_word(net) if net else '{}'}\n")
        with open(touched_path, "w") as out:
            for net in sorted(self.touched):
                out.write(net + "\n")
        with open(used_path, "w") as out:
            for (lane, name), spare in sorted(self.used.items(), key=lambda item: item[1]):
                out.write(f"{spare} {lane} {name}\n")
        with open(used_path.replace("spares_used", "registers"), "w") as out:
            for (lane, name), spare in sorted(self.used.items(), key=lambda item: item[1]):
                if "_sdff_" in spare:
                    base = f"g_lane[{lane}].u_lane.{self.instance_path}.{name.split('$')[0]}"
                    out.write(f"{spare} {self.synth_names.get(base, base)}\n")
        write_chains(chains_path, self.chains)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="routed netlist of the base layout")
    parser.add_argument("--def", dest="def_file", required=True, help="its DEF")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--chains", required=True, help="scan chain report of the base layout")
    parser.add_argument("--patch", required=True, help="synthesized patch of one lane")
    parser.add_argument("--instance", default="u_release", help="the patch's instance in each lane")
    parser.add_argument("--synth", required=True, help="synthesized netlist of the patched RTL, for register names")
    parser.add_argument("--arrivals", required=True, help="mean clock arrival of each leaf of the base layout")
    parser.add_argument("--out", required=True, help="folder for edits.tcl, touched_nets.txt, spares_used.txt")
    args = parser.parse_args()

    mapper = Mapper(args)
    mapper.port_flops = mapper.port_registers()
    mapper.port_nets = {net for flop in mapper.port_flops for pin, net in mapper.base.cells[flop][1].items()
                        if pin not in ("VDD", "VSS")}
    mapper.instance_path = args.instance
    mapper.arrival = {}
    for line in open(args.arrivals):
        words = line.split()
        if words[0] == "mean":
            mapper.mean_arrival = float(words[1])
        elif words[0] == "leaf":
            mapper.arrival[net_name(words[1])] = float(words[2])
    mapper.synth_names = {}
    for match in INSTANCE.finditer(open(args.synth).read()):
        name = net_name(match.group(2))
        if f".{args.instance}." in name and "$" in name:
            mapper.synth_names[name.split("$")[0]] = name
    for lane in range(4):
        gate = mapper.base.cells[f"g_lane[{lane}].u_lane.u_clock_gate.u_gate"]
        mapper.map_lane(lane, gate[1]["GCLK"])
    # The port registers' nets are never touched.
    hit = sorted(mapper.touched & mapper.port_nets)
    if hit:
        sys.exit(f"eco_map: the patch touches nets of port registers: {hit[:5]}")
    mapper.write(f"{args.out}/edits.tcl", f"{args.out}/touched_nets.txt", f"{args.out}/spares_used.txt",
                 f"{args.out}/scan_chains.rpt")
    kinds = collections.Counter(re.match(r"spare_c\d+_(\w+?)_\d+$", s).group(1) for s in mapper.used.values())
    with open(f"{args.out}/map.rpt", "w") as out:
        out.write("\n".join(mapper.report) + "\n")
        for kind in sorted(mapper.spares):
            out.write(f"spares {kind} used {kinds[kind]} of {len(mapper.spares[kind])}\n")
        out.write(f"nets touched {len(mapper.touched)}\n")
        out.write(f"port registers {len(mapper.port_flops)}, none of their {len(mapper.port_nets)} nets touched\n")
    print(open(f"{args.out}/map.rpt").read().split("spares", 1)[1].join(["spares", ""]))


if __name__ == "__main__":
    main()
