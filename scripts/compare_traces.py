#!/usr/bin/env python3
# ============================================================================
# compare_traces.py - port traces against the reference, cycle by cycle
# ============================================================================

import argparse
import gzip
import pathlib
import re
import sys

CLK_SIGNALS = ["res_tdata", "res_tvalid", "res_tready", "fft_tready", "ring_out_data", "ring_out_valid"]
RING_SIGNALS = ["ring_out_data", "ring_out_valid"]


def read_trace(path):
    header = ""
    clk_changes = []
    ring_changes = []
    length = None
    with gzip.open(path, "rt") as trace:
        for line in trace:
            words = line.split()
            if not words:
                continue
            if words[0] == "#":
                if not header:
                    header = line.strip()
            elif words[0] == "r":
                ring_changes.append((int(words[1]), tuple(words[2:])))
            elif words[0] == "end":
                length = (int(words[1]), int(words[2]))
            else:
                clk_changes.append((int(words[0]), tuple(words[1:])))
    return header, clk_changes, ring_changes, length


def plusargs(header):
    found = re.search(r"plusargs (.*)$", header)
    return found.group(1) if found else None


# Both lists hold a line only where a value changes, so the state of each
# is carried between lines and compared at every cycle where either changes
def first_difference(reference, trial, names):
    cycles = sorted({cycle for cycle, _ in reference} | {cycle for cycle, _ in trial})
    reference_at = dict(reference)
    trial_at = dict(trial)
    reference_state = None
    trial_state = None
    for cycle in cycles:
        reference_state = reference_at.get(cycle, reference_state)
        trial_state = trial_at.get(cycle, trial_state)
        if reference_state != trial_state:
            for index, name in enumerate(names):
                was = reference_state[index] if reference_state else "none"
                now = trial_state[index] if trial_state else "none"
                if was != now:
                    return cycle, name, was, now
    return None


def compare(reference_path, trial_path):
    reference_header, reference_clk, reference_ring, reference_length = read_trace(reference_path)
    trial_header, trial_clk, trial_ring, trial_length = read_trace(trial_path)

    if plusargs(reference_header) != plusargs(trial_header):
        return f"plusargs differ: {plusargs(reference_header)} against {plusargs(trial_header)}"

    difference = first_difference(reference_clk, trial_clk, CLK_SIGNALS)
    if difference:
        cycle, name, was, now = difference
        return f"differs at cycle {cycle}: {name} {now}, reference {was}"

    difference = first_difference(reference_ring, trial_ring, RING_SIGNALS)
    if difference:
        cycle, name, was, now = difference
        return f"differs at ring_clk cycle {cycle}: {name} {now}, reference {was}"

    if trial_length is None:
        return "trace has no end line, so the run did not finish"
    if reference_length != trial_length:
        return f"run length differs: {trial_length[0]} clk cycles, reference {reference_length[0]}"

    return None


# A listed change names the run, the first differing cycle, the signal, the
# values of the trial and the reference there, and the case behind it
def read_changes(path):
    changes = {}
    if path is None:
        return changes
    for line in path.read_text().splitlines():
        if not line.strip() or line.startswith("#"):
            continue
        words = line.split(maxsplit=5)
        if len(words) != 6:
            raise SystemExit(f"unreadable change line: {line}")
        run, cycle, name, now, was, case = words
        changes[run] = (f"differs at cycle {cycle}: {name} {now}, reference {was}", case)
    return changes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reference", type=pathlib.Path)
    parser.add_argument("trial", type=pathlib.Path)
    parser.add_argument("--changes", type=pathlib.Path)
    arguments = parser.parse_args()
    changes = read_changes(arguments.changes)

    reference_names = {path.name for path in arguments.reference.glob("*.trace.gz")}
    trial_names = {path.name for path in arguments.trial.glob("*.trace.gz")}
    if not reference_names:
        print(f"no reference traces in {arguments.reference}")
        print("OUTPUT TRACES FAIL")
        return 1

    failed = 0
    for name in sorted(reference_names | trial_names):
        run = name.removesuffix(".trace.gz")
        if name not in trial_names:
            result = "trace missing"
        elif name not in reference_names:
            result = "no reference trace"
        else:
            result = compare(arguments.reference / name, arguments.trial / name)
        if run in changes:
            expected, case = changes.pop(run)
            if result == expected:
                print(f"change {run:28s} {result} ({case})")
                continue
            result = f"{result or 'same as the reference'}, listed change: {expected}"
        if result:
            failed += 1
            print(f"FAIL  {run:30s} {result}")
        else:
            print(f"same  {run}")
    for run, (expected, case) in sorted(changes.items()):
        failed += 1
        print(f"FAIL  {run:30s} listed change has no trace: {expected}")

    print(f"{len(reference_names)} reference traces, {failed} failed")
    print("OUTPUT TRACES " + ("FAIL" if failed else "PASS"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
