#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# unit_clock.py    Proof copy of a unit with its clock as an enable
# ----------------------------------------------------------------------------

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("source")
parser.add_argument("name")
parser.add_argument("target")
parser.add_argument("--replace", nargs=2, action="append", default=[])
parser.add_argument("--checks")
args = parser.parse_args()

text = open(args.source).read()

def fail(message):
    sys.exit("unit_clock.py: " + message + " in " + args.source)

# Module name and unit clock enable
header = re.search(r"^module (\w+)$", text, re.M)
if not header:
    fail("no module header")
text = text[:header.start()] + "module " + args.name + text[header.end():]
clock_port = "  input  logic         clk,\n"
if clock_port not in text:
    clock_port = "  input  logic               clk,\n"
if clock_port not in text:
    fail("no clk port")
text = text.replace(clock_port, clock_port + clock_port.replace("clk,", "unit_on,"), 1)

# Registers on the unit clock load only while the unit gate is open. A
# register behind a local gate also needs that gate's enable, which is what
# the gate cell does with scan off.
text = text.replace("always_ff @(posedge clk) begin", "always_ff @(posedge clk) if (unit_on) begin")
gate = re.compile(r"clock_gate\s+\w+\s*\(\s*\.clk\s*\(clk\),\s*\.enable\s*\((.*?)\),\s*"
                  r"\.test_enable\s*\(scan_en\),\s*\.gated_clk\s*\((\w+)\)\s*\);", re.S)
for enable, name in gate.findall(text):
    pattern = "always_ff @(posedge " + name + ") begin"
    if pattern not in text:
        fail("no register on " + name)
    text = text.replace(pattern, "always_ff @(posedge clk) if (unit_on && (" + enable + ")) begin")
left = re.findall(r"always_ff @\(posedge (\w+)\) begin", text)
if left:
    fail("registers left on " + ", ".join(sorted(set(left))))

# Macro wrappers take the unit enable as well
text = re.sub(r"(\n\s*)sram_256x64 (\w+) \(", r"\1sram_256x64_proof \2 (\1  .unit_on      (unit_on),", text)

# Mutation
for old, new in args.replace:
    if text.count(old) != 1:
        fail("expected one match of '" + old + "'")
    text = text.replace(old, new)

# The design's own assertions go, and the proof's checks come in
head = text.find("// Checks")
end = text.rfind("endmodule")
if head >= 0:
    head = text.rfind("\n", 0, text.rfind("\n", 0, head)) + 1
    text = text[:head] + text[end:]
    end = text.rfind("endmodule")
if args.checks:
    text = text[:end] + '`include "' + args.checks + '"\n\n' + text[end:]

open(args.target, "w").write(text)
