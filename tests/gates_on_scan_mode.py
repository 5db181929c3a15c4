#!/usr/bin/env python3
# ==========================================================================
# gates_on_scan_mode.py - netlist copy with gate test enables on scan_mode
# ==========================================================================

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("netlist", help="stitched netlist to copy")
parser.add_argument("output", help="netlist to write")
arguments = parser.parse_args()

with open(arguments.netlist) as netlist_file:
    text = netlist_file.read()

if not re.search(r"^\s*input\s+scan_mode\s*;", text, re.M):
    sys.exit("gates_on_scan_mode.py: the netlist has no scan_mode input")

# Every clock gate's SCE onto the port
gate_pattern = re.compile(r"^(\s*sg13g2_slgcp_\w+\s+(?:\\\S+|\w+)\s*\()(.*?)(\);)", re.M | re.S)
sce_pattern = re.compile(r"\.SCE\(\s*(\\\S+|[^()\s]+)\s*\)")
gates = 0
moved = 0

def reconnect(match):
    global gates, moved
    body, count = sce_pattern.subn(".SCE(scan_mode)", match.group(2))
    if count != 1:
        sys.exit(f"gates_on_scan_mode.py: {count} SCE pins in {match.group(1).strip()}")
    gates += 1
    if sce_pattern.search(match.group(2)).group(1) != "scan_mode":
        moved += 1
    return match.group(1) + body + match.group(3)

text = gate_pattern.sub(reconnect, text)
if gates == 0:
    sys.exit("gates_on_scan_mode.py: no clock gates in the netlist")
print(f"{gates} clock gates, {moved} of them reconnected to scan_mode")

with open(arguments.output, "w") as output:
    output.write(text)
