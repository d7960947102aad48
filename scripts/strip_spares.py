#!/usr/bin/env python3
"""Copy a netlist without its unused spare cells, which must drive nothing that stays."""

import argparse
import re
import sys

INSTANCE = re.compile(r'^\s*(\w+)\s+(\\\S+\s|[A-Za-z_][\w$]*)\s*\((.*?)\);\s*$', re.M | re.S)
PIN = re.compile(r'\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)')


def net_name(text):
    return text.strip().lstrip("\\").strip()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--prefix", default="spare_")
    parser.add_argument("--outputs", default="X,Y,Q,Q_N,L_LO,L_HI",
                        help="output pin names of the kit's cells")
    parser.add_argument("--keep", help="spares that a patch took, a name first on each line")
    parser.add_argument("--rename", help="used spare flops and the register names of the RTL they stand for")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    outputs = set(args.outputs.split(","))

    kept = set()
    if args.keep:
        kept = {line.split()[0] for line in open(args.keep) if line.strip()}
    text = open(args.netlist).read()
    driven = set()
    kept_loads = set()
    spares = []
    for match in INSTANCE.finditer(text):
        cell, name, body = match.groups()
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        pins = [(pin, net_name(net)) for pin, net in PIN.findall(body)]
        if net_name(name).startswith(args.prefix) and net_name(name) not in kept:
            spares.append(match)
            driven.update(net for pin, net in pins if pin in outputs)
        else:
            kept_loads.update(net for pin, net in pins if pin not in outputs)
    if not spares:
        print(f"ERROR {args.netlist}: no instance named {args.prefix}*", file=sys.stderr)
        return 1
    read = sorted(driven & kept_loads)
    if read:
        print(f"ERROR {len(read)} nets of spare cells are read by other cells, such as {read[:5]}", file=sys.stderr)
        return 1

    pieces = []
    last = 0
    for match in spares:
        pieces.append(text[last:match.start()])
        last = match.end()
    pieces.append(text[last:])
    text = "".join(pieces)
    renamed = 0
    if args.rename:
        for line in open(args.rename):
            if not line.strip():
                continue
            spare, register = line.split()
            text, count = re.subn(rf"(\s){re.escape(spare)}(\s*\()", lambda m: f"{m.group(1)}\\{register} {m.group(2)}", text)
            if count != 1:
                print(f"ERROR {spare} is named {count} times in {args.netlist}", file=sys.stderr)
                return 1
            renamed += 1
    open(args.out, "w").write(text)
    print(f"{len(spares)} spare cells left out, none read by another cell, {len(kept)} used spares kept, {renamed} renamed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
