#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# scan_hold.py    Chain link hold figures by leaf sharing
# -----------------------------------------------------------------------------

import argparse
import csv
import re
import statistics
import sys

POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")


def percentiles(values, points=(5, 50, 95)):
    ordered = sorted(values)
    if not ordered:
        return ["-"] * len(points)
    return [f"{ordered[min(len(ordered) - 1, int(len(ordered) * p / 100))]:.1f}" for p in points]


def routed_length(def_path, wanted):
    """Routed length in um of the named nets, from the DEF's wiring."""
    scale = None
    found = {}
    name = None
    wiring = []
    in_nets = False
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                scale = float(line.split()[3])
            elif line.startswith("NETS "):
                in_nets = True
            elif line.startswith("END NETS"):
                break
            elif in_nets:
                stripped = line.strip()
                if stripped.startswith("- "):
                    name = stripped.split()[1].replace("\\", "")
                    wiring = []
                elif name in wanted:
                    wiring.append(stripped)
                if stripped.endswith(";") and name is not None:
                    if name in wanted:
                        found[name] = segment_length(" ".join(wiring))
                    name = None
    if scale is None:
        raise SystemExit("scan_hold: no distance units in " + def_path)
    missing = wanted - set(found)
    if missing:
        raise SystemExit(f"scan_hold: {len(missing)} link nets not in the DEF, for example {sorted(missing)[0]}")
    return sum(found.values()) / scale


def segment_length(text):
    total = 0
    for segment in re.split(r"\b(?:ROUTED|NEW)\b", text)[1:]:
        last = None
        for x, y in POINT.findall(segment):
            if last is not None:
                x = last[0] if x == "*" else int(x)
                y = last[1] if y == "*" else int(y)
                total += abs(x - last[0]) + abs(y - last[1])
            else:
                x, y = int(x), int(y)
            last = (x, y)
    return total


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("links")
    parser.add_argument("--margin-ps", type=float, required=True)
    parser.add_argument("--nets", help="link nets written by scan_hold.tcl")
    parser.add_argument("--def", dest="def_path", help="routed DEF, for the link nets' length")
    args = parser.parse_args()

    with open(args.links) as handle:
        rows = list(csv.DictReader(handle))
    if not rows:
        print("scan_hold: no links in", args.links)
        return 1

    groups = {"same leaf": [r for r in rows if r["same_leaf"] == "1"],
              "other leaf": [r for r in rows if r["same_leaf"] == "0"]}
    leaves = {}
    for row in rows:
        leaves.setdefault(row["clock"], set()).add(row["capture_leaf"])

    print(f"{'':22s} {'links':>7s} {'with hold':>10s} {'hold bufs':>10s} "
          f"{'direct p5/p50/p95 ps':>24s} {'direct<margin':>14s} {'crpr p50':>9s} {'common/latency':>15s}")
    for name, group in groups.items():
        direct = [float(r["direct_slack_ps"]) for r in group]
        crpr = [float(r["crpr_ps"]) for r in group]
        share = [float(r["common_ps"]) / float(r["capture_latency_ps"])
                 for r in group if float(r["capture_latency_ps"]) > 0]
        with_hold = sum(1 for r in group if int(r["hold_buffers"]) > 0)
        holds = sum(int(r["hold_buffers"]) for r in group)
        short = sum(1 for value in direct if value < args.margin_ps)
        print(f"{name:22s} {len(group):7d} {with_hold:10d} {holds:10d} "
              f"{'/'.join(percentiles(direct)):>24s} {short:14d} "
              f"{statistics.median(crpr) if crpr else 0:9.1f} {statistics.median(share) if share else 0:15.2f}")

    skew = [float(r["launch_minus_capture_ps"]) for r in rows]
    print("launch minus capture arrival, nominal, p1/p5/p50/p95/p99 ps:",
          "/".join(percentiles(skew, (1, 5, 50, 95, 99))))
    for name, group in groups.items():
        values = [float(r["launch_minus_capture_ps"]) for r in group]
        print(f"  {name}: p5/p50/p95 ps", "/".join(percentiles(values)))
    for clock, nets in sorted(leaves.items()):
        print(f"leaf nets of {clock} with scan flops: {len(nets)}")
    if args.nets and args.def_path:
        with open(args.nets) as handle:
            wanted = {line.strip().replace("\\", "") for line in handle if line.strip()}
        print(f"routed length of the {len(wanted)} link nets: {routed_length(args.def_path, wanted):.0f} um")
    print("hold buffers on links:", sum(int(r["hold_buffers"]) for r in rows))
    return 0


if __name__ == "__main__":
    sys.exit(main())
