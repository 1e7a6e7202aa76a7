#!/usr/bin/env python3
"""Write the cell lists of the ASAP7 set-up from the Liberty files of the installed platform."""

import argparse
import fnmatch
import gzip
import os
import re
import sys
from pathlib import Path

VT_TAGS = {"LVT": "L", "SLVT": "SL", "RVT": "R"}

# Largest share of placed cells in each group; LVT and RVT are unrestricted.
VT_LIMITS = {"LVT": 1.0, "SLVT": 0.35, "RVT": 1.0}

# Cells we bar on top of the platform's own list, and why.
EXTRA_DONT_USE = {
    "DFFHQx4_*": "no scan twin, and synthesis would map every flop to it",
    "DFFLQ*": "falling-edge flops, none in the design and no scan swap for them",
    "DFFASRHQNx1_*": "no scan flop has an asynchronous set or clear",
    "DHLx*": "latches, none in the design",
    "DLLx*": "latches, none in the design",
    "FAx1_*": "a slow full adder that synthesis chains into ripple carries; gates make faster sums",
}

CLOCK_BUFFERS = ["BUFx4_ASAP7_75t_{}", "BUFx8_ASAP7_75t_{}", "BUFx12_ASAP7_75t_{}", "BUFx16f_ASAP7_75t_{}"]
# The kit's delay cells, which the platform bars for every other use, and the smallest plain buffer for
# the longer wires. Hold repair lifts the bar on them while it runs.
HOLD_BUFFERS = ["HB1xp67_ASAP7_75t_{}", "HB2xp67_ASAP7_75t_{}", "HB3xp67_ASAP7_75t_{}", "HB4xp67_ASAP7_75t_{}",
                "BUFx2_ASAP7_75t_{}"]
FILLERS = ["FILLERxp5_ASAP7_75t_{}", "FILLER_ASAP7_75t_{}", "DECAPx1_ASAP7_75t_{}", "DECAPx2_ASAP7_75t_{}",
           "DECAPx4_ASAP7_75t_{}", "DECAPx6_ASAP7_75t_{}", "DECAPx10_ASAP7_75t_{}"]

CELL_RE = re.compile(r'^\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)', re.M)


def liberty_cells(path):
    opener = gzip.open if path.suffix == ".gz" else open
    with opener(path, "rt") as text:
        return CELL_RE.findall(text.read())


def platform_dont_use(config):
    patterns = []
    for line in config.read_text().splitlines():
        match = re.match(r"\s*export\s+DONT_USE_CELLS\s*\+?=\s*(.*)", line)
        if match:
            patterns += match.group(1).split()
    if not patterns:
        sys.exit(f"cells: no DONT_USE_CELLS in {config}")
    return patterns


def lef_macros(path):
    return re.findall(r"^MACRO\s+(\S+)", path.read_text(), re.M)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                           "platforms", "asap7"))
    parser.add_argument("--vt", nargs="+", default=["LVT"], help="threshold flavours that the flow may use")
    parser.add_argument("--out", default="build/vpt/cells")
    args = parser.parse_args()

    platform = Path(args.platform)
    libs = sorted((platform / "lib" / "NLDM").glob("asap7sc7p5t_*_SS_nldm_*.lib*"))
    if not libs:
        sys.exit(f"cells: no SS Liberty under {platform}")

    # cells of every flavour, from the kit
    flavour_cells = {}
    for lib in libs:
        match = re.match(r"asap7sc7p5t_([A-Z]+)_([A-Z]+)_SS_", lib.name)
        if match and match.group(2) in VT_TAGS:
            flavour_cells.setdefault(match.group(2), set()).update(liberty_cells(lib))
    for vt in args.vt:
        if vt not in flavour_cells:
            sys.exit(f"cells: the kit has no {vt} Liberty")
    every_cell = sorted(set().union(*flavour_cells.values()))

    # don't-use: the platform's patterns, then ours
    patterns = platform_dont_use(platform / "config.mk") + list(EXTRA_DONT_USE)
    dont_use = []
    for pattern in patterns:
        matched = fnmatch.filter(every_cell, pattern)
        if not matched:
            sys.exit(f"cells: don't-use pattern {pattern} matches no cell of the kit")
        dont_use += matched
    dont_use = sorted(set(dont_use))

    # scan twins: every usable plain flop needs an SDFH of the same drive
    for cell in every_cell:
        if cell.startswith("DFFHQN") and cell not in dont_use:
            twin = cell.replace("DFFHQN", "SDFH")
            if twin not in every_cell:
                sys.exit(f"cells: {cell} has no scan twin {twin}")

    def expand(templates, kind):
        names = []
        for vt in args.vt:
            for template in templates:
                name = template.format(VT_TAGS[vt])
                if name not in flavour_cells[vt]:
                    sys.exit(f"cells: {kind} cell {name} is not in the kit")
                names.append(name)
        return names

    # tie cells carry their pin
    tie_lines = []
    for vt in args.vt:
        for cell, pin in (("TIEHIx1_ASAP7_75t_{}", "H"), ("TIELOx1_ASAP7_75t_{}", "L")):
            name = cell.format(VT_TAGS[vt])
            if name not in flavour_cells[vt]:
                sys.exit(f"cells: tie cell {name} is not in the kit")
            tie_lines.append(f"{name} {pin}")

    # fillers are in the cell LEF, not in Liberty
    filler_lines = []
    for vt in args.vt:
        lef = platform / "lef" / f"asap7sc7p5t_28_{VT_TAGS[vt]}_1x_220121a.lef"
        macros = set(lef_macros(lef))
        for template in FILLERS:
            name = template.format(VT_TAGS[vt])
            if name not in macros:
                sys.exit(f"cells: filler {name} is not in {lef.name}")
            filler_lines.append(name)

    vt_lines = [f"{vt} _ASAP7_75t_{tag} {VT_LIMITS[vt]:.2f} {'used' if vt in args.vt else 'barred'}"
                for vt, tag in VT_TAGS.items()]

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    lists = {
        "dont_use.txt": dont_use,
        "clock.txt": expand(CLOCK_BUFFERS, "clock"),
        "hold.txt": expand(HOLD_BUFFERS, "hold"),
        "tie.txt": tie_lines,
        "filler.txt": filler_lines,
        "vt_groups.txt": vt_lines,
    }
    for name, lines in lists.items():
        (out / name).write_text("\n".join(lines) + "\n")
        print(f"cells: {out / name}: {len(lines)} lines")


if __name__ == "__main__":
    main()
