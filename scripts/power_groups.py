#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# power_groups.py    Power by group from sign-off and own reports
# -----------------------------------------------------------------------------
import argparse
import csv
import json
import pathlib
import sys

GROUPS     = ("clock", "sequential", "combinational", "macro")
COMPONENTS = ("internal", "switching", "leakage", "total")
OWN_GROUPS = {"clock": "Clock", "sequential": "Sequential", "combinational": "Combinational", "macro": "Macro"}


def fail(message):
    print(f"power_groups: FAIL {message}")
    sys.exit(1)


# Report groups follow the timer's own split: clock gates and the tree's
# buffers are clock, registers and latches sequential, SRAMs macro.
def group_of(instance, cell):
    if cell.startswith(("fakeram", "fakeregfile")):
        return "macro"
    if cell.startswith(("DFF", "SDF", "DHL", "DLL", "ASYNC")):
        return "sequential"
    if cell.startswith("ICG") or instance.startswith(("clkbuf", "clkload")):
        return "clock"
    if cell.startswith(("FILLER", "TAPCELL", "DECAP")):
        return None
    return "combinational"


def signoff_groups(run):
    table = run / "power" / "instances.tsv"
    report = run / "report.json"
    for path in (table, report):
        if not path.is_file():
            fail(f"{path} not found")
    sums = {group: dict.fromkeys(COMPONENTS, 0.0) for group in GROUPS}
    rows = 0
    with open(table) as text:
        for row in csv.DictReader(text, delimiter="\t"):
            group = group_of(row["instance"], row["cell"])
            rows += 1
            if group is None:
                continue
            for component in COMPONENTS:
                sums[group][component] += float(row[f"{component}_w"]) * 1e3
    if rows == 0:
        fail(f"{table} has no instances")
    figures = json.loads(report.read_text())["figures"]
    for key in ("power_mw", "macro_power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw"):
        if key not in figures:
            fail(f"{report} has no figure {key}")

    # The split must give back the report's own group figures
    for group in ("clock", "sequential", "combinational"):
        reported = figures[f"{group}_power_mw"]
        if abs(sums[group]["total"] - reported) > max(0.002, 0.005 * reported):
            fail(f"{group} sums to {sums[group]['total']:.4f} mW in {table}, report gives {reported:.4f} mW")
    stated = figures["macro_power_mw"] - sums["macro"]["total"]
    standard = figures["power_mw"] - figures["macro_power_mw"]
    return sums, stated, standard, figures


def own_groups(report):
    if not report.is_file():
        fail(f"{report} not found")
    data = json.loads(report.read_text())
    sums = {}
    for group in GROUPS:
        if OWN_GROUPS[group] not in data:
            fail(f"{report} has no group {OWN_GROUPS[group]}")
        sums[group] = {component: data[OWN_GROUPS[group]][component] * 1e3 for component in COMPONENTS}
    return sums


parser = argparse.ArgumentParser()
parser.add_argument("--signoff", required=True, help="sign-off run folder of one window")
parser.add_argument("--own", help="power report of the own check for the same window (JSON)")
parser.add_argument("--window", required=True)
args = parser.parse_args()

signoff, stated, standard, figures = signoff_groups(pathlib.Path(args.signoff))
own = own_groups(pathlib.Path(args.own)) if args.own else None

print(f"power_groups: {args.window} window, sign-off run {args.signoff}")
print(f"power_groups: power_mw {figures['power_mw']:.3f}, macro_power_mw {figures['macro_power_mw']:.3f} "
      f"(Liberty {signoff['macro']['total']:.3f} + stated {stated:.3f}), standard cells {standard:.3f} mW")
header = f"{'group':<14} {'component':<10} {'sign-off':>9}"
if own:
    header += f" {'own':>9} {'own/sign-off':>12}"
print(header)
for group in GROUPS:
    for component in COMPONENTS:
        line = f"{group:<14} {component:<10} {signoff[group][component]:9.4f}"
        if own:
            ratio = own[group][component] / signoff[group][component] if signoff[group][component] else float("nan")
            line += f" {own[group][component]:9.4f} {ratio:12.3f}"
        print(line)
cells = sum(signoff[group]["total"] for group in ("clock", "sequential", "combinational"))
line = f"{'standard':<14} {'total':<10} {cells:9.4f}"
if own:
    own_cells = sum(own[group]["total"] for group in ("clock", "sequential", "combinational"))
    line += f" {own_cells:9.4f} {own_cells / cells:12.3f}"
print(line)
