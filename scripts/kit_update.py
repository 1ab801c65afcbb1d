#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# kit_update.py    Run-time copy of the ASAP7 kit with the update
# -----------------------------------------------------------------------------
"""Usage: kit_update.py --platform DIR --out DIR

Lays a copy of the platform folder DIR at OUT/platforms/asap7: the cell
Liberty and LEF files without the banned cells, setRC.tcl and the extraction
rules with the raised wire capacitance, and links to every other file. The
banned cells alone go to OUT/reference, one Liberty file per original, for
reading the base's synthesized netlist.
Exits 1 when an input is missing or a rule changes nothing.
"""

import argparse
import gzip
import os
import re
import shutil
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from count_banned import banned_reason  # noqa: E402

# =============================================================================
# Capacitance scale by routing layer
# =============================================================================

CAPACITANCE_SCALE = {1: 1.10, 2: 1.10, 3: 1.10, 4: 1.10, 5: 1.06, 6: 1.06, 7: 1.06}

# The blended values of set_wire_rc take the scale of the layers that carry
# most of their wire: M2 to M4 for signals, M5 to M7 for the clock tree.
SIGNAL_SCALE = 1.10
CLOCK_SCALE = 1.06

CELL_LEF = re.compile(r"asap7sc7p5t_28_(L|R|SL)_1x_220121a\.lef$")
CELL_LIBERTY = re.compile(r"asap7sc7p5t_((AO|OA|SIMPLE)_(LVT|RVT|SLVT)_(SS|TT|FF)_nldm_211120\.lib\.gz"
                          r"|INVBUF_(LVT|RVT|SLVT)_(SS|TT|FF)_nldm_220122\.lib\.gz"
                          r"|SEQ_(LVT|RVT|SLVT)_(SS|TT|FF)_nldm_220123\.lib)$")


def fail(message):
    print(f"kit_update: FAIL {message}")
    sys.exit(1)


def link(source, target):
    if target.is_symlink() or target.exists():
        target.unlink()
    target.symlink_to(source)


# =============================================================================
# Liberty
# =============================================================================

def strip_liberty(text, keep_banned=False):
    """Drops each banned cell group, or each other one with keep_banned;
    returns the text and the names dropped."""
    lines = text.splitlines(keepends=True)
    kept, dropped = [], []
    index = 0
    while index < len(lines):
        line = lines[index]
        match = re.match(r'\s*cell\s*\(\s*"?([^\s")]+)"?\s*\)', line)
        if match and bool(banned_reason(match.group(1))) != keep_banned:
            dropped.append(match.group(1))
            depth = 0
            started = False
            while index < len(lines):
                depth += lines[index].count("{") - lines[index].count("}")
                started = started or "{" in lines[index]
                index += 1
                if started and depth <= 0:
                    break
            continue
        kept.append(line)
        index += 1
    return "".join(kept), dropped


def copy_liberty(source, target, reference):
    opener = gzip.open if source.name.endswith(".gz") else open
    with opener(source, "rt") as handle:
        original = handle.read()
    text, dropped = strip_liberty(original)
    if text.count("{") != text.count("}"):
        fail(f"{target.name}: braces do not balance after the banned cells were dropped")
    with (gzip.open(target, "wt", compresslevel=5) if target.name.endswith(".gz") else open(target, "w")) as handle:
        handle.write(text)

    # The banned cells alone, for reading the base's synthesized netlist
    if dropped:
        banned, _ = strip_liberty(original, keep_banned=True)
        name = reference / target.name.replace(".lib.gz", ".lib").replace(".lib", "_banned.lib")
        name.write_text(banned.replace("library (", "library (banned_", 1))
    return dropped


# =============================================================================
# LEF
# =============================================================================

def copy_lef(source, target):
    text = source.read_text()
    dropped = []

    def drop(match):
        if banned_reason(match.group(1)):
            dropped.append(match.group(1))
            return ""
        return match.group(0)

    text = re.sub(r"^MACRO (\S+)\n.*?^END \1\n\n?", drop, text, flags=re.S | re.M)
    target.write_text(text)
    return dropped


# =============================================================================
# Wire values
# =============================================================================

def scale_set_rc(source, target):
    scaled = 0
    lines = []
    for line in source.read_text().splitlines():
        layer = re.search(r"-layer M(\d+)\b", line)
        factor = None
        if line.startswith("set_layer_rc") and layer and int(layer.group(1)) in CAPACITANCE_SCALE:
            factor = CAPACITANCE_SCALE[int(layer.group(1))]
        elif line.startswith("set_wire_rc -signal"):
            factor = SIGNAL_SCALE
        elif line.startswith("set_wire_rc -clock"):
            factor = CLOCK_SCALE
        if factor is not None:
            line, count = re.subn(r"(-capacitance\s+)(\S+)",
                                  lambda match: f"{match.group(1)}{float(match.group(2)) * factor:.6E}", line)
            scaled += count
        lines.append(line)
    target.write_text("\n".join(lines) + "\n")
    return scaled


def scale_rules(source, target):
    """Scales the coupling and fringe columns of every capacitance table of M1 to M7."""
    factor = None
    scaled = 0
    lines = []
    for line in source.read_text().splitlines():
        header = re.match(r"Metal (\d+) (\w+)", line)
        if header:
            level, kind = int(header.group(1)), header.group(2)
            factor = CAPACITANCE_SCALE.get(level) if kind != "RESOVER" else None
        elif line.startswith("END DIST"):
            pass
        elif factor is not None and re.fullmatch(r"\s*(\S+\s+){3}\S+\s*", line):
            fields = line.split()
            try:
                values = [float(field) for field in fields]
            except ValueError:
                lines.append(line)
                continue
            values[1] *= factor
            values[2] *= factor
            line = " ".join(fields[:1] + [f"{values[1]:g}", f"{values[2]:g}"] + fields[3:])
            scaled += 1
        lines.append(line)
    target.write_text("\n".join(lines) + "\n")
    return scaled


# =============================================================================
# Copy
# =============================================================================

def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--platform", required=True, type=Path)
    parser.add_argument("--out", required=True, type=Path)
    options = parser.parse_args()

    platform = options.platform.resolve()
    if not (platform / "setRC.tcl").is_file() or not (platform / "rcx_patterns.rules").is_file():
        fail(f"{platform} is not the ASAP7 platform folder")
    copy = options.out.resolve() / "platforms" / "asap7"
    if copy.exists():
        shutil.rmtree(copy)
    (copy / "lef").mkdir(parents=True)
    (copy / "lib" / "NLDM").mkdir(parents=True)
    reference = options.out.resolve() / "reference"
    if reference.exists():
        shutil.rmtree(reference)
    reference.mkdir(parents=True)

    for entry in platform.iterdir():
        if entry.name not in ("lef", "lib", "setRC.tcl", "rcx_patterns.rules"):
            link(entry, copy / entry.name)
    for entry in (platform / "lib").iterdir():
        if entry.name != "NLDM":
            link(entry, copy / "lib" / entry.name)

    removed = {}
    # Other cell views of the kit (SRAM Vt, later SIMPLE tables, single
    # flops) would still hold banned cells, so they are left out of the copy.
    left_out = []
    for entry in sorted((platform / "lef").iterdir()):
        if CELL_LEF.search(entry.name):
            removed[entry.name] = copy_lef(entry, copy / "lef" / entry.name)
        elif entry.name.startswith("asap7sc7p5t_"):
            left_out.append(entry.name)
        else:
            link(entry, copy / "lef" / entry.name)
    for entry in sorted((platform / "lib" / "NLDM").iterdir()):
        if CELL_LIBERTY.search(entry.name):
            removed[entry.name] = copy_liberty(entry, copy / "lib" / "NLDM" / entry.name, reference)
        elif entry.name.startswith("asap7sc7p5t_"):
            left_out.append(entry.name)
        else:
            link(entry, copy / "lib" / "NLDM" / entry.name)

    layers = scale_set_rc(platform / "setRC.tcl", copy / "setRC.tcl")
    rows = scale_rules(platform / "rcx_patterns.rules", copy / "rcx_patterns.rules")

    # Report and checks
    lefs = [name for name in removed if name.endswith(".lef")]
    libraries = [name for name in removed if not name.endswith(".lef")]
    if len(lefs) != 3 or len(libraries) != 45:
        fail(f"found {len(lefs)} cell LEF and {len(libraries)} cell Liberty files, expected 3 and 45")
    for name, cells in sorted(removed.items()):
        print(f"{name:50s} {len(cells):4d} cells removed")
    if not removed["asap7sc7p5t_SEQ_SLVT_SS_nldm_220123.lib"] or not removed["asap7sc7p5t_28_R_1x_220121a.lef"]:
        fail("no banned cell was found in the SLVT flops or the RVT LEF")
    if layers != 9:
        fail(f"scaled {layers} capacitance values in setRC.tcl, expected 9 (M1 to M7, signal, clock)")
    if rows == 0:
        fail("no capacitance row of the extraction rules was scaled")
    print(f"left out of the copy: {len(left_out)} cell views ({', '.join(left_out[:3])} ...)")
    print(f"setRC.tcl: {layers} capacitance values scaled; rcx_patterns.rules: {rows} table rows scaled")
    print(f"kit_update: PASS copy in {copy}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
