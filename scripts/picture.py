#!/usr/bin/env python3
"""Layout picture of a DEF, with the standard cells coloured by RTL unit and the macros named."""
import argparse
import collections
import glob
import os
import re

import klayout.db as db
import klayout.lay as lay

# A cell is about a pixel wide, so the view draws at twice the size and averages down.
WIDTH = 1400
OVERSAMPLE = 2

# RTL units by instance name prefix, in the key's order. The first match wins, so u_pipe follows its parts.
UNITS = [
    ("lanes", "#1f77b4", ["u_pipe.g_front", "u_pipe.g_lane"]),
    ("coalescer", "#17becf", ["u_pipe.u_coalesce"]),
    ("bank logic", "#2ca02c", ["u_pipe.g_bank"]),
    ("miss table and L2 link", "#bcbd22", ["u_pipe.u_miss_table", "u_pipe.u_l2_link"]),
    ("replay", "#ff7f0e", ["u_pipe.u_replay", "u_pipe.u_staging"]),
    ("output", "#d62728", ["u_pipe.u_output"]),
    ("pipeline control", "#8c564b", ["u_pipe"]),
    ("dirty masks", "#9467bd", ["u_dirty"]),
    ("pass-through", "#e377c2", ["u_pass_through"]),
    ("registers and reset", "#7f7f7f", ["u_registers", "u_core_reset"]),
]
UNTRACED = ("not traced", "#c8c8c8")
MACRO_LABELS = [
    (r"u_pipe\.g_bank\\\[(\d+)\\\]", "B"),
    (r"u_pipe\.u_replay\.g_part\\\[(\d+)\\\]", "R"),
    (r"u_dirty\.g_bank\\\[(\d+)\\\]", "D"),
]
SKIPPED_CELLS = re.compile(r"^(FILLER|DECAP|TAPCELL)")
# Nets wider than this (clock, reset, enables) say little about where a gate belongs.
NET_PIN_LIMIT = 16


def lef_sizes(platform):
    sizes = {}
    files = glob.glob(f"{platform}/lef/asap7sc7p5t_28_*_1x_*.lef") + glob.glob(f"{platform}/lef/fake*.lef")
    for path in files:
        with open(path) as stream:
            text = stream.read()
        for name, body in re.findall(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            macro_class = re.search(r"CLASS (\w+)", body)
            sizes[name] = (float(size[1]), float(size[2]), macro_class[1] if macro_class else "CORE")
    return sizes


def read_def(path):
    """Die, components and the instances that each small net joins."""
    components = {}
    nets = []
    section = None
    units = 1000
    die = None
    pins = None
    component = re.compile(r"^\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)")
    with open(path) as stream:
        for line in stream:
            if section is None:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    units = int(line.split()[3])
                elif line.startswith("DIEAREA"):
                    numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                    die = numbers[:4]
                elif line.startswith("COMPONENTS"):
                    section = "components"
                elif line.startswith("NETS"):
                    section = "nets"
            elif line.startswith("END "):
                section = None
            elif section == "components":
                found = component.match(line)
                if found:
                    components[found[1]] = (found[2], int(found[3]), int(found[4]), found[5])
            elif line.lstrip().startswith("- ") or (pins is not None and line.lstrip().startswith("(")):
                if line.lstrip().startswith("- "):
                    pins = []
                pins += re.findall(r"\( (\S+) \S+ \)", line)
                if "+" in line or line.rstrip().endswith(";"):
                    nets.append(pins)
                    pins = None
            elif pins is not None:
                nets.append(pins)
                pins = None
    return units, die, components, nets


def unit_of(name):
    for index, (_, _, prefixes) in enumerate(UNITS):
        if any(name == prefix or name.startswith(prefix + ".") or name.startswith(prefix + "\\")
               for prefix in prefixes):
            return index
    return None


def trace_units(cells, nets):
    """Registers keep their RTL names and gates do not. A gate takes the unit that most of its
    neighbours on small nets have (the first unit on a tie), repeated until nothing changes."""
    unit = {name: unit_of(name) for name in cells}
    neighbours = collections.defaultdict(dict)
    for pins in nets:
        members = [pin for pin in pins if pin in unit]
        if 1 < len(members) <= NET_PIN_LIMIT:
            for member in members:
                neighbours[member].update(dict.fromkeys(other for other in members if other != member))
    open_cells = [name for name in cells if unit[name] is None]
    while open_cells:
        changed = {}
        for name in open_cells:
            votes = collections.Counter(unit[other] for other in neighbours[name] if unit[other] is not None)
            if votes:
                changed[name] = max(votes, key=lambda index: (votes[index], -index))
        if not changed:
            break
        unit.update(changed)
        open_cells = [name for name in open_cells if name not in changed]
    return unit


def placed_box(x, y, orient, width, height):
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return db.Box(x, y, x + width, y + height)


def add_layer(view, layout, number, fill, frame=None, solid=True, width=1):
    index = layout.layer(number, 0)
    properties = lay.LayerPropertiesNode()
    properties.source_layer = number
    properties.source_datatype = 0
    properties.fill_color = int(fill[1:], 16) if fill else 0
    properties.frame_color = int((frame or fill or "#000000")[1:], 16)
    properties.dither_pattern = 0 if solid else 1
    properties.width = width
    view.insert_layer(view.end_layers(), properties)
    return index


def text(string, x, y, height, dbu):
    """Text as polygons, its lower left corner at x, y"""
    region = db.TextGenerator.default_generator().text(string, dbu, height * dbu)
    return region.moved(x - region.bbox().left, y - region.bbox().bottom)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_file")
    parser.add_argument("png_file")
    parser.add_argument("--run", required=True, help="run or layout that the caption names")
    args = parser.parse_args()

    sizes = lef_sizes(os.path.join(os.environ["FLOW_HOME"], "platforms/asap7"))
    units, die, components, nets = read_def(args.def_file)
    cells = [name for name, (cell, *_) in components.items()
             if sizes[cell][2] != "BLOCK" and not SKIPPED_CELLS.match(cell)]
    unit = trace_units(cells, nets)

    layout = db.Layout()
    layout.dbu = 1 / units
    top = layout.create_cell("picture")
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.show_layout(layout, False)
    view.clear_layers()

    unit_layers = [add_layer(view, layout, 10 + index, colour) for index, (_, colour, _) in enumerate(UNITS)]
    untraced_layer = add_layer(view, layout, 30, UNTRACED[1])
    die_layer = add_layer(view, layout, 1, None, "#000000", solid=False, width=2)
    macro_layer = add_layer(view, layout, 2, "#f4f1e8", "#202020", width=2)
    label_layer = add_layer(view, layout, 3, "#202020")

    # die and cells
    die_box = db.Box(*die)
    top.shapes(die_layer).insert(die_box)
    counts = collections.Counter()
    for name in cells:
        cell, x, y, orient = components[name]
        width, height = (round(value * units) for value in sizes[cell][:2])
        layer = untraced_layer if unit[name] is None else unit_layers[unit[name]]
        counts[unit[name]] += 1
        top.shapes(layer).insert(placed_box(x, y, orient, width, height))

    # macros with their short names, and a line of text a fiftieth of the die's width
    line = die_box.width() // 50
    dbu = layout.dbu
    for name, (cell, x, y, orient) in components.items():
        if sizes[cell][2] != "BLOCK":
            continue
        width, height = (round(value * units) for value in sizes[cell][:2])
        box = placed_box(x, y, orient, width, height)
        top.shapes(macro_layer).insert(box)
        label = next((prefix + found[1] for pattern, prefix in MACRO_LABELS
                      for found in [re.match(pattern, name)] if found), cell)
        shape = text(label, 0, 0, min(line * 0.5, box.width() * 0.4), dbu)
        top.shapes(label_layer).insert(shape.moved(box.center().x - shape.bbox().center().x,
                                                   box.center().y - shape.bbox().center().y))

    # caption and key below the die
    captions = [
        f"vpt, {args.run}: standard cells by RTL unit, macros outlined",
        "B page-entry banks, R replay files, D dirty-mask banks. Registers go by their names, other cells by",
        f"the registers that they reach on nets of up to {NET_PIN_LIMIT} pins. Fill, decap and tap cells are "
        "left out.",
    ]
    for row, caption in enumerate(captions):
        top.shapes(label_layer).insert(text(caption, die_box.left, die_box.bottom - (2 + row) * line, line * 0.5,
                                            dbu))
    key = [(UNITS[index][0], layer, counts[index]) for index, layer in enumerate(unit_layers)]
    key.append((UNTRACED[0], untraced_layer, counts[None]))
    columns = 4
    column_width = die_box.width() // columns
    for position, (label, layer, count) in enumerate(key):
        x = die_box.left + (position % columns) * column_width
        y = die_box.bottom - (6 + position // columns) * line
        top.shapes(layer).insert(db.Box(x, y, x + line * 0.8, y + line * 0.6))
        top.shapes(label_layer).insert(text(f"{label} ({count:,})", x + line * 1.1, y + line * 0.05, line * 0.5,
                                            dbu))
    bottom = die_box.bottom - (6 + (len(key) - 1) // columns) * line - line // 2

    frame = db.Box(die_box.left - line // 2, bottom, die_box.right + line // 2, die_box.top + line // 2)
    height = round(WIDTH * frame.height() / frame.width())
    view.max_hier()
    view.save_image_with_options(args.png_file, WIDTH, height, 0, OVERSAMPLE, 0, frame.to_dtype(layout.dbu),
                                 False)
    traced = sum(count for index, count in counts.items() if index is not None)
    print(f"picture: {args.png_file}, {WIDTH} x {height}, {args.run}, {len(cells)} cells, {traced} with a unit")


if __name__ == "__main__":
    main()
