#!/usr/bin/env python3
# ==========================================================================
# spare_list.py - spare flip-flops for the netlist reset testbench
# ==========================================================================

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("spares", help="spare-cell list of the placement stage (spare_cells.txt)")
parser.add_argument("output", help="include file to write")
parser.add_argument("--scope", default="dut", help="instance of the netlist in the testbench")
arguments = parser.parse_args()

# List rows: instance cell cluster x_um y_um orientation
flop_cell = re.compile(r"^sg13g2_s?df")
entries = 0
flops = []
with open(arguments.spares) as spares:
    for number, line in enumerate(spares, 1):
        if line.startswith("#") or not line.strip():
            continue
        fields = line.split()
        if len(fields) != 6:
            sys.exit(f"spare_list.py: {arguments.spares}:{number}: unreadable line '{line.strip()}'")
        entries += 1
        if flop_cell.match(fields[1]):
            flops.append(fields[0])

if entries == 0:
    sys.exit(f"spare_list.py: no spares in {arguments.spares}")

# Names that are not plain identifiers are escaped, as in the netlist
def path_of(name):
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        return f"{arguments.scope}.{name}.Q"
    return f"{arguments.scope}.\\{name} .Q"

with open(arguments.output, "w") as output:
    output.write("// " + "=" * 74 + "\n")
    output.write("// spare_flops.svh - spare flip-flops of the netlist, by tests/spare_list.py\n")
    output.write("// " + "=" * 74 + "\n\n")
    output.write(f"localparam int LISTED_SPARE_FLOPS = {len(flops)};\n\n")
    output.write("function automatic void check_spare_flops ();\n")
    for name in sorted(flops):
        output.write(f'  check_spare_flop("{name}", {path_of(name)});\n')
    output.write("endfunction\n")

print(f"{len(flops)} spare flip-flops among {entries} spares in {arguments.spares}")
