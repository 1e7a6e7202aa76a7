#!/usr/bin/env python3
"""Print the cell lists of the technology set-up as a reStructuredText table."""

import argparse
import fnmatch
import os
import re
import sys
from pathlib import Path

import cells
from rst_table import generated, table, write

# Reasons for the rules whose reason scripts/cells.py does not hold
PLATFORM_REASONS = {
    "*x1p*_ASAP7*": "drives of 1.5, barred by the platform",
    "*xp*_ASAP7*": "drives below 1 (xp33 to xp67), barred by the platform",
    "SDF*": "scan flops come only from the scan swap after the floorplan",
    "ICG*": "clock gates come only from the RTL, where they are instantiated",
}
LIST_REASONS = {
    "clock": "the tree builder's buffers; the root takes BUFx16f and each SRAM clock buffer BUFx8",
    "hold": "the kit's delay cells, freed for hold repair alone, and BUFx2 for longer wires; at the clock tree of R22 they took half the buffers and half the area of BUFx2 alone (R21)",
    "tie": "constants in the netlist, with the pin that gives them",
    "filler": "fill and decap for every gap after routing, left out of the hand-off netlist",
}
VT_REASONS = {
    ("LVT", "used"): "the flavour of the flow",
    ("SLVT", "barred"): "faster but leakier; the cell check holds it to its share if it is added",
    ("RVT", "barred"): "not read by the flow",
}


def read_list(folder, name):
    path = folder / f"{name}.txt"
    if not path.is_file():
        sys.exit(f"cell_table: no list {path}; run scripts/cells.py first")
    return [line for line in path.read_text().splitlines() if line.strip()]


def short(cell):
    return cell.split("_ASAP7")[0]


def kit_flavours(platform):
    """Cells of each threshold flavour in the kit's slow Liberty, read as scripts/cells.py reads it."""
    found = {}
    for lib in sorted((platform / "lib" / "NLDM").glob("asap7sc7p5t_*_SS_nldm_*.lib*")):
        match = re.match(r"asap7sc7p5t_([A-Z]+)_([A-Z]+)_SS_", lib.name)
        if match and match.group(2) in cells.VT_TAGS:
            found.setdefault(match.group(2), set()).update(cells.liberty_cells(lib))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--cells", type=Path, required=True, help="folder of the generated cell lists")
    parser.add_argument("--platform", type=Path,
                        default=Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7")
    parser.add_argument("--run", required=True, help="run whose lists these are, named in the output")
    parser.add_argument("--out", help="file for the table, else standard output")
    args = parser.parse_args()

    dont_use = read_list(args.cells, "dont_use")
    vt_groups = [line.split() for line in read_list(args.cells, "vt_groups")]
    used = [(vt, tag) for vt, tag, share, state in vt_groups if state == "used"]
    flow_column = "+".join(vt for vt, tag in used) + " cells"
    rows = []

    # don't-use, by pattern
    for pattern in cells.platform_dont_use(args.platform / "config.mk") + list(cells.EXTRA_DONT_USE):
        if pattern in cells.EXTRA_DONT_USE:
            rule, reason = f"``{pattern}`` (ours)", cells.EXTRA_DONT_USE[pattern]
        elif pattern in PLATFORM_REASONS:
            rule, reason = f"``{pattern}`` (platform)", PLATFORM_REASONS[pattern]
        else:
            sys.exit(f"cell_table: the platform's don't-use pattern {pattern} has no reason here")
        matched = fnmatch.filter(dont_use, pattern)
        flow_count = sum(1 for cell in matched if any(cell.endswith(tag) for vt, tag in used))
        rows.append(["don't-use", rule, flow_count, len(matched), reason])

    # lists of named cells
    for name in ("clock", "hold", "tie", "filler"):
        listed = read_list(args.cells, name)
        rule = ", ".join(" ".join([short(line.split()[0]), *line.split()[1:]]) for line in listed)
        rows.append([name, rule, len(listed), "", LIST_REASONS[name]])

    # threshold flavours
    flavours = kit_flavours(args.platform)
    for vt, tag, share, state in vt_groups:
        limit = "no limit" if float(share) >= 1 else f"at most {100 * float(share):.0f}% of cells"
        in_kit = flavours.get(vt, set())
        usable = len([cell for cell in in_kit if cell not in dont_use]) if state == "used" else 0
        if (vt, state) not in VT_REASONS:
            sys.exit(f"cell_table: no reason here for {vt} {state}")
        rows.append(["Vt group", f"``*{tag}`` {vt}, {state}, {limit}", usable, len(in_kit), VT_REASONS[vt, state]])

    lines = generated("scripts/cell_table.py", f"the cell lists of layout {args.run}")
    lines += table(["List", "Rule", flow_column, "Kit cells", "Reason"], rows, right=(flow_column, "Kit cells"))
    write(args.out, lines)


if __name__ == "__main__":
    main()
