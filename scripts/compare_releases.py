#!/usr/bin/env python3
# ==========================================================================
# compare_releases.py - sign-off figures of two releases by grade
# ==========================================================================

import argparse
import json
import sys

CORNERS = (("slow", "slow_1p08V_125C"), ("typical", "typ_1p20V_25C"), ("fast", "fast_1p32V_m40C"))

# Label, figure, format; a figure missing from either report fails the table
ROWS = [("power at the workload, mW", "power_mw", "{:.3f}"),
        ("  clock", "clock_power_mw", "{:.3f}"),
        ("  sequential", "sequential_power_mw", "{:.3f}"),
        ("  combinational", "combinational_power_mw", "{:.3f}"),
        ("  banks", "macro_power_mw", "{:.3f}"),
        ("  leakage", "leakage_power_mw", "{:.3f}"),
        ("workload, ns", "workload_ns", "{:,.3f}"),
        ("workload energy, nJ", "workload_energy_nj", "{:,.1f}")]
for mode in ("func", "shift"):
    for check in ("setup", "hold"):
        for name, corner in CORNERS:
            ROWS.append((f"{check}, {mode}, {name}, ns", f"{check}_slack_{mode}_{corner}_ns", "{:+.3f}"))
for name, corner in CORNERS:
    ROWS.append((f"clk arrival, {name}, ns", f"clock_arrival_clk_func_{corner}_ns", "{:.3f}"))
ROWS += [("clock skew (registers), ns", "clock_skew_ns", "{:.3f}"),
         ("port skew, ns", "port_skew_ns", "{:.3f}"),
         ("clock slew, typical, ps", "clock_slew_ps", "{:.1f}"),
         ("IR drop, worst rail, %", "ir_drop_pct", "{:.3f}"),
         ("cells after synthesis", "synth_cells", "{:,.0f}"),
         ("placed cells", "placed_cells", "{:,.0f}"),
         ("registers", "registers", "{:,.0f}"),
         ("cell area, um2", "cell_area_um2", "{:,.0f}"),
         ("utilization, %", "utilisation_pct", "{:.2f}"),
         ("wire length, um", "wire_length_um", "{:,.0f}"),
         ("DRC markers", "drc_violations", "{:.0f}"),
         ("mutants, all, %", "mutants_percent", "{:.1f}"),
         ("mutants, control, %", "control_mutants_percent", "{:.1f}"),
         ("lines covered, %", "lines_percent", "{:.3f}"),
         ("branches covered, %", "branches_percent", "{:.3f}"),
         ("step overhead, cycles", "step_overhead_cycles", "{:.0f}")]


def figures(path):
    with open(path) as stream:
        report = json.load(stream)
    if "figures" not in report:
        sys.exit(f"compare_releases.py: {path} has no figures")
    return report["figures"]


parser = argparse.ArgumentParser()
parser.add_argument("--before", nargs=2, action="append", required=True, metavar=("GRADE", "REPORT"))
parser.add_argument("--after", nargs=2, action="append", required=True, metavar=("GRADE", "REPORT"))
parser.add_argument("--names", nargs=2, default=["before", "after"], metavar=("BEFORE", "AFTER"))
arguments = parser.parse_args()

before = {grade: figures(path) for grade, path in arguments.before}
after = {grade: figures(path) for grade, path in arguments.after}
grades = [grade for grade, _ in arguments.before]
if sorted(grades) != sorted(after):
    sys.exit("compare_releases.py: the two releases name different grades")

header = ["Figure"] + [f"{grade} MHz {name}" for grade in grades for name in arguments.names]
rows = []
missing = []
for label, key, form in ROWS:
    row = [label]
    for grade in grades:
        for side in (before[grade], after[grade]):
            if key not in side or side[key] is None:
                missing.append(f"{key} ({grade} MHz)")
                row.append("-")
            else:
                row.append(form.format(side[key]))
    rows.append(row)
if missing:
    sys.exit(f"compare_releases.py: figures missing: {', '.join(sorted(set(missing)))}")

widths = [max(len(row[index]) for row in rows + [header]) for index in range(len(header))]
rule = "  ".join("=" * width for width in widths)
print(rule)
print("  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip())
print(rule)
for row in rows:
    print("  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
print(rule)
