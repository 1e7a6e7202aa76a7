#!/usr/bin/env python3
"""Hold the hand-off abstract to the hand-off GDS: pins, supply pins, size and obstructions."""

import argparse
import os
import re
import sys
from collections import defaultdict
from pathlib import Path

import klayout.db as db

SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}
SUPPLY_LAYER = "M9"


def read_lef(path):
    """The one macro of an abstract: size, pins with their rectangles, and obstructions by layer."""
    macro = {"size": None, "pins": {}, "obstructions": defaultdict(list), "unread": []}
    pin, layer, in_obstruction = None, None, False
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.replace(";", " ").split()
        if not words or words[0].startswith("#"):
            continue
        keyword = words[0]
        if keyword == "MACRO":
            macro["name"] = words[1]
        elif keyword == "SIZE":
            macro["size"] = (float(words[1]), float(words[3]))
        elif keyword == "PIN":
            pin = {"direction": None, "use": None, "rects": []}
            macro["pins"][words[1]] = pin
        elif keyword == "DIRECTION" and pin is not None:
            pin["direction"] = words[1]
        elif keyword == "USE" and pin is not None:
            pin["use"] = words[1]
        elif keyword == "OBS":
            in_obstruction, pin = True, None
        elif keyword == "LAYER":
            layer = words[1]
        elif keyword == "RECT":
            rect = tuple(float(value) for value in words[-4:])
            if in_obstruction:
                macro["obstructions"][layer].append(rect)
            elif pin is not None:
                pin["rects"].append((layer, rect))
        elif keyword in ("POLYGON", "VIA"):
            macro["unread"].append(f"line {number}: {keyword}")
        elif keyword == "END" and len(words) == 1:
            in_obstruction = False
        elif keyword == "END" and pin is not None and words[1:2] == [next(reversed(macro["pins"]))]:
            pin = None
    return macro


def routing_layers(tech_lef):
    names, layer = [], None
    for line in tech_lef.read_text().splitlines():
        words = line.replace(";", " ").split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:2] == ["TYPE", "ROUTING"] and layer and layer not in names:
            names.append(layer)
    return names


def layer_map(lyt):
    """Layer and datatype of each LEF/DEF name (M4, M4.PIN, M4.LABEL, DIEAREA) as the GDS was streamed."""
    text = lyt.read_text()
    found = {}
    for name, number, datatype in re.findall(r"'([\w.]+) : (\d+)/(\d+)'", text):
        found[name] = (int(number), int(datatype))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", type=Path, required=True)
    parser.add_argument("--gds", type=Path, required=True)
    parser.add_argument("--die", type=float, nargs=2, required=True, metavar=("WIDTH", "HEIGHT"), help="um")
    args = parser.parse_args()

    platform = Path(os.environ["FLOW_HOME"]) / "platforms/asap7"
    layers = layer_map(platform / "KLayout/asap7.lyt")
    routing = routing_layers(platform / "lef/asap7_tech_1x_201209.lef")
    macro = read_lef(args.lef)

    layout = db.Layout()
    layout.read(str(args.gds))
    top = layout.top_cell()
    dbu = layout.dbu

    def box(rect):
        return db.Box(*(round(value / dbu) for value in rect))

    failures = []

    def report(passed, text):
        print(f"{'PASS' if passed else 'FAIL'} {text}")
        if not passed:
            failures.append(text)

    def shapes(name):
        index = layout.find_layer(*layers[name])
        return [] if index is None else list(top.shapes(index).each())

    # size, die and unread geometry
    width, height = args.die
    report(macro.get("name") == top.name, f"abstract of {macro.get('name')}, GDS top cell {top.name}")
    size = macro["size"] or (0.0, 0.0)
    report(size == (width, height), f"size {size[0]:.3f} x {size[1]:.3f} um (die {width:.3f} x {height:.3f})")
    die_boxes = [shape.box for shape in shapes("DIEAREA") if shape.is_box()]
    report(die_boxes == [box((0, 0, width, height))],
           f"GDS die area {[str(item.to_dtype(dbu)) for item in die_boxes]}")
    report(not macro["unread"], f"pin and obstruction shapes are rectangles ({len(macro['unread'])} others)")

    # pin shapes and labels of the GDS, by layer
    gds_pins = defaultdict(set)
    gds_labels = defaultdict(list)
    pin_layers = sorted({layer for pin in macro["pins"].values() for layer, _ in pin["rects"]} | set(routing))
    for layer in pin_layers:
        if f"{layer}.PIN" not in layers:
            continue
        for shape in shapes(f"{layer}.PIN"):
            gds_pins[layer].add((shape.box if shape.is_box() else shape.bbox(), shape.property(1)))
        for shape in shapes(f"{layer}.LABEL"):
            if shape.is_text():
                gds_labels[layer].append((shape.text_string, shape.text_pos))

    # every abstract pin in the GDS, shape and label
    labelled = {(layer, name) for layer in gds_labels for name, _ in gds_labels[layer]}
    label_points = defaultdict(list)
    for layer in gds_labels:
        for name, point in gds_labels[layer]:
            label_points[(layer, name)].append(point)
    missing_shapes, missing_labels, matched = [], [], set()
    for name, pin in sorted(macro["pins"].items()):
        pin_labelled = False
        for layer, rect in pin["rects"]:
            key = (box(rect), name)
            if key in gds_pins[layer]:
                matched.add((layer, key))
            else:
                missing_shapes.append(f"{name} {layer} {rect}")
            pin_labelled |= any(box(rect).contains(point) for point in label_points[(layer, name)])
        if not pin_labelled:
            missing_labels.append(name)
    pin_count = len(macro["pins"])
    rect_count = sum(len(pin["rects"]) for pin in macro["pins"].values())
    report(not missing_shapes, f"{rect_count} pin rectangles of {pin_count} pins in the abstract, "
           f"{len(missing_shapes)} without the same pin shape in the GDS {missing_shapes[:5]}")
    report(not missing_labels, f"{len(missing_labels)} pins without a label on their shape in the GDS "
           f"{missing_labels[:5]}")

    # nothing in the GDS that the abstract lacks
    extra_shapes = [f"{name} {layer} {shape.to_dtype(dbu)}" for layer in gds_pins
                    for shape, name in gds_pins[layer] if (layer, (shape, name)) not in matched]
    extra_labels = sorted({name for layer, name in labelled if name not in macro["pins"]})
    misplaced = sorted({name for layer, name in labelled if name in macro["pins"]
                        and layer not in {item for item, _ in macro["pins"][name]["rects"]}})
    report(not extra_shapes, f"{len(extra_shapes)} pin shapes in the GDS that the abstract lacks {extra_shapes[:5]}")
    report(not extra_labels, f"{len(extra_labels)} GDS labels that name no pin of the abstract {extra_labels[:5]}")
    report(not misplaced, f"{len(misplaced)} GDS labels on a layer that their pin does not use {misplaced[:5]}")

    # supply pins
    for name, use in SUPPLIES.items():
        pin = macro["pins"].get(name)
        used = sorted({layer for layer, _ in pin["rects"]}) if pin else []
        report(pin is not None and pin["use"] == use and used == [SUPPLY_LAYER],
               f"{name}: use {pin and pin['use']}, {len(pin['rects']) if pin else 0} rectangles on {used}")

    # obstructions over every routing layer that the block draws on
    die = db.Box(0, 0, round(width / dbu), round(height / dbu))
    for layer in routing:
        if layer not in layers:
            continue
        index = layout.find_layer(*layers[layer])
        drawn = db.Box() if index is None else top.bbox(index)
        if drawn.empty():
            continue
        covered = db.Region([box(rect) for rect in macro["obstructions"].get(layer, [])])
        uncovered = db.Region(drawn & die) - covered
        report(uncovered.is_empty(), f"obstruction on {layer} covers what the block draws there "
               f"({uncovered.area() * dbu * dbu:.3f} um2 left open)")

    print(f"{len(failures)} failed")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
