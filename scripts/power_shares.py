"""Shares of the power on the workload, from the per-instance table of sign-off's power group.

The table (power/instances.tsv in a sign-off run's folder, whose report.json gives the total that
sign-off states) gives each instance's cell and its
internal, switching, leakage and total power in W. The instances are put in classes by cell and
name: the SRAM macros (fake*), the clock gates and their copies (ICG*), the clock tree's buffers
(clkbuf_* and the SRAM clock buffers sram_clock_buffer_*), the hold buffers (the names hold*
that hold repair gives, and the kit's delay cells HB*, which no other repair uses), and the rest of
the standard cells. Prints one line per class with its count and power in mW and its share of the
standard cells' power.

    python3 scripts/power_shares.py build/signoff/NAME
"""

import csv
import json
import pathlib
import re
import sys

CLASSES = ("macros", "clock gates", "clock buffers", "hold buffers", "other cells")


def classify(instance, cell):
    if cell.startswith("fake"):
        return "macros"
    if cell.startswith("ICG"):
        return "clock gates"
    if instance.startswith("clkbuf_") or instance.startswith("sram_clock_buffer_"):
        return "clock buffers"
    if re.match(r"hold[0-9]+$", instance) or cell.startswith("HB"):
        return "hold buffers"
    return "other cells"


def main(argv):
    if len(argv) != 2:
        sys.exit("usage: power_shares.py SIGNOFF_RUN_FOLDER")
    run = pathlib.Path(argv[1])
    stated = json.loads((run / "report.json").read_text()).get("figures", {}).get("power_mw")
    if stated is None:
        sys.exit(f"{run}/report.json states no power_mw")
    counts = dict.fromkeys(CLASSES, 0)
    power = dict.fromkeys(CLASSES, 0.0)
    with open(run / "power" / "instances.tsv", newline="") as table:
        rows = csv.DictReader(table, delimiter="\t")
        expected = {"instance", "cell", "total_w"}
        if not rows.fieldnames or not expected <= set(rows.fieldnames):
            sys.exit(f"{run}: the instance table has no columns {sorted(expected)}")
        for row in rows:
            total = float(row["total_w"])
            kind = classify(row["instance"], row["cell"])
            power[kind] += total
            # fill, decap, tap and edge cells draw nothing and are not counted
            if total > 0.0 or kind != "other cells":
                counts[kind] += 1
    if counts["macros"] == 0 or counts["hold buffers"] + counts["clock buffers"] == 0:
        sys.exit(f"{run}: no macros, or neither hold nor clock buffers, in the instance table")
    cells = sum(power[kind] for kind in CLASSES if kind != "macros")
    print(f"{'class':<16}{'count':>9}{'mW':>10}{'of std cells':>14}")
    for kind in CLASSES:
        share = "" if kind == "macros" else f"{100.0 * power[kind] / cells:.1f}%"
        print(f"{kind:<16}{counts[kind]:>9}{1e3 * power[kind]:>10.2f}{share:>14}")
    print(f"{'standard cells':<16}{'':>9}{1e3 * cells:>10.2f}")
    # sign-off's total adds the macros' power that their timing views leave out of the table
    print(f"{'total stated':<16}{'':>9}{float(stated):>10.2f}")


if __name__ == "__main__":
    main(sys.argv)
