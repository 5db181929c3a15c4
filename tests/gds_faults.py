# ==========================================================================
# gds_faults.py - GDS copy with one moved cell or added shape
# ==========================================================================

import argparse
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("fault", choices=["moved_cell", "metal2_shape"])
parser.add_argument("source")
parser.add_argument("target")
parser.add_argument("--top", default="sync_refiner")
parser.add_argument("--layers", required=True, help="layer properties (.lyp) of the kit")
parser.add_argument("--cell", default="sg13g2_nand2_1", help="moved_cell: master of the cell to move")
parser.add_argument("--shift", type=float, default=3.0, help="moved_cell: shift to the right in um")
arguments = parser.parse_args()

layout = db.Layout()
layout.read(arguments.source)
top = layout.cell(arguments.top)
if top is None:
    sys.exit(f"gds_faults: no cell {arguments.top} in {arguments.source}")
dbu = layout.dbu

# The lowest, then leftmost placement of the master
if arguments.fault == "moved_cell":
    placements = [instance for instance in top.each_inst() if instance.cell.name == arguments.cell]
    if not placements:
        sys.exit(f"gds_faults: no {arguments.cell} in {arguments.top}")
    instance = min(placements, key=lambda instance: (instance.trans.disp.y, instance.trans.disp.x))
    before = instance.trans.disp
    instance.trans = db.Trans(db.Vector(round(arguments.shift / dbu), 0)) * instance.trans
    print(f"{arguments.cell} at {before.x * dbu:.3f} {before.y * dbu:.3f} um moved {arguments.shift} um to the right")

# A short wire in the corner below the core, where the layer must be empty
else:
    numbers = None
    for entry in ElementTree.parse(arguments.layers).getroot().iter("properties"):
        if (entry.findtext("name") or "").strip() == "Metal2.drawing":
            numbers = [int(field) for field in entry.findtext("source").strip().split("/")]
    if numbers is None:
        sys.exit(f"gds_faults: no Metal2.drawing in {arguments.layers}")
    layer = layout.layer(*numbers)
    wire = db.Box(round(1.0 / dbu), round(1.0 / dbu), round(3.0 / dbu), round(1.2 / dbu))
    below = db.Region(db.RecursiveShapeIterator(layout, top, layer, db.Region(wire), False))
    if not below.is_empty():
        sys.exit(f"gds_faults: Metal2 already has shapes at {wire}")
    top.shapes(layer).insert(wire)
    print(f"Metal2 ({numbers[0]}/{numbers[1]}) box {wire.left * dbu} {wire.bottom * dbu} {wire.right * dbu} {wire.top * dbu} um added")

layout.write(arguments.target)
