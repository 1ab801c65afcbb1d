#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# cell_classes.py    Placed cells by class and synthesized cells by unit
# -----------------------------------------------------------------------------

import argparse
import collections
import re
import sys

OUTPUT_PINS = {"Y", "Q", "QN", "CON", "SN", "GCLK", "H", "L"}
MACRO_PREFIXES = ("fakeram", "fakeregfile")

# Prefixes of the cells that the layout stages add, by class
ADDED = [
    ("scan_en_", "scan enable tree"),
    ("clkbuf_", "clock tree"),
    ("clkload", "clock tree"),
    ("hold", "hold buffers"),
    ("input", "port buffers"),
    ("output", "port buffers"),
    ("rebuffer", "repair buffers"),
    ("load_slew", "repair buffers"),
    ("split", "repair buffers"),
    ("wire", "repair buffers"),
    ("max_cap", "repair buffers"),
    ("max_length", "repair buffers"),
    ("clone", "repair buffers"),
    ("kit_eco_part", "parts added by the kit-update ECO"),
]

ORDER = [
    "synthesized logic, unchanged",
    "synthesized flops swapped to scan flops",
    "synthesized clock gates sized or set to LVT",
    "synthesized cells resized by repair",
    "scan enable tree",
    "taps and end caps",
    "port buffers",
    "repair buffers",
    "hold buffers",
    "clock tree",
    "tie cells added",
    "parts added by the kit-update ECO",
]


def read_def(path):
    """Components with their masters, and the instance pins of every net."""
    cells = {}
    nets = {}
    section = None
    net = None
    with open(path) as handle:
        for line in handle:
            if line.startswith(("COMPONENTS", "NETS")):
                section = line.split()[0]
                continue
            if line.startswith("END "):
                section = None
                continue
            if section == "COMPONENTS":
                match = re.match(r"\s*-\s+(\S+)\s+(\S+)", line)
                if match:
                    cells[match.group(1).replace("\\", "")] = match.group(2)
            elif section == "NETS":
                match = re.match(r"\s*-\s+(\S+)", line)
                if match:
                    net = match.group(1)
                    nets[net] = []
                if net is None or "+" in line and not match:
                    net = None if "+" in line else net
                    continue
                connections = line.split("+")[0]
                for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", connections):
                    name = inst.replace("\\", "")
                    if name in cells:
                        nets[net].append((name, pin))
                if "+" in line:
                    net = None
    if not cells:
        sys.exit(f"cell_classes: no components in {path}")
    return cells, nets


def hold_ends(cells, nets):
    """Pins where each run of hold buffers ends, and the run's buffers by the
    kind of those pins, traced from the run's first buffer."""
    output_net = {}
    fed_by_hold = set()
    for net, pins in nets.items():
        driver = next((name for name, pin in pins if pin == "Y"), None)
        for name, pin in pins:
            if pin == "Y" and name.startswith("hold"):
                output_net[name] = net
            elif driver and driver.startswith("hold") and name.startswith("hold"):
                fed_by_hold.add(name)
    ends = collections.Counter()
    buffers = collections.Counter()
    for first in sorted(set(output_net) - fed_by_hold):
        pending = [first]
        members = 0
        kinds = set()
        while pending:
            driver = pending.pop()
            members += 1
            for name, pin in nets[output_net[driver]]:
                if name == driver:
                    continue
                if name in output_net:
                    pending.append(name)
                    continue
                if cells[name].startswith(MACRO_PREFIXES):
                    kind = "macro input"
                elif pin == "SI":
                    kind = "scan input (SI)"
                elif pin == "D":
                    kind = "flop data input (D)"
                else:
                    kind = "logic input"
                ends[kind] += 1
                kinds.add(kind)
        buffers[kinds.pop() if len(kinds) == 1 else "more than one kind"] += members
    return ends, buffers


def read_netlist(path):
    """Instances with their masters, and the nets on their input and output pins."""
    masters = {}
    inputs = collections.defaultdict(list)
    outputs = collections.defaultdict(list)
    current = None
    with open(path) as handle:
        for line in handle:
            start = re.match(r"\s+([A-Za-z][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_]\S*)\s+\($", line)
            if start:
                current = start.group(2).lstrip("\\")
                masters[current] = start.group(1)
                continue
            if current is None:
                continue
            pin = re.match(r"\s+\.(\w+)\((.*?)\),?$", line)
            if pin and pin.group(2):
                net = pin.group(2).strip()
                target = outputs if pin.group(1) in OUTPUT_PINS or masters[current].startswith(MACRO_PREFIXES) and "out" in pin.group(1) else inputs
                target[current].append(net)
            if line.strip() == ");":
                current = None
    if not masters:
        sys.exit(f"cell_classes: no instances in {path}")
    return masters, inputs, outputs


def unit_of(name):
    match = re.match(r"(?:u_block\.)?(u_[a-z_]+)\.", name)
    return match.group(1) if match else None


def units(masters, inputs, outputs):
    """Each cell's unit: its own name, else that of the nearest named cell in its fan-out."""
    loads = collections.defaultdict(list)
    for name, nets in inputs.items():
        for net in nets:
            loads[net].append(name)
    drivers = collections.defaultdict(list)
    for name, nets in outputs.items():
        for net in nets:
            drivers[net].append(name)

    owner = {}
    queue = collections.deque()
    for name in sorted(masters):
        unit = unit_of(name)
        if unit:
            owner[name] = unit
            queue.append(name)
    # Walk backwards from every named cell at once, a level at a time.
    while queue:
        name = queue.popleft()
        for net in inputs.get(name, []):
            for driver in drivers.get(net, []):
                if driver not in owner:
                    owner[driver] = owner[name]
                    queue.append(driver)
    for name in masters:
        owner.setdefault(name, "ports only")
    return owner


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--netlist", required=True)
    args = parser.parse_args()

    placed, nets = read_def(args.def_file)
    masters, inputs, outputs = read_netlist(args.netlist)

    # Placed cells by class
    counts = collections.Counter()
    unknown = collections.Counter()
    for name, master in placed.items():
        if master.startswith(MACRO_PREFIXES) or master.startswith("FILLER"):
            continue
        if master.startswith("TAPCELL"):
            counts["taps and end caps"] += 1
        elif name in masters:
            before = masters[name]
            if master == before:
                counts["synthesized logic, unchanged"] += 1
            elif master.startswith("SDFH") and before.startswith("DFF"):
                counts["synthesized flops swapped to scan flops"] += 1
            elif master.startswith("ICG"):
                counts["synthesized clock gates sized or set to LVT"] += 1
            else:
                counts["synthesized cells resized by repair"] += 1
        elif master.startswith("TIE"):
            counts["tie cells added"] += 1
        else:
            for prefix, label in ADDED:
                if name.startswith(prefix):
                    counts[label] += 1
                    break
            else:
                unknown[re.sub(r"\d+$", "", name)] += 1

    synthesized = sum(1 for master in masters.values() if not master.startswith(MACRO_PREFIXES))
    missing = sum(1 for name, master in masters.items()
                  if not master.startswith(MACRO_PREFIXES) and name not in placed)
    total = sum(counts.values())

    print("Placed cells by class (fill and macros excluded)")
    print(f"{'class':48s} {'cells':>8s} {'share':>7s}")
    for label in ORDER:
        print(f"{label:48s} {counts[label]:8d} {100.0 * counts[label] / total:6.1f}%")
    print(f"{'total':48s} {total:8d}")
    print(f"synthesized cells {synthesized}, of them not placed {missing}")

    print()
    ends, buffers = hold_ends(placed, nets)
    print("Ends of the runs of hold buffers")
    print(f"{'end':48s} {'pins':>8s} {'buffers':>8s}")
    for label in sorted(set(ends) | set(buffers), key=lambda label: -ends[label]):
        print(f"{label:48s} {ends[label]:8d} {buffers[label]:8d}")

    # Synthesized cells by unit
    owner = units(masters, inputs, outputs)
    by_unit = collections.Counter()
    flops_by_unit = collections.Counter()
    for name, master in masters.items():
        if master.startswith(MACRO_PREFIXES):
            continue
        by_unit[owner[name]] += 1
        if master.startswith(("DFF", "SDF", "ASYNC_DFF")):
            flops_by_unit[owner[name]] += 1
    print()
    print("Synthesized cells by unit (logic assigned to the nearest named cell it drives)")
    print(f"{'unit':20s} {'cells':>8s} {'flops':>8s}")
    for unit, count in sorted(by_unit.items(), key=lambda item: -item[1]):
        print(f"{unit:20s} {count:8d} {flops_by_unit[unit]:8d}")
    print(f"{'total':20s} {sum(by_unit.values()):8d} {sum(flops_by_unit.values()):8d}")

    if unknown:
        print("cell_classes: cells of no class: " + ", ".join(f"{key}* {value}" for key, value in unknown.items()))
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
