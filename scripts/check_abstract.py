#!/usr/bin/env python3
"""Hold the macro's LEF abstract to the floorplan's pin plan, its supply pins, its blockages and the
pins of a release."""

import argparse
import hashlib
import os
import re
import shlex
import sys
from collections import Counter

from check_floorplan import Checker, Def, check_pins, check_rams, pin_side, read_kit_sizes, read_settings, \
    SIGNAL_LAYERS, SUPPLY_PIN_LAYER

CHIP_LAYER = "TopMetal2"
BLOCKED_LAYERS = SIGNAL_LAYERS + [SUPPLY_PIN_LAYER]


# READING
class Abstract:
    def __init__(self, path):
        self.size = None
        self.pins = {}
        self.blockages = {}
        pin = None
        layer = None
        in_blockage = False
        with open(path) as text:
            for line in text:
                words = line.replace(";", " ").split()
                if not words or words[0].startswith("#"):
                    continue
                if words[0] == "SIZE":
                    self.size = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = words[1]
                    self.pins[pin] = {"use": "SIGNAL", "direction": None, "shapes": []}
                elif words[0] == "OBS":
                    in_blockage = True
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                elif words[0] == "END" and len(words) == 1 and in_blockage:
                    in_blockage = False
                elif words[0] == "USE" and pin:
                    self.pins[pin]["use"] = words[1]
                elif words[0] == "DIRECTION" and pin:
                    self.pins[pin]["direction"] = words[1]
                elif words[0] == "LAYER":
                    layer = words[1]
                elif words[0] == "RECT":
                    box = tuple(float(value) for value in words[1:5])
                    if pin:
                        self.pins[pin]["shapes"].append((layer, box))
                    elif in_blockage:
                        self.blockages.setdefault(layer, []).append(box)

    def as_def_pins(self):
        """The pins in the form that the floorplan check reads from a DEF."""
        pins = {}
        for name, pin in self.pins.items():
            ports = []
            for layer, box in pin["shapes"]:
                x, y = round((box[0] + box[2]) / 2, 4), round((box[1] + box[3]) / 2, 4)
                shape = tuple(round(value, 4) for value in (box[0] - x, box[1] - y, box[2] - x, box[3] - y))
                ports.append((layer, shape, x, y, "N"))
            pins[name] = (pin["use"], ports)
        return pins


def covers(boxes, width, height):
    return any(box[0] <= 0 and box[1] <= 0 and box[2] >= width and box[3] >= height for box in boxes)


# CHECKS
def check_abstract(abstract, final, settings, boxes, checker):
    die = final.die
    width, height = die[2] - die[0], die[3] - die[1]
    checker.check(abstract.size == (round(width, 3), round(height, 3)),
                  f"abstract size {width:.2f} x {height:.2f} um as the final layout, found {abstract.size}")

    signal = {name for name, (use, ports) in final.pins.items() if use == "SIGNAL"}
    listed = {name for name, pin in abstract.pins.items() if pin["use"] == "SIGNAL"}
    checker.check(signal == listed, f"abstract has the layout's {len(signal)} signal pins, "
                  f"missing {sorted(signal - listed)[:4]}, extra {sorted(listed - signal)[:4]}")
    moved = [name for name in signal & listed
             if {(layer, tuple(round(value, 3) for value in box)) for layer, box in abstract.pins[name]["shapes"]}
             != {(port[0], tuple(round(port[1][index] + (port[2], port[3])[index % 2], 3) for index in range(4)))
                 for port in final.pins[name][1]}]
    checker.check(not moved, f"signal pins where the layout has them, {len(moved)} differ such as {sorted(moved)[:4]}")

    # Plan of sides and layers, as the floorplan check reads it
    design = Def.__new__(Def)
    design.die = [0.0, 0.0, abstract.size[0], abstract.size[1]]
    design.rows = final.rows
    design.pins = abstract.as_def_pins()
    check_pins(design, boxes, checker)
    wrong_layer = []
    for name, (use, ports) in design.pins.items():
        if use != "SIGNAL" or not ports:
            continue
        side = pin_side(design, ports)
        layer = settings["pin_layer_vertical"] if side in ("north", "south") else settings["pin_layer_horizontal"]
        if any(port[0] != layer for port in ports):
            wrong_layer.append(f"{name} on {ports[0][0]}")
    checker.check(not wrong_layer, f"signal pins on Metal4 north and south and Metal3 west and east, "
                  f"{len(wrong_layer)} wrong such as {wrong_layer[:4]}")

    supplies = {name for name, pin in abstract.pins.items() if pin["use"] in ("POWER", "GROUND")}
    checker.check(supplies == {"VDD", "VSS"}, f"supply pins VDD and VSS, found {sorted(supplies)}")

    # Layers left to the chip and layers blocked
    shapes_up = [name for name, pin in abstract.pins.items() for layer, box in pin["shapes"] if layer == CHIP_LAYER]
    checker.check(not shapes_up and CHIP_LAYER not in abstract.blockages,
                  f"{CHIP_LAYER} free over the macro, found {len(shapes_up)} pin shapes and "
                  f"{len(abstract.blockages.get(CHIP_LAYER, []))} blockages")
    open_layers = [layer for layer in BLOCKED_LAYERS
                   if not covers(abstract.blockages.get(layer, []), abstract.size[0], abstract.size[1])]
    checker.check(not open_layers, f"blockages over the whole macro on {BLOCKED_LAYERS[0]} to "
                  f"{BLOCKED_LAYERS[-1]}, open on {open_layers}")


# PINS OF A RELEASE
def nanometres(value):
    return round(value * 1000)


def microns(value):
    return f"{value / 1000:.3f}".rstrip("0").rstrip(".")


def area_text(width, height):
    return f"{microns(width)} x {microns(height)}"


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def pin_shapes(abstract):
    shapes = [(name, pin["direction"], layer, tuple(nanometres(value) for value in box))
              for name, pin in abstract.pins.items() for layer, box in pin["shapes"]]
    return sorted(shapes, key=lambda shape: (natural(shape[0]), shape[2], shape[3]))


def write_pins(abstract, lef, path, origin):
    with open(lef, "rb") as data:
        digest = hashlib.sha256(data.read()).hexdigest()
    command = shlex.join(["python3"] + sys.argv)
    lines = [f"# Generated, not to be edited, from the abstract of {origin} (sha256 {digest}) by {command}",
             "# pin, direction, layer, rectangle x1 y1 x2 y2 (um)",
             f"die {microns(nanometres(abstract.size[0]))} {microns(nanometres(abstract.size[1]))}"]
    for name, direction, layer, box in pin_shapes(abstract):
        corners = " ".join(f"{value / 1000:9.3f}" for value in box)
        lines.append(f"{name:<16} {direction:<6} {layer:<9} {corners}")
    with open(path, "w") as table:
        table.write("\n".join(lines) + "\n")
    print(f"{path}: {len(lines) - 3} pin shapes of {len(abstract.pins)} pins")


def read_pins(path):
    die = None
    shapes = []
    unread = []
    with open(path) as text:
        for number, line in enumerate(text, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            try:
                if words[0] == "die" and len(words) == 3:
                    die = tuple(nanometres(float(value)) for value in words[1:])
                elif len(words) == 7:
                    box = tuple(nanometres(float(value)) for value in words[3:])
                    shapes.append((words[0], words[1], words[2], box))
                else:
                    unread.append(number)
            except ValueError:
                unread.append(number)
    return die, shapes, unread


def by_pin(shapes):
    pins = {}
    for name, direction, layer, box in shapes:
        directions, boxes = pins.setdefault(name, (set(), Counter()))
        directions.add(direction)
        boxes[(layer, box)] += 1
    return pins


def compare_pins(abstract, path, checker):
    if not checker.check(os.path.isfile(path), f"pin table {path} exists"):
        return
    die, reference, unread = read_pins(path)
    checker.check(die and reference and not unread,
                  f"{path} has a die line and pin lines, {len(reference)} pin lines, unread lines {unread[:4]}")
    size = tuple(nanometres(value) for value in abstract.size) if abstract.size else None
    checker.check(size == die, f"die {area_text(*die) if die else None} um as the reference, "
                  f"found {area_text(*size) if size else None}")

    was = by_pin(reference)
    now = by_pin(pin_shapes(abstract))
    missing = sorted(set(was) - set(now), key=natural)
    added = sorted(set(now) - set(was), key=natural)
    checker.check(not missing,
                  f"every pin of the reference in the abstract, {len(missing)} missing such as {missing[:4]}")
    checker.check(not added, f"no pin beyond the reference's, {len(added)} added such as {added[:4]}")

    turned, relayered, resized, moved, reshaped = [], [], [], [], []
    for name in sorted(set(was) & set(now), key=natural):
        if was[name][0] != now[name][0]:
            turned.append(f"{name} {'/'.join(sorted(now[name][0]))}, was {'/'.join(sorted(was[name][0]))}")
        gone = list((was[name][1] - now[name][1]).elements())
        new = list((now[name][1] - was[name][1]).elements())
        if not gone and not new:
            continue
        if len(gone) != 1 or len(new) != 1:
            reshaped.append(f"{name} {len(gone)} shapes gone and {len(new)} new")
            continue
        (old_layer, old_box), (new_layer, new_box) = gone[0], new[0]
        if new_layer != old_layer:
            relayered.append(f"{name} on {new_layer}, was {old_layer}")
        old_size = (old_box[2] - old_box[0], old_box[3] - old_box[1])
        new_size = (new_box[2] - new_box[0], new_box[3] - new_box[1])
        if new_size != old_size:
            resized.append(f"{name} {area_text(*new_size)} um, was {area_text(*old_size)}")
        if new_box[:2] != old_box[:2]:
            moved.append(f"{name} by ({microns(new_box[0] - old_box[0])}, {microns(new_box[1] - old_box[1])}) um")
    checker.check(not turned, f"pin directions as the reference, {len(turned)} changed such as {turned[:4]}")
    checker.check(not relayered,
                  f"pins on the reference's layers, {len(relayered)} changed such as {relayered[:4]}")
    checker.check(not resized, f"pins of the reference's sizes, {len(resized)} changed such as {resized[:4]}")
    checker.check(not moved, f"pins at the reference's positions, {len(moved)} moved such as {moved[:4]}")
    checker.check(not reshaped,
                  f"pins with the reference's shapes, {len(reshaped)} changed such as {reshaped[:4]}")
    print(f"{len(now)} pins and {sum(len(boxes) for _, boxes in now.values())} shapes against the reference's "
          f"{len(was)} pins and {len(reference)} shapes in {path}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True, help="abstract of the routed macro")
    parser.add_argument("--final", help="DEF of the routed macro, to hold the abstract to the layout and the plan")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--pins-reference", metavar="FILE",
                        help="pin table of a release that the abstract must match")
    parser.add_argument("--write-pins", metavar="FILE", help="write the abstract's pin table and stop")
    parser.add_argument("--origin", help="release and commit of the abstract, for the pin table's first line")
    parser.add_argument("--move", nargs=2, metavar=("PIN", "MICRONS"),
                        help="move one pin up in a copy of the abstract before the check, to see the check fail")
    arguments = parser.parse_args()
    checking = arguments.final or arguments.pins_reference or arguments.move
    if arguments.write_pins and (checking or not arguments.origin):
        parser.error("--write-pins takes --origin and no check")
    if not (arguments.write_pins or arguments.final or arguments.pins_reference):
        parser.error("give --final, --pins-reference or both")

    abstract = Abstract(arguments.lef)
    if arguments.write_pins:
        bare = sorted(name for name, pin in abstract.pins.items()
                      if not pin["direction"] or not pin["shapes"])
        if not abstract.size or not abstract.pins or bare:
            print(f"FAIL {arguments.lef} has a size and pins with a direction and shapes, "
                  f"found size {abstract.size}, {len(abstract.pins)} pins, {len(bare)} bare such as {bare[:4]}")
            return 1
        write_pins(abstract, arguments.lef, arguments.write_pins, arguments.origin)
        return 0

    checker = Checker()
    if arguments.move:
        name, step = arguments.move[0], float(arguments.move[1])
        checker.check(name in abstract.pins, f"pin {name} to move is in the abstract")
        if name in abstract.pins:
            abstract.pins[name]["shapes"] = [(layer, (box[0], box[1] + step, box[2], box[3] + step))
                                             for layer, box in abstract.pins[name]["shapes"]]
    if arguments.final:
        final = Def(arguments.final)
        boxes = check_rams(final, read_kit_sizes(), checker)
        if boxes and abstract.size:
            check_abstract(abstract, final, read_settings(arguments.settings), boxes, checker)
        else:
            checker.check(False, "abstract has a size and the layout its five SRAMs")
    if arguments.pins_reference:
        compare_pins(abstract, arguments.pins_reference, checker)

    print(f"{checker.passes} passed, {len(checker.failures)} failed")
    return 1 if checker.failures else 0


if __name__ == "__main__":
    sys.exit(main())
