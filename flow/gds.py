import argparse
import os
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser(description="Merge the routed DEF with the cells' GDS into one GDS file.")
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--tech", required=True, help="KLayout technology file of the platform")
parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then the cells' and macros' LEF")
parser.add_argument("--gds", nargs="+", required=True, help="GDS files of the cells")
parser.add_argument("--top", required=True)
parser.add_argument("--allow-empty", default="", help="pattern of cells that have no GDS")
parser.add_argument("--out", required=True)
args = parser.parse_args()

# DEF
# The technology's layer map is kept, and its LEF list is replaced by absolute paths,
# because KLayout resolves the list from the DEF's folder. The placed cells are read as
# empty ghosts, without LEF shapes, so that they end up holding the library's GDS alone.
tech = db.Technology()
tech.load(args.tech)
options = tech.load_layout_options
config = options.lefdef_config
config.lef_files = [os.path.abspath(path) for path in args.lef]
config.macro_resolution_mode = 2
layout = db.Layout()
layout.read(args.def_file, options)
top = layout.cell(args.top)
if top is None:
    sys.exit(f"gds: the DEF has no cell {args.top}")

# CELLS
for path in args.gds:
    layout.read(path)

merged = db.Layout()
merged.dbu = layout.dbu
merged.create_cell(args.top).copy_tree(top)

allowed = re.compile(args.allow_empty) if args.allow_empty else None
empty = sorted(cell.name for cell in merged.each_cell() if cell.is_empty())
missing = [name for name in empty if not (allowed and allowed.fullmatch(name))]
if missing:
    sys.exit(f"gds: {len(missing)} cells have no layout: {' '.join(missing[:10])}")

vias = sum(1 for cell in merged.each_cell() if cell.name.startswith("VIA"))
if vias == 0:
    sys.exit("gds: the routed wires have no vias, so the technology LEF was not read")

merged.write(args.out)
print(f"gds: {args.out}, {merged.cells()} cells, {vias} via cells, empty: {' '.join(empty) or 'none'}")
