#!/usr/bin/env python3
"""Run the four-state reset test on the RTL and on the synthesized netlist."""

import argparse
import re
import shlex
import shutil
import subprocess
import sys
from pathlib import Path

OUTPUTS = ["rq_ready", "tw_valid", "l2_req_valid", "l2_fill_ready", "ds_valid", "ds_last", "ahb_hreadyout",
           "ahb_hresp", "pt_out_valid"]

# The fabric's clear of the staging copies, with its reset taken out, for the failing example.
CLEAR_RESET = """    if (fabric_rst) begin
      clear_pending <= 1'b1;
    end else if (copies_clear) begin"""


def write_broken_copy(rtl, folder):
    folder.mkdir(parents=True, exist_ok=True)
    for path in rtl:
        shutil.copy(path, folder / path.name)
    regs = folder / "vpt_regs.sv"
    text = regs.read_text() if regs.is_file() else ""
    if CLEAR_RESET not in text:
        sys.exit("four_state: the reset of clear_pending is not in vpt_regs.sv")
    regs.write_text(text.replace(CLEAR_RESET, "    if (copies_clear) begin"))
    print(f"four_state: RTL copy without the reset of clear_pending in {folder}")


def simulate(name, sources, simulator, out, timeout):
    here = Path(__file__).resolve().parent
    file_list = out / f"{name}.f"
    file_list.write_text("\n".join(str(path.resolve()) for path in [here / "four_state.sv", *sources]) + "\n")
    log = out / f"{name}.log"
    command = shlex.split(simulator.format(top="four_state_tb", files=file_list))
    with log.open("w") as stream:
        try:
            run = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            print(f"{name}: no result after {timeout} s, see {log}")
            return False
    text = log.read_text()

    counts = dict(re.findall(r"^(\w+): unknown in (\d+) samples$", text, re.M))
    for output in OUTPUTS:
        print(f"{name:6} {output:14} {counts.get(output, 'not reported'):>12}")
    for line in re.findall(r"^.*: \w+ is unknown .*$", text, re.M):
        print(f"{name:6} first: {line.strip()}")
    passed = (run.returncode == 0 and "FOUR STATE PASS" in text and sorted(counts) == sorted(OUTPUTS)
              and all(count == "0" for count in counts.values()))
    print(f"{name}: {'PASS' if passed else 'FAIL'} (exit {run.returncode}, log {log})")
    return passed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--rtl", type=Path, nargs="+", required=True, help="RTL files, the package first")
    parser.add_argument("--netlist", type=Path, help="synthesized netlist")
    parser.add_argument("--models", type=Path, nargs="+", default=[], help="cell and macro models")
    parser.add_argument("--simulator", help="RTL command with {top} and {files} in it")
    parser.add_argument("--gate-simulator", help="netlist command with {top} and {files} in it")
    parser.add_argument("--out", type=Path)
    parser.add_argument("--write-broken-copy", type=Path, metavar="FOLDER", help="only write the failing example")
    parser.add_argument("--timeout", type=int, default=1200, help="seconds a run")
    args = parser.parse_args()

    for path in [*args.rtl, *args.models, *([args.netlist] if args.netlist else [])]:
        if not path.is_file():
            sys.exit(f"four_state: no file {path}")
    if args.write_broken_copy:
        write_broken_copy(args.rtl, args.write_broken_copy)
        return
    if not (args.models and args.simulator and args.out):
        sys.exit("four_state: a run needs --models, --simulator and --out")
    args.out.mkdir(parents=True, exist_ok=True)

    results = [simulate("rtl", [*args.rtl, *args.models], args.simulator, args.out, args.timeout)]
    if args.netlist:
        if not args.gate_simulator:
            sys.exit("four_state: a netlist needs --gate-simulator")
        package = args.rtl[0]
        results.append(simulate("gates", [package, args.netlist, *args.models], args.gate_simulator, args.out,
                                args.timeout))
    if not all(results):
        sys.exit("four_state: FAIL")
    print("four_state: no control output unknown after either reset")


if __name__ == "__main__":
    main()
