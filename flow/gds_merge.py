"""Stream the routed DEF to GDS and fill in the standard cells' layouts."""

import argparse
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--tech", required=True, help="KLayout technology file of the platform")
parser.add_argument("--lef", action="append", default=[], help="technology LEF first, then cell and macro LEFs")
parser.add_argument("--gds", action="append", default=[], help="standard-cell layouts")
parser.add_argument("--abstract", action="append", default=[], help="macro kept as its LEF abstract")
parser.add_argument("--top", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

# READ THE DEF
# The technology's reader options give the layer map; LEF paths are made absolute here, because
# the technology file counts them from the DEF's folder.
technology = db.Technology()
technology.load(args.tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = args.lef
options.lefdef_config.read_lef_with_def = False

layout = db.Layout()
layout.read(args.def_file, options)
top = layout.cell(args.top)
if top is None:
    sys.exit(f"gds_merge: the DEF has no cell {args.top}")

# CELL LAYOUTS
library = db.Layout()
for path in args.gds:
    library.read(path)
library_cells = {cell.name: cell for cell in library.each_cell()}

filled = 0
missing = []
for cell in layout.each_cell():
    if cell.cell_index() == top.cell_index() or cell.name in args.abstract:
        continue
    source = library_cells.get(cell.name)
    if source is None:
        if "_ASAP7_" in cell.name:
            missing.append(cell.name)
        continue
    cell.clear()
    cell.copy_tree(source)
    filled += 1

# Cells of the kit without a layout are an error; via cells of the DEF keep their geometry.
if missing:
    sys.exit(f"gds_merge: no layout for {len(missing)} cells: {' '.join(sorted(missing)[:20])}")
for name in args.abstract:
    if layout.cell(name) is None:
        sys.exit(f"gds_merge: the DEF places no {name}")

layout.write(args.out)
print(f"gds_merge: {filled} standard cells filled in, {len(args.abstract)} macro abstracts kept, wrote {args.out}")
