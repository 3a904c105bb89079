"""GDS of a routed level, merged with its cells' layouts."""

import argparse
import os
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then cell, macro and block LEFs")
parser.add_argument("--gds", nargs="+", required=True, help="GDS of the cells, macros and blocks")
parser.add_argument("--allow-empty", default="", help="pattern of macros that have no GDS and stay empty")
parser.add_argument("--out", required=True)
options = parser.parse_args()

# Read the DEF with the platform's layer map, and the LEFs by their full paths
# The platform's technology file names its LEF relative to the DEF's folder, so that list is replaced.
technology = db.Technology()
technology.load(os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/KLayout/asap7.lyt"))
load_options = technology.load_layout_options
load_options.lefdef_config.lef_files = [os.path.abspath(path) for path in options.lef]
load_options.lefdef_config.read_lef_with_def = False
layout = db.Layout()
layout.read(options.def_file, load_options)
top = layout.cell(options.top)
if top is None:
    sys.exit(f"merge_gds: the DEF has no cell {options.top}")
print(f"merge_gds: read {options.def_file}, {layout.cells()} cells")

# Empty every cell that the LEFs drew, and mark it a ghost so that a GDS fills it
# The DEF's own vias and fill stay as they are.
for cell in layout.each_cell():
    if cell.cell_index() == top.cell_index() or cell.name.startswith("VIA_") or cell.name.endswith("_DEF_FILL"):
        continue
    cell.clear()
    cell.ghost_cell = True

# Fill the ghosts from each GDS in turn
# A cell met again in a later file, such as a kit cell inside a block's GDS, keeps its first layout.
gds_options = db.LoadLayoutOptions()
gds_options.cell_conflict_resolution = db.LoadLayoutOptions.SkipNewCell
for path in options.gds:
    before = sum(1 for cell in layout.each_cell() if cell.is_ghost_cell())
    layout.read(path, gds_options)
    after = sum(1 for cell in layout.each_cell() if cell.is_ghost_cell())
    print(f"merge_gds: read {path}, {before - after} cells filled")

# Keep only the top's tree, and stop on a cell that no GDS filled and no pattern allows
merged = db.Layout()
merged.dbu = layout.dbu
merged_top = merged.create_cell(options.top)
merged_top.copy_tree(top)
allowed = re.compile(options.allow_empty) if options.allow_empty else None
errors = 0
for cell in merged.each_cell():
    cell.ghost_cell = False
    if cell.is_empty() and cell.cell_index() != merged_top.cell_index():
        if allowed and allowed.fullmatch(cell.name):
            print(f"merge_gds: {cell.name} has no GDS and stays an empty cell")
        else:
            print(f"merge_gds: ERROR {cell.name} has no GDS")
            errors += 1
for cell in merged.top_cells():
    if cell.cell_index() != merged_top.cell_index():
        print(f"merge_gds: ERROR stray top cell {cell.name}")
        errors += 1
if errors:
    sys.exit(f"merge_gds: {errors} errors, no GDS written")

# Write without a time stamp, so that the same layout always gives the same file
save_options = db.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
merged.write(options.out, save_options)
print(f"merge_gds: wrote {options.out}, {merged.cells()} cells under {options.top}")
