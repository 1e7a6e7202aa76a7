#!/usr/bin/env python3
"""Hold the path delays on pre-route wire RC to those on extracted parasitics."""

import argparse
import csv
import re
import sys
from collections import defaultdict
from pathlib import Path

import numpy

MEAN_LIMIT_PCT = 3.0
PATH_LIMIT_PCT = 10.0
PATH_COUNT = 2000


def histogram(errors, width=1.0, span=12):
    edges = [width * step for step in range(-span, span + 1)]
    lines = []
    peak = 1
    counts = []
    for low, high in zip(edges, edges[1:]):
        count = sum(1 for error in errors if low <= error < high)
        counts.append((low, high, count))
        peak = max(peak, count)
    below = sum(1 for error in errors if error < edges[0])
    above = sum(1 for error in errors if error >= edges[-1])
    lines.append(f"  below {edges[0]:+5.1f}%  {below:5d}")
    for low, high, count in counts:
        lines.append(f"  {low:+5.1f} to {high:+5.1f}%  {count:5d} {'#' * round(50 * count / peak)}")
    lines.append(f"  above {edges[-1]:+5.1f}%  {above:5d}")
    return lines


def routed_lengths(def_file):
    """Routed length by layer in um and via count by cut layer for each signal net of a DEF."""
    text = def_file.read_text()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = text[text.index("\nNETS "):text.index("\nEND NETS")]
    nets = {}
    for statement in section.split(";")[1:]:
        tokens = statement.replace("(", " ( ").replace(")", " ) ").split()
        if len(tokens) < 2 or tokens[0] != "-" or "SIGNAL" not in tokens:
            continue
        lengths = defaultdict(float)
        layer, point, index = None, None, 0
        while index < len(tokens):
            token = tokens[index]
            if token in ("ROUTED", "NEW"):
                layer, point = tokens[index + 1], None
                index += 2
                continue
            if token == "RECT":
                index = tokens.index(")", index) + 1
                continue
            if token == "(" and layer:
                close = tokens.index(")", index)
                x, y = tokens[index + 1:index + 3]
                x = point[0] if x == "*" else float(x)
                y = point[1] if y == "*" else float(y)
                if point is not None:
                    lengths[layer] += (abs(x - point[0]) + abs(y - point[1])) / units
                point = (x, y)
                index = close + 1
                continue
            via = re.fullmatch(r"VIA(\d)(\d)\w*", token)
            if via and layer:
                lengths[f"V{min(via.groups())}"] += 1
            index += 1
        nets[tokens[1].replace("\\", "")] = lengths
    return nets


def extracted_rc(spef_file):
    """Wire capacitance in fF and summed resistance in kohm of each net of a SPEF."""
    text = spef_file.read_text()
    c_scale = {"PF": 1e3, "FF": 1.0}[re.search(r"\*C_UNIT 1 (\w+)", text).group(1)]
    r_scale = {"OHM": 1e-3, "KOHM": 1.0}[re.search(r"\*R_UNIT 1 (\w+)", text).group(1)]
    names = dict(re.findall(r"^(\*\d+) (\S+)$", text[:text.index("*D_NET")], re.M))
    nets = {}
    for block in text.split("*D_NET ")[1:]:
        header, _, rest = block.partition("\n")
        key, total = header.split()[:2]
        resistance = 0.0
        if "*RES" in rest:
            for line in rest[rest.index("*RES"):rest.index("*END")].splitlines()[1:]:
                fields = line.split()
                if len(fields) == 4:
                    resistance += float(fields[3])
        nets[names.get(key, key).replace("\\", "")] = (c_scale * float(total), r_scale * resistance)
    return nets


def read_errors(paths):
    with paths.open() as stream:
        rows = list(csv.DictReader(stream))
    return {(row["startpoint"], row["endpoint"]): (float(row["extracted_ps"]), float(row["estimated_ps"]))
            for row in rows}


def layer_values(tcl):
    """Layer and via RC of a technology file's set_layer_rc lines: {name: [resistance, capacitance]}."""
    values = {}
    for line in tcl.read_text().splitlines():
        found = re.match(r"\s*set_layer_rc\s+-(layer|via)\s+(\w+)\s+-resistance\s+(\S+)(?:\s+-capacitance\s+(\S+))?", line)
        if found:
            values[found.group(2)] = [float(found.group(3)), float(found.group(4) or 0.0)]
    return values


def fit_layer_rc(folder, run, output, kit=None, trials=None):
    """Layer and via RC fitted to the extraction of the routed signal nets.

    Least squares on each net's routed length by layer gives one fit. With a trial of the global-route
    estimates on the kit's values and one on that fit, each path's delay is taken as linear in the step
    from the one to the other, and the written values lie at the step that best matches the extraction."""
    for name in ["routed.def", "routed.spef"]:
        if not (folder / name).is_file():
            sys.exit(f"rc_correlation: no file {folder / name}")
    lengths = routed_lengths(folder / "routed.def")
    extracted = extracted_rc(folder / "routed.spef")
    names = [name for name in lengths if name in extracted and lengths[name]]
    layers = sorted({key for name in names for key in lengths[name] if key.startswith("M")})
    vias = sorted({key for name in names for key in lengths[name] if key.startswith("V")})
    metal = numpy.array([[lengths[name].get(layer, 0.0) for layer in layers] for name in names])
    cuts = numpy.array([[lengths[name].get(via, 0.0) for via in vias] for name in names])
    capacitance = numpy.array([extracted[name][0] for name in names])
    resistance = numpy.array([extracted[name][1] for name in names])
    layer_c = numpy.linalg.lstsq(metal, capacitance, rcond=None)[0]
    layer_rv = numpy.linalg.lstsq(numpy.hstack([metal, cuts]), resistance, rcond=None)[0]
    fitted = {layer: [layer_rv[index], layer_c[index]] for index, layer in enumerate(layers)}
    fitted.update({via: [layer_rv[len(layers) + index], 0.0] for index, via in enumerate(vias)})

    share = 1.0
    if trials:
        if not kit:
            sys.exit("rc_correlation: a trial needs the kit's RC")
        kit_values = layer_values(kit)
        missing = [name for name in fitted if name not in kit_values]
        if missing:
            sys.exit(f"rc_correlation: the kit's RC has no value for {' '.join(missing)}")
        low, high = read_errors(trials[0]), read_errors(trials[1])
        pairs = [(low[key][0], low[key][1], high[key][1]) for key in low if key in high]
        if len(pairs) < PATH_COUNT:
            sys.exit(f"rc_correlation: {len(pairs)} paths common to both trials, {PATH_COUNT} wanted")
        steps = [step / 100 for step in range(0, 151)]
        share = min(steps, key=lambda step: sum(abs(before + step * (after - before) - real) / real
                                                for real, before, after in pairs))
        fitted = {name: [kit_values[name][index] + share * (value[index] - kit_values[name][index])
                         for index in range(2)] for name, value in fitted.items()}

    lines = [
        f"# Generated by scripts/rc_correlation.py from the extraction of {run}",
        f"# layer RC in kohm and fF per um and kohm per cut, {share:.2f} of the way from the kit's values to a",
        "# least-squares fit to the routed signal nets",
    ]
    for layer in layers:
        lines.append(f"set_layer_rc -layer {layer} -resistance {fitted[layer][0]:.5e} -capacitance {fitted[layer][1]:.5e}")
    for via in vias:
        lines.append(f"set_layer_rc -via {via} -resistance {fitted[via][0]:.5e}")
    output.write_text("\n".join(lines) + "\n")
    print(f"layer RC {share:.2f} of the way from the kit's values to the fit of {len(names)} nets; written to {output}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("paths", type=Path, help="paths.csv of rc_correlation.tcl")
    parser.add_argument("--report", type=Path, help="file for the summary")
    parser.add_argument("--fit", type=Path, metavar="TCL", help="write layer RC fitted to the extraction")
    parser.add_argument("--kit-rc", type=Path, help="the kit's set_layer_rc file")
    parser.add_argument("--trials", type=Path, nargs=2, metavar=("KIT", "FIT"),
                        help="paths.csv of runs on the kit's values and on the least-squares fit")
    parser.add_argument("--run", default="the routed block", help="layout named in the fitted file")
    args = parser.parse_args()

    if args.fit:
        fit_layer_rc(args.paths.parent, args.run, args.fit, args.kit_rc, args.trials)
        return

    if not args.paths.is_file():
        sys.exit(f"rc_correlation: no file {args.paths}")
    rows = []
    with args.paths.open() as stream:
        for row in csv.DictReader(stream):
            try:
                extracted = float(row["extracted_ps"])
                estimated = float(row["estimated_ps"])
            except (KeyError, TypeError, ValueError):
                sys.exit(f"rc_correlation: unreadable row {row}")
            if extracted <= 0:
                sys.exit(f"rc_correlation: path to {row['endpoint']} has no delay")
            rows.append((row, 100.0 * (estimated - extracted) / extracted))
    if len(rows) != PATH_COUNT:
        sys.exit(f"rc_correlation: {len(rows)} paths in {args.paths}, {PATH_COUNT} wanted")

    # Error of each path is (estimated - extracted) / extracted, so a positive error is pessimistic.
    errors = [error for _, error in rows]
    mean = sum(errors) / len(errors)
    mean_abs = sum(abs(error) for error in errors) / len(errors)
    worst_row, worst = max(rows, key=lambda item: abs(item[1]))
    rerouted = sum(1 for row, _ in rows if row["same_pins"] != "1")
    over = sum(1 for error in errors if abs(error) > PATH_LIMIT_PCT)
    faults = any(row.get("faults") != "0" for row, _ in rows)

    lines = [
        f"paths {len(rows)}",
        f"mean_error_pct {mean:+.2f}",
        f"mean_abs_error_pct {mean_abs:.2f}",
        f"worst_error_pct {worst:+.2f} ({worst_row['startpoint']} to {worst_row['endpoint']}, "
        f"{float(worst_row['extracted_ps']):.1f} ps extracted, {float(worst_row['estimated_ps']):.1f} ps estimated)",
        f"paths_over_{PATH_LIMIT_PCT:.0f}_pct {over}",
        f"paths_on_other_pins {rerouted}",
        f"extraction_faults {'yes, the routed block has opens or shorts' if faults else 'no'}",
        "error histogram (estimated against extracted):",
        *histogram(errors),
    ]
    passed = mean_abs <= MEAN_LIMIT_PCT and over == 0 and not faults
    lines.append(f"rc_correlation: {'PASS' if passed else 'FAIL'} (mean absolute error within "
                 f"{MEAN_LIMIT_PCT:.0f}%, every path within {PATH_LIMIT_PCT:.0f}%, a layout without faults)")
    report = "\n".join(lines) + "\n"
    print(report, end="")
    if args.report:
        args.report.write_text(report)
    if not passed:
        sys.exit(1)


if __name__ == "__main__":
    main()
