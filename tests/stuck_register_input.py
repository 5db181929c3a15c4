#!/usr/bin/env python3
# ==========================================================================
# stuck_register_input.py - netlist copy with one register's D held at 0
# ==========================================================================

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("netlist", help="netlist to copy")
parser.add_argument("output", help="netlist to write")
parser.add_argument("--instance", required=True, help="flip-flop whose D is held at 0, as named in the netlist")
arguments = parser.parse_args()

with open(arguments.netlist) as netlist_file:
    text = netlist_file.read()

name = "\\" + arguments.instance + " " if not re.fullmatch(r"\w+", arguments.instance) else arguments.instance
instance_pattern = re.compile(r"^\s*(sg13g2_s?df\w+)\s+" + re.escape(name) + r"\s*\((.*?)\);", re.M | re.S)
match = instance_pattern.search(text)
if match is None:
    sys.exit(f"stuck_register_input.py: no flip-flop {arguments.instance} in {arguments.netlist}")

body = match.group(2)
data_pattern = re.compile(r"\.D\(\s*(\\\S+|[^()\s]+)\s*\)")
data = data_pattern.search(body)
if data is None:
    sys.exit(f"stuck_register_input.py: {arguments.instance} has no D connection")

start, end = match.span(2)
text = text[:start] + data_pattern.sub(".D(1'b0)", body, count=1) + text[end:]

with open(arguments.output, "w") as output:
    output.write(text)
print(f"{arguments.instance}: D moved from {data.group(1)} to 1'b0")
