#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# chain_fix_signatures.py    Cut point candidates from two simulations
# -----------------------------------------------------------------------------
"""Runs testbench cases on the release 1.2 RTL and on a routed netlist of
it, samples the RTL signals at the cut and every net of the cone at each
rising core_clk edge, and lists the nets whose samples equal a signal's, or
its complement, over every run. The equivalence job then proves the
chosen ones. Both runs start with every register at 0, so that the netlist
follows the RTL cycle for cycle."""

import argparse
import bisect
import pathlib
import re
import shlex
import subprocess
import sys

# RTL signals at the cut: name, width, hierarchical name under the bench.
# A name ending in _chunk or request_chunk has one signal a bit, matched
# only in that bit's cone.
SIGNALS = [
    ("start_chunk", 6, "u_egress.start_chunk"),
    ("chain_next_chunk", 6, "u_egress.chain_next_chunk"),
    ("request_chunk", 6, "u_egress.request_chunk"),
    ("start_op", 1, "u_egress.start_op"),
    ("request_taken", 1, "u_egress.request_taken"),
    ("load_request", 1, "u_egress.load_request"),
    ("continue_op", 1, "u_egress.continue_op"),
    ("queued_op", 1, "u_egress.queued_op"),
    ("request_beat", 3, "u_egress.request_beat"),
    ("request_valid", 1, "u_egress.request_valid"),
    ("request_read", 1, "u_egress.request_read"),
    ("rd_stall", 1, "u_egress.rd_stall"),
]
MIN_TOGGLES = 20

# Unreset registers start unlike in the two runs, so the first edges, until
# the workload has written them, are not compared.
WARM_UP_EDGES = 1000


def fail(text):
    print(f"chain_fix_signatures: FAIL, {text}")
    sys.exit(1)


def dump_module(path, vcd, signals):
    lines = ["module chain_fix_dump;", "  initial begin", f'    $dumpfile("{vcd}");']
    items = ["rance_rwe_tb.dut.core_clk"] + [f"rance_rwe_tb.dut.{name}" for name in signals]
    lines.append("    $dumpvars(0, " + ",\n      ".join(items) + ");")
    lines += ["  end", "endmodule", "", "bind rance_rwe chain_fix_dump u_chain_fix_dump ();", ""]
    path.write_text("\n".join(lines))


def read_vcd(path):
    """Changes of each dumped signal, by its full name: (times, values)."""
    ids = {}
    scope = []
    changes = {}
    time = 0
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if not line:
                continue
            if line.startswith("$scope"):
                scope.append(line.split()[2])
            elif line.startswith("$upscope"):
                scope.pop()
            elif line.startswith("$var"):
                fields = line.split()
                name = ".".join(scope + [fields[4]])
                ids.setdefault(fields[3], []).append(name)
                changes[name] = ([], [])
            elif line[0] == "#":
                time = int(line[1:])
            elif line[0] == "b":
                value, code = line[1:].split()
                for name in ids.get(code, []):
                    changes[name][0].append(time)
                    changes[name][1].append(value)
            elif line[0] in "01xzXZ" and not line.startswith("$"):
                for name in ids.get(line[1:], []):
                    changes[name][0].append(time)
                    changes[name][1].append(line[0])
    return changes


def find(changes, suffix):
    matches = [name for name in changes if name.endswith(suffix)]
    if len(matches) != 1:
        fail(f"{len(matches)} dumped signals end in {suffix}")
    return changes[matches[0]]


def edges(clock):
    times, values = clock
    return [t for i, t in enumerate(times) if values[i] == "1" and i > 0 and values[i - 1] == "0"]


def samples(change, times, width):
    """Bits of a signal just before each edge, LSB first, None where unknown."""
    out = []
    for edge in times:
        index = bisect.bisect_left(change[0], edge) - 1
        value = change[1][index] if index >= 0 else "x"
        value = value.lower().rjust(width, "0" if value[0] in "01" else value[0])
        out.append([None if c not in "01" else int(c) for c in reversed(value[-width:])])
    return out


def simulate(command, log):
    run = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    log.write_text(run.stdout)
    if run.returncode != 0 or "BENCH PASS" not in run.stdout:
        fail(f"simulation exited {run.returncode} without BENCH PASS (log {log})")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cone", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--rtl", nargs="+", required=True)
    parser.add_argument("--bench", nargs="+", required=True)
    parser.add_argument("--macro-models", nargs="+", required=True)
    parser.add_argument("--cell-models", required=True)
    parser.add_argument("--simulate", required=True)
    parser.add_argument("--case", action="append", required=True, help="a run's plusarg, such as +test=workload")
    parser.add_argument("--period-ns", required=True)
    parser.add_argument("--build", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    build = pathlib.Path(args.build)
    build.mkdir(parents=True, exist_ok=True)

    nets = []
    for line in open(args.cone):
        if line.startswith("#"):
            continue
        name, depth, bits, driver, master, fanout = line.rstrip("\n").split("\t")
        if master != "port" and not re.match(r"(SDF|DFF|ICG|fake)", master):
            nets.append((name, int(depth), [int(b) if b != "c" else b for b in bits.split(",")]))

    # Cell models in all three flavours, as for the scan shift check
    models = sorted(pathlib.Path(args.cell_models).glob("asap7sc7p5t_*_RVT_*.v"))
    if not models:
        fail(f"no cell models in {args.cell_models}")
    cells = build / "cells"
    cells.mkdir(exist_ok=True)
    for source in list(models):
        text = source.read_text()
        for vt in ("L", "SL"):
            copy = re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{vt}", text)
            copy = re.sub(r"\baltos_(\w+)", rf"altos_\1_{vt}", copy)
            copy = copy.replace("_udp_def_", f"_udp_def_{vt}_")
            (cells / f"{source.stem}_{vt}.v").write_text(copy)
            models.append(cells / f"{source.stem}_{vt}.v")

    simulator = shlex.split(args.simulate) + ["--x-initial", "0", "-initreg", "0", "--top", "rance_rwe_tb"]
    golden = {}
    values = {}
    edge_count = 0
    for run, case in enumerate(args.case):
        plusargs = f"{case} +period_ns={args.period_ns}"
        folder = build / f"run{run}"
        folder.mkdir(exist_ok=True)
        rtl_dump = folder / "rtl_dump.sv"
        dump_module(rtl_dump, str((folder / "rtl.vcd").resolve()), [s[2] for s in SIGNALS])
        simulate(simulator + args.macro_models + list(map(str, models)) + args.rtl + args.bench +
                 [str(rtl_dump)] + shlex.split(plusargs), folder / "rtl.log")
        net_dump = folder / "net_dump.sv"
        dump_module(net_dump, str((folder / "net.vcd").resolve()), [n[0] for n in nets])
        simulate(simulator + [args.netlist] + args.macro_models + list(map(str, models)) + args.bench +
                 [str(net_dump)] + shlex.split(plusargs), folder / "net.log")

        rtl = read_vcd(folder / "rtl.vcd")
        net = read_vcd(folder / "net.vcd")
        times = edges(find(rtl, ".core_clk"))
        if edges(find(net, ".core_clk")) != times:
            fail(f"the two runs' core_clk edges differ ({plusargs})")
        edge_count += len(times)

        # The release 1.2 load enable of request_chunk:
        # load_request & (continue_op ? request_beat == 7 : 1)
        run_golden = {}
        for signal, width, path in SIGNALS:
            sampled = samples(find(rtl, "." + path), times, width)[WARM_UP_EDGES:]
            for bit in range(width):
                run_golden[(signal, bit if width > 1 else -1)] = [v[bit] for v in sampled]
        def enable(load, more, beat0, beat1, beat2):
            if None in (load, more, beat0, beat1, beat2):
                return None
            return int(load and (not more or (beat0 and beat1 and beat2)))
        run_golden[("old_enable", -1)] = [enable(*v) for v in zip(
            run_golden[("load_request", -1)], run_golden[("continue_op", -1)],
            run_golden[("request_beat", 0)], run_golden[("request_beat", 1)], run_golden[("request_beat", 2)])]
        for key, sampled in run_golden.items():
            golden.setdefault(key, []).extend(sampled)
        for name, depth, bits in nets:
            sampled = samples(find(net, "." + name), times, 1)[WARM_UP_EDGES:]
            values.setdefault(name, []).extend(v[0] for v in sampled)

    # Samples as bit sets: the ones, and where the value is known
    def bitset(sampled):
        ones = known = 0
        for index, value in enumerate(sampled):
            if value is not None:
                known |= 1 << index
                if value:
                    ones |= 1 << index
        return ones, known

    reference_sets = {}
    for key, sampled in golden.items():
        known = [v for v in sampled if v is not None]
        toggles = sum(1 for i in range(1, len(known)) if known[i] != known[i - 1])
        reference_sets[key] = bitset(sampled) + (toggles,)

    found = []
    for name, depth, bits in nets:
        ones, known = bitset(values[name])
        for (signal, bit), (reference, reference_known, toggles) in reference_sets.items():
            if signal.endswith("_chunk") and bit not in bits:
                continue
            both = known & reference_known
            if toggles < MIN_TOGGLES or both != reference_known:
                continue
            for inverted in (0, 1):
                if ((ones ^ reference) & both) == (both if inverted else 0):
                    found.append((signal, bit, name, inverted, depth, bin(both).count("1"), toggles))

    with open(args.out, "w") as out:
        out.write("# generated by scripts/chain_fix_signatures.py\n")
        out.write("# signal\tbit\tnet\tinverted\tdepth\tsamples\ttoggles\n")
        for row in sorted(found, key=lambda r: (r[0], r[1], r[4], r[2])):
            out.write("\t".join(map(str, row)) + "\n")
    signals = sorted({(r[0], r[1]) for r in found})
    print(f"chain_fix_signatures: {edge_count} edges in {len(args.case)} runs, {len(nets)} nets, {len(found)} candidates for "
          f"{len(signals)} of {len(golden)} signal bits")


if __name__ == "__main__":
    main()
