#!/usr/bin/env python3
"""Shift a random pattern through every scan chain of the stitched netlist in the simulator."""

import argparse
import re
import shlex
import subprocess
import sys
from pathlib import Path

CHAINS = 17


def read_chains(path):
    chains = {}
    for line in path.read_text().splitlines():
        fields = line.split()
        if len(fields) < 4 or fields[0] != "chain":
            sys.exit(f"scan_shift: unreadable line in {path}: {line[:80]}")
        chain, length, flops = int(fields[1]), int(fields[3]), fields[4:]
        if length != len(flops):
            sys.exit(f"scan_shift: chain {chain} gives length {length} but lists {len(flops)} flops")
        chains[chain] = [flop.replace("\\", "") for flop in flops]
    if sorted(chains) != list(range(CHAINS)):
        sys.exit(f"scan_shift: {path} lists chains {sorted(chains)}, not 0 to {CHAINS - 1}")
    return chains


def scan_input(text, flop):
    """Span of the net on the SI pin of one flop."""
    for name in (f"\\{flop} ", f"{flop} "):
        start = text.find(f" {name}")
        if start >= 0:
            pin = re.compile(r"\.SI\(([^)]*)\)").search(text, start, text.find(";", start))
            if pin:
                return pin.span(1)
    sys.exit(f"scan_shift: no SI pin of {flop} in the netlist")


def swap_scan_inputs(netlist, broken, chains):
    """Copy of the netlist in which chains 0 and 1 trade tails at their tenth flop."""
    text = netlist.read_text()
    first = scan_input(text, chains[0][9])
    second = scan_input(text, chains[1][9])
    low, high = sorted([first, second])
    text = (text[:low[0]] + text[high[0]:high[1]] + text[low[1]:high[0]] + text[low[0]:low[1]]
            + text[high[1]:])
    broken.parent.mkdir(parents=True, exist_ok=True)
    broken.write_text(text)
    print(f"scan inputs of {chains[0][9]} and {chains[1][9]} swapped in {broken}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", type=Path, required=True)
    parser.add_argument("--chains", type=Path, required=True, help="scan_chains.txt of the stitching run")
    parser.add_argument("--sources", type=Path, nargs="+", default=[], help="cell and macro models")
    parser.add_argument("--simulator", help="command with {top} and {files} in it")
    parser.add_argument("--out", type=Path, help="folder for the file list and the log")
    parser.add_argument("--write-swapped", type=Path, metavar="NETLIST", help="only write the failing example")
    parser.add_argument("--timeout", type=int, default=1200, help="seconds")
    args = parser.parse_args()

    for path in [args.netlist, args.chains, *args.sources]:
        if not path.is_file():
            sys.exit(f"scan_shift: no file {path}")
    chains = read_chains(args.chains)
    if args.write_swapped:
        swap_scan_inputs(args.netlist, args.write_swapped, chains)
        return
    if not (args.sources and args.simulator and args.out):
        sys.exit("scan_shift: a run needs --sources, --simulator and --out")
    args.out.mkdir(parents=True, exist_ok=True)

    # sources and chain lengths
    here = Path(__file__).resolve().parent
    lines = [str(path.resolve()) for path in [here / "scan_shift.sv", args.netlist, *args.sources]]
    lines += [f"+length{chain}={len(flops)}" for chain, flops in sorted(chains.items())]
    file_list = args.out / "scan_shift.f"
    file_list.write_text("\n".join(lines) + "\n")

    log = args.out / "scan_shift.log"
    command = shlex.split(args.simulator.format(top="scan_shift_tb", files=file_list))
    with log.open("w") as stream:
        try:
            run = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, timeout=args.timeout)
        except subprocess.TimeoutExpired:
            sys.exit(f"scan_shift: no result after {args.timeout} s, see {log}")
    text = log.read_text()

    results = re.findall(r"^chain (\d+) length (\d+) .*: (\d+) of \d+ bits wrong$", text, re.M)
    for line in re.findall(r"^chain \d+.*$", text, re.M):
        print(line)
    if run.returncode != 0 or len(results) != CHAINS or "SCAN SHIFT PASS" not in text:
        sys.exit(f"scan_shift: FAIL (exit {run.returncode}, {len(results)} chains reported), see {log}")
    print(f"scan_shift: all {CHAINS} chains shift at their length and polarity")


if __name__ == "__main__":
    main()
