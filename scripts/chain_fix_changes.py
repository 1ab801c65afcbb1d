#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# chain_fix_changes.py    Registers that the equivalence job finds changed
# -----------------------------------------------------------------------------
"""Reads the log of the equivalence job of the release 1.2 netlist against
the patched RTL. The job cannot pass. Its diagnosis must name exactly the
expected number of register points, and every flop that it suspects must
be one of the expected register's. Anything else, or a log without the
diagnosis, fails."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--log", required=True)
    parser.add_argument("--exit", required=True)
    parser.add_argument("--expect", required=True)
    parser.add_argument("--count", type=int, required=True)
    args = parser.parse_args()

    status = open(args.exit).read().strip()
    text = open(args.log).read()
    points = re.search(r"diagnosis: points that differ, with registers paired by name or behaviour "
                       r"\((\d+)\): (.*)", text)
    suspects = re.findall(r"diagnosis: suspect: (\S+) \((\S+)\)", text)
    flops = [name for name, cell in suspects if re.match(r"(DFF|SDF)", cell)]
    print(f"chain_fix_changes: equivalence job exit {status}")
    if status == "0":
        print("chain_fix_changes: FAIL, the release 1.2 netlist passed against the patched RTL")
        return 1
    if not points:
        print("chain_fix_changes: FAIL, the log holds no list of points that differ")
        return 1
    print(f"chain_fix_changes: {points.group(1)} register points differ: {points.group(2)}")
    for name, cell in suspects:
        print(f"chain_fix_changes: suspect {name} ({cell})")
    if int(points.group(1)) != args.count:
        print(f"chain_fix_changes: FAIL, {points.group(1)} points differ, {args.count} expected")
        return 1
    if not flops or any(args.expect not in name for name in flops):
        print(f"chain_fix_changes: FAIL, a suspected flop is not {args.expect}")
        return 1
    print(f"chain_fix_changes: pass, {args.count} points, all suspected flops are {args.expect}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
