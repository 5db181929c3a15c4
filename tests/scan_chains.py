#!/usr/bin/env python3
# ==========================================================================
# scan_chains.py - chain lengths for the scan shift testbench
# ==========================================================================

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("report", help="stitching report (scan_chains.rpt)")
parser.add_argument("output", help="include file to write")
arguments = parser.parse_args()

# Report rows
row_pattern = re.compile(r"^\s*(\d+)\s+(\w+)\s+(\d+)\s")
chains = {}
with open(arguments.report) as report:
    for line in report:
        match = row_pattern.match(line)
        if match:
            chains[int(match.group(1))] = int(match.group(3))

if not chains or sorted(chains) != list(range(len(chains))):
    sys.exit(f"scan_chains.py: no numbered chains 0..N-1 in {arguments.report}")

# Include file
count = len(chains)
lengths = ", ".join(str(chains[index]) for index in range(count))
with open(arguments.output, "w") as output:
    output.write("// " + "=" * 74 + "\n")
    output.write("// scan_chains.svh - chains of the netlist, by tests/scan_chains.py\n")
    output.write("// " + "=" * 74 + "\n\n")
    output.write(f"localparam int CHAINS = {count};\n")
    output.write(f"localparam int CHAIN_LENGTH [CHAINS] = '{{{lengths}}};\n")
