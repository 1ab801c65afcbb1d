#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# xprop.py    Four-state reset check of the control outputs
# -----------------------------------------------------------------------------

import argparse
import pathlib
import re
import subprocess
import sys


def result(passed, figure, reason=""):
    verdict = "PASS" if passed else "FAIL"
    print(f"CHECK xprop: {verdict} {figure}" + (f" {reason}" if reason else ""))
    sys.exit(0 if passed else 1)


parser = argparse.ArgumentParser()
parser.add_argument("--log", required=True)
parser.add_argument("--timeout", type=int, default=900)
parser.add_argument("command", nargs=argparse.REMAINDER)
args = parser.parse_args()
command = args.command[1:] if args.command[:1] == ["--"] else args.command
if not command:
    result(False, "-", "no simulator command given")

# Simulation
log = pathlib.Path(args.log)
log.parent.mkdir(parents=True, exist_ok=True)
try:
    run = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                         text=True, timeout=args.timeout)
except FileNotFoundError:
    result(False, "-", f"simulator not found ({command[0]})")
except subprocess.TimeoutExpired:
    result(False, "-", f"simulation ran past {args.timeout} s")
log.write_text(run.stdout)

# Verdict line of the bench
passed = re.search(r"^XPROP PASS: (\d+) core and (\d+) pcie cycles checked, (\d+) operations and (\d+) completions",
                   run.stdout, re.M)
failed = re.search(r"^XPROP FAIL: (.*)$", run.stdout, re.M)
first = re.search(r"^unknown at .*$", run.stdout, re.M)

if passed and not failed and run.returncode == 0:
    core, pcie, ops, completions = passed.groups()
    result(True, f"0 unknown in {core} core and {pcie} pcie cycles ({ops} operations, {completions} completions)")
if failed:
    detail = first.group(0) if first else ""
    result(False, failed.group(1), f"{detail} (log {log})".strip())
result(False, "-", f"no verdict from the bench, exit {run.returncode} (log {log})")
