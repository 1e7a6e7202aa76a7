#!/usr/bin/env python3
"""Print the outline and the macro placement of a DEF as reStructuredText tables."""

import argparse
import re
import sys
from pathlib import Path

from rst_table import generated, table, write

# DEF orientations under the names that the layout scripts use
ORIENTATIONS = {"N": "R0", "S": "R180", "W": "R90", "E": "R270", "FN": "MY", "FS": "MX", "FW": "MX90", "FE": "MY90"}
COMPONENT_RE = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*?\+\s+(?:FIXED|PLACED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")


def read_def(path, masters):
    """Units, die, rows and the components of the given masters, read in one pass."""
    units, die, rows, macros = None, None, [], []
    with open(path) as stream:
        for line in stream:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                die = [int(value) for value in re.findall(r"-?\d+", line)]
            elif line.startswith("ROW "):
                fields = line.split()
                rows.append((int(fields[3]), int(fields[4]), int(fields[7]) * int(fields[11])))
            elif line.startswith("END COMPONENTS"):
                break
            elif any(master in line for master in masters):
                found = COMPONENT_RE.match(line)
                if found and found.group(2) in masters:
                    name, master, x, y, orientation = found.groups()
                    macros.append((name.replace("\\", ""), master, int(x), int(y), orientation))
    if not units or not die or not rows:
        sys.exit(f"floorplan_table: no units, die or rows in {path}")
    return units, die, rows, macros


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", type=Path, help="DEF of the finished block")
    parser.add_argument("--run", required=True, help="run that made the layout, named in the output")
    parser.add_argument("--masters", nargs="+", default=["fakeram_256x64", "fakeregfile_64x64", "fakeregfile_128x64"])
    parser.add_argument("--outline", help="file for the outline table, else standard output")
    parser.add_argument("--macros", help="file for the macro table, else standard output")
    args = parser.parse_args()

    units, die, rows, macros = read_def(args.def_file, args.masters)
    if not macros:
        sys.exit(f"floorplan_table: no macro of {', '.join(args.masters)} in {args.def_file}")

    # outline: the die, and the core as the rows span it
    heights = sorted({y for x, y, length in rows})
    row_height = min(high - low for low, high in zip(heights, heights[1:]))
    core = (min(x for x, y, length in rows), heights[0],
            max(x + length for x, y, length in rows), heights[-1] + row_height)
    outline = []
    for name, (x0, y0, x1, y1) in (("die", die), ("core", core)):
        width, height = (x1 - x0) / units, (y1 - y0) / units
        outline.append([name, f"{x0 / units:.3f}, {y0 / units:.3f}", f"{x1 / units:.3f}, {y1 / units:.3f}",
                        f"{width:.3f}", f"{height:.3f}", f"{width * height:,.1f}"])
    lines = generated("scripts/floorplan_table.py", f"the DEF of layout {args.run}")
    lines += table(["Area", "Lower left (um)", "Upper right (um)", "Width (um)", "Height (um)", "Area (um2)"],
                   outline, right=("Width (um)", "Height (um)", "Area (um2)"))
    write(args.outline, lines)

    # macros, by master and then from south-west
    rows = []
    for name, master, x, y, orientation in sorted(macros, key=lambda m: (args.masters.index(m[1]), m[3], m[2])):
        rows.append([f"``{name}``", master, f"{x / units:.3f}", f"{y / units:.3f}",
                     ORIENTATIONS.get(orientation, orientation)])
    lines = generated("scripts/floorplan_table.py", f"the DEF of layout {args.run}")
    lines += table(["Instance", "Master", "x (um)", "y (um)", "Orientation"], rows, right=("x (um)", "y (um)"))
    write(args.macros, lines)


if __name__ == "__main__":
    main()
