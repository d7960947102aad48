#!/usr/bin/env python3
"""Cells and area of each unit of the macro, from a synthesis report by module.

Reads the cell usage report of a synthesis that kept every module, which lists
each module once, and its netlist, which gives how often each is placed. Prints
an RST table: the lane units summed over the four lanes, the centre units, and
the SRAMs apart.
"""
import argparse
import re
import sys

LANE_UNITS = [
    ("stap_cmul", "Lane multipliers"),
    ("stap_lane_weights", "Lane weights and NLMS update"),
    ("stap_detector", "Lane detectors"),
    ("stap_squarer", "Lane squarers"),
    ("stap_lane_cfg", "Lane settings"),
    ("stap_lane", "Lane control, history and delay line"),
    ("stap_dly_ram", "Delay line SRAM wrappers"),
]
CENTRE_UNITS = [
    ("stap_combiner", "Combiner"),
    ("stap_solver", "Solver"),
    ("stap_mask", "Mask line and look-ahead"),
    ("stap_mask_ram", "Mask SRAM wrapper"),
    ("stap_config", "Configuration chain and registers"),
    ("stap_slot", "Slot counter"),
    ("stap_clock_gate", "Clock gates of the lanes and the solver"),
    ("stap_rst_sync", "Reset synchronizer"),
    ("stap", "Top level"),
]


def read_modules(path):
    """{module: [cells, area, registers]} without SRAMs, and the SRAMs as (module, count, area)."""
    modules = {}
    rams = []
    module = None
    with open(path) as report:
        for line in report:
            heading = re.match(r"^=== (.+) ===", line)
            if heading:
                module = heading.group(1)
                if module == "design hierarchy":
                    module = None
                else:
                    modules[module] = [0, 0.0, 0]
                continue
            row = re.match(r"^\s+(\d+)\s+([\d.]+)\s+(\S+)\s*$", line)
            if module is None or not row:
                continue
            count, area, cell = int(row.group(1)), float(row.group(2)), row.group(3)
            if not cell.startswith(("sg13g2_", "RM_IHPSG13")):
                continue
            if cell.startswith("RM_IHPSG13"):
                rams.append((module, count, area))
                continue
            modules[module][0] += count
            modules[module][1] += area
            if re.match(r"sg13g2_.*df", cell):
                modules[module][2] += count
    if not modules:
        sys.exit(f"{path}: no module found")
    return modules, rams


def placements(path, modules, top):
    """How often each module is placed below the top, from the netlist."""
    children = {}
    module = None
    with open(path) as netlist:
        for line in netlist:
            start = re.match(r"^module (\S+?)\(", line)
            if start:
                module = start.group(1)
                children[module] = []
                continue
            instance = re.match(r"^\s+(\S+)\s+\S+\s*\(", line)
            if module and instance and instance.group(1) in modules:
                children[module].append(instance.group(1))
    if top not in children:
        sys.exit(f"{path}: no module {top}")
    counts = {}

    def visit(name, times):
        counts[name] = counts.get(name, 0) + times
        for child in children.get(name, []):
            visit(child, times)

    visit(top, 1)
    return counts


def unit_of(module, prefixes):
    base = re.split(r"__|\$", module)[0]
    return base if base in prefixes else None


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("report", help="cell usage report by module")
    parser.add_argument("netlist", help="netlist of the same synthesis")
    parser.add_argument("--top", default="stap")
    args = parser.parse_args()

    modules, rams = read_modules(args.report)
    counts = placements(args.netlist, modules, args.top)
    prefixes = {name for name, _ in LANE_UNITS + CENTRE_UNITS}
    totals = {name: [0, 0.0, 0] for name in prefixes}
    for module, (cells, area, registers) in modules.items():
        unit = unit_of(module, prefixes)
        if unit is None:
            sys.exit(f"module {module} belongs to no unit")
        if module not in counts:
            sys.exit(f"module {module} is never placed below {args.top}")
        totals[unit][0] += cells * counts[module]
        totals[unit][1] += area * counts[module]
        totals[unit][2] += registers * counts[module]
    ram_count = sum(count * counts[module] for module, count, _ in rams)
    ram_area = sum(area * counts[module] for module, _, area in rams)

    rows = [("Unit", "Cells", "Registers", "Area (um2)")]
    for name, label in LANE_UNITS + CENTRE_UNITS:
        cells, area, registers = totals[name]
        rows.append((label, f"{cells:,}", f"{registers:,}", f"{area:,.0f}"))
    cells = sum(total[0] for total in totals.values())
    area = sum(total[1] for total in totals.values())
    registers = sum(total[2] for total in totals.values())
    rows.append(("Standard cells in all", f"{cells:,}", f"{registers:,}", f"{area:,.0f}"))
    rows.append((f"SRAMs ({ram_count})", "", "", f"{ram_area:,.0f}"))

    print(".. list-table::\n   :header-rows: 1\n")
    for row in rows:
        print("   * - " + "\n     - ".join(row))


if __name__ == "__main__":
    main()
