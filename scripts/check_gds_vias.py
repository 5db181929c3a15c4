# ==========================================================================
# check_gds_vias.py - via cuts of the GDS against the database
# ==========================================================================

import argparse
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--map", dest="map_file", required=True)
parser.add_argument("--cuts", required=True)
parser.add_argument("--library-prefix", action="append", default=[])
args = parser.parse_args()

# Cut layers of the database and their counts
expected = {}
with open(args.cuts) as listing:
    for line in listing:
        fields = line.split()
        if len(fields) == 2 and not line.startswith("#"):
            expected[fields[0]] = int(fields[1])
if not expected:
    sys.exit(f"check_gds_vias: no cut counts in {args.cuts}")

# GDS numbers of those layers from the kit's map
numbers = {}
with open(args.map_file) as mapping:
    for line in mapping:
        fields = line.split()
        if len(fields) == 4 and fields[0] in expected and "VIA" in fields[1].split(","):
            numbers[fields[0]] = (int(fields[2]), int(fields[3]))
missing = sorted(set(expected) - set(numbers))
if missing:
    sys.exit(f"check_gds_vias: no GDS layer for {' '.join(missing)}")

layout = db.Layout()
layout.read(args.gds)
top = layout.cell(args.top)
if top is None:
    sys.exit(f"check_gds_vias: no cell {args.top} in {args.gds}")

# Library cells carry their own cuts, which the database does not count
def is_library(cell):
    return any(cell.name.startswith(prefix) for prefix in args.library_prefix)

def count(cell, layer, memo):
    if cell.cell_index() in memo:
        return memo[cell.cell_index()]
    total = cell.shapes(layer).size()
    for instance in cell.each_inst():
        child = instance.cell
        if is_library(child):
            continue
        total += count(child, layer, memo) * instance.size()
    memo[cell.cell_index()] = total
    return total

failures = 0
print(f"{'layer':<10} {'database':>10} {'gds':>10}")
for name in sorted(expected):
    layer = layout.find_layer(*numbers[name])
    found = 0 if layer is None else count(top, layer, {})
    verdict = "ok" if found == expected[name] else "MISMATCH"
    if found != expected[name]:
        failures += 1
    print(f"{name:<10} {expected[name]:>10} {found:>10}  {verdict}")

if failures:
    print(f"check_gds_vias: FAIL, {failures} cut layers differ from the database")
    sys.exit(1)
print("check_gds_vias: PASS")
