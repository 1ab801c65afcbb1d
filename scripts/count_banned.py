#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# count_banned.py    Count the cells that the kit update bans
# -----------------------------------------------------------------------------
"""Usage: count_banned.py NETLIST.v

Prints each banned cell type with its instance count, then the totals, and
exits 1 when the netlist cannot be read or holds no standard cells.
"""

import re
import sys
from collections import Counter

CELL = re.compile(r"^\s*([A-Za-z0-9_]+_ASAP7_75t_(?:R|L|SL|SRAM))\s+\S")

# Banned by the kit update
def banned_reason(cell):
    if re.search(r"xp33_ASAP7", cell):
        return "0.33x drive"
    if cell.startswith("MAJ"):
        return "majority"
    if cell.endswith("_SL") and re.match(r"(S?DFF|SDF|DFF|DHL|DLL|ICG)", cell):
        return "SLVT sequential"
    return None


def main():
    if len(sys.argv) != 2:
        print(__doc__.strip())
        return 2
    try:
        text = open(sys.argv[1]).read().splitlines()
    except OSError as error:
        print(f"count_banned: FAIL cannot read {sys.argv[1]}: {error}")
        return 1

    cells = Counter()
    for line in text:
        match = CELL.match(line)
        if match:
            cells[match.group(1)] += 1
    total = sum(cells.values())
    if total == 0:
        print("count_banned: FAIL no standard cells found")
        return 1

    banned = {cell: count for cell, count in cells.items() if banned_reason(cell)}
    for cell, count in sorted(banned.items(), key=lambda item: -item[1]):
        print(f"{cell:34s} {count:7d}  {banned_reason(cell)}")
    count = sum(banned.values())
    print(f"banned {count} of {total} cells ({100.0 * count / total:.1f}%), {len(banned)} types")
    return 0


if __name__ == "__main__":
    sys.exit(main())
