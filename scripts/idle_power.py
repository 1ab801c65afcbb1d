#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# idle_power.py    Idle against full-load standard-cell power
# -----------------------------------------------------------------------------
import argparse
import csv
import json
import pathlib
import re
import sys

NAME = "idle_power"

# Link up with no traffic: both resets released, both clocks running, no
# valid on any port.
RESETS = ("core_rst_n", "pcie_rst_n")
CLOCKS = ("core_clk", "pcie_clk")
VALIDS = ("ingress_valid", "read_desc_valid", "ack_valid", "egress_valid", "completion_valid")


def result(passed, figure, reason=""):
    verdict = "PASS" if passed else "FAIL"
    print(f"CHECK {NAME}: {verdict} {figure}" + (f" {reason}" if reason else ""))
    sys.exit(0 if passed else 1)


def power_run(folder):
    report = folder / "report.json"
    if not report.is_file():
        result(False, "-", f"{report} not found")
    data = json.loads(report.read_text())
    check = data.get("checks", {}).get("power")
    if not check or check.get("status") != "pass":
        result(False, "-", f"the power check of {folder} did not pass")
    figures = {name: entry["value"] for name, entry in check.get("figures", {}).items()}
    for name in ("power_mw", "macro_power_mw", "workload_ns"):
        if name not in figures:
            result(False, "-", f"{report} has no figure {name}")
    window = None
    for note in check.get("notes", []):
        match = re.match(r"activity is counted from (\S+) to (\S+) ns", note)
        if match:
            window = (float(match.group(1)), float(match.group(2)))
    if window is None:
        result(False, "-", f"{report} states no activity window")
    return data, figures, window


def activity_table(folder):
    script = folder / "activity" / "activity.tcl"
    if not script.is_file():
        result(False, "-", f"{script} not found")
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    table = {}
    # The table of activities is followed by the loop that applies it
    with open(script) as text:
        for line in text:
            if not line.startswith('set "::so::activity('):
                continue
            match = pattern.match(line.strip())
            if not match:
                result(False, "-", f"unparsed line in {script}: {line.strip()[:80]}")
            name = match.group(1).replace("\\", "")
            table[name] = (float(match.group(2)), float(match.group(3)))
    if not table:
        result(False, "-", f"no activity in {script}")
    return table


def clock_gates(folder):
    table = folder / "power" / "instances.tsv"
    if not table.is_file():
        result(False, "-", f"{table} not found")
    with open(table) as text:
        return [row["instance"] for row in csv.DictReader(text, delimiter="\t") if row["cell"].startswith("ICG")]


parser = argparse.ArgumentParser()
parser.add_argument("--load", required=True, help="sign-off run whose power check took the load window")
parser.add_argument("--idle", required=True, help="sign-off run whose power check took the idle window")
parser.add_argument("--gates", required=True, help="flops of each clock gate, from the clock gating check")
parser.add_argument("--max-idle-pct", type=float, default=15.0)
parser.add_argument("--min-stopped-pct", type=float, default=85.0)
args = parser.parse_args()

load_folder = pathlib.Path(args.load)
idle_folder = pathlib.Path(args.idle)
load_report, load_figures, load_window = power_run(load_folder)
idle_report, idle_figures, idle_window = power_run(idle_folder)

# Windows against the workload's own figures
bench = load_report.get("figures", {})
expected = {}
for window in ("load", "idle"):
    try:
        expected[window] = (float(bench[f"bench_{window}_start_ns"]), float(bench[f"bench_{window}_end_ns"]))
    except KeyError:
        result(False, "-", f"{load_folder / 'report.json'} has no bench_{window}_start_ns or _end_ns figure")
for window, measured in (("load", load_window), ("idle", idle_window)):
    if measured != expected[window]:
        result(False, "-", f"{window} run counted {measured[0]:.0f}-{measured[1]:.0f} ns, the workload gives "
                           f"{expected[window][0]:.0f}-{expected[window][1]:.0f} ns")
# Every file that the idle run read must be the one that the load run read
load_inputs = load_report.get("inputs", {})
idle_inputs = idle_report.get("inputs", {})
if not any(name.endswith(".def") for name in idle_inputs):
    result(False, "-", f"{idle_folder / 'report.json'} names no DEF among its inputs")
for name, digest in idle_inputs.items():
    if load_inputs.get(name) != digest:
        result(False, "-", f"the two runs read different {name}")

# Idle state from the idle run's own activity
activity = activity_table(idle_folder)
faults = []
for port in RESETS:
    density, duty = activity.get(port, (None, None))
    if density != 0 or duty != 1:
        faults.append(f"{port} not held high ({density}, {duty})")
for port in CLOCKS:
    density, _ = activity.get(port, (0, 0))
    if density <= 0:
        faults.append(f"{port} not running")
for port in VALIDS:
    density, duty = activity.get(port, (None, None))
    if density != 0 or duty != 0:
        faults.append(f"{port} not held low ({density}, {duty})")
gates = clock_gates(idle_folder)
if not gates:
    faults.append("no clock gate found")
toggling = [gate for gate in gates if activity.get(f"{gate}.ENA", (None, None))[0] != 0]
open_gates = [gate for gate in gates if activity.get(f"{gate}.ENA", (0, 0))[1] > 0]
if toggling:
    faults.append(f"{len(toggling)} of {len(gates)} clock gate enables not steady, e.g. {toggling[0]}")

# Flops whose gate stays closed through the idle window
gate_flops = {}
total_flops = 0
try:
    with open(args.gates) as text:
        for line in text:
            name, count = line.split()
            if name == "flops":
                total_flops = int(count)
            else:
                gate_flops[name] = int(count)
except (OSError, ValueError) as error:
    result(False, "-", f"gate table {args.gates} not read: {error}")
if total_flops == 0 or set(gate_flops) != set(gates):
    result(False, "-", f"gate table {args.gates} does not match the clock gates of {idle_folder}")
stopped = sum(gate_flops[gate] for gate in gates if gate not in open_gates and gate not in toggling)
stopped_pct = 100.0 * stopped / total_flops
if stopped_pct < args.min_stopped_pct:
    faults.append(f"only {stopped_pct:.1f}% of flops behind gates closed through the window, "
                  f"{len(open_gates)} gates held open")
if faults:
    result(False, "-", "idle window is not link up with no traffic: " + "; ".join(faults[:6]))

# Standard cells: the block less its macros
load_cells = load_figures["power_mw"] - load_figures["macro_power_mw"]
idle_cells = idle_figures["power_mw"] - idle_figures["macro_power_mw"]
if load_cells <= 0:
    result(False, "-", f"full-load standard-cell power is {load_cells} mW")
idle_pct = 100.0 * idle_cells / load_cells
figure = f"idle {idle_pct:.2f}% of load"
detail = (f"(standard cells {idle_cells:.3f} mW idle, {load_cells:.3f} mW load; windows "
          f"{load_window[0]:.0f}-{load_window[1]:.0f} and {idle_window[0]:.0f}-{idle_window[1]:.0f} ns; "
          f"{len(gates)} clock gate enables steady, {len(open_gates)} open, {stopped_pct:.1f}% of flops stopped; "
          f"resets high, clocks running, "
          f"no valid; runs {load_folder} and {idle_folder})")
if idle_pct > args.max_idle_pct:
    result(False, figure, f"above {args.max_idle_pct:g}% {detail}")
result(True, figure, detail)
