#!/usr/bin/env python3
"""Hold the port timing of the Liberty view to that of the routed block at one corner."""

import argparse
import csv
import re
import sys
from pathlib import Path

TRANSITIONS = ("r", "f")


def read_times(path):
    ports = {}
    with path.open() as stream:
        for row in csv.DictReader(stream):
            times = {}
            for key, value in row.items():
                if key.startswith(("arrival", "required")):
                    times[key] = None if value == "---" else float(value)
            ports[row["port"]] = {"direction": row["direction"], "clocks": row["clocks"], **times}
    return ports


def slacks(arrival, required):
    """Worst setup and hold slack of a port over both transitions, None where nothing is timed."""
    setup, hold = [], []
    for transition in TRANSITIONS:
        late, early = arrival[f"arrival_max_{transition}"], arrival[f"arrival_min_{transition}"]
        latest, earliest = required[f"required_max_{transition}"], required[f"required_min_{transition}"]
        if late is not None and latest is not None:
            setup.append(latest - late)
        if early is not None and earliest is not None:
            hold.append(early - earliest)
    return (min(setup) if setup else None, min(hold) if hold else None)


def write_shifted(liberty, pin, shift, out):
    """A copy of a view whose setup constraints at one pin are later by the shift."""
    text = liberty.read_text()
    start = text.index(f'pin("{pin}")')
    setup = text.find("timing_type : setup_rising", start)
    ends = [found for found in (text.find(mark, setup) for mark in ("timing()", "pin(")) if found >= 0]
    end = min(ends, default=len(text))
    next_pin = text.find("pin(", start + 1)
    if setup < 0 or 0 <= next_pin < setup:
        sys.exit(f"no setup constraint at {pin} in {liberty}")

    def shifted(match):
        values = [f"{float(value) + shift:g}" for value in match.group(1).split(",")]
        return '"' + ",".join(values) + '"'

    span = re.sub(r'"([-\d.e,]+)"', shifted, text[setup:end])
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text(text[:setup] + span + text[end:])
    print(f"wrote {out}: setup constraints at {pin} {shift:+g} ps")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--flat", type=Path, help="port times of the routed block")
    parser.add_argument("--model", type=Path, help="port times of the view in its top")
    parser.add_argument("--corner")
    parser.add_argument("--tolerance", type=float, help="ps, either way")
    parser.add_argument("--report", type=Path)
    parser.add_argument("--write-shifted", nargs=3, metavar=("LIBERTY", "PIN", "OUT"),
                        help="write a view with the setup constraints at PIN 10 ps later, and stop")
    args = parser.parse_args()

    if args.write_shifted:
        liberty, pin, out = args.write_shifted
        write_shifted(Path(liberty), pin, 10.0, Path(out))
        return
    if None in (args.flat, args.model, args.corner, args.tolerance):
        parser.error("--flat, --model, --corner and --tolerance are needed for a comparison")

    flat = read_times(args.flat)
    model = read_times(args.model)
    lines = []
    failures = []

    def report(passed, text):
        lines.append(f"{'PASS' if passed else 'FAIL'} {text}")
        if not passed:
            failures.append(text)

    report(set(flat) == set(model), f"{args.corner}: {len(flat)} ports in the block, {len(model)} in the view, "
           f"{len(set(flat) ^ set(model))} in one only")

    # The top of the view has no registers to take the mean clock arrival from, so its port delays start
    # at the clock edge. The block's own times at the port boundary stand in for them: arrival at the
    # inputs and required time at the outputs. The view then gives the other side.
    rows = []
    unconstrained = 0
    unclocked = []
    one_sided = []
    clock_changes = []
    for name in sorted(set(flat) & set(model)):
        block, view = flat[name], model[name]
        if block["direction"] == "input":
            view_slacks = slacks(block, view)
        else:
            view_slacks = slacks(view, block)
        block_slacks = slacks(block, block)
        if block["clocks"] != view["clocks"]:
            clock_changes.append(f"{name} ({block['clocks']} / {view['clocks']})")
        if block_slacks == (None, None) and view_slacks == (None, None):
            unconstrained += 1
            continue
        # A port that no clock launches is timed only by an exception to a register inside the block,
        # which the view cannot keep.
        if not block["clocks"] and view_slacks == (None, None):
            unclocked.append(f"{name} (block setup {block_slacks[0]}, hold {block_slacks[1]})")
            continue
        for check, block_slack, view_slack in zip(("setup", "hold"), block_slacks, view_slacks):
            if (block_slack is None) != (view_slack is None):
                one_sided.append(f"{name} {check}")
            elif block_slack is not None:
                rows.append((check, name, block["direction"], block_slack, view_slack, view_slack - block_slack))

    report(not one_sided, f"{len(one_sided)} port checks timed in one of block and view only {one_sided[:5]}")
    report(not clock_changes, f"{len(clock_changes)} ports whose clocks differ {clock_changes[:5]}")
    lines.append(f"{unconstrained} ports untimed in both, such as ports held by case analysis")
    lines.append(f"{len(unclocked)} ports not compared, timed in the block by an exception alone {unclocked}")

    for check in ("setup", "hold"):
        found = [row for row in rows if row[0] == check]
        if not found:
            report(False, f"{args.corner} {check}: no port timed")
            continue
        worst = max(found, key=lambda row: abs(row[5]))
        over = [row for row in found if abs(row[5]) > args.tolerance]
        block_worst = min(found, key=lambda row: row[3])
        view_worst = min(found, key=lambda row: row[4])
        report(not over, f"{args.corner} {check}: {len(found)} ports, worst difference {worst[5]:+.3f} ps at "
               f"{worst[1]} (view {worst[4]:.3f}, block {worst[3]:.3f}), {len(over)} over {args.tolerance} ps")
        lines.append(f"  worst slack: block {block_worst[3]:.3f} ps at {block_worst[1]}, "
                     f"view {view_worst[4]:.3f} ps at {view_worst[1]}")
        if over:
            lines.append(f"  over the tolerance: {' '.join(row[1] for row in over[:20])}")
        for row in sorted(found, key=lambda row: -abs(row[5]))[:10]:
            lines.append(f"  {row[1]:24s} {row[2]:6s} block {row[3]:9.3f}  view {row[4]:9.3f}  "
                         f"difference {row[5]:+8.3f}")

    text = "\n".join(lines + [f"{len(failures)} failed"])
    print(text)
    if args.report:
        args.report.write_text(text + "\n")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
