#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# kit_changes.py    Cells changed by the kit ECO beyond the banned ones
# -----------------------------------------------------------------------------
"""Usage: kit_changes.py --start BASE.def --end ECO.def --limit-pct 5

Compares the standard cells of two DEF files by instance name and master. Cells that
were banned in the start are the remedy; so are the parts that the ECO adds
for them (named kit_eco_part_*). Every other cell that is added, removed or
given another master counts against the limit, as a share of the logic cells
of the start. Prints the counts and a PASS or FAIL line, and exits 1 on FAIL
or when a file holds no cells.
"""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from count_banned import NOT_LOGIC, banned_reason  # noqa: E402

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)")
REMEDY_PART = "kit_eco_part_"


def components(path):
    cells = {}
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside and (match := COMPONENT.match(line)):
                name, master = match.groups()
                if "_ASAP7_75t_" in master and not NOT_LOGIC.match(master):
                    cells[name] = master
    return cells


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--start", required=True)
    parser.add_argument("--end", required=True)
    parser.add_argument("--limit-pct", required=True, type=float)
    options = parser.parse_args()

    try:
        start, end = components(options.start), components(options.end)
    except OSError as error:
        print(f"check_kit_changes: FAIL cannot read {error.filename}")
        return 1
    if not start or not end:
        print("check_kit_changes: FAIL a DEF holds no COMPONENTS")
        return 1

    # Remedy of the banned cells
    banned_start = {name for name, master in start.items() if banned_reason(master)}
    remedied = {name for name in banned_start if name in end and end[name] != start[name]}
    banned_gone = banned_start - set(end)
    parts = {name for name in set(end) - set(start) if name.startswith(REMEDY_PART)}
    banned_left = sorted(name for name, master in end.items() if banned_reason(master))

    # Other changes
    added = set(end) - set(start) - parts
    removed = set(start) - set(end) - banned_start
    resized = {name for name in set(start) & set(end)
               if name not in banned_start and start[name] != end[name]}
    beyond = len(added) + len(removed) + len(resized)
    total = len(start)
    share = 100.0 * beyond / total

    rows = [
        ("cells in the start", total),
        ("banned in the start", len(banned_start)),
        ("banned, given another master", len(remedied)),
        ("banned, removed", len(banned_gone)),
        ("parts added for banned cells", len(parts)),
        ("banned in the end", len(banned_left)),
        ("other cells resized or swapped", len(resized)),
        ("other cells added", len(added)),
        ("other cells removed", len(removed)),
        ("changes beyond the banned ones", beyond),
    ]
    for label, count in rows:
        print(f"{label:34s} {count:8d}")
    for name in sorted(resized)[:5]:
        print(f"  resized {name}: {start[name]} -> {end[name]}")

    verdict = "PASS" if share < options.limit_pct else "FAIL"
    print(f"check_kit_changes: {verdict} {beyond} of {total} cells ({share:.2f}%) changed beyond the banned ones,"
          f" limit {options.limit_pct:g}%")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
