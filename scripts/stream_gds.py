# ==========================================================================
# stream_gds.py - merged GDS from the final DEF
# ==========================================================================

import argparse
import os
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef", action="append", default=[])
parser.add_argument("--gds", action="append", default=[])
parser.add_argument("--map", dest="map_file", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

# Reader settings
# Every path is made absolute: the reader takes relative LEF paths from the
# DEF's folder and, where one is not found, drops its vias with a warning only.
for path in [args.def_file, args.map_file] + args.lef + args.gds:
    if not os.path.isfile(path):
        sys.exit(f"stream_gds: {path} not found")

config = db.LEFDEFReaderConfiguration()
config.map_file = os.path.abspath(args.map_file)
config.lef_files = [os.path.abspath(path) for path in args.lef]
config.macro_layout_files = [os.path.abspath(path) for path in args.gds]
config.read_lef_with_def = False
config.dbu = 0.001
config.produce_cell_outlines = False

options = db.LoadLayoutOptions()
options.lefdef_config = config

# DEF with the cells' and banks' layouts
layout = db.Layout()
layout.read(os.path.abspath(args.def_file), options)
top = layout.cell(args.top)
if top is None:
    sys.exit(f"stream_gds: no cell {args.top} in {args.def_file}")

# Every placed master must have come with a layout, not a LEF outline
empty = []
for index in top.each_child_cell():
    child = layout.cell(index)
    if child.is_ghost_cell() or (child.is_empty() and child.child_cells() == 0):
        empty.append(child.name)
if empty:
    sys.exit(f"stream_gds: {len(empty)} cells without layout: {' '.join(sorted(empty)[:10])}")

save = db.SaveLayoutOptions()
save.format = "GDS2"
save.add_cell(top.cell_index())
layout.write(args.out, save)
print(f"stream_gds: wrote {args.out} with {top.child_cells()} child cells")
