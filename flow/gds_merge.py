#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# gds_merge.py    Final DEF streamed to GDS with the cell layouts
# -----------------------------------------------------------------------------

import argparse
import fnmatch
import sys

import klayout.db as db

parser = argparse.ArgumentParser(description="Stream a routed DEF to GDS with the cells' own layouts.")
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lyt", required=True, help="KLayout technology file with the platform's layer map")
parser.add_argument("--lef", action="append", default=[], help="technology LEF first, then cell and macro LEFs")
parser.add_argument("--gds", action="append", default=[], help="GDS of the standard cells")
parser.add_argument("--allow-empty", action="append", default=[], help="pattern of cells that have no layout")
parser.add_argument("--output", required=True)
args = parser.parse_args()

# =============================================================================
# DEF with the platform's layer map
# =============================================================================

# The technology's own LEF paths count from the DEF's folder, so every LEF
# is given here by its full path instead.
technology = db.Technology()
technology.load(args.lyt)
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = args.lef
config.paths_relative_to_cwd = True
config.read_lef_with_def = False

# Cells take their layout from the GDS, never from the LEF abstract, and
# stay instances in the top cell.
config.macro_resolution_mode = 2
config.macro_layout_files = args.gds

layout = db.Layout()
layout.read(args.def_file, options)
top = layout.top_cell()

# =============================================================================
# Cells without a layout
# =============================================================================

missing = []
for index in top.called_cells():
    cell = layout.cell(index)
    if cell.is_empty() and cell.child_instances() == 0:
        if not any(fnmatch.fnmatch(cell.name, pattern) for pattern in args.allow_empty):
            missing.append(cell.name)

if missing:
    print(f"gds_merge: {len(missing)} cells have no layout: {' '.join(sorted(missing))}", file=sys.stderr)
    sys.exit(1)

layout.write(args.output)
print(f"gds_merge: {top.name} with {len(list(top.each_inst()))} instances written to {args.output}")
