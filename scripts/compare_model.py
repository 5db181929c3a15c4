#!/usr/bin/env python3
# ==========================================================================
# compare_model.py - model against flat port timing, by corner
# ==========================================================================
"""Join the port tables of compare_model.tcl, mark differences over 1% and
fail where the model's minimum period lies below sign-off's figure."""

import argparse
import math
import sys

CHECKS = {
    "setup": "setup at input",
    "hold": "hold at input",
    "out_max": "clock to output, late",
    "out_min": "clock to output, early",
}


def read_table(path):
    rows = {}
    periods = {}
    with open(path) as table:
        header = table.readline().split()
        if header != ["check", "port", "clock", "ns"]:
            sys.exit(f"{path}: not a port table")
        for number, line in enumerate(table, start=2):
            fields = line.split()
            if len(fields) == 4 and fields[0] == "min_period":
                periods[fields[2]] = float(fields[3])
                continue
            if len(fields) != 4 or fields[0] not in CHECKS:
                sys.exit(f"{path}:{number}: cannot read '{line.rstrip()}'")
            rows[tuple(fields[:3])] = float(fields[3])
    if not rows:
        sys.exit(f"{path}: no ports")
    return rows, periods


def read_periods(path):
    figures = {}
    with open(path) as table:
        header = table.readline().split()
        if header[:4] != ["clock", "period", "slack", "min_period"]:
            sys.exit(f"{path}: not a period table")
        for line in table:
            fields = line.split()
            figures[fields[0]] = (float(fields[1]), float(fields[3]))
    if not figures:
        sys.exit(f"{path}: no clocks")
    return figures


def compare_ports(flat, model, limit):
    """Rows of the port checks, the worst of each check and the keys on one side only."""
    lines = []
    worst = {}
    percents = {}
    for key in sorted(flat.keys() & model.keys(), key=lambda k: (list(CHECKS).index(k[0]), k[2], k[1])):
        difference = model[key] - flat[key]
        base = abs(flat[key])
        percent = 100.0 * abs(difference) / base if base > 0 else (0.0 if difference == 0 else math.inf)
        mark = "*" if percent > limit else ""
        lines.append((key, f"{key[0]:<8} {key[1]:<18} {key[2]:<9} {flat[key]:9.4f} {model[key]:9.4f} "
                           f"{difference:9.4f} {percent:8.2f} {mark}", bool(mark)))
        percents.setdefault(key[0], []).append(percent)
        if key[0] not in worst or abs(difference) > abs(worst[key[0]][1]):
            worst[key[0]] = (key, difference, percent)
    missing = sorted(set(flat) ^ set(model))
    return lines, worst, percents, missing


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--corner", required=True)
    parser.add_argument("--mode", default="func")
    parser.add_argument("--table", nargs=3, action="append", required=True, metavar=("GRADE", "FLAT", "MODEL"),
                        help="port tables of flat timing and of the model at one grade")
    parser.add_argument("--period", nargs=2, action="append", required=True, metavar=("GRADE", "FILE"),
                        help="sign-off minimum periods of flat timing at one grade")
    parser.add_argument("--limit-pct", type=float, default=1.0)
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    # --------------------------------------------------------------------
    # Minimum period: the model's against flat timing at every grade
    # --------------------------------------------------------------------
    tables = []
    for grade, flat_path, model_path in arguments.table:
        flat, _ = read_table(flat_path)
        model, periods = read_table(model_path)
        tables.append((grade, flat, model, periods))
    model_periods = {}
    for grade, _, _, periods in tables:
        for clock, value in periods.items():
            if model_periods.setdefault(clock, value) != value:
                sys.exit(f"the model's minimum period of {clock} differs between its tables")

    period_rows = []
    failures = 0
    for grade, path in arguments.period:
        for clock, (period, figure) in read_periods(path).items():
            model = model_periods.get(clock)
            if model is None:
                verdict = "FAIL none in the model"
            elif model < figure:
                verdict = "FAIL below flat timing"
            else:
                verdict = "PASS"
            failures += verdict.startswith("FAIL")
            model_text = f"{model:9.4f}" if model is not None else f"{'-':>9}"
            difference = f"{model - figure:+9.4f}" if model is not None else f"{'-':>9}"
            period_rows.append(f"{clock:<10} {grade:>5} {period:9.4f} {figure:9.4f} {model_text} {difference}  {verdict}")

    # --------------------------------------------------------------------
    # Port checks at each grade
    # --------------------------------------------------------------------
    summaries = []
    details = []
    marked = 0
    missing_count = 0
    for grade, flat, model, _ in tables:
        lines, worst, percents, missing = compare_ports(flat, model, arguments.limit_pct)
        marked += sum(flag for _, _, flag in lines)
        missing_count += len(missing)
        summary = [f"grade {grade}",
                   f"{'check':<24} {'ports':>5} {'marked':>6} {'worst port':<28} {'flat':>9} "
                   f"{'model':>9} {'diff':>9} {'%':>8} {'max %':>8}"]
        for check, label in CHECKS.items():
            rows = [line for key, line, _ in lines if key[0] == check]
            flagged = sum(flag for key, _, flag in lines if key[0] == check)
            if check not in worst:
                summary.append(f"{label:<24} {0:>5}")
                continue
            key, difference, percent = worst[check]
            summary.append(f"{label:<24} {len(rows):>5} {flagged:>6} {key[1] + ' (' + key[2] + ')':<28} "
                           f"{flat[key]:9.4f} {model[key]:9.4f} {difference:9.4f} {percent:8.2f} "
                           f"{max(percents[check]):8.2f}")
        for key in missing:
            side = "flat" if key in flat else "model"
            summary.append(f"MISSING {key[0]} {key[1]} {key[2]}: only in the {side} timing")
        summaries.append("\n".join(summary))
        details.append(f"grade {grade}\n{'check':<8} {'port':<18} {'clock':<9} {'flat':>9} {'model':>9} "
                       f"{'diff':>9} {'%':>8}\n" + "\n".join(line for _, line, _ in lines))

    with open(arguments.report, "w") as report:
        report.write(f"corner {arguments.corner}, mode {arguments.mode}: model against flat timing, ns, "
                     f"'*' where the difference exceeds {arguments.limit_pct:g}%\n\n")
        report.write("minimum period, flat with the committed constraints against the model\n")
        report.write(f"{'clock':<10} {'grade':>5} {'period':>9} {'flat':>9} {'model':>9} {'diff':>9}  verdict\n")
        report.write("\n".join(period_rows) + "\n\n")
        report.write("\n\n".join(summaries) + "\n\n")
        report.write("Port checks\n\n")
        report.write("\n\n".join(details) + "\n")

    grades = " and ".join(grade for grade, _, _, _ in tables)
    print(f"corner {arguments.corner}, mode {arguments.mode}: {sum(len(t[1]) for t in tables)} port checks "
          f"at grade {grades}, {marked} over {arguments.limit_pct:g}%, {missing_count} missing; "
          f"{len(period_rows) - failures} of {len(period_rows)} minimum periods at or above flat timing")
    if failures:
        for row in period_rows:
            if "FAIL" in row:
                print(row)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
