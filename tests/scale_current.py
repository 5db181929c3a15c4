#!/usr/bin/env python3
# ==========================================================================
# scale_current.py - current files with one segment scaled up
# ==========================================================================

import argparse
import glob
import os
import shutil
import sys

parser = argparse.ArgumentParser()
parser.add_argument("ir_dir", help="folder of NET.current.csv files")
parser.add_argument("output_dir", help="folder to write the copies to")
parser.add_argument("--factor", type=float, default=100.0)
arguments = parser.parse_args()

current_files = sorted(glob.glob(os.path.join(arguments.ir_dir, "*.current.csv")))
if not current_files:
    sys.exit(f"scale_current.py: no *.current.csv in {arguments.ir_dir}")
os.makedirs(arguments.output_dir, exist_ok=True)
for current_file in current_files[1:]:
    shutil.copy(current_file, arguments.output_dir)

# The largest current of the first net
with open(current_files[0]) as source:
    lines = source.readlines()
largest = max(range(1, len(lines)), key=lambda index: abs(float(lines[index].rsplit(",", 1)[1])))
fields = lines[largest].rstrip("\n").rsplit(",", 1)
scaled = float(fields[1]) * arguments.factor
lines[largest] = f"{fields[0]},{scaled:.4e}\n"
with open(os.path.join(arguments.output_dir, os.path.basename(current_files[0])), "w") as output:
    output.writelines(lines)
print(f"{os.path.basename(current_files[0])} row {largest}: {fields[1]} A scaled to {scaled:.4e} A")
