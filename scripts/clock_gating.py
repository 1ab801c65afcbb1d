#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# clock_gating.py    Share of flops behind clock gates
# -----------------------------------------------------------------------------
import argparse
import os
import pathlib
import re
import shlex
import subprocess
import sys

NAME = "clock_gating"


def result(passed, figure, reason=""):
    verdict = "PASS" if passed else "FAIL"
    print(f"CHECK {NAME}: {verdict} {figure}" + (f" {reason}" if reason else ""))
    sys.exit(0 if passed else 1)


parser = argparse.ArgumentParser()
parser.add_argument("--design", required=True, help="DEF of the layout, or a netlist")
parser.add_argument("--top", default="rance_rwe")
parser.add_argument("--sdc", required=True)
parser.add_argument("--macro", action="append", default=[])
parser.add_argument("--openroad", default="openroad -no_splash -exit -threads 3")
parser.add_argument("--build", required=True)
parser.add_argument("--min-gated-pct", type=float, default=85.0)
parser.add_argument("--timeout", type=int, default=900)
args = parser.parse_args()

build = pathlib.Path(args.build)
build.mkdir(parents=True, exist_ok=True)
for path in (args.design, args.sdc):
    if not pathlib.Path(path).is_file():
        result(False, "-", f"{path} not found")

gate_table = build / "gates.txt"
gate_table.unlink(missing_ok=True)
environment = dict(os.environ, CHECK_DESIGN=args.design, CHECK_TOP=args.top, CHECK_SDC=args.sdc,
                   CHECK_MACROS=" ".join(args.macro), CHECK_GATE_TABLE=str(gate_table))
log = build / "clock_gating.log"
try:
    session = subprocess.run(shlex.split(args.openroad) + ["scripts/clock_gating.tcl"], stdout=subprocess.PIPE,
                             stderr=subprocess.STDOUT, text=True, timeout=args.timeout, env=environment)
except FileNotFoundError:
    result(False, "-", f"{args.openroad.split()[0]} not found")
except subprocess.TimeoutExpired:
    result(False, "-", f"session ran past {args.timeout} s")
log.write_text(session.stdout)

gated_line = re.search(r"^GATED_FLOPS (\d+) (\d+) (\d+)(.*)$", session.stdout, re.M)
if session.returncode != 0 or not gated_line or not gate_table.is_file():
    result(False, "-", f"session failed, exit {session.returncode} (log {log})")
gated, flops, gates = (int(value) for value in gated_line.groups()[:3])
if flops == 0:
    result(False, "-", "no flops found in the design")

gated_pct = 100.0 * gated / flops
figure = f"gated {gated_pct:.1f}%"
detail = f"({gated} of {flops} flops behind {gates} gates, {args.design}; flops by gate in {gate_table})"
if gated_pct < args.min_gated_pct:
    result(False, figure, f"below {args.min_gated_pct:g}%, ungated e.g.{gated_line.group(4)} {detail}")
result(True, figure, detail)
