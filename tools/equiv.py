#!/usr/bin/env python3
"""Prove a netlist of the flow equal to the RTL with eqcheck, in functional mode."""

import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

CELL_GROUPS = ["INVBUF", "SIMPLE", "AO", "OA", "SEQ"]
REMOVED_PORTS = ["scan_out"]


def slow_liberty(vts):
    folder = Path(os.environ["FLOW_HOME"]) / "platforms/asap7/lib/NLDM"
    files = []
    for vt in vts:
        for group in CELL_GROUPS:
            found = sorted(folder.glob(f"asap7sc7p5t_{group}_{vt}_SS_nldm_*.lib*"))
            if not found:
                sys.exit(f"equiv: no slow {group} Liberty for {vt} in {folder}")
            files.append(found[0])
    return files


def without_ports(text, ports):
    """The netlist with the scan outputs turned into wires, as the reference has them removed."""
    end = text.index(");")
    header, body = text[:end], text[end:]
    for port in ports:
        header, count = re.subn(rf",\s*{port}\b(?=[\s,)]|$)|\b{port}\s*,\s*", "", header)
        body, declared = re.subn(rf"^(\s*)output(\s*\[[^]]*\])?\s*{port}\s*;", rf"\1wire\2 {port};", body,
                                 count=1, flags=re.M)
        if count != 1 or declared != 1:
            sys.exit(f"equiv: port {port} not found in the netlist's header")
    return header + body


def prove(work, name, golden, candidate, liberty, golden_x, budget, stages=None):
    """One eqcheck job in the work folder; True only for its exit 0."""
    job = (Path(__file__).parent / "equiv.yaml").read_text().format(
        golden=golden,
        candidate=candidate,
        liberty="[" + ", ".join(f"'{path}'" for path in liberty) + "]",
        golden_x=golden_x,
        coarse_cells="true" if golden == "ref.v" else "false",
        budget=budget,
        name=name,
        hints=f"hints: ['{stages.resolve()}']" if stages and stages.is_dir() else "",
    )
    (work / f"{name}.yaml").write_text(job)
    log = work / f"{name}.out"
    with log.open("w") as stream:
        try:
            run = subprocess.run(["eqcheck", "--config", f"{name}.yaml"], cwd=work, stdout=stream,
                                 stderr=subprocess.STDOUT, timeout=budget + 600)
        except subprocess.TimeoutExpired:
            print(f"{name}: eqcheck gave no verdict within {budget + 600} s")
            return False
    verdicts = re.findall(r"Verdict: .*", log.read_text())
    print(f"{name}: {verdicts[-1] if verdicts else f'no verdict, see {log}'}")
    return run.returncode == 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", type=Path, required=True, help="last netlist of the flow")
    parser.add_argument("--synthesized", type=Path, help="netlist of the synthesis that the layout started from")
    parser.add_argument("--rtl", type=Path, nargs="+", required=True, help="RTL files, the package first")
    parser.add_argument("--macros", type=Path, nargs="+", required=True, help="macro models, kept as boxes")
    parser.add_argument("--vt", nargs="+", default=["LVT"])
    parser.add_argument("--stages", type=Path, help="stages folder of the synthesis, if it wrote one")
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--budget", type=int, default=3600, help="seconds a step")
    args = parser.parse_args()

    for path in [args.netlist, *args.rtl, *args.macros, *([args.synthesized] if args.synthesized else [])]:
        if not path.is_file():
            sys.exit(f"equiv: no file {path}")

    # eqcheck refuses a path through a link and inputs in its own folder.
    work = args.out.resolve()
    inputs = work / "in"
    inputs.mkdir(parents=True, exist_ok=True)
    liberty = slow_liberty(args.vt)

    # reference from the RTL, macros as boxes
    reference = [
        "gatesyn", "ref", "--top", "vpt", "--threads", "4", "-o", str(inputs / "ref.v"),
        "--findings", str(inputs / "findings.txt"),
    ]
    for path in liberty:
        reference += ["--lib", str(path)]
    for path in args.macros:
        reference += ["--blackbox", path.stem]
    for port in REMOVED_PORTS:
        reference += ["--remove-port", port]
    reference += [str(path.resolve()) for path in [*args.rtl, *args.macros]]
    with (work / "ref.log").open("w") as log:
        if subprocess.run(reference, stdout=log, stderr=subprocess.STDOUT).returncode != 0:
            sys.exit(f"equiv: the reference was not written, see {work / 'ref.log'}")

    # An x in the reference may be any value where the RTL leaves it open.
    findings = (inputs / "findings.txt").read_text()
    open_values = re.search(r"^(x|undriven|full_case|parallel_case) ", findings, re.M)
    golden_x = "dont_care" if open_values else "free"
    (inputs / "net.v").write_text(without_ports(args.netlist.read_text(), REMOVED_PORTS))

    # The stitched netlist straight against the RTL ended with no answer after a quarter of an hour, where
    # the RTL against the synthesized netlist, and that against the stitched one, each took minutes. So
    # the proof goes through the synthesized netlist when one is given.
    print(f"equiv: {args.netlist} against the RTL")
    if args.synthesized:
        (inputs / "synth.v").write_text(without_ports(args.synthesized.read_text(), REMOVED_PORTS))
        steps = [("rtl_synthesized", "ref.v", "synth.v", golden_x), ("synthesized_layout", "synth.v", "net.v", "free")]
    else:
        steps = [("rtl_layout", "ref.v", "net.v", golden_x)]
    for name, golden, candidate, open_x in steps:
        stages = args.stages if golden == "ref.v" else None
        if not prove(work, name, golden, candidate, liberty, open_x, args.budget, stages):
            sys.exit(f"equiv: FAIL at {name}, see {work / (name + '.out')}")
    print("equiv: PASS")


if __name__ == "__main__":
    main()
