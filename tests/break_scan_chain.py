#!/usr/bin/env python3
# ==========================================================================
# break_scan_chain.py - netlist copy with two chains crossed
# ==========================================================================

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("netlist", help="stitched netlist to copy")
parser.add_argument("output", help="netlist to write")
parser.add_argument("--chains", type=int, nargs=2, default=[2, 5])
parser.add_argument("--positions", type=int, nargs=2, default=[100, 700])
arguments = parser.parse_args()

with open(arguments.netlist) as netlist_file:
    text = netlist_file.read()

# Instances and their pins
instance_pattern = re.compile(r"^\s*(sg13g2_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
pin_pattern = re.compile(r"\.(\w+)\(\s*(\\\S+|[^()\s]+)\s*\)")
loads = {}
instances = {}
for match in instance_pattern.finditer(text):
    cell, name, body = match.group(1), match.group(2), match.group(3)
    pins = dict(pin_pattern.findall(body))
    instances[name] = (cell, pins, match.span(3))
    for pin, net in pins.items():
        loads.setdefault(net, []).append((name, pin))

# Each chain from its scan input, through buffers, inverters and delay cells
def next_scan_cell(net):
    found = []
    pending = [net]
    while pending:
        for name, pin in loads.get(pending.pop(), []):
            cell, pins = instances[name][0], instances[name][1]
            if pin == "SCD" and cell.startswith("sg13g2_sdf"):
                found.append(name)
            elif pin == "A" and re.match(r"sg13g2_(buf|dlygate)", cell):
                pending.append(pins["X"])
            elif pin == "A" and cell.startswith("sg13g2_inv"):
                pending.append(pins["Y"])
    if len(found) > 1:
        sys.exit(f"break_scan_chain.py: {net} feeds {len(found)} scan inputs")
    return found[0] if found else None

def trace(chain):
    cells = []
    name = next_scan_cell(f"scan_in[{chain}]")
    while name is not None:
        cells.append(name)
        name = next_scan_cell(instances[name][1]["Q"])
    return cells

first_chain, second_chain = arguments.chains
first_position, second_position = arguments.positions
first_cells = trace(first_chain)
second_cells = trace(second_chain)
print(f"chain {first_chain}: {len(first_cells)} cells, chain {second_chain}: {len(second_cells)} cells")
if first_position >= len(first_cells) or second_position >= len(second_cells):
    sys.exit("break_scan_chain.py: a position lies past the end of its chain")

# Swap the scan data inputs of the two cells
first_name = first_cells[first_position]
second_name = second_cells[second_position]
first_input = instances[first_name][1]["SCD"]
second_input = instances[second_name][1]["SCD"]
edits = sorted(
    [(instances[first_name][2], second_input), (instances[second_name][2], first_input)],
    reverse=True,
)
for (start, end), new_input in edits:
    body = re.sub(r"\.SCD\(\s*(\\\S+|[^()\s]+)\s*\)", lambda _: f".SCD({new_input} )", text[start:end])
    text = text[:start] + body + text[end:]
print(f"{first_name} now takes {second_input}")
print(f"{second_name} now takes {first_input}")

with open(arguments.output, "w") as output:
    output.write(text)
