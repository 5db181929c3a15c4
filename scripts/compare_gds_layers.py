# ==========================================================================
# compare_gds_layers.py - two GDS files compared layer by layer
# ==========================================================================

import argparse
import os
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

# Masks that a metal-only change may alter. The top masks must stay as they
# are, and so must every other layer (the base layers and markers).
METAL_MASKS = ["Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5"]
TOP_MASKS = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]

parser = argparse.ArgumentParser()
parser.add_argument("--start", required=True, help="GDS of the released layout")
parser.add_argument("--revised", required=True, help="GDS of the metal revision")
parser.add_argument("--top", required=True)
parser.add_argument("--layers", required=True, help="layer properties (.lyp) of the kit")
parser.add_argument("--report", required=True)
parser.add_argument("--threads", type=int, default=4)
args = parser.parse_args()

started = time.time()
for path in (args.start, args.revised, args.layers):
    if not os.path.isfile(path):
        sys.exit(f"compare_gds_layers: {path} not found")

# --------------------------------------------------------------------------
# Layer names of the kit
# --------------------------------------------------------------------------
names = {}
for entry in ElementTree.parse(args.layers).getroot().iter("properties"):
    source = (entry.findtext("source") or "").strip()
    name = (entry.findtext("name") or "").strip()
    if name and "/" in source and "@" not in source:
        layer, datatype = source.split("/")
        names.setdefault((int(layer), int(datatype)), name)
if not names:
    sys.exit(f"compare_gds_layers: no layers in {args.layers}")


def mask_of(key):
    return names[key].split(".")[0] if key in names else ""


def layer_class(key):
    mask = mask_of(key)
    if mask in METAL_MASKS:
        return "metal"
    return "top" if mask in TOP_MASKS else "base"


# --------------------------------------------------------------------------
# Layouts
# --------------------------------------------------------------------------
layouts = {}
tops = {}
for side, path in (("start", args.start), ("revised", args.revised)):
    layout = db.Layout()
    layout.read(path)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"compare_gds_layers: no cell {args.top} in {path}")
    layouts[side] = layout
    tops[side] = top
if layouts["start"].dbu != layouts["revised"].dbu:
    sys.exit(f"compare_gds_layers: database units differ ({layouts['start'].dbu} and {layouts['revised'].dbu} um)")
dbu = layouts["start"].dbu
loaded = time.time() - started


def layer_index(side, key):
    return layouts[side].find_layer(db.LayerInfo(*key))


keys = set()
for side in layouts:
    for index in layouts[side].layer_indexes():
        info = layouts[side].get_info(index)
        if not tops[side].bbox(index).empty():
            keys.add((info.layer, info.datatype))

# --------------------------------------------------------------------------
# Hierarchical difference
# --------------------------------------------------------------------------
# Cells are matched by name, then instances and shapes per layer. A
# difference in the top cell is kept as a window for the XOR; one inside a
# child cell repeats wherever it is placed, so its layer is compared whole.
items = {}
labels = {}
windows = {}
whole = set()
cells_only = {"start": [], "revised": []}
instances_only = {"start": [], "revised": []}
current = {"cell": None, "layer": None}
errors = []


# The comparison turns an exception in a handler into a warning and goes
# on, so each handler keeps its error for the end. The comparison passes
# as many arguments as the handler names, hence the fixed counts.
def handler(function):
    def call(*arguments):
        try:
            function(*arguments)
        except Exception as error:
            errors.append(f"{function.__name__}: {error!r}")
    count = function.__code__.co_argcount
    if count == 1:
        return lambda first: call(first)
    if count == 2:
        return lambda first, second: call(first, second)
    return lambda first, second, third: call(first, second, third)


def note(key, box):
    items[key] = items.get(key, 0) + 1
    if current["cell"] == args.top and box is not None:
        windows.setdefault(key, []).append(box)
    else:
        whole.add(key)


@handler
def begin_cell(cell_a, cell_b):
    current["cell"] = cell_a.name


@handler
def begin_layer(info, index_a, index_b):
    current["layer"] = (info.layer, info.datatype)


@handler
def shape_only(shape, property_id):
    if isinstance(shape, db.Text):
        labels[current["layer"]] = labels.get(current["layer"], 0) + 1
    note(current["layer"], shape.bbox())


@handler
def layer_only(info):
    key = (info.layer, info.datatype)
    items[key] = items.get(key, 0) + 1
    whole.add(key)


def instance_only(side):
    @handler
    def instance(array, property_id):
        layout = layouts[side]
        child = layout.cell(array.cell_index)
        if current["cell"] == args.top:
            origin = array.trans.disp
            instances_only[side].append((child.name, origin.x * dbu, origin.y * dbu, str(array.trans).split()[0]))
        for index in layout.layer_indexes():
            if child.bbox(index).empty():
                continue
            info = layout.get_info(index)
            key = (info.layer, info.datatype)
            keys.add(key)
            items[key] = items.get(key, 0) + array.size() - 1
            note(key, array.bbox(layout, index))
    return instance


difference = db.LayoutDiff()
difference.on_begin_cell = begin_cell
difference.on_begin_layer = begin_layer
for kind in ("polygon", "box", "path", "text", "edge", "edge_pair"):
    setattr(difference, f"on_{kind}_in_a_only", shape_only)
    setattr(difference, f"on_{kind}_in_b_only", shape_only)
difference.on_layer_in_a_only = layer_only
difference.on_layer_in_b_only = layer_only
difference.on_instance_in_a_only = instance_only("start")
difference.on_instance_in_b_only = instance_only("revised")
difference.on_cell_in_a_only = handler(lambda cell: cells_only["start"].append(cell.name))
difference.on_cell_in_b_only = handler(lambda cell: cells_only["revised"].append(cell.name))

# Verbose is what makes the comparison report each shape and instance
flags = (db.LayoutDiff.Verbose | db.LayoutDiff.BoxesAsPolygons | db.LayoutDiff.PathsAsPolygons
         | db.LayoutDiff.NoProperties | db.LayoutDiff.NoLayerNames)
identical = difference.compare(tops["start"], tops["revised"], flags)
if errors:
    sys.exit("compare_gds_layers: " + "; ".join(errors[:5]))
if not identical and not items and not cells_only["start"] and not cells_only["revised"]:
    sys.exit("compare_gds_layers: the layouts differ, but no difference was reported")
compared = time.time() - started - loaded

# --------------------------------------------------------------------------
# Area of each difference
# --------------------------------------------------------------------------
store = db.DeepShapeStore()
store.threads = args.threads


def flat_region(side, key, window):
    index = layer_index(side, key)
    if index is None:
        return db.Region()
    shapes = db.RecursiveShapeIterator(layouts[side], tops[side], index, window, False)
    return db.Region(shapes) & window


def deep_region(side, key):
    index = layer_index(side, key)
    if index is None:
        return db.Region()
    return db.Region(tops[side].begin_shapes_rec(index), store)


areas = {}
for key in items:
    if key in whole:
        change = deep_region("start", key) ^ deep_region("revised", key)
    else:
        window = db.Region(windows[key]).merged()
        change = flat_region("start", key, window) ^ flat_region("revised", key, window)
    areas[key] = change.area() * dbu * dbu
measured = time.time() - started - loaded - compared

# --------------------------------------------------------------------------
# Report
# --------------------------------------------------------------------------
# Shapes that differ but cover the same area leave the mask as it was.
# Labels have no area, so a label that differs changes its layer.
rows = []
for key in sorted(keys):
    count = items.get(key, 0)
    if count == 0:
        state = "identical"
    elif areas[key] > 0 or labels.get(key, 0) > 0:
        state = "changed"
    else:
        state = "same area"
    area = f"{areas[key]:.3f}" if key in areas else "-"
    rows.append((f"{key[0]}/{key[1]}", names.get(key, "-"), layer_class(key), state, count, area))


def masks(state):
    found = []
    for row in rows:
        mask = row[1].split(".")[0] if row[1] != "-" else row[0]
        if row[3] == state and mask not in found:
            found.append(mask)
    order = METAL_MASKS + TOP_MASKS
    return sorted(found, key=lambda mask: (order.index(mask) if mask in order else -1, mask))


changed_masks = masks("changed")
rearranged_masks = [mask for mask in masks("same area") if mask not in changed_masks]

checks = []
for kind, title in (("base", "base layers"), ("top", "top layers")):
    layers = [row for row in rows if row[2] == kind]
    broken = [row for row in layers if row[3] != "identical"]
    if broken:
        detail = ", ".join(f"{row[1] if row[1] != '-' else row[0]} ({row[4]} items, {row[5]} um2)" for row in broken)
        checks.append(("FAIL", title, f"{len(broken)} of {len(layers)} differ: {detail}"))
    else:
        listed = ", ".join(sorted({row[1].split('.')[0] if row[1] != '-' else row[0] for row in layers}))
        checks.append(("PASS", title, f"{len(layers)} identical: {listed}"))


def instance_lines(side):
    placed = [entry for entry in instances_only[side] if not entry[0].startswith("VIA")]
    vias = len(instances_only[side]) - len(placed)
    lines = [f"  {side:<8} {len(placed)} cells and {vias} vias placed only here"]
    for name, x, y, rotation in sorted(placed)[:10]:
        lines.append(f"    {name:<28} {x:10.3f} {y:10.3f}  {rotation}")
    if len(placed) > 10:
        lines.append(f"    ... {len(placed) - 10} more")
    return lines


with open(args.report, "w") as report:
    report.write(f"GDS comparison of {args.top}\n")
    report.write(f"  start    {args.start}\n")
    report.write(f"  revised  {args.revised}\n")
    report.write(f"  layers   {args.layers}\n\n")
    report.write("Layers\n")
    report.write(f"  {'layer':<8} {'name':<22} {'class':<6} {'state':<10} {'items':>7} {'xor_um2':>12}\n")
    for row in rows:
        report.write(f"  {row[0]:<8} {row[1]:<22} {row[2]:<6} {row[3]:<10} {row[4]:>7} {row[5]:>12}\n")
    report.write("\nPlacements in the top cell\n")
    for side in ("start", "revised"):
        report.write("\n".join(instance_lines(side)) + "\n")
    for side in ("start", "revised"):
        if cells_only[side]:
            report.write(f"  cells only in the {side} layout: {' '.join(sorted(cells_only[side]))}\n")
    report.write(f"\nChanged masks: {' '.join(changed_masks) if changed_masks else 'none'}\n")
    report.write(f"Same area, other shapes: {' '.join(rearranged_masks) if rearranged_masks else 'none'}\n\n")
    for state, title, detail in checks:
        report.write(f"{state:<5} {title:<12} {detail}\n")

print(open(args.report).read(), end="")
print(f"compare_gds_layers: read {loaded:.1f} s, compared {compared:.1f} s, areas {measured:.1f} s")
sys.exit(1 if any(check[0] == "FAIL" for check in checks) else 0)
