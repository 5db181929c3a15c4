#!/usr/bin/env python3
# ==========================================================================
# untie_spare_reset.py - netlist copy with one spare reset released
# ==========================================================================

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("netlist", help="netlist with the spares to copy")
parser.add_argument("output", help="netlist to write")
parser.add_argument("--instance", default="spare_r2c05_dff1", help="spare flip-flop to release")
arguments = parser.parse_args()

with open(arguments.netlist) as netlist_file:
    text = netlist_file.read()

instance_pattern = re.compile(r"^\s*(sg13g2_s?df\w+)\s+" + re.escape(arguments.instance) + r"\s*\((.*?)\);",
                              re.M | re.S)
match = instance_pattern.search(text)
if match is None:
    sys.exit(f"untie_spare_reset.py: no flip-flop {arguments.instance} in {arguments.netlist}")

# Only a reset on the cluster's own tie net is released
body = match.group(2)
reset_pattern = re.compile(r"\.RESET_B\(\s*(\\\S+|[^()\s]+)\s*\)")
reset = reset_pattern.search(body)
if reset is None or not reset.group(1).endswith("_lo"):
    sys.exit(f"untie_spare_reset.py: RESET_B of {arguments.instance} is not on a tie net")

start, end = match.span(2)
text = text[:start] + reset_pattern.sub(".RESET_B(1'b1)", body) + text[end:]

with open(arguments.output, "w") as output:
    output.write(text)
print(f"{arguments.instance}: RESET_B moved from {reset.group(1)} to 1'b1")
