#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# count_banned.py    Count the cells that the kit update bans
# -----------------------------------------------------------------------------
"""Usage: count_banned.py [--none] NETLIST.v|LAYOUT.def

Prints each banned cell type with its instance count, then the totals, and
exits 1 when the file cannot be read or holds no standard cells. With --none
it also prints a PASS or FAIL line and exits 1 while any banned cell remains.
"""

import re
import sys
from collections import Counter

NETLIST_CELL = re.compile(r"^\s*([A-Za-z0-9_]+_ASAP7_75t_(?:R|L|SL|SRAM))\s+\S")
DEF_CELL = re.compile(r"^\s*-\s+\S+\s+([A-Za-z0-9_]+_ASAP7_75t_(?:R|L|SL|SRAM))\b")

# Taps and fill are not logic, and the netlist leaves them out too.
NOT_LOGIC = re.compile(r"^(TAPCELL|FILLER|DECAP)")


# Banned by the kit update
def banned_reason(cell):
    if re.search(r"xp33_ASAP7", cell):
        return "0.33x drive"
    if cell.startswith("MAJ"):
        return "majority"
    if cell.endswith("_SL") and re.match(r"(DFF|SDF)", cell):
        return "SLVT flop"
    return None


def cells_of(path):
    """Instance count by cell type, from a Verilog netlist or a DEF."""
    cells = Counter()
    with open(path) as handle:
        if path.endswith(".def"):
            inside = False
            for line in handle:
                if line.startswith("COMPONENTS"):
                    inside = True
                elif line.startswith("END COMPONENTS"):
                    break
                elif inside and (match := DEF_CELL.match(line)):
                    cells[match.group(1)] += 1
        else:
            for line in handle:
                if match := NETLIST_CELL.match(line):
                    cells[match.group(1)] += 1
    return Counter({cell: count for cell, count in cells.items() if not NOT_LOGIC.match(cell)})


def main():
    arguments = sys.argv[1:]
    require_none = "--none" in arguments
    arguments = [argument for argument in arguments if argument != "--none"]
    if len(arguments) != 1:
        print(__doc__.strip())
        return 2
    path = arguments[0]
    try:
        cells = cells_of(path)
    except OSError as error:
        print(f"count_banned: FAIL cannot read {path}: {error}")
        return 1
    total = sum(cells.values())
    if total == 0:
        print(f"count_banned: FAIL no standard cells found in {path}")
        return 1

    banned = {cell: count for cell, count in cells.items() if banned_reason(cell)}
    for cell, count in sorted(banned.items(), key=lambda item: -item[1]):
        print(f"{cell:34s} {count:7d}  {banned_reason(cell)}")
    count = sum(banned.values())
    print(f"banned {count} of {total} cells ({100.0 * count / total:.1f}%), {len(banned)} types")
    if require_none:
        verdict = "PASS" if count == 0 else "FAIL"
        print(f"check_banned: {verdict} {count} banned instances in {path}")
        return 0 if count == 0 else 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
