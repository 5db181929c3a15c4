#!/usr/bin/env python3
# ==========================================================================
# current_density.py - supply wire and via current density limits
# ==========================================================================

import argparse
import csv
import glob
import os
import re
import sys
from collections import defaultdict

parser = argparse.ArgumentParser()
parser.add_argument("ir_dir", help="folder of NET.current.csv files")
parser.add_argument("--def", dest="def_file", required=True, help="layout the currents belong to")
parser.add_argument("--lef", required=True, help="technology LEF with DCCURRENTDENSITY")
parser.add_argument("--cell-lef", action="append", default=[], help="LEF of cells and macros")
parser.add_argument("--report", required=True)
arguments = parser.parse_args()

failures = []


def fail(message):
    sys.exit(f"current_density.py: {message}")


# ==========================================================================
# Limits of the kit
# ==========================================================================
# mA per um of width on routing layers, mA per cut on cut layers
limits = {}
layer = None
with open(arguments.lef) as lef:
    for line in lef:
        words = line.split()
        if len(words) == 2 and words[0] == "LAYER" and layer is None and not line[0].isspace():
            layer = words[1]
        elif layer and words[:2] == ["DCCURRENTDENSITY", "AVERAGE"]:
            limits[layer] = float(words[2])
        elif layer and words == ["END", layer]:
            layer = None
if not limits:
    fail(f"no DCCURRENTDENSITY in {arguments.lef}")

# ==========================================================================
# Supply shapes of the layout
# ==========================================================================
with open(arguments.def_file) as def_file:
    def_text = def_file.read()

units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", def_text).group(1))

# Via definitions: metal layers and cut count
vias = {}
vias_section = re.search(r"^VIAS \d+ ;(.*?)^END VIAS", def_text, re.M | re.S)
for name, body in re.findall(r"-\s+(\S+)(.*?);", vias_section.group(1) if vias_section else "", re.S):
    layers = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", body)
    rowcol = re.search(r"\+ ROWCOL (\d+) (\d+)", body)
    if not (layers and rowcol):
        fail(f"via {name} is not a via array with rows and columns")
    vias[name] = {
        "bottom": layers.group(1),
        "cut": layers.group(2),
        "top": layers.group(3),
        "cuts": int(rowcol.group(1)) * int(rowcol.group(2)),
    }

# Special wires and vias by net
wires = defaultdict(list)
placed_vias = defaultdict(list)
pin_nets = {}
specialnets = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", def_text, re.M | re.S)
if not specialnets:
    fail(f"no SPECIALNETS in {arguments.def_file}")
for net_text in re.split(r"^\s*- ", specialnets.group(1), flags=re.M)[1:]:
    net = net_text.split()[0]
    for pin in re.findall(r"\( \* (\S+) \)", net_text.split("+", 1)[0]):
        pin_nets[pin] = net
    for segment in re.split(r"\+ ROUTED|\bNEW\b", net_text)[1:]:
        match = re.match(r"\s*(\S+) (\d+)[^(]*\( (\d+) (\d+) \)\s*(.*)", segment, re.S)
        if not match:
            fail(f"unread wiring of net {net}: {segment.strip()[:60]}")
        layer_name, width = match.group(1), int(match.group(2)) / units
        x0, y0 = int(match.group(3)) / units, int(match.group(4)) / units
        rest = match.group(5).strip()
        point = re.match(r"\( (\S+) (\S+) \)", rest)
        if point:
            x1 = x0 if point.group(1) == "*" else int(point.group(1)) / units
            y1 = y0 if point.group(2) == "*" else int(point.group(2)) / units
            half = width / 2
            wires[net].append(
                (layer_name, min(x0, x1) - half, min(y0, y1) - half, max(x0, x1) + half, max(y0, y1) + half, width)
            )
        else:
            via_name = rest.split()[0]
            if via_name not in vias:
                fail(f"via {via_name} of net {net} has no definition in the DEF")
            placed_vias[net].append((via_name, x0, y0))

# Supply pins of cells and macros, placed
pin_shapes = defaultdict(list)
sizes = {}
for lef_name in arguments.cell_lef:
    with open(lef_name) as lef:
        lef_text = lef.read()
    for master, body in re.findall(r"^MACRO (\S+)(.*?)^END \1", lef_text, re.M | re.S):
        size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
        sizes[master] = (float(size.group(1)), float(size.group(2)))
        for pin, pin_body in re.findall(r"^\s*PIN (\S+)(.*?)^\s*END \1", body, re.M | re.S):
            if not re.search(r"USE (POWER|GROUND)", pin_body):
                continue
            port_layer = None
            for line in pin_body.splitlines():
                words = line.replace(";", " ").split()
                if words[:1] == ["LAYER"]:
                    port_layer = words[1]
                elif words[:1] == ["RECT"]:
                    rectangle = tuple(float(value) for value in words[1:5])
                    pin_shapes[master].append((pin, port_layer, rectangle))

components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", def_text, re.M | re.S)
placement_pattern = re.compile(r"-\s+\S+\s+(\S+)[^;]*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)")
for master, x_text, y_text, orient in placement_pattern.findall(components.group(1)):
    if master not in pin_shapes:
        continue
    width, height = sizes[master]
    origin_x, origin_y = int(x_text) / units, int(y_text) / units
    for pin, layer_name, (left, bottom, right, top) in pin_shapes[master]:
        if orient == "N":
            box = (left, bottom, right, top)
        elif orient == "FS":
            box = (left, height - top, right, height - bottom)
        elif orient == "S":
            box = (width - right, height - top, width - left, height - bottom)
        elif orient == "FN":
            box = (width - right, bottom, width - left, top)
        else:
            fail(f"{master} in orientation {orient} is not handled")
        net = pin_nets.get(pin)
        if net is None:
            fail(f"supply pin {pin} of {master} is on no special net")
        wires[net].append(
            (layer_name, origin_x + box[0], origin_y + box[1], origin_x + box[2], origin_y + box[3],
             min(box[2] - box[0], box[3] - box[1]))
        )

# ==========================================================================
# Spatial index
# ==========================================================================
BUCKET = 20.0
VIA_REACH = 10.0


def buckets(left, bottom, right, top):
    for column in range(int(left // BUCKET), int(right // BUCKET) + 1):
        for row in range(int(bottom // BUCKET), int(top // BUCKET) + 1):
            yield column, row


def inside(x, y, box, margin=0.002):
    return box[0] - margin <= x <= box[2] + margin and box[1] - margin <= y <= box[3] + margin


def distance_to_segment(x, y, x0, y0, x1, y1):
    length = (x1 - x0) ** 2 + (y1 - y0) ** 2
    share = 0.0 if length == 0 else max(0.0, min(1.0, ((x - x0) * (x1 - x0) + (y - y0) * (y1 - y0)) / length))
    return ((x - x0 - share * (x1 - x0)) ** 2 + (y - y0 - share * (y1 - y0)) ** 2) ** 0.5


# ==========================================================================
# Density of every segment and via
# ==========================================================================
# Worst item per layer: density, limit, place, current
worst = {}
counted = defaultdict(int)
unmatched = defaultdict(int)
over = defaultdict(int)


def record(layer_name, density, place, current):
    limit = limits.get(layer_name)
    if limit is None:
        fail(f"layer {layer_name} has no current density limit")
    counted[layer_name] += 1
    if density > limit:
        over[layer_name] += 1
    if layer_name not in worst or density > worst[layer_name][0]:
        worst[layer_name] = (density, limit, place, current)


current_files = sorted(glob.glob(os.path.join(arguments.ir_dir, "*.current.csv")))
if not current_files:
    fail(f"no *.current.csv in {arguments.ir_dir}")

via_pairs = {(via["bottom"], via["top"]) for via in vias.values()}
for current_file in current_files:
    net = os.path.basename(current_file)[: -len(".current.csv")]
    if net not in wires:
        fail(f"net {net} has no special wires in {arguments.def_file}")

    wire_index = defaultdict(list)
    for wire in wires[net]:
        for key in buckets(*wire[1:5]):
            wire_index[(wire[0],) + key].append(wire)
    via_index = defaultdict(list)
    via_current = defaultdict(float)
    for number, (via_name, x, y) in enumerate(placed_vias[net]):
        via = vias[via_name]
        via_index[(via["bottom"], via["top"], int(x // BUCKET), int(y // BUCKET))].append((number, x, y))

    with open(current_file) as csv_file:
        rows = csv.reader(csv_file)
        next(rows)
        for row in rows:
            layer0, x0, y0, layer1, x1, y1 = row[0], float(row[1]), float(row[2]), row[3], float(row[4]), float(row[5])
            current_ma = abs(float(row[6])) * 1000.0

            # Wire segment: the widest shape that holds both ends, else the
            # narrower of the shapes that hold each end
            if layer0 == layer1:
                holding = []
                for x, y in ((x0, y0), (x1, y1)):
                    key = (layer0, int(x // BUCKET), int(y // BUCKET))
                    holding.append({wire for wire in wire_index[key] if inside(x, y, wire[1:5])})
                if not holding[0] or not holding[1]:
                    unmatched[layer0] += 1
                    continue
                both = holding[0] & holding[1]
                if both:
                    width = max(wire[5] for wire in both)
                else:
                    width = min(max(wire[5] for wire in holding[0]), max(wire[5] for wire in holding[1]))
                record(layer0, current_ma / width, f"{net} ({x0:.2f}, {y0:.2f})-({x1:.2f}, {y1:.2f})",
                       current_ma)
                continue

            # Via resistor: the nodes sit on the grid, not always over the cuts,
            # so the resistor goes to the nearest via array of its layers, and
            # the resistors of one array add up
            pair = (layer0, layer1) if (layer0, layer1) in via_pairs else (layer1, layer0)
            found = None
            nearest = VIA_REACH
            for column in range(int((min(x0, x1) - VIA_REACH) // BUCKET), int((max(x0, x1) + VIA_REACH) // BUCKET) + 1):
                for row_index in range(int((min(y0, y1) - VIA_REACH) // BUCKET),
                                       int((max(y0, y1) + VIA_REACH) // BUCKET) + 1):
                    for number, x, y in via_index[pair + (column, row_index)]:
                        distance = distance_to_segment(x, y, x0, y0, x1, y1)
                        if distance <= nearest:
                            nearest = distance
                            found = number
            if found is None:
                unmatched[f"{layer0}-{layer1}"] += 1
                continue
            via_current[found] += current_ma

    for number, current_ma in via_current.items():
        via_name, x, y = placed_vias[net][number]
        via = vias[via_name]
        record(via["cut"], current_ma / via["cuts"], f"{net} {via_name} ({x:.2f}, {y:.2f})", current_ma)

# ==========================================================================
# Report
# ==========================================================================
order = [name for name in limits if name in counted]
lines = [
    f"layout {os.path.basename(arguments.def_file)}, currents {', '.join(os.path.basename(f) for f in current_files)}",
    f"limits from {os.path.basename(arguments.lef)}: mA/um on routing layers, mA per cut on cut layers",
    f"{'layer':<10} {'items':>8} {'limit':>7} {'worst':>9} {'ratio':>7} {'over':>6}  worst item",
]
for name in order:
    density, limit, place, current = worst[name]
    lines.append(f"{name:<10} {counted[name]:>8} {limit:>7.2f} {density:>9.4f} {density / limit:>7.3f} "
                 f"{over[name]:>6}  {place}, {current:.4f} mA")
for name, count in sorted(unmatched.items()):
    failures.append(f"{count} items on {name} match no supply shape of the layout")
for name in order:
    if over[name] > 0:
        failures.append(f"{over[name]} items on {name} over {limits[name]} (worst {worst[name][0]:.4f})")
for failure in failures:
    lines.append(f"FAIL {failure}")
if not failures:
    lines.append("PASS every supply segment and via within the kit's limits")

with open(arguments.report, "w") as report:
    report.write("\n".join(lines) + "\n")
print("\n".join(lines))
sys.exit(1 if failures else 0)
