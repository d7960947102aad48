#!/usr/bin/env python3
"""List the routing and via layers whose shapes differ between two DEFs of one layout."""

import argparse
import collections
import re
import sys

POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")


def via_layers(text):
    """Layers of each via of the DEF's VIAS section and of the technology LEF."""
    layers = {}
    section = re.search(r"^VIAS \d+ ;(.*?)^END VIAS", text, re.S | re.M)
    if section:
        for name, body in re.findall(r"-\s+(\S+)(.*?);", section.group(1), re.S):
            found = re.search(r"\+ LAYERS\s+(\S+)\s+(\S+)\s+(\S+)", body)
            if found:
                layers[name] = list(found.groups())
            else:
                layers[name] = sorted(set(re.findall(r"\+ (?:RECT|POLYGON)\s+(\S+)", body)))
    return layers


def shapes(path, lef_vias):
    """Each layer's wire segments and vias, counted, from the NETS and SPECIALNETS sections."""
    text = open(path).read()
    vias = dict(lef_vias)
    vias.update(via_layers(text))
    found = collections.defaultdict(collections.Counter)
    for section in ("SPECIALNETS", "NETS"):
        match = re.search(rf"^{section} \d+ ;(.*?)^END {section}", text, re.S | re.M)
        if not match:
            sys.exit(f"eco_layers: {path} has no {section} section")
        for statement in match.group(1).split(";"):
            for piece in re.split(r"\+ (?:ROUTED|FIXED|COVER|SHIELD\s+\S+)|\bNEW\b", statement)[1:]:
                words = piece.split()
                if not words:
                    continue
                layer = words[0]
                points = POINT.findall(piece)
                width = words[1] if len(words) > 1 and words[1].isdigit() else ""
                tail = re.sub(r"\(.*?\)", " ", piece).split()
                via = next((word for word in tail[1:] if word in vias), None)
                key = (width, tuple(points), via or "")
                found[layer][key] += 1
                if via:
                    for cut in [layer for layer in vias[via] if layer.lower().startswith(("via", "topvia", "cont"))]:
                        found[cut][("via", tuple(points[-1:]), via)] += 1
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True)
    parser.add_argument("--final", required=True)
    parser.add_argument("--lef", required=True, help="technology LEF, for the layers of its vias")
    args = parser.parse_args()

    lef_vias = {}
    for name, body in re.findall(r"^VIA\s+(\S+).*?\n(.*?)^\s*END \1", open(args.lef).read(), re.S | re.M | re.I):
        lef_vias[name] = re.findall(r"LAYER\s+(\S+)\s*;", body)
    start = shapes(args.start, lef_vias)
    final = shapes(args.final, lef_vias)
    print(f"{'layer':12} {'removed':>9} {'added':>9}")
    changed = []
    for layer in sorted(set(start) | set(final)):
        removed = sum((start[layer] - final[layer]).values())
        added = sum((final[layer] - start[layer]).values())
        print(f"{layer:12} {removed:9d} {added:9d}")
        if removed or added:
            changed.append(layer)
    print("changed: " + (" ".join(changed) if changed else "none"))


if __name__ == "__main__":
    main()
