#!/usr/bin/env python3
"""Print the stage margins of the flow settings against a sign-off run as a reStructuredText table."""

import argparse
import json
import re
import sys
from pathlib import Path

from rst_table import generated, table, write

# stage, prefix of its settings, summary that holds its forecast of sign-off
STAGES = [
    ("placement", "place", "4_place"),
    ("clock tree", "cts", "5_cts"),
    ("global route", "grt", "6_grt"),
    ("ECO", "eco", "9_eco"),
]
# summary key and sign-off figure for each kind of margin
CHECKS = {
    "setup": ("setup_wns_ps", "setup_slack_func_SS_ns", "setup, SS"),
    "hold": ("hold_ff_wns_ps", "hold_slack_func_FF_ns", "hold, FF"),
}


def margins(settings):
    """Each stage margin of the settings with the sentences of the comment above it. Settings that
    follow one another share that comment, and a lower-case label line that heads it is left out."""
    found = {}
    block, reason = [], ""
    for line in settings.read_text().splitlines():
        text = line.strip()
        if text.startswith("#"):
            block.append(text.lstrip("# "))
            reason = ""
            continue
        setting = re.match(r"set\s+(\w+)\s+(\S+)", text)
        if not setting:
            block, reason = [], ""
            continue
        if block:
            while block and block[0][:1].islower() and not block[0].endswith("."):
                block.pop(0)
            reason = " ".join(block)
            block = []
        if re.fullmatch(r"(place|cts|grt|eco)_(setup|hold)_margin", setting.group(1)):
            found[setting.group(1)] = (setting.group(2), reason if reason.endswith(".") else "")
    return found


def signed(value):
    return "not measured" if value is None else f"{value:+.1f}"


def summary(reports, stage):
    path = reports / f"{stage}_summary.txt"
    if not path.is_file():
        return None
    values = {}
    for line in path.read_text().splitlines():
        fields = line.split()
        if len(fields) == 2:
            values[fields[0]] = fields[1]
    return values


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--settings", type=Path, required=True, help="flow settings")
    parser.add_argument("--reports", type=Path, required=True, help="reports folder of the layout run")
    parser.add_argument("--signoff", type=Path, required=True, help="report.json of the sign-off run")
    parser.add_argument("--run", required=True, help="layout run of the reports")
    parser.add_argument("--signoff-run", required=True, help="sign-off run of the report")
    parser.add_argument("--out", help="file for the table, else standard output")
    args = parser.parse_args()

    if not args.signoff.is_file():
        sys.exit(f"margin_table: no sign-off report {args.signoff}")
    report = json.loads(args.signoff.read_text())
    figures = report.get("figures", {})
    signed_off = [Path(name).stem for name in report.get("inputs", {}) if name.endswith(".def")]
    settings = margins(args.settings)

    rows = []
    for stage, prefix, forecast in STAGES:
        # Where sign-off read the layout before the ECO, the ECO's timing of that layout before its
        # changes is the one to compare.
        if forecast == "9_eco" and forecast not in signed_off:
            forecast = "9_eco_before"
        values = summary(args.reports, forecast)
        for kind, (key, figure, label) in CHECKS.items():
            name = f"{prefix}_{kind}_margin"
            if name not in settings:
                continue
            value, reason = settings[name]
            stage_wns = float(values[key]) if values and key in values else None
            signoff_wns = 1000 * figures[figure] if figure in figures else None
            if stage_wns is not None and kind == "setup":
                run_margin = values.get("setup_margin_ps", "0")
                if float(run_margin) != float(value):
                    value = f"{value} (run: {run_margin})"
            difference = None if None in (stage_wns, signoff_wns) else stage_wns - signoff_wns
            rows.append([stage, f"``{name}``", value, label, signed(stage_wns), signed(signoff_wns),
                         signed(difference), reason or "none written"])
    if not rows:
        sys.exit(f"margin_table: no stage margin in {args.settings}")

    lines = generated("scripts/margin_table.py",
                      f"``{args.settings}``, the stage summaries of layout {args.run} and sign-off run {args.signoff_run}")
    lines += table(["Stage", "Setting", "Margin (ps)", "Check", "Stage (ps)", "Sign-off (ps)", "Difference (ps)",
                    "Written reason"], rows, right=("Margin (ps)", "Stage (ps)", "Sign-off (ps)", "Difference (ps)"))
    write(args.out, lines)


if __name__ == "__main__":
    main()
