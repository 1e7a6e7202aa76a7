#!/usr/bin/env python3
"""Hold each stage's setup WNS to within 20 ps of the sign-off WNS and list the flow's margins."""

import argparse
import json
import re
import sys
import tomllib
from pathlib import Path

LIMIT_PS = 20.0
STAGES = [("placement", "4_place"), ("clock tree", "5_cts"), ("global route", "6_grt")]


def stage_wns(reports, stage):
    path = reports / f"{stage}_summary.txt"
    if not path.is_file():
        sys.exit(f"stage_margins: no summary {path}")
    found = re.search(r"^setup_wns_ps\s+(-?[\d.]+)\s*$", path.read_text(), re.M)
    if not found:
        sys.exit(f"stage_margins: no setup_wns_ps in {path}")
    return float(found.group(1))


def signoff_wns(report, reports, config):
    """Functional setup WNS at the slow corner from sign-off, else from the stage whose layout it reads."""
    if report.is_file():
        figures = json.loads(report.read_text()).get("figures", {})
        slow = [value for key, value in figures.items() if re.fullmatch(r"setup_slack_func_\w*(ss|slow)\w*_ns", key)]
        if slow:
            return 1000.0 * min(slow), f"sign-off, {report}"
        if "setup_slack_ns" in figures:
            return 1000.0 * figures["setup_slack_ns"], f"sign-off, {report}"
    stage = Path(tomllib.loads(config.read_text())["files"]["def"]).stem
    reason = "no setup slack in the sign-off report" if report.is_file() else "no sign-off report"
    return stage_wns(reports, stage), f"{stage} summary, the layout that sign-off reads ({reason})"


def margins(settings):
    """Each *_margin setting with the sentences of the comment right above it, or above the run of
    margin settings that it belongs to."""
    found = []
    comment = []
    for line in settings.read_text().splitlines():
        text = line.strip()
        if text.startswith("#"):
            comment.append(text.lstrip("# "))
            continue
        setting = re.match(r"set\s+(\w+_margin)\s+(\S+)", text)
        if not setting:
            comment = []
            continue
        reason = " ".join(comment)
        if not reason.endswith("."):
            reason = ""
        found.append((setting.group(1), setting.group(2), reason))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--reports", type=Path, required=True, help="reports folder of the run")
    parser.add_argument("--signoff", type=Path, required=True, help="report.json of the sign-off run")
    parser.add_argument("--signoff-config", type=Path, required=True, help="sign-off configuration")
    parser.add_argument("--settings", type=Path, required=True, help="flow settings")
    args = parser.parse_args()

    for path in [args.settings, args.signoff_config]:
        if not path.is_file():
            sys.exit(f"stage_margins: no file {path}")
    reference, source = signoff_wns(args.signoff, args.reports, args.signoff_config)
    failures = []

    print(f"sign-off WNS {reference:.1f} ps, from the {source}")
    print(f"{'stage':14} {'WNS ps':>8} {'to sign-off ps':>15}")
    for name, stage in STAGES:
        wns = stage_wns(args.reports, stage)
        difference = wns - reference
        print(f"{name:14} {wns:8.1f} {difference:+15.1f}")
        if abs(difference) > LIMIT_PS:
            failures.append(f"{name} WNS is {difference:+.1f} ps from sign-off")

    print("margins of the flow:")
    settings = margins(args.settings)
    if not settings:
        failures.append(f"no margin found in {args.settings}")
    for name, value, reason in settings:
        print(f"  {name} {value}: {reason or 'no reason written'}")
        if not reason:
            failures.append(f"{name} has no written reason")

    for failure in failures:
        print(f"stage_margins: {failure}")
    if failures:
        sys.exit("stage_margins: FAIL")
    print(f"stage_margins: PASS (every stage within {LIMIT_PS:.0f} ps of sign-off)")


if __name__ == "__main__":
    main()
