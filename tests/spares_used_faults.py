#!/usr/bin/env python3
# ==========================================================================
# spares_used_faults.py - spare use list with one entry wrong
# ==========================================================================

import argparse
import sys

parser = argparse.ArgumentParser()
parser.add_argument("fault", choices=["omitted", "unused"])
parser.add_argument("source", help="spare use list: instance cell function")
parser.add_argument("target")
parser.add_argument("--spares", required=True, help="spare-cell list of the placement stage")
arguments = parser.parse_args()

lines = open(arguments.source).readlines()
entries = [index for index, line in enumerate(lines) if line.strip() and not line.startswith("#")]
if not entries:
    sys.exit(f"spares_used_faults.py: no entries in {arguments.source}")
used = {lines[index].split()[0] for index in entries}
first = lines[entries[0]].split()
if len(first) != 3:
    sys.exit(f"spares_used_faults.py: unreadable line '{lines[entries[0]].strip()}'")

# The first spare in use is left out of the list
if arguments.fault == "omitted":
    del lines[entries[0]]
    chosen = first[0]

# An idle spare of the same cell and cluster as the first one in use, or
# else of the same cell, is added with that entry's function
else:
    spares = [line.split() for line in open(arguments.spares) if not line.startswith("#") and len(line.split()) == 6]
    clusters = {fields[0]: fields[2] for fields in spares}
    idle = [(fields[2] != clusters.get(first[0]), fields[0]) for fields in spares
            if fields[0] not in used and fields[1] == first[1]]
    if not idle:
        sys.exit(f"spares_used_faults.py: no idle {first[1]} in {arguments.spares}")
    chosen = min(idle)[1]
    lines.append(f"{chosen} {first[1]} {first[2]}\n")

with open(arguments.target, "w") as target:
    target.writelines(lines)
print(chosen)
