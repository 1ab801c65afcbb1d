#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# scan_shift.py    Shift simulation through every scan chain
# -----------------------------------------------------------------------------

import argparse
import collections
import pathlib
import re
import shlex
import subprocess
import sys

NAME = "scan_shift"


def result(passed, figure, reason=""):
    verdict = "PASS" if passed else "FAIL"
    print(f"CHECK {NAME}: {verdict} {figure}" + (f" {reason}" if reason else ""))
    sys.exit(0 if passed else 1)


# =============================================================================
# Netlist
# =============================================================================

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.S | re.M)
PIN      = re.compile(r"\.([\w$]+)\s*\(\s*([^()]*?)\s*\)")
ASSIGN   = re.compile(r"\bassign\s+(\S+)\s*=\s*(\S+)\s*;")


def read_netlist(path):
    text = path.read_text()
    cells = {}
    for master, name, body in INSTANCE.findall(text):
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        cells[name.lstrip("\\")] = (master, {pin: net.lstrip("\\") for pin, net in PIN.findall(body)})
    assigns = {left.lstrip("\\"): right.lstrip("\\") for left, right in ASSIGN.findall(text)}
    return text, cells, assigns


# Clock port behind a pin, through clock gates, buffers and inverters
def clock_root(net, drivers, cells):
    for _ in range(64):
        if net not in drivers:
            return net
        master, pins = cells[drivers[net]]
        if master.startswith("ICG"):
            net = pins.get("CLK")
        elif re.match(r"^(BUF|HB|INV|CKINV)", master):
            net = pins.get("A")
        else:
            return None
    return None


# Next stops on the scan path from a net: scan inputs and the chain's end,
# through buffers and inverters that repair may have put on the way.
def scan_steps(net, end, loads, cells, scan_flops):
    steps = []
    queue = [(net, 0, 0)]
    while queue:
        current, inversions, depth = queue.pop()
        if current == end:
            steps.append((None, inversions))
        for cell, pin, master in loads.get(current, []):
            if pin == "SI" and cell in scan_flops:
                steps.append((cell, inversions))
            elif pin == "A" and depth < 16 and re.match(r"^(BUF|HB|INV|CKINV)", master):
                queue.append((cells[cell][1].get("Y"), inversions + master.startswith(("INV", "CKINV")), depth + 1))
    return steps


def trace_chains(cells, assigns, chains):
    scan_flops = {name: pins for name, (master, pins) in cells.items() if master.startswith("SDFH")}
    loads = collections.defaultdict(list)
    drivers = {}
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            loads[net].append((name, pin, master))
        for pin in ("Y", "GCLK"):
            if pin in pins:
                drivers[pins[pin]] = name

    traced = []
    problems = []
    seen = set()
    for chain in range(chains):
        net        = f"scan_in[{chain}]"
        end        = assigns.get(f"scan_out[{chain}]", f"scan_out[{chain}]")
        length     = 0
        inversions = 0
        roots      = set()
        while True:
            steps = scan_steps(net, end, loads, cells, scan_flops)
            if len(steps) != 1:
                problems.append(f"chain {chain} has {len(steps)} ways on from {net} after {length} flops")
                break
            flop, passed = steps[0]
            inversions += passed
            if flop is None:
                break
            if flop in seen:
                problems.append(f"chain {chain} loops at {flop}")
                break
            seen.add(flop)
            roots.add(clock_root(scan_flops[flop].get("CLK"), drivers, cells))
            length += 1
            net = scan_flops[flop].get("QN")
        traced.append((length, (length + inversions) % 2, roots))
    missing = len(scan_flops) - len(seen)
    if missing:
        problems.append(f"{missing} scan flops on no chain")
    return traced, len(scan_flops), problems


# A copy with one scan input moved to the chain's own scan_in port, which
# leaves the first part of the chain out of the shift path.
def break_chain(text, cells, chain, target):
    net = f"scan_in[{chain}]"
    by_input = {pins.get("SI"): name for name, (master, pins) in cells.items() if master.startswith("SDFH")}
    members = []
    while net in by_input and len(members) < 100000:
        members.append(by_input[net])
        net = cells[by_input[net]][1].get("QN")
    if len(members) < 4:
        raise ValueError(f"chain {chain} too short to break")
    victim = members[len(members) // 2]
    old    = cells[victim][1]["SI"]
    escaped = ("\\" + victim + " ") if not re.fullmatch(r"[A-Za-z_][\w$]*", victim) else victim
    start  = text.index(escaped)
    stop   = text.index(";", start)
    body   = text[start:stop]
    pattern = re.compile(r"(\.SI\s*\(\s*)\\?" + re.escape(old) + r"\s*(\))")
    if not pattern.search(body):
        raise ValueError(f"SI of {victim} not found")
    body = pattern.sub(lambda m: m.group(1) + f"scan_in[{chain}]" + m.group(2), body, count=1)
    target.write_text(text[:start] + body + text[stop:])
    return victim


# =============================================================================
# Check
# =============================================================================

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--bench", required=True)
parser.add_argument("--bench-top", default="scan_shift_tb")
parser.add_argument("--design-top", default="rance_rwe", help="module of the netlist that the bench instantiates")
parser.add_argument("--macro-models", nargs="*", default=[])
parser.add_argument("--cell-models", required=True, help="folder of the kit's cell models")
parser.add_argument("--simulate", required=True, help="simulator command")
parser.add_argument("--build", required=True)
parser.add_argument("--chains", default="core_clk:14,pcie_clk:2", help="chains per clock port")
parser.add_argument("--break-chain", type=int, help="rewire one scan input of this chain in a copy first")
parser.add_argument("--timeout", type=int, default=1800)
args = parser.parse_args()

build = pathlib.Path(args.build)
build.mkdir(parents=True, exist_ok=True)
for path in [args.netlist, args.bench, *args.macro_models]:
    if not pathlib.Path(path).is_file():
        result(False, "-", f"{path} not found")
plan = {clock: int(count) for clock, count in (item.split(":") for item in args.chains.split(","))}
chains = sum(plan.values())

# The bench instantiates the base's top; a derivative's copy names its own.
bench = pathlib.Path(args.bench)
if args.design_top != "rance_rwe":
    bench_text = bench.read_text()
    if "rance_rwe dut (" not in bench_text:
        result(False, "-", f"{bench} has no instance of rance_rwe to rename")
    bench = build / bench.name
    bench.write_text(bench_text.replace("rance_rwe dut (", f"{args.design_top} dut ("))

# Structure
netlist = pathlib.Path(args.netlist)
text, cells, assigns = read_netlist(netlist)
if not cells:
    result(False, "-", f"no cells read from {netlist}")
note = ""
if args.break_chain is not None:
    broken = build / "netlist_broken.v"
    try:
        victim = break_chain(text, cells, args.break_chain, broken)
    except ValueError as error:
        result(False, "-", f"chain not broken: {error}")
    note = f" (copy with SI of {victim} on scan_in[{args.break_chain}])"
    netlist = broken
    text, cells, assigns = read_netlist(netlist)
traced, flop_count, problems = trace_chains(cells, assigns, chains)
if flop_count == 0:
    result(False, "-", f"no scan flops in {netlist}")

by_clock = collections.defaultdict(list)
for chain, (length, parity, roots) in enumerate(traced):
    if len(roots) != 1 or None in roots:
        problems.append(f"chain {chain} clocked from {sorted(map(str, roots))}")
    else:
        by_clock[next(iter(roots))].append(length)
for clock, count in plan.items():
    lengths = by_clock.get(clock, [])
    if len(lengths) != count:
        problems.append(f"{len(lengths)} chains on {clock}, {count} planned")
    elif max(lengths) - min(lengths) > 1:
        problems.append(f"chains on {clock} range from {min(lengths)} to {max(lengths)} flops")

# Shift simulation: cell models as for the power check
models = sorted(pathlib.Path(args.cell_models).glob("asap7sc7p5t_*_RVT_*.v"))
if not models:
    result(False, "-", f"no cell models in {args.cell_models}")
cells_dir = build / "cells"
cells_dir.mkdir(exist_ok=True)
for source in list(models):
    model = source.read_text()
    for vt in ("L", "SL"):
        copy = re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{vt}", model)
        copy = re.sub(r"\baltos_(\w+)", rf"altos_\1_{vt}", copy)
        copy = copy.replace("_udp_def_", f"_udp_def_{vt}_")
        (cells_dir / f"{source.stem}_{vt}.v").write_text(copy)
        models.append(cells_dir / f"{source.stem}_{vt}.v")
longest = max(length for length, _, _ in traced)
cycles  = longest + 400
command = (shlex.split(args.simulate) + ["--top", args.bench_top, str(netlist), *args.macro_models,
           *map(str, models), str(bench), f"+cycles={cycles}"])
log = build / "shift.log"
try:
    run = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=args.timeout)
except FileNotFoundError:
    result(False, "-", f"{command[0]} not found")
except subprocess.TimeoutExpired:
    result(False, "-", f"shift simulation ran past {args.timeout} s")
log.write_text(run.stdout)
rows = re.findall(r"^SHIFT (\d+) ([01xz]{16}) ([01xz]{16})$", run.stdout, re.M)
if len(rows) != cycles or f"SHIFT END {cycles}" not in run.stdout:
    result(False, "-", f"shift simulation gave {len(rows)} of {cycles} cycles, exit {run.returncode} (log {log})")

# The shift length of each chain is measured from the simulation alone: the
# smallest delay at which scan_out repeats scan_in, inverted or not, to the
# end of the run. A chain of L flops shows a delay of L - 1, and inverts once
# a flop and once an inverter on its path.
def measure(inputs, outputs):
    flipped = inputs.translate(str.maketrans("01", "10"))
    for delay in range(0, len(inputs) - 200):
        tail = outputs[delay:]
        if "x" in tail or "z" in tail:
            continue
        if tail == inputs[:len(tail)]:
            return delay + 1, 0
        if tail == flipped[:len(tail)]:
            return delay + 1, 1
    return None, None


failed = []
measured_total = 0
for chain, (length, parity, _) in enumerate(traced):
    column  = 15 - chain
    inputs  = "".join(row[1][column] for row in rows)
    outputs = "".join(row[2][column] for row in rows)
    shift, inverted = measure(inputs, outputs)
    if shift is None:
        failed.append(f"chain {chain}: scan_out never repeats scan_in")
        continue
    measured_total += shift
    if shift != length or inverted != parity:
        failed.append(f"chain {chain}: shifts through {shift} flops ({'inverted' if inverted else 'true'}), "
                      f"netlist path {length} ({'inverted' if parity else 'true'})")
if measured_total != flop_count:
    problems.append(f"chains shift through {measured_total} flops of {flop_count}")

figure = f"{chains - len(failed)} of {chains} chains, {flop_count} flops"
if failed or problems:
    result(False, figure, "; ".join(failed[:4] + problems[:4]) + note + f" (log {log})")
lengths = ", ".join(f"{clock} {min(v)}-{max(v)}" for clock, v in sorted(by_clock.items()))
result(True, figure, f"shifted {cycles} cycles, chain lengths {lengths}, in {args.netlist}")
