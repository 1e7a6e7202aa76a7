#!/usr/bin/env python3
"""Count the cells of a flat netlist and hold them to the cell limit and the Vt groups."""

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1"}
INSTANCE_RE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_$]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(", re.M)


def read_vt_groups(path):
    groups = []
    for line in path.read_text().splitlines():
        name, suffix, share, use = line.split()
        groups.append((name, suffix, float(share), use))
    return groups


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", type=Path)
    parser.add_argument("--limit", type=int, required=True, help="most cells allowed")
    parser.add_argument("--vt-groups", type=Path, help="vt_groups.txt of the cell lists")
    parser.add_argument("--report", type=Path, help="file for the figures")
    args = parser.parse_args()

    if not args.netlist.is_file():
        sys.exit(f"check_cells: no netlist {args.netlist}")
    masters = Counter(master for master, _ in INSTANCE_RE.findall(args.netlist.read_text())
                      if master not in KEYWORDS)
    cells = sum(masters.values())
    if cells == 0:
        sys.exit(f"check_cells: no cell in {args.netlist}")

    flops = sum(count for master, count in masters.items() if re.match(r"(DFF|SDF)", master))
    clock_gates = sum(count for master, count in masters.items() if master.startswith("ICG"))
    macros = sum(count for master, count in masters.items() if master.startswith("fake"))
    lines = [f"cells {cells}", f"flops {flops}", f"clock_gates {clock_gates}", f"macros {macros}"]

    failures = []
    if cells > args.limit:
        failures.append(f"{cells} cells, over the limit of {args.limit}")

    if args.vt_groups:
        standard = cells - macros
        for name, suffix, share, use in read_vt_groups(args.vt_groups):
            count = sum(n for master, n in masters.items() if master.endswith(suffix))
            lines.append(f"vt_{name} {count} {100.0 * count / standard:.1f}%")
            if count > share * standard:
                failures.append(f"{name} holds {count} of {standard} cells, over {100 * share:.0f}%")
            if use == "barred" and count:
                failures.append(f"{name} is barred but holds {count} cells")

    report = "\n".join(lines) + "\n"
    print(report, end="")
    if args.report:
        args.report.write_text(report)
    for failure in failures:
        print(f"check_cells: FAIL {failure}", file=sys.stderr)
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
