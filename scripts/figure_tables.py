#!/usr/bin/env python3
"""Print figures of a layout run and a sign-off run as reStructuredText tables for the documents."""

import argparse
import json
import re
import sys
from pathlib import Path

from rst_table import generated, table, write

SCRIPT = "scripts/figure_tables.py"


def need(path):
    if not path.is_file():
        sys.exit(f"figure_tables: no file {path}")
    return path


def key_values(path):
    values = {}
    for line in need(path).read_text().splitlines():
        fields = line.split()
        if len(fields) == 2:
            values[fields[0]] = fields[1]
    return values


def clocks(args):
    """Clock arrival at registers and SRAM clock pins, from the output of clock_figures.tcl."""
    rows = []
    for path in args.inputs:
        lines = need(path).read_text().splitlines()
        header = lines[0].split()
        for line in lines[1:]:
            row = dict(zip(header, line.split()))
            sinks = f"{int(row['sinks']):,} {'registers' if row['kind'] == 'registers' else 'SRAM clock pins'}"
            off = row["port_off_ps"] if row["port_off_ps"] != "-" else ""
            rows.append([row["clock"], row["corner"].upper(), sinks, row["min_ps"], row["mean_ps"], row["max_ps"],
                         row["skew_ps"], off])
    order = {"SS": 0, "TT": 1, "FF": 2}
    rows.sort(key=lambda row: (row[0] != "core_clk", "SRAM" in row[2], order.get(row[1], 3)))
    lines = generated(SCRIPT, f"the clock arrivals of layout {args.run}, timed by ``scripts/clock_figures.tcl``")
    lines += table(["Clock", "Corner", "Sinks", "Min (ps)", "Mean (ps)", "Max (ps)", "Skew (ps)",
                    "Port registers off the mean (ps)"], rows,
                   right=("Min (ps)", "Mean (ps)", "Max (ps)", "Skew (ps)", "Port registers off the mean (ps)"))
    return lines


def scan(args):
    """Length, clock and polarity of each scan chain, from the stitching run's list."""
    rows = []
    for line in need(args.chains).read_text().splitlines():
        fields = line.split()
        if len(fields) < 4 or fields[0] != "chain":
            continue
        chain, clock, length = int(fields[1]), fields[2], int(fields[3])
        # Every scan flop shifts through its inverting output.
        polarity = "inverting" if length % 2 else "non-inverting"
        rows.append([chain, clock, f"{length:,}", polarity])
    if not rows:
        sys.exit(f"figure_tables: no chain in {args.chains}")
    lines = generated(SCRIPT, f"the scan chains of layout {args.run}")
    lines += table(["Chain", "Clock", "Flops", "Polarity"], rows, right=("Chain", "Flops"))
    return lines


def hold(args):
    """Hold buffers that each stage added and that still stood at its end, by the pin their chain ends
    on, then by cell with their area."""
    kinds = [("sram", "SRAM inputs"), ("scan_in", "scan inputs"), ("port_data", "data from ports"),
             ("register_data", "data between registers"), ("other", "other ends")]
    stages = []
    for name, path in zip(args.stages, args.inputs):
        values, cells = {}, {}
        for line in need(path).read_text().splitlines():
            fields = line.split()
            if len(fields) == 4 and fields[0] == "hold_cells":
                cells[fields[1]] = (int(fields[2]), float(fields[3]))
            elif len(fields) == 2:
                values[fields[0]] = fields[1]
            else:
                sys.exit(f"figure_tables: unread line in {path}: {line}")
        if "hold_buffers" not in values or "hold_area_um2" not in values:
            sys.exit(f"figure_tables: {path} has no total or no area")
        stages.append((name, values, cells))
    rows = []
    for kind, label in kinds:
        counts = [int(values[f"hold_buffers_{kind}"]) for name, values, cells in stages]
        rows.append([label, *[f"{count:,}" for count in counts], f"{sum(counts):,}"])
    totals = [int(values["hold_buffers"]) for name, values, cells in stages]
    for (name, values, cells), total in zip(stages, totals):
        kind_sum = sum(int(values[f"hold_buffers_{kind}"]) for kind, label in kinds)
        if kind_sum != total:
            sys.exit(f"figure_tables: the rows of {name} add up to {kind_sum}, not {total}")
    rows.append(["hold buffers", *[f"{count:,}" for count in totals], f"{sum(totals):,}"])
    masters = sorted({master for name, values, cells in stages for master in cells})
    for master in masters:
        counts = [cells.get(master, (0, 0.0))[0] for name, values, cells in stages]
        rows.append([f"``{master}``", *[f"{count:,}" for count in counts], f"{sum(counts):,}"])
    areas = [float(values["hold_area_um2"]) for name, values, cells in stages]
    rows.append(["area (um2)", *[f"{area:,.1f}" for area in areas], f"{sum(areas):,.1f}"])
    header = ["Buffers on", *[name for name, values, cells in stages], "Total"]
    lines = generated(SCRIPT, f"the hold buffer reports of layout {args.run}")
    lines += table(header, rows, right=tuple(header[1:]))
    return lines


def power(args):
    """Workload power and static drop of a sign-off run, with the flow's own drop beside it."""
    report = json.loads(need(args.signoff).read_text())
    groups = report.get("checks", {})
    figures = report.get("figures", {})
    if "power" not in groups or "ir" not in groups:
        sys.exit(f"figure_tables: {args.signoff} has no power or ir group")

    total = next((item["text"] for item in groups["power"]["items"] if item["name"] == "total"), "")
    condition = re.search(r"on the run (\S+), mode (\w+), corner (\w+)", total)
    condition = f"{condition.group(1)}, {condition.group(2)}, {condition.group(3)}" if condition else "not stated"
    parts = [("power_mw", "total"), ("macro_power_mw", "SRAM macros"), ("sequential_power_mw", "registers"),
             ("combinational_power_mw", "logic"), ("clock_power_mw", "clock tree"),
             ("internal_power_mw", "internal (all cells)"), ("switching_power_mw", "switching (all nets)"),
             ("leakage_power_mw", "leakage")]
    rows = [[label, f"{figures[key]:.1f}"] for key, label in parts if key in figures]
    lines = generated(SCRIPT, f"the power and ir groups of sign-off run {args.signoff_run} and the final reports "
                              f"of layout {args.run}")
    lines.append(f"Power of the workload ({condition}):")
    lines.append("")
    lines += table(["Part", "Power (mW)"], rows, right=("Power (mW)",))
    lines.append("")

    own = key_values(args.flow_ir) if args.flow_ir else {}
    supply = 0.0
    rows = []
    for item in groups["ir"]["items"]:
        found = re.match(r"drop/(\w+)", item["name"])
        figure = re.match(r"([\d.]+) % \(at most ([\d.]+)\), ([\d.]+) mV at (\S+)", item["text"])
        if not found or not figure:
            continue
        rail = found.group(1)
        percent, limit, millivolts, place = figure.groups()
        log = args.ir_logs / f"{rail}.log" if args.ir_logs else None
        if log and log.is_file():
            volts = re.search(r"Supply voltage\s*:\s*([\d.e+-]+)", log.read_text())
            supply = max(supply, float(volts.group(1)) if volts else 0.0)
        share = 100 * float(percent) / float(limit)
        flow = own.get(f"ir_drop_{rail}_pct", "")
        rows.append([rail, f"{float(percent):.2f}", millivolts, f"{share:.0f}%", item["status"], f"``{place}``",
                     f"{float(flow):.2f}" if flow else "not measured"])
    if not rows:
        sys.exit(f"figure_tables: no drop per rail in {args.signoff}")
    notes = " ".join(groups["ir"].get("notes", []))
    at_supply = f" at a supply of {supply:.2f} V" if supply else ""
    lines.append(f"Static drop per rail in sign-off run {args.signoff_run}{at_supply} ({notes}), and in the flow's "
                 f"own analysis of layout {args.run} at the slow corner:")
    lines.append("")
    lines += table(["Rail", "Drop (%)", "Drop (mV)", "Share of the limit", "Sign-off", "Worst at",
                    f"Flow, {args.run} (%)"], rows, right=("Drop (%)", "Drop (mV)", "Share of the limit"))
    return lines


def rc(args):
    """The summary of the RC correlation check."""
    text = need(args.summary).read_text()
    values = {}
    for line in text.splitlines():
        fields = line.split(None, 1)
        if len(fields) == 2 and re.fullmatch(r"[a-z_0-9]+", fields[0]):
            values[fields[0]] = fields[1]
    verdict = re.search(r"^rc_correlation: (PASS|FAIL)", text, re.M)
    labels = [("paths", "paths compared"), ("mean_error_pct", "mean error (%)"),
              ("mean_abs_error_pct", "mean absolute error (%)"), ("worst_error_pct", "worst error (%)"),
              ("paths_over_10_pct", "paths over 10%"), ("paths_on_other_pins", "paths through other pins"),
              ("extraction_faults", "extraction on a faulty layout")]
    rows = [[label, values[key]] for key, label in labels if key in values]
    rows.append(["check", verdict.group(1) if verdict else "no verdict"])
    lines = generated(SCRIPT, f"the RC correlation summary of layout {args.run}")
    lines += table(["Figure", "Value"], rows)
    return lines


def grid(args):
    """Stripes of the power grid, from the grid script."""
    rows = []
    pins = ""
    for line in need(args.pdn).read_text().splitlines():
        text = line.strip()
        if text.startswith("define_pdn_grid") and "-pins" in text:
            pins = text.split("-pins")[1].split()[0]
        if not text.startswith("add_pdn_stripe"):
            continue
        options = dict(re.findall(r"-(\w+)\s+([^\s-][^\s]*)", text))
        use = "rails" if "-followpins" in text else "straps"
        rows.append([options.get("grid", ""), options.get("layer", ""), use, options.get("width", ""),
                     options.get("spacing", ""), options.get("pitch", "rows"), options.get("offset", "")])
    if not rows:
        sys.exit(f"figure_tables: no stripe in {args.pdn}")
    for row in rows:
        if row[0] == "core" and row[1] == pins:
            row[2] = "straps, supply pins"
    lines = generated(SCRIPT, f"``{args.pdn}``")
    lines += table(["Grid", "Layer", "Use", "Width (um)", "Spacing (um)", "Pitch (um)", "Offset (um)"], rows,
                   right=("Width (um)", "Spacing (um)", "Pitch (um)", "Offset (um)"))
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", help="file for the table, else standard output")
    parser.add_argument("--run", default="", help="layout run of the inputs")
    kinds = parser.add_subparsers(dest="kind", required=True)

    part = kinds.add_parser("clocks", help=clocks.__doc__)
    part.add_argument("inputs", type=Path, nargs="+", help="outputs of clock_figures.tcl, one a corner")
    part.set_defaults(make=clocks)

    part = kinds.add_parser("scan", help=scan.__doc__)
    part.add_argument("chains", type=Path, help="scan_chains.txt of the layout")
    part.set_defaults(make=scan)

    part = kinds.add_parser("hold", help=hold.__doc__)
    part.add_argument("--stage", dest="stages", action="append", required=True,
                      help="name of a stage, once for each input in their order")
    part.add_argument("inputs", type=Path, nargs="+", help="hold buffer reports of the stages")
    part.set_defaults(make=hold)

    part = kinds.add_parser("power", help=power.__doc__)
    part.add_argument("signoff", type=Path, help="report.json of the sign-off run")
    part.add_argument("--signoff-run", required=True)
    part.add_argument("--ir-logs", type=Path, help="folder of sign-off's drop logs, for the supply")
    part.add_argument("--flow-ir", type=Path, help="the final stage's drop report")
    part.set_defaults(make=power)

    part = kinds.add_parser("rc", help=rc.__doc__)
    part.add_argument("summary", type=Path, help="summary.txt of make rc-correlation")
    part.set_defaults(make=rc)

    part = kinds.add_parser("grid", help=grid.__doc__)
    part.add_argument("pdn", type=Path, help="the power grid script")
    part.set_defaults(make=grid)

    args = parser.parse_args()
    if args.kind in ("clocks", "scan", "hold", "power", "rc") and not args.run:
        sys.exit(f"figure_tables: {args.kind} needs --run to name the layout run")
    if args.kind == "hold" and len(args.stages) != len(args.inputs):
        sys.exit("figure_tables: give one stage name for each hold report")
    write(args.out, args.make(args))


if __name__ == "__main__":
    main()
