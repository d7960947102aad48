#!/usr/bin/env python3
"""Write the synthesized netlist of the ECO: the base's netlist with each lane's patch in it."""

import argparse
import re
import sys

from eco_map import INSTANCE, Netlist, SEQUENTIAL, net_name, stored_inverted


def escaped(name):
    return name if re.match(r"^[A-Za-z_][\w$]*$", name) else f"\\{name} "


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True, help="synthesized netlist of the base release")
    parser.add_argument("--patch", required=True, help="synthesized patch of one lane")
    parser.add_argument("--instance", default="u_release", help="the patch's instance in each lane")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    base = Netlist(args.base)
    patch = Netlist(args.patch)
    text = open(args.base).read()
    spans = {net_name(m.group(2)): (m.start(3), m.end(3)) for m in INSTANCE.finditer(text)
             if m.group(1) not in ("module", "input", "output", "wire", "assign")}

    moves = {}        # instance -> {pin: net}
    wires = []
    cells = []
    for lane in range(4):
        prefix = f"g_lane[{lane}].u_lane."
        fill_flop = base.register(prefix, "slot_fill")
        fill = base.cells[fill_flop][1]
        ports = {"clk": fill["CLK"], "rst_n": fill["RESET_B"],
                 "fill_stage": base.cells[base.register(prefix, "cycle[4]")][1]["Q"],
                 "step_cycle": base.cells[base.register(prefix, "cycle[5]")][1]["Q"],
                 "live": base.cells[base.register(prefix, "slot_live")][1]["Q"],
                 "blank": base.cells[base.register(prefix, "u_detector.blank")][1]["Q"]}
        for bit in range(8):
            ports[f"write_ptr[{bit}]"] = base.cells[base.register(prefix, f"write_ptr[{bit}]")][1]["Q"]
        inside = f"{prefix}{args.instance}."
        source = base.register("", f"u_mask_line.blk_fill[{lane}]")
        if stored_inverted(source):
            ports["blk_fill"] = inside + "blk_fill"
            wires.append(ports["blk_fill"])
            cells.append(f"  sg13g2_inv_1 {escaped(inside + 'blk_fill_inverter')} (\n"
                         f"    .A({escaped(base.cells[source][1]['Q'])}),\n    .Y({escaped(ports['blk_fill'])})\n  );\n")
        else:
            ports["blk_fill"] = base.cells[source][1]["Q"]
        local = {}
        for net in sorted(set(n for cell, pins in patch.cells.values() for n in pins.values())):
            local[net] = ports.get(net, inside + net)
            if net not in ports:
                wires.append(local[net])
        for name, (cell, pins) in patch.cells.items():
            connections = ",\n".join(f"    .{pin}({escaped(local[net])})" for pin, net in pins.items())
            cells.append(f"  {cell} {escaped(inside + name)} (\n{connections}\n  );\n")

        # The loads of the fill flag in the floor's cone, through buffers and inverters, take the
        # fast flag through a buffer, or its complement through an inverter, as in the layout. The
        # fill register's hold path keeps the plain flag.
        floor = [(instance, pin, parity) for instance, pin, net, parity in base.output_tree(fill_flop)[0]
                 if not SEQUENTIAL.match(base.cells[instance][0])
                 or base.cells[instance][0].startswith("sg13g2_slgcp")]
        if not floor:
            sys.exit(f"eco_synth_netlist: lane {lane}: no load of the fill flag in the floor's cone")
        for parity, cell, name, output in ((0, "sg13g2_buf_2", "fast_buffer", "X"),
                                           (1, "sg13g2_inv_1", "fast_inverter", "Y")):
            loads = [(instance, pin) for instance, pin, bit in floor if bit == parity]
            if not loads:
                continue
            branch = inside + name + "_out"
            wires.append(branch)
            cells.append(f"  {cell} {escaped(inside + name)} (\n"
                         f"    .A({escaped(local['fast'])}),\n    .{output}({escaped(branch)})\n  );\n")
            for instance, pin in loads:
                moves.setdefault(instance, {})[pin] = branch

    pieces = []
    last = 0
    for instance in sorted(moves, key=lambda name: spans[name][0]):
        start, end = spans[instance]
        body = text[start:end]
        for pin, net in moves[instance].items():
            body, count = re.subn(rf"(\.{pin}\s*\()\s*(\\\S+\s|[^()\s]+)\s*(\))",
                                  lambda m: m.group(1) + escaped(net) + m.group(3), body)
            if count != 1:
                sys.exit(f"eco_synth_netlist: pin {pin} of {instance} found {count} times")
        pieces += [text[last:start], body]
        last = end
    pieces.append(text[last:])
    text = "".join(pieces)
    declarations = "".join(f"  wire {escaped(net)};\n" for net in wires)
    first = next(m.start() for m in INSTANCE.finditer(text)
                 if m.group(1) not in ("module", "input", "output", "wire", "assign"))
    text = text[:first] + declarations + text[first:]
    position = text.rindex("endmodule")
    text = text[:position] + "".join(cells) + text[position:]
    open(args.out, "w").write(text)
    print(f"{len(cells)} cells of the patch in 4 lanes, {sum(len(pins) for pins in moves.values())} pins moved to the fast flag")


if __name__ == "__main__":
    main()
