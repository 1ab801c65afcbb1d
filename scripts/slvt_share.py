#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# slvt_share.py    SLVT share of the standard cells
# -----------------------------------------------------------------------------

import argparse
import collections
import gzip
import pathlib
import re
import sys

VT_SUFFIX = re.compile(r"_ASAP7_75t_(SL|L|R)$")
EXCLUDED  = re.compile(r"^(TAPCELL|FILLER|DECAP)")
VT_NAME   = {"SL": "SLVT", "L": "LVT", "R": "RVT"}


def result(passed, figure, reason=""):
    verdict = "PASS" if passed else "FAIL"
    print(f"CHECK slvt_share: {verdict} {figure}" + (f" {reason}" if reason else ""))
    sys.exit(0 if passed else 1)


def open_text(path):
    if path.suffix == ".gz":
        return gzip.open(path, "rt")
    return open(path)


# DEF components, with the declared count as a parse check
def def_masters(path):
    masters  = []
    declared = None
    inside   = False
    with open_text(path) as text:
        for line in text:
            if not inside:
                match = re.match(r"^COMPONENTS\s+(\d+)\s*;", line)
                if match:
                    declared = int(match.group(1))
                    inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            match = re.match(r"^\s*-\s+(\S+)\s+(\S+)", line)
            if match:
                masters.append(match.group(2))
    if declared is None:
        raise ValueError("no COMPONENTS section")
    if declared != len(masters):
        raise ValueError(f"COMPONENTS declares {declared}, {len(masters)} read")
    return masters


# Flat structural Verilog
def verilog_masters(path):
    keywords = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1"}
    modules  = []
    masters  = []
    with open_text(path) as text:
        for line in text:
            match = re.match(r"^\s*module\s+(\w+)", line)
            if match:
                modules.append(match.group(1))
                continue
            match = re.match(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", line)
            if match and match.group(1) not in keywords:
                masters.append(match.group(1))
    if len(modules) != 1:
        raise ValueError(f"expected one flat module, found {len(modules)}")
    return masters


parser = argparse.ArgumentParser()
parser.add_argument("design", help="DEF or structural Verilog netlist")
parser.add_argument("--limit-pct", type=float, default=35.0)
parser.add_argument("--macro", action="append", default=[], help="macro master name, repeatable")
args = parser.parse_args()

path = pathlib.Path(args.design)
if not path.is_file():
    result(False, "-", f"{path} not found")

try:
    if ".def" in path.suffixes:
        masters = def_masters(path)
    elif path.suffixes and path.suffixes[0] in (".v", ".sv"):
        masters = verilog_masters(path)
    else:
        result(False, "-", f"{path} is neither DEF nor Verilog")
except (OSError, ValueError, UnicodeDecodeError) as error:
    result(False, "-", f"{path} not read: {error}")

# Count by threshold voltage
counts   = collections.Counter()
excluded = 0
others   = collections.Counter()
for master in masters:
    match = VT_SUFFIX.search(master)
    if not match:
        others[master] += 1
    elif EXCLUDED.match(master):
        excluded += 1
    else:
        counts[VT_NAME[match.group(1)]] += 1

unknown = sorted(set(others) - set(args.macro))
if unknown:
    result(False, "-", f"masters neither cells nor macros: {' '.join(unknown[:5])}")

total = sum(counts.values())
if total == 0:
    result(False, "-", f"no standard cells in {path}")

share  = 100.0 * counts["SLVT"] / total
figure = f"{share:.1f}%"
detail = (f"of {total} cells (SLVT {counts['SLVT']}, LVT {counts['LVT']}, RVT {counts['RVT']}; "
          f"{excluded} tap, fill and decap and {sum(others.values())} macros left out) in {path}")
if share <= args.limit_pct:
    result(True, figure, detail)
result(False, figure, f"above {args.limit_pct:g}% {detail}")
