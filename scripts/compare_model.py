#!/usr/bin/env python3
# ==========================================================================
# compare_model.py - model against flat port timing, by corner
# ==========================================================================
"""Join the port tables of compare_model.tcl and mark differences over 1%."""

import argparse
import sys

CHECKS = {
    "setup": "setup at input",
    "hold": "hold at input",
    "out_max": "clock to output, late",
    "out_min": "clock to output, early",
}


def read_table(path):
    rows = {}
    with open(path) as table:
        header = table.readline().split()
        if header != ["check", "port", "clock", "ns"]:
            sys.exit(f"{path}: not a port table")
        for number, line in enumerate(table, start=2):
            fields = line.split()
            if len(fields) != 4 or fields[0] not in CHECKS:
                sys.exit(f"{path}:{number}: cannot read '{line.rstrip()}'")
            rows[tuple(fields[:3])] = float(fields[3])
    if not rows:
        sys.exit(f"{path}: no ports")
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--flat", required=True)
    parser.add_argument("--model", required=True)
    parser.add_argument("--corner", required=True)
    parser.add_argument("--limit-pct", type=float, default=1.0)
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    flat = read_table(arguments.flat)
    model = read_table(arguments.model)
    missing = sorted(set(flat) ^ set(model))

    # Largest difference of each check, in ns and in percent
    lines = []
    worst = {}
    percents = {}
    marked = 0
    for key in sorted(flat.keys() & model.keys(), key=lambda k: (list(CHECKS).index(k[0]), k[2], k[1])):
        difference = model[key] - flat[key]
        base = abs(flat[key])
        percent = 100.0 * abs(difference) / base if base > 0 else (0.0 if difference == 0 else float("inf"))
        mark = "*" if percent > arguments.limit_pct else ""
        marked += bool(mark)
        lines.append(f"{key[0]:<8} {key[1]:<18} {key[2]:<9} {flat[key]:9.4f} {model[key]:9.4f} "
                     f"{difference:9.4f} {percent:8.2f} {mark}")
        check = key[0]
        percents.setdefault(check, []).append(percent)
        if check not in worst or abs(difference) > abs(worst[check][1]):
            worst[check] = (key, difference, percent)

    with open(arguments.report, "w") as report:
        report.write(f"corner {arguments.corner}: model against flat timing, ns, "
                     f"'*' where the difference exceeds {arguments.limit_pct:g}%\n\n")
        report.write(f"{'check':<24} {'ports':>5} {'marked':>6} {'worst port':<28} {'flat':>9} "
                     f"{'model':>9} {'diff':>9} {'%':>8} {'max %':>8}\n")
        for check, label in CHECKS.items():
            count = sum(1 for line in lines if line.startswith(check + " "))
            flagged = sum(1 for line in lines if line.startswith(check + " ") and line.endswith("*"))
            largest = max(percents[check]) if percents.get(check) else 0.0
            if check not in worst:
                report.write(f"{label:<24} {0:>5}\n")
                continue
            key, difference, percent = worst[check]
            report.write(f"{label:<24} {count:>5} {flagged:>6} {key[1] + ' (' + key[2] + ')':<28} "
                         f"{flat[key]:9.4f} {model[key]:9.4f} {difference:9.4f} {percent:8.2f} {largest:8.2f}\n")
        report.write("\n")
        for key in missing:
            side = "flat" if key in flat else "model"
            report.write(f"MISSING {key[0]} {key[1]} {key[2]}: only in the {side} timing\n")
        report.write(f"\n{'check':<8} {'port':<18} {'clock':<9} {'flat':>9} {'model':>9} "
                     f"{'diff':>9} {'%':>8}\n")
        report.write("\n".join(lines) + "\n")

    print(f"corner {arguments.corner}: {len(lines)} port checks, {marked} over "
          f"{arguments.limit_pct:g}%, {len(missing)} missing")
    return 0


if __name__ == "__main__":
    sys.exit(main())
