import argparse
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--map", required=True)
parser.add_argument("--lef", action="append", required=True)
parser.add_argument("--gds", action="append", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

# DEF WITH THE CELLS' OWN LAYOUTS
# Every cell takes its drawn layout from the kit's GDS, never its LEF abstract, and the DEF's
# wires, vias and pins go to the layers of the platform's stream map.
options = db.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.map_file = args.map
lefdef.read_lef_with_def = False
lefdef.lef_files = args.lef
lefdef.macro_layout_files = args.gds
lefdef.macro_resolution_mode = 2
layout = db.Layout()
layout.read(args.def_file, options)

# CHECKS
top = layout.cell(args.top)
if top is None:
    sys.exit(f"no top cell {args.top} in {args.def_file}")
empty = []
for cell_index in top.each_child_cell():
    cell = layout.cell(cell_index)
    if cell.is_empty():
        empty.append(cell.name)
if empty:
    sys.exit(f"{len(empty)} cells without layout: {' '.join(sorted(empty)[:10])}")
tops = [cell.name for cell in layout.top_cells()]
if tops != [args.top]:
    sys.exit(f"top cells {tops}, expected only {args.top}")

# STREAM OUT
layout.write(args.out)
print(f"wrote {args.out}: {layout.cells()} cells, top {args.top}, "
      f"{sum(1 for _ in top.each_inst())} instances")
