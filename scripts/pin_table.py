#!/usr/bin/env python3
"""Print the signal and supply pins of a DEF as reStructuredText tables."""

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

from rst_table import generated, table, write

EDGES = ["north", "south", "east", "west"]
PIN_RE = re.compile(r"-\s+(\S+)\s+\+\s+NET\s+\S+(.*?);", re.S)
SHAPE_RE = re.compile(r"LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)")
LOCATION_RE = re.compile(r"(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)")


def def_section(path, name):
    """Lines of one section of a DEF, and the die and units from its head."""
    units, die, lines, inside = None, None, [], False
    with open(path) as stream:
        for line in stream:
            if not inside:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    units = int(line.split()[3])
                elif line.startswith("DIEAREA"):
                    die = [int(value) for value in re.findall(r"-?\d+", line)]
                elif line.startswith(f"{name} "):
                    inside = True
                continue
            if line.startswith(f"END {name}"):
                return units, die, lines
            lines.append(line)
    sys.exit(f"pin_table: no {name} section in {path}")


def read_pins(path):
    """Signal pins, and the shapes of each supply pin in um."""
    units, die, lines = def_section(path, "PINS")
    x0, y0, x1, y1 = die
    pins, supplies = [], {}
    for match in PIN_RE.finditer("".join(lines)):
        name, body = match.groups()
        x, y = (int(value) for value in LOCATION_RE.search(body).groups())
        if "+ SPECIAL" in body or "USE POWER" in body or "USE GROUND" in body:
            shapes = SHAPE_RE.findall(body)
            supplies[name] = [(layer, (x + int(lx)) / units, (y + int(ly)) / units, (x + int(hx)) / units,
                               (y + int(hy)) / units) for layer, lx, ly, hx, hy in shapes]
            continue
        direction = re.search(r"DIRECTION\s+(\w+)", body).group(1).lower()
        layer, lx, ly, hx, hy = SHAPE_RE.search(body).groups()
        distances = {"north": y1 - y, "south": y - y0, "east": x1 - x, "west": x - x0}
        edge = min(distances, key=distances.get)
        position = x if edge in ("north", "south") else y
        bus, bit = name, None
        found = re.fullmatch(r"(.*)\[(\d+)\]", name)
        if found:
            bus, bit = found.group(1), int(found.group(2))
        shape = (abs(int(hx) - int(lx)), abs(int(hy) - int(ly)))
        pins.append({"bus": bus, "bit": bit, "direction": direction, "layer": layer, "edge": edge,
                     "position": position / units, "shape": shape})
    return units, pins, supplies


def bits(members):
    indices = [pin["bit"] for pin in members if pin["bit"] is not None]
    if not indices:
        return "1"
    return f"[{max(indices)}:{min(indices)}]"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", type=Path, help="DEF of the finished block")
    parser.add_argument("--run", required=True, help="run that made the layout, named in the output")
    parser.add_argument("--lane-bus", default="rq_valid", help="one-bit-a-lane bus that gives the lane count")
    parser.add_argument("--out", help="file for the signal pin tables, else standard output")
    parser.add_argument("--supply-out", help="file for the supply pin table, else standard output")
    args = parser.parse_args()

    units, pins, supplies = read_pins(args.def_file)
    if not pins:
        sys.exit(f"pin_table: no signal pins in {args.def_file}")
    by_bus = defaultdict(list)
    for pin in pins:
        by_bus[pin["edge"], pin["bus"]].append(pin)
    lines = generated("scripts/pin_table.py", f"the DEF of layout {args.run}")

    # edges
    rows = []
    for edge in EDGES:
        members = [pin for pin in pins if pin["edge"] == edge]
        if not members:
            continue
        positions = [pin["position"] for pin in members]
        shapes = sorted({(pin["layer"], pin["shape"]) for pin in members})
        layers = ", ".join(f"{layer} ({width} x {height} nm)" for layer, (width, height) in shapes)
        rows.append([edge, len(members), layers, f"{min(positions):.3f}", f"{max(positions):.3f}"])
    lines += table(["Edge", "Pins", "Layers and shapes", "First (um)", "Last (um)"], rows,
                   right=("Pins", "First (um)", "Last (um)"))
    lines.append("")

    # buses by edge
    rows = []
    for edge in EDGES:
        buses = [(key[1], members) for key, members in by_bus.items() if key[0] == edge]
        buses.sort(key=lambda item: min(pin["position"] for pin in item[1]))
        for bus, members in buses:
            positions = [pin["position"] for pin in members]
            layers = ", ".join(sorted({pin["layer"] for pin in members}))
            directions = "/".join(sorted({pin["direction"] for pin in members}))
            rows.append([edge, f"``{bus}``", bits(members), directions, layers,
                         f"{min(positions):.3f}", f"{max(positions):.3f}"])
    lines += table(["Edge", "Bus", "Bits", "Dir", "Layer", "First (um)", "Last (um)"], rows,
                   right=("First (um)", "Last (um)"))

    # supply pins, as straps
    rows = []
    for net, shapes in sorted(supplies.items()):
        for layer in sorted({shape[0] for shape in shapes}):
            boxes = [shape[1:] for shape in shapes if shape[0] == layer]
            vertical = all(hy - ly > hx - lx for lx, ly, hx, hy in boxes)
            centres = sorted((lx + hx) / 2 if vertical else (ly + hy) / 2 for lx, ly, hx, hy in boxes)
            widths = sorted({round(hx - lx if vertical else hy - ly, 3) for lx, ly, hx, hy in boxes})
            steps = sorted({round(high - low, 3) for low, high in zip(centres, centres[1:])})
            low = min(ly if vertical else lx for lx, ly, hx, hy in boxes)
            high = max(hy if vertical else hx for lx, ly, hx, hy in boxes)
            rows.append([net, layer, "vertical" if vertical else "horizontal", len(boxes),
                         ", ".join(f"{width:g}" for width in widths), f"{centres[0]:.3f}", f"{centres[-1]:.3f}",
                         ", ".join(f"{step:g}" for step in steps), f"{low:.3f} to {high:.3f}"])
    if not rows:
        sys.exit(f"pin_table: no supply pins in {args.def_file}")
    supply_lines = generated("scripts/pin_table.py", f"the DEF of layout {args.run}")
    supply_lines += table(["Net", "Layer", "Straps", "Count", "Width (um)", "First centre (um)", "Last centre (um)",
                           "Pitch (um)", "Extent (um)"], rows,
                          right=("Count", "Width (um)", "First centre (um)", "Last centre (um)", "Pitch (um)"))
    write(args.supply_out, supply_lines)

    # lane columns on the north and south edges
    lane_pins = [pin for pin in pins if pin["bus"] == args.lane_bus]
    lanes = len(lane_pins)
    if lanes > 1:
        widths = defaultdict(int)
        for pin in pins:
            widths[pin["bus"]] += 1
        spans = defaultdict(list)
        for pin in pins:
            width = widths[pin["bus"]]
            if pin["edge"] in ("north", "south") and pin["bit"] is not None and width % lanes == 0:
                spans[pin["edge"], pin["bit"] // (width // lanes)].append(pin["position"])
        rows = []
        for lane in range(lanes):
            row = [lane]
            for edge in ("north", "south"):
                positions = spans.get((edge, lane))
                row += [f"{min(positions):.3f}", f"{max(positions):.3f}"] if positions else ["", ""]
            rows.append(row)
        lines.append("")
        lines += table(["Lane", "North first (um)", "North last (um)", "South first (um)", "South last (um)"],
                       rows, right=("Lane", "North first (um)", "North last (um)", "South first (um)",
                                    "South last (um)"))
    write(args.out, lines)


if __name__ == "__main__":
    main()
