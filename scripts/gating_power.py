#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# gating_power.py    Gated flop share and idle standard-cell power
# -----------------------------------------------------------------------------

import argparse
import json
import os
import pathlib
import re
import shlex
import subprocess
import sys

NAME = "gating_power"


def result(passed, figure, reason=""):
    verdict = "PASS" if passed else "FAIL"
    print(f"CHECK {NAME}: {verdict} {figure}" + (f" {reason}" if reason else ""))
    sys.exit(0 if passed else 1)


def run(command, log, timeout, env=None):
    try:
        done = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                              timeout=timeout, env=env)
    except FileNotFoundError:
        result(False, "-", f"{command[0]} not found")
    except subprocess.TimeoutExpired:
        result(False, "-", f"{command[0]} ran past {timeout} s (log {log})")
    log.write_text(done.stdout)
    return done


# =============================================================================
# Netlist for activity
# =============================================================================

# The simulator writes activity for at most 65,536 names in one scope, and a
# flat netlist has more nets than that. Every scalar wire is therefore
# renamed to a bit of one vector in a run-time copy, and mapped back after.
WIRE      = re.compile(r"^\s*wire\s+(\\\S+|[A-Za-z_][\w$]*)\s*;\s*$")
CONNECT   = re.compile(r"(\.[\w$]+\s*\()([^()]*)(\))")
ASSIGN    = re.compile(r"(\bassign\s+)([^;]*)(;)")
TOKEN     = re.compile(r"\\\S+|[A-Za-z_][\w$]*")
VECTOR    = "activity_net"


def pack_netlist(source, target):
    lines = source.read_text().splitlines()
    index = {}
    for line in lines:
        match = WIRE.match(line)
        if match:
            index[match.group(1)] = len(index)
    if not index:
        raise ValueError(f"no scalar wires in {source}")

    def rename(text):
        return TOKEN.sub(lambda m: f"{VECTOR}[{index[m.group(0)]}]" if m.group(0) in index else m.group(0), text)

    kept = []
    declared = False
    for line in lines:
        if not WIRE.match(line):
            kept.append(line)
        elif not declared:
            kept.append(f"  wire [{len(index) - 1}:0] {VECTOR};")
            declared = True
    text = "\n".join(kept) + "\n"

    # Connections and assignments may span lines
    text = CONNECT.sub(lambda m: m.group(1) + rename(m.group(2)) + m.group(3), text)
    text = ASSIGN.sub(lambda m: m.group(1) + rename(m.group(2)) + m.group(3), text)
    for match in list(CONNECT.finditer(text)) + list(ASSIGN.finditer(text)):
        left = [token for token in TOKEN.findall(match.group(2)) if token in index]
        if left:
            raise ValueError(f"net {left[0]} not renamed in {source}")
    target.write_text(text)
    return {number: name.lstrip("\\") for name, number in index.items()}


# Copies of the kit's RVT models for the LVT and SLVT cells
def cell_models(kit_dir, target_dir):
    target_dir.mkdir(parents=True, exist_ok=True)
    models = []
    for source in sorted(kit_dir.glob("asap7sc7p5t_*_RVT_*.v")):
        text = source.read_text()
        models.append(source)
        for vt in ("L", "SL"):
            copy = re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{vt}", text)
            copy = re.sub(r"\baltos_(\w+)", rf"altos_\1_{vt}", copy)
            copy = copy.replace("_udp_def_", f"_udp_def_{vt}_")
            target = target_dir / f"{source.stem}_{vt}.v"
            target.write_text(copy)
            models.append(target)
    if not models:
        raise ValueError(f"no cell models in {kit_dir}")
    return models


# SAIF nets of one scope as rows: name, duration, time at 1, toggles, time at X
def saif_table(saif, scope, names, table):
    stack    = []
    depth    = 0
    duration = None
    rows     = 0
    unknown  = 0
    entry    = re.compile(r"^\((\S+)\s+(.*)\)$")
    with open(saif) as text, open(table, "w") as out:
        for line in text:
            stripped = line.strip()
            match = re.match(r"^\(DURATION\s+(\d+)\)", stripped)
            if match:
                duration = int(match.group(1))
            match = re.match(r"^\(INSTANCE\s+(\S+)", stripped)
            if match:
                stack.append((match.group(1).replace("\\", ""), depth))
            elif stack and [name for name, _ in stack] == scope:
                match = entry.match(stripped)
                if match and "(T0" in match.group(2):
                    fields = dict(re.findall(r"\((T0|T1|TX|TC)\s+(\d+)\)", match.group(2)))
                    name = match.group(1).replace("\\", "")
                    bit = re.fullmatch(rf"{VECTOR}\[(\d+)\]", name)
                    if bit:
                        name = names[int(bit.group(1))]
                    out.write(f"{name} {duration} {fields.get('T1', 0)} {fields.get('TC', 0)}\n")
                    rows += 1
                    if int(fields.get("TX", 0)) > 0:
                        unknown += 1
            depth += stripped.count("(") - stripped.count(")")
            while stack and depth <= stack[-1][1]:
                stack.pop()
    if duration is None or rows == 0:
        raise ValueError(f"no nets of scope {'/'.join(scope)} in {saif}")
    return duration, rows, unknown


def standard_cell_watts(report):
    groups = json.loads(report.read_text())
    return groups["Total"]["total"] - groups["Macro"]["total"] - groups["Pad"]["total"]


# =============================================================================
# Check
# =============================================================================

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True, help="flat Verilog netlist that the layout wrote")
parser.add_argument("--design", required=True, help="DEF of the same layout, or the netlist again")
parser.add_argument("--top", default="rance_rwe")
parser.add_argument("--sdc", required=True)
parser.add_argument("--macro", action="append", default=[])
parser.add_argument("--macro-models", nargs="*", default=[])
parser.add_argument("--bench", nargs="+", required=True)
parser.add_argument("--bench-top", required=True)
parser.add_argument("--scope", default="dut", help="instance of the design in the bench")
parser.add_argument("--plusargs", default="+test=workload")
parser.add_argument("--simulate", required=True, help="simulator command")
parser.add_argument("--window-options", required=True,
                    help="simulator options with {saif} {scope} {start_ps} {end_ps}")
parser.add_argument("--cell-models", required=True, help="folder of the kit's cell models")
parser.add_argument("--openroad", default="openroad -no_splash -exit -threads 3")
parser.add_argument("--build", required=True)
parser.add_argument("--clock", default="core_clk", help="clock port whose toggles check the window")
parser.add_argument("--clock-period-ps", type=float, default=943.396)
parser.add_argument("--min-gated-pct", type=float, default=85.0)
parser.add_argument("--max-idle-pct", type=float, default=15.0)
parser.add_argument("--timeout", type=int, default=1800)
args = parser.parse_args()

build = pathlib.Path(args.build)
build.mkdir(parents=True, exist_ok=True)
for path in [args.netlist, args.design, args.sdc, *args.bench, *args.macro_models]:
    if not pathlib.Path(path).is_file():
        result(False, "-", f"{path} not found")

# Simulation sources
try:
    names  = pack_netlist(pathlib.Path(args.netlist), build / "netlist_packed.v")
    models = cell_models(pathlib.Path(args.cell_models), build / "cells")
except (OSError, ValueError) as error:
    result(False, "-", f"netlist or cell models not prepared: {error}")
sources = [str(build / "netlist_packed.v"), *args.macro_models, *map(str, models), *args.bench]
simulate = shlex.split(args.simulate) + ["--top", args.bench_top] + sources + shlex.split(args.plusargs)

# Whole workload on the netlist, for its windows
whole = run(simulate, build / "workload.log", args.timeout)
figures = dict(re.findall(r"^FIGURE\s+(\w+)\s+(\S+)", whole.stdout, re.M))
if not re.search(r"^BENCH PASS", whole.stdout, re.M) or whole.returncode != 0:
    result(False, "-", f"workload run failed on the netlist, exit {whole.returncode} (log {build / 'workload.log'})")
windows = {}
for window in ("load", "idle"):
    try:
        windows[window] = (float(figures[f"{window}_start_ns"]), float(figures[f"{window}_end_ns"]))
    except (KeyError, ValueError):
        result(False, "-", f"FIGURE {window}_start_ns or {window}_end_ns missing from the workload run")
    if windows[window][1] <= windows[window][0]:
        result(False, "-", f"{window} window is empty: {windows[window]}")

# Activity of each window: the run is cut at the window's end
tables = {}
notes  = []
for window, (start, end) in windows.items():
    saif = build / f"{window}.saif"
    saif.unlink(missing_ok=True)
    options = args.window_options.format(saif=saif, scope=f"{args.bench_top}.{args.scope}",
                                         start_ps=int(round(start * 1000)), end_ps=int(round(end * 1000)))
    run(simulate + shlex.split(options), build / f"{window}.log", args.timeout)
    if not saif.is_file():
        result(False, "-", f"no activity written for the {window} window (log {build / (window + '.log')})")
    tables[window] = build / f"{window}.activity"
    try:
        duration, rows, unknown = saif_table(saif, [args.bench_top, args.scope], names, tables[window])
    except (OSError, ValueError) as error:
        result(False, "-", f"{window} activity not read: {error}")
    expected = int(round((end - start) * 1000))
    if abs(duration - expected) > 1000:
        result(False, "-", f"{window} activity covers {duration} ps, the window {expected} ps")

    # The clock's own toggles confirm the time unit of the activity.
    clock = [line.split() for line in open(tables[window]) if line.startswith(f"{args.clock} ")]
    if args.clock_period_ps and clock:
        cycles = int(clock[0][3]) / 2
        if abs(cycles - expected / args.clock_period_ps) > 0.02 * expected / args.clock_period_ps + 2:
            result(False, "-", f"{args.clock} toggled {cycles:.0f} cycles in a {expected} ps {window} window")
    elif args.clock_period_ps:
        result(False, "-", f"no activity of {args.clock} in the {window} window")
    if unknown:
        notes.append(f"{unknown} nets partly unknown in the {window} window")

# Gated flops and power at the typical corner
environment = dict(os.environ,
                   CHECK_DESIGN=args.design, CHECK_TOP=args.top, CHECK_SDC=args.sdc,
                   CHECK_MACROS=" ".join(args.macro), CHECK_REPORTS=str(build),
                   CHECK_LOAD_TABLE=str(tables["load"]), CHECK_IDLE_TABLE=str(tables["idle"]))
session = run(shlex.split(args.openroad) + ["scripts/gating_power.tcl"], build / "power.log", args.timeout,
              env=environment)
gated_line = re.search(r"^GATED_FLOPS (\d+) (\d+) (\d+)(.*)$", session.stdout, re.M)
coverage   = dict((window, (int(a), int(m))) for window, a, m in
                  re.findall(r"^POWER_NETS (\w+) (\d+) (\d+)$", session.stdout, re.M))
if session.returncode != 0 or not gated_line or set(coverage) != {"load", "idle"}:
    result(False, "-", f"power session failed, exit {session.returncode} (log {build / 'power.log'})")

gated, flops, gates = (int(value) for value in gated_line.groups()[:3])
if flops == 0:
    result(False, "-", "no flops found in the design")
for window, (annotated, missing) in coverage.items():
    if missing > 0.05 * (annotated + missing):
        result(False, "-", f"{window} activity reached {annotated} of {annotated + missing} nets")
try:
    load_watts = standard_cell_watts(build / "power_load.json")
    idle_watts = standard_cell_watts(build / "power_idle.json")
except (OSError, ValueError, KeyError) as error:
    result(False, "-", f"power report not read: {error}")
if load_watts <= 0:
    result(False, "-", f"full-load standard-cell power is {load_watts} W")

gated_pct = 100.0 * gated / flops
idle_pct  = 100.0 * idle_watts / load_watts
figure = f"gated {gated_pct:.1f}% idle {idle_pct:.1f}%"
detail = (f"({gated} of {flops} flops behind {gates} gates; standard cells {idle_watts * 1e3:.3f} mW idle, "
          f"{load_watts * 1e3:.3f} mW load, windows {windows['load'][0]:.0f}-{windows['load'][1]:.0f} and "
          f"{windows['idle'][0]:.0f}-{windows['idle'][1]:.0f} ns, {args.design}"
          + "".join(f"; {note}" for note in notes) + ")")
misses = []
if gated_pct < args.min_gated_pct:
    misses.append(f"gated share below {args.min_gated_pct:g}%, ungated e.g.{gated_line.group(4)}")
if idle_pct > args.max_idle_pct:
    misses.append(f"idle power above {args.max_idle_pct:g}% of full load")
if misses:
    result(False, figure, "; ".join(misses) + " " + detail)
result(True, figure, detail)
