#!/usr/bin/env python3
"""Hold the macro's LEF abstract to the floorplan's pin plan, its supply pins and its blockages."""

import argparse
import sys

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
                    self.pins[pin] = {"use": "SIGNAL", "shapes": []}
                elif words[0] == "OBS":
                    in_blockage = True
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                elif words[0] == "END" and len(words) == 1 and in_blockage:
                    in_blockage = False
                elif words[0] == "USE" and pin:
                    self.pins[pin]["use"] = words[1]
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


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True, help="abstract of the routed macro")
    parser.add_argument("--final", required=True, help="DEF of the routed macro")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--move", nargs=2, metavar=("PIN", "MICRONS"),
                        help="move one pin up in a copy of the abstract before the check, to see the check fail")
    arguments = parser.parse_args()

    sizes = read_kit_sizes()
    checker = Checker()
    abstract = Abstract(arguments.lef)
    if arguments.move:
        name, step = arguments.move[0], float(arguments.move[1])
        checker.check(name in abstract.pins, f"pin {name} to move is in the abstract")
        if name in abstract.pins:
            abstract.pins[name]["shapes"] = [(layer, (box[0], box[1] + step, box[2], box[3] + step))
                                             for layer, box in abstract.pins[name]["shapes"]]
    final = Def(arguments.final)
    boxes = check_rams(final, sizes, checker)
    if boxes and abstract.size:
        check_abstract(abstract, final, read_settings(arguments.settings), boxes, checker)
    else:
        checker.check(False, "abstract has a size and the layout its five SRAMs")

    print(f"{checker.passes} passed, {len(checker.failures)} failed")
    return 1 if checker.failures else 0


if __name__ == "__main__":
    sys.exit(main())
