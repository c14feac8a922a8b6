#!/usr/bin/env python3
import argparse
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--tech", required=True, help="KLayout technology file (.lyt)")
parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first")
parser.add_argument("--gds", nargs="+", required=True)
parser.add_argument("--allow-empty", default="", help="cells that may stay without layout")
parser.add_argument("--out", required=True)
args = parser.parse_args()

# DEF WITH THE LEF ABSTRACTS
# The technology names its LEF relative to the DEF's folder; the full list is given here
# instead, or vias of a DEF read from elsewhere are lost with a warning only.
technology = db.Technology()
technology.load(args.tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = args.lef
options.lefdef_config.read_lef_with_def = False

layout = db.Layout()
layout.read(args.def_file, options)
top = layout.cell(args.top)
if top is None:
    sys.exit(f"no cell {args.top} in {args.def_file}")

for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA") and not cell.name.endswith("_DEF_FILL"):
        cell.clear()

# CELL AND BLOCK LAYOUTS
# A partition's GDS holds the standard cells again, so later files overwrite cells of the
# same name rather than adding their shapes a second time.
stream_options = db.LoadLayoutOptions()
stream_options.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for path in args.gds:
    layout.read(path, stream_options)

# TOP CELL ALONE
merged = db.Layout()
merged.dbu = layout.dbu
merged_top = merged.create_cell(args.top)
merged_top.copy_tree(top)

allowed = re.compile(args.allow_empty) if args.allow_empty else None
errors = 0
for cell in merged.each_cell():
    if cell.is_empty():
        if allowed and allowed.fullmatch(cell.name):
            print(f"empty cell {cell.name} allowed")
        else:
            print(f"error: cell {cell.name} has no layout")
            errors += 1
    elif cell.cell_index() != merged_top.cell_index() and cell.parent_cells() == 0:
        print(f"error: cell {cell.name} is not placed")
        errors += 1

if errors:
    sys.exit(f"{errors} errors, {args.out} not written")
# Without the write time in its headers, the same layout gives the same file, so that its
# SHA-256 shows whether a level's GDS changed.
save_options = db.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
merged.write(args.out, save_options)
print(f"wrote {args.out}: {merged.cells()} cells")
