#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# ungate.py    Proof copy of a module with clock gates as enables
# ----------------------------------------------------------------------------

import re
import sys

source, checks, target = sys.argv[1:4]
text = open(source).read()

# Each register on a gated clock loads at the unit clock edge when the
# gate's enable is high, which is what the gate cell does with scan off.
gate = re.compile(r"clock_gate\s+\w+\s*\(\s*\.clk\s*\(clk\),\s*\.enable\s*\((.*?)\),\s*"
                  r"\.test_enable\s*\(scan_en\),\s*\.gated_clk\s*\((\w+)\)\s*\);", re.S)
gates = {name: enable for enable, name in gate.findall(text)}
if not gates:
    sys.exit("ungate.py: no clock gate found in " + source)
for name, enable in gates.items():
    pattern = "always_ff @(posedge " + name + ") begin"
    if pattern not in text:
        sys.exit("ungate.py: no register on " + name)
    text = text.replace(pattern, "always_ff @(posedge clk) if (" + enable + ") begin")

# The design's own assertions are replaced by the proof's checks.
head = text.rfind("// Checks")
end = text.rfind("endmodule")
if head < 0 or end < head:
    sys.exit("ungate.py: no Checks section in " + source)
head = text.rfind("\n", 0, text.rfind("\n", 0, head)) + 1
text = text[:head] + '`include "' + checks + '"\n\n' + text[end:]
open(target, "w").write(text)
