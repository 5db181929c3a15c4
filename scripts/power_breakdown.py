#!/usr/bin/env python3
# ==========================================================================
# power_breakdown.py - sign-off power by kind, unit and clock group
# ==========================================================================

import argparse
import csv
import json
import os
import re
import statistics
import sys
from collections import Counter, defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import power_netlist  # noqa: E402

PHASES = ("configuration", "fill", "search", "idle")
KINDS = ("clock tree and gates", "register clock pins", "register data", "combinational", "banks", "leakage")

parser = argparse.ArgumentParser()
parser.add_argument("instances", help="instances.tsv of the sign-off power check")
parser.add_argument("--report", required=True, help="report.json of the same run")
parser.add_argument("--netlist", required=True, help="final netlist of the layout")
parser.add_argument("--liberty", action="append", required=True, help="typical Liberty, cells and macros")
parser.add_argument("--activity", help="activity table of the same workload and period")
parser.add_argument("--candidates", help="candidate changes to estimate")
parser.add_argument("--clock-slew", type=float, default=0.05, help="clock transition at the sinks in ns")
parser.add_argument("--tolerance", type=float, default=0.001, help="largest relative error of the kinds' sum")
parser.add_argument("--grade", default="", help="speed grade named in the tables")
parser.add_argument("--tables", required=True, help="reStructuredText tables to write")
parser.add_argument("--groups", help="register groups to write as TSV")
parser.add_argument("--summary", help="figures, kinds, units, clock groups, elements and estimates as TSV")
arguments = parser.parse_args()
sys.setrecursionlimit(20000)


def fail(message):
    sys.exit(f"power_breakdown.py: FAIL {message}")


def mw(watts):
    return watts * 1e3


# ==========================================================================
# Inputs
# ==========================================================================

cells = power_netlist.read_liberty(arguments.liberty)
netlist = power_netlist.read_netlist(arguments.netlist, cells)
tree = power_netlist.ClockTree(netlist, cells)

with open(arguments.report) as stream:
    report = json.load(stream)
figures = report.get("figures", report)
total_mw = figures["power_mw"]
period = {"clk": figures["period_clk_ns"] * 1e-9, "ring_clk": figures["period_ring_clk_ns"] * 1e-9}

power = {}
with open(arguments.instances) as stream:
    for row in csv.DictReader(stream, delimiter="\t"):
        power[row["instance"]] = {key: float(row[key + "_w"]) for key in ("internal", "switching", "leakage")}

activity = defaultdict(dict)
bit_match = {}
cycles = {}
first_cycle = None
if arguments.activity:
    with open(arguments.activity) as stream:
        rows = [line for line in stream if not line.startswith("#")]
    for row in csv.DictReader(rows, delimiter="\t"):
        if row["record"] == "bits":
            bit_match[row["name"]] = [float(value) for value in row["match"].split(",")]
            continue
        values = [float(row[key]) for key in PHASES + ("run",)]
        if row["record"] == "cycles":
            cycles[row["name"]] = [int(value) for value in values]
        elif row["record"] == "first":
            first_cycle = [int(value) for value in values]
        else:
            entry = dict(zip(PHASES + ("run",), values))
            entry["match"] = None if row["match"] == "-" else float(row["match"])
            activity[row["record"]][row["name"]] = entry

# ==========================================================================
# Classes of instance
# ==========================================================================

PHYSICAL = re.compile(r"^sg13g2_(fill|decap|antenna)")


def outputs_used(name, cell):
    instance = netlist.instances[name]
    for pin in cell.outputs:
        for load, _ in netlist.loads.get(instance.pins.get(pin.name), []):
            if not load.startswith("spare_"):
                return True
    return False


classes = {}
unclassified = []
for name, instance in netlist.instances.items():
    cell = cells.get(instance.cell)
    if name in tree.gates:
        classes[name] = "clock gate"
    elif name in tree.tree:
        classes[name] = "clock buffer"
    elif name in tree.sinks and cell is not None and cell.flop:
        classes[name] = "register"
    elif name in tree.sinks and cell is not None and cell.macro:
        classes[name] = "bank"
    elif PHYSICAL.match(instance.cell):
        classes[name] = "fill and antenna"
    elif cell is None:
        unclassified.append(f"{name} ({instance.cell}): no Liberty cell")
    elif name.startswith("spare_") and not outputs_used(name, cell):
        classes[name] = "unused spare"
    elif cell.sequential:
        unclassified.append(f"{name} ({instance.cell}): sequential cell off the clock tree")
    else:
        classes[name] = "logic"
for name, pin, net in tree.strays:
    unclassified.append(f"{name}/{pin}: clock net {net} reaches a pin that is no clock pin or repeater input")

missing = [name for name in netlist.instances if name not in power]
extra = [name for name in power if name not in netlist.instances]
for name in missing:
    power[name] = {"internal": 0.0, "switching": 0.0, "leakage": 0.0}
for name in extra:
    unclassified.append(f"{name}: in the power table, not in the netlist")


def active(name):
    return power[name]["internal"] + power[name]["switching"]


# ==========================================================================
# Clock-pin power of a register
# ==========================================================================

# Sign-off charges every clock cycle of a flop the clock pin's table without
# a condition and, weighted by the chance that its condition holds, the
# table for D equal to Q. That chance is taken from both pins' probability
# of a one as if they were independent, so it is the hold match of the
# activity table. Registers that never switch calibrate the scale.
def hold_match(name):
    group, element, bit = power_netlist.register_place(power_netlist.rtl_register_name(netlist, name))
    values = bit_match.get(power_netlist.element_name(group, element), [])
    return values[bit] if bit < len(values) else 1.0


pin_energy = {}
match_of = {}
samples = []
for name, kind in classes.items():
    if kind != "register":
        continue
    cell_name = netlist.instances[name].cell
    if cell_name not in pin_energy:
        default, held = power_netlist.clock_pin_energy(cells[cell_name], arguments.clock_slew)
        pin_energy[cell_name] = (default * 1e-12, held * 1e-12)
    match_of[name] = hold_match(name)
    if tree.gate[name] is None and power[name]["switching"] == 0.0 and power[name]["internal"] > 0.0:
        default, held = pin_energy[cell_name]
        samples.append(power[name]["internal"] * period[tree.root[name]] / (default + match_of[name] * held))
if not samples:
    fail("no ungated register without output switching to calibrate the clock pin on")
scale = statistics.median(samples)


def cycle_energy(name):
    default, held = pin_energy[netlist.instances[name].cell]
    return scale * (default + match_of[name] * held)


# ==========================================================================
# Clock groups and duty
# ==========================================================================

children = defaultdict(list)
for name, parent in tree.parent.items():
    children[parent].append(name)

registers_of = defaultdict(list)
for name, kind in classes.items():
    if kind == "register":
        registers_of[tree.gate[name] or tree.root[name]].append(name)


def frequency(name):
    return 1.0 / period[tree.root[name]]


# Without a measured duty, the gate's quietest register bounds it
def duty_bound(gate):
    members = registers_of[gate]
    if not members:
        return 0.0
    lowest = min(power[name]["internal"] / (cycle_energy(name) * frequency(name)) for name in members)
    return min(1.0, lowest)


duty = {}
for gate in tree.gates:
    label = gate.replace(".u_cell", "")
    if not arguments.activity:
        duty[gate] = duty_bound(gate)
    elif label in activity["gate"]:
        duty[gate] = activity["gate"][label]["run"]
    else:
        fail(f"the activity table has no duty for {label}")


def clock_duty(name):
    return duty[tree.gate[name]] if tree.gate[name] else 1.0


clock_share = {}
clipped = []
for name, kind in classes.items():
    if kind != "register":
        continue
    share = cycle_energy(name) * frequency(name) * clock_duty(name)
    if share > power[name]["internal"]:
        clipped.append(name)
        share = power[name]["internal"]
    clock_share[name] = share

# ==========================================================================
# Clock tree shares
# ==========================================================================


def pin_capacitance(name):
    cell = cells[netlist.instances[name].cell]
    pin = cell.clock_pin() if name in tree.sinks or name in tree.gates else cell.inputs[0].name
    return cell.pins[pin].capacitance


def endpoints_below(name):
    found = []
    pending = list(children[name])
    while pending:
        node = pending.pop()
        if node in tree.sinks or node in tree.gates:
            found.append(node)
        else:
            pending.extend(children[node])
    return found


# Each root buffer is shared by the sinks and gates below it, and each
# buffer or gate that drives sinks directly gives each of them its leaf
# share, both by clock pin capacitance. A buffer with nothing below it
# stays with the root tree.
root_share = defaultdict(float)
dangling = []
for name in tree.tree:
    if tree.gate[name] is not None:
        continue
    endpoints = endpoints_below(name)
    if not endpoints:
        dangling.append(name)
        continue
    weights = {endpoint: pin_capacitance(endpoint) for endpoint in endpoints}
    total_weight = sum(weights.values())
    for endpoint, weight in weights.items():
        root_share[endpoint] += active(name) * weight / total_weight

leaf_share = defaultdict(float)
leaf_drivers = set()
for name in list(tree.tree) + list(tree.gates):
    loads = [child for child in children[name] if child in tree.sinks]
    if not loads:
        continue
    leaf_drivers.add(name)
    every = sum(pin_capacitance(child) for child in children[name])
    driven = active(name) if name in tree.tree else power[name]["switching"]
    for load in loads:
        leaf_share[load] += driven * pin_capacitance(load) / every

# ==========================================================================
# Kinds
# ==========================================================================

kinds = defaultdict(float)
kind_count = Counter()
for name, kind in classes.items():
    kinds["leakage"] += power[name]["leakage"]
    if kind in ("clock gate", "clock buffer"):
        target = "clock tree and gates"
        kinds[target] += active(name)
    elif kind == "register":
        kinds["register clock pins"] += clock_share[name]
        kinds["register data"] += active(name) - clock_share[name]
        kind_count["register clock pins"] += 1
        target = "register data"
    elif kind == "bank":
        target = "banks"
        kinds[target] += active(name)
    else:
        target = "combinational"
        kinds[target] += active(name)
    kind_count[target] += 1
kind_count["leakage"] = len(classes)

class_count = Counter(classes.values())
print("classes: " + ", ".join(f"{kind} {count}" for kind, count in sorted(class_count.items())))

for line in unclassified[:40]:
    print(f"unclassified: {line}")
if not unclassified:
    print("unclassified: none")
if missing:
    print(f"{len(missing)} netlist instances have no row in {os.path.basename(arguments.instances)}, "
          f"such as {missing[0]}")

kinds_total = mw(sum(kinds.values()))
error = abs(kinds_total - total_mw) / total_mw
print(f"kinds sum to {kinds_total:.3f} mW against power_mw {total_mw:.3f} mW ({100 * error:.4f} %)")
if error > arguments.tolerance:
    fail(f"the kinds sum to {kinds_total:.3f} mW, {100 * error:.3f} % off the report's {total_mw:.3f} mW")
if unclassified or missing:
    fail(f"{len(unclassified)} instances are unclassified and {len(missing)} have no power")

# ==========================================================================
# Units
# ==========================================================================

# Cells without a hierarchical name (repair and hold buffers, used spares,
# ties) go to the unit that drives them, ties to the unit that they drive
unit_memo = {}


def unit_name(name):
    head = name.split(".")[0]
    return "gen_gold[0..7]" if head.startswith("gen_gold[") else head


def driver_unit(name, trail=()):
    if name in unit_memo:
        return unit_memo[name]
    if "." in name and not name.startswith("spare_"):
        return unit_memo.setdefault(name, unit_name(name))
    if name in trail:
        return None
    instance = netlist.instances[name]
    cell = cells[instance.cell]
    outputs = {pin.name for pin in cell.outputs}
    votes = Counter()
    for pin, net in instance.pins.items():
        if pin in outputs or net is None:
            continue
        for member in net if isinstance(net, list) else [net]:
            source = netlist.driver.get(member)
            if member in netlist.ports:
                votes["top level"] += 1
            elif source:
                found = driver_unit(source[0], trail + (name,))
                if found:
                    votes[found] += 1
    if not votes:
        for pin in outputs:
            for load, _ in netlist.loads.get(instance.pins.get(pin), []):
                found = driver_unit(load, trail + (name,))
                if found:
                    votes[found] += 1
    result = votes.most_common(1)[0][0] if votes else "top level"
    unit_memo[name] = result
    return result


def owner_unit(name):
    kind = classes[name]
    if kind == "register":
        return unit_name(power_netlist.rtl_register_name(netlist, name)) if name.startswith("spare_") \
            else unit_name(name)
    if kind in ("clock buffer", "clock gate") and tree.gate[name] is not None:
        return unit_name(tree.gate[name])
    if kind == "clock buffer":
        return "clock root trees"
    if kind == "unused spare":
        return "unused spares"
    if kind == "fill and antenna":
        return "fill and antenna"
    return driver_unit(name)


units = defaultdict(lambda: defaultdict(float))
for name, kind in classes.items():
    row = units[owner_unit(name)]
    row["cells"] += 1
    row["leakage"] += power[name]["leakage"]
    if kind in ("clock gate", "clock buffer"):
        row["clock tree and gates"] += active(name)
    elif kind == "register":
        row["registers"] += 1
        row["register clock pins"] += clock_share[name]
        row["register data"] += active(name) - clock_share[name]
    elif kind == "bank":
        row["banks"] += active(name)
    else:
        row["combinational"] += active(name)

# Root trees go to the units of the sinks and gates below them
for endpoint, share in root_share.items():
    units[owner_unit(endpoint)]["clock tree and gates"] += share
    units["clock root trees"]["clock tree and gates"] -= share


def unit_total(row):
    return sum(row[key] for key in KINDS)


unit_sum = mw(sum(unit_total(row) for row in units.values()))
if abs(unit_sum - kinds_total) > 1e-6 * kinds_total:
    fail(f"the units sum to {unit_sum:.4f} mW against {kinds_total:.4f} mW")

# ==========================================================================
# Clock groups
# ==========================================================================

groups = []
for root in ("clk", "ring_clk"):
    buffers = [name for name in tree.tree if tree.gate[name] is None and tree.root[name] == root]
    groups.append({
        "group": f"{root} root tree", "gate": None, "registers": 0, "duty": 1.0, "bound": None,
        "gate_mw": 0.0, "buffers": len(buffers), "tree_mw": mw(sum(active(name) for name in buffers)),
        "leaf_mw": mw(sum(power[name]["switching"] for name in buffers if name in leaf_drivers)),
        "clock_mw": 0.0, "data_mw": 0.0,
    })
for key in sorted(registers_of, key=lambda item: (item in tree.gates, item)):
    members = registers_of[key]
    is_gate = key in tree.gates
    buffers = [name for name in tree.tree if tree.gate[name] == key] if is_gate else []
    leaf = [name for name in buffers + [key] if name in leaf_drivers]
    groups.append({
        "group": key.replace(".u_cell", "") if is_gate else f"{key} ungated",
        "gate": key if is_gate else None,
        "registers": len(members),
        "duty": duty[key] if is_gate else 1.0,
        "bound": duty_bound(key) if is_gate else None,
        "gate_mw": mw(active(key)) if is_gate else 0.0,
        "buffers": len(buffers),
        "tree_mw": mw(sum(active(name) for name in buffers)),
        "leaf_mw": mw(sum(power[name]["switching"] for name in leaf)),
        "clock_mw": mw(sum(clock_share[name] for name in members)),
        "data_mw": mw(sum(active(name) - clock_share[name] for name in members)),
    })
for gate in sorted(tree.gates):
    if gate not in registers_of:
        groups.append({"group": gate.replace(".u_cell", ""), "gate": gate, "registers": 0, "duty": duty[gate],
                       "bound": 0.0, "gate_mw": mw(active(gate)), "buffers": 0, "tree_mw": 0.0, "leaf_mw": 0.0,
                       "clock_mw": 0.0, "data_mw": 0.0})
for entry in groups:
    entry["total_mw"] = entry["gate_mw"] + entry["tree_mw"] + entry["clock_mw"] + entry["data_mw"]
group_sum = sum(entry["total_mw"] for entry in groups)
register_and_tree = mw(kinds["clock tree and gates"] + kinds["register clock pins"] + kinds["register data"])
if abs(group_sum - register_and_tree) > 1e-6 * register_and_tree:
    fail(f"the clock groups sum to {group_sum:.4f} mW against {register_and_tree:.4f} mW")

# ==========================================================================
# Register groups by RTL name and clock
# ==========================================================================

elements = defaultdict(lambda: defaultdict(float))
for name, kind in classes.items():
    if kind != "register":
        continue
    group, element, _ = power_netlist.register_place(power_netlist.rtl_register_name(netlist, name))
    clock = (tree.gate[name] or tree.root[name]).replace(".u_cell", "")
    row = elements[(group, element, clock)]
    row["registers"] += 1
    row["clock_mw"] += mw(clock_share[name])
    row["leaf_mw"] += mw(leaf_share[name])
    row["data_mw"] += mw(active(name) - clock_share[name])
    row["output_mw"] += mw(power[name]["switching"])
    row["with_hold"] += 1 if re.search(r"\$_S?DFFE_", name) else 0

register_groups = defaultdict(lambda: defaultdict(float))
for (group, element, clock), row in elements.items():
    target = register_groups[(group, clock)]
    for key, value in row.items():
        target[key] += value


def load_rate(group, element=None):
    if element is not None:
        name = power_netlist.element_name(group, element)
        if name in activity["element"]:
            return activity["element"][name]
    return activity["group"].get(group)


if arguments.groups:
    with open(arguments.groups, "w") as stream:
        stream.write(f"# Generated by scripts/power_breakdown.py from {os.path.basename(arguments.instances)}"
                     f" ({arguments.grade}).\n")
        stream.write("# Power in mW. The load rates are the fraction of clk cycles in which the value changes.\n")
        stream.write("group\tclock\tregisters\twith_hold\tclock_pin_mw\tleaf_mw\tdata_mw\t"
                     + "\t".join(f"load_{phase}" for phase in PHASES + ("run",)) + "\n")
        for (group, clock), row in sorted(register_groups.items(), key=lambda item: -item[1]["clock_mw"]):
            rate = load_rate(group) or {}
            stream.write(f"{group}\t{clock}\t{int(row['registers'])}\t{int(row['with_hold'])}\t"
                         f"{row['clock_mw']:.5f}\t{row['leaf_mw']:.5f}\t{row['data_mw']:.5f}\t"
                         + "\t".join(f"{rate.get(phase, float('nan')):.6f}" for phase in PHASES + ("run",))
                         + "\n")

# ==========================================================================
# Clock power by phase
# ==========================================================================

# Per cycle, the root trees and the ungated registers' clock pins cost the
# same in every phase, and a gate's tree and registers follow its duty
phase_clock = None
if arguments.activity:
    phase_clock = {phase: 0.0 for phase in PHASES}
    for entry in groups:
        fixed = entry["gate_mw"] if entry["gate"] else entry["tree_mw"] + entry["clock_mw"]
        moving = entry["tree_mw"] + entry["clock_mw"] if entry["gate"] else 0.0
        label = entry["gate"].replace(".u_cell", "") if entry["gate"] else None
        for phase in PHASES:
            factor = activity["gate"][label][phase] / entry["duty"] if label and entry["duty"] > 0 else 0.0
            phase_clock[phase] += fixed + moving * factor

# ==========================================================================
# Candidates
# ==========================================================================

# A new gate costs what a gate that stays closed costs now: its own clock
# pin and its leaf share of the tree above
closed_gates = [gate for gate in tree.gates if tree.root[gate] == "clk" and duty[gate] < 0.001]
if not closed_gates:
    closed_gates = [gate for gate in tree.gates if tree.root[gate] == "clk"]
gate_cost_mw = mw(statistics.median(power[gate]["internal"] for gate in closed_gates)
                  + statistics.median(root_share[gate] for gate in closed_gates))


def rate_of(spec, group, element, match):
    if spec.startswith("signal:"):
        name = spec[len("signal:"):].format(**match.groupdict())
        if name not in activity["signal"]:
            fail(f"the activity table has no signal {name}")
        return activity["signal"][name]
    if spec == "change":
        return load_rate(group, element)
    value = float(spec)
    return {phase: value for phase in PHASES + ("run",)}


estimates = {}
claimed = {}
made = defaultdict(list)
if arguments.candidates:
    with open(arguments.candidates) as stream:
        lines = [line.rstrip("\n") for line in stream if line.strip() and not line.startswith("#")]
    for line in lines[1:]:
        fields = line.split("\t")
        identifier, pattern, clock, spec, new_gates, output_mode, loads = fields[:7]
        expression = re.compile(pattern)
        if len(fields) > 7 and fields[7] != "-":
            made[identifier].append(any(expression.fullmatch(power_netlist.element_name(group, element))
                                        and re.fullmatch(clock, clock_name)
                                        for group, element, clock_name in elements))
            if not made[identifier][-1]:
                continue
        entry = estimates.setdefault(identifier, {"id": identifier, "loads": loads, "registers": 0, "present_mw": 0.0,
                                                  "kept_mw": 0.0, "gates": 0, "cost_mw": 0.0, "output_mw": 0.0})
        if entry["loads"] != loads:
            fail(f"candidate {identifier} mixes loads {entry['loads']} and {loads}")
        matched = 0
        parent_duty = []
        for (group, element, clock_name), row in elements.items():
            match = expression.fullmatch(power_netlist.element_name(group, element))
            if not match or not re.fullmatch(clock, clock_name):
                continue
            if (group, element, clock_name) in claimed:
                fail(f"candidates {claimed[(group, element, clock_name)]} and {identifier} both take "
                     f"{power_netlist.element_name(group, element)}")
            claimed[(group, element, clock_name)] = identifier
            gate = clock_name + ".u_cell" if clock_name + ".u_cell" in tree.gates else None
            old = duty[gate] if gate else 1.0
            new = min(old, rate_of(spec, group, element, match)["run"]) if arguments.activity else old
            pins = row["clock_mw"] + row["leaf_mw"]
            entry["present_mw"] += pins
            entry["kept_mw"] += pins * (new / old if old > 0 else 0.0)
            entry["registers"] += int(row["registers"])
            if output_mode == "q" and arguments.activity:
                change = (load_rate(group, element) or {}).get("run", 0.0)
                if change > new:
                    entry["output_mw"] += row["output_mw"] * (1.0 - new / change)
            parent_duty.append(old)
            matched += 1
        if not matched:
            fail(f"candidate {identifier} matches no register with {pattern}")
        entry["gates"] += int(new_gates)
        entry["cost_mw"] += int(new_gates) * gate_cost_mw * max(parent_duty)
# A change already made matches nothing on the release that has it, and a
# change that matches only in part was made some other way
skipped = sorted(identifier for identifier, found in made.items() if not any(found))
for identifier, found in made.items():
    if any(found) and not all(found):
        fail(f"candidate {identifier} matches registers with some of its rows only")
for entry in estimates.values():
    entry["duty"] = entry["kept_mw"] / entry["present_mw"] if entry["present_mw"] else 0.0
    entry["saving_mw"] = entry["present_mw"] - entry["kept_mw"] + entry["output_mw"] - entry["cost_mw"]
estimates = list(estimates.values())

# ==========================================================================
# Tables
# ==========================================================================


def cell_text(value):
    return "0.000" if value == "-0.000" else str(value)


def table(columns, rows):
    text = [[cell_text(value) for value in row] for row in rows]
    widths = [max(len(columns[k]), *(len(row[k]) for row in text)) for k in range(len(columns))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(columns[k].ljust(widths[k]) for k in range(len(columns))).rstrip(), rule]
    for row in text:
        lines.append("  ".join(row[k].ljust(widths[k]) if k == 0 else row[k].rjust(widths[k])
                               for k in range(len(columns))).rstrip())
    lines.append(rule)
    return "\n".join(lines) + "\n"


def short(name):
    for long_name, short_name in ((".u_correlator_lane", ""), (".u_gold_generator", ""),
                                  ("u_decision_unit.", "decision.")):
        name = name.replace(long_name, short_name)
    return name


grade = f" at {arguments.grade}" if arguments.grade else ""
output = [f".. Generated by scripts/power_breakdown.py from {os.path.basename(arguments.instances)}"
          f" and {os.path.basename(arguments.activity or '-')}.\n"]

output.append(f"The power by kind{grade} sums to {kinds_total:.3f} mW against the report's {total_mw:.3f} mW.\n")
output.append(table(("Kind", "Instances", "mW", "%"),
                    [(kind, kind_count[kind], f"{mw(kinds[kind]):.3f}", f"{100 * mw(kinds[kind]) / total_mw:.1f}")
                     for kind in KINDS] + [("total", len(classes), f"{kinds_total:.3f}", "100.0")]))

output.append(f"Every instance of the netlist falls in one class{grade}.\n")
class_power = defaultdict(float)
for name, kind in classes.items():
    class_power[kind] += active(name) + power[name]["leakage"]
output.append(table(("Class", "Instances", "mW"),
                    [(kind, count, f"{mw(class_power[kind]):.3f}")
                     for kind, count in sorted(class_count.items(), key=lambda item: -item[1])]))

output.append(f"The power by unit{grade} is given in mW. The root trees are shared over the units by the clock "
              "pin capacitance below each buffer.\n")
unit_rows = []
for unit, row in sorted(units.items(), key=lambda item: -unit_total(item[1])):
    unit_rows.append((unit, int(row["cells"]), int(row["registers"]),
                      *(f"{mw(row[key]):.3f}" for key in KINDS), f"{mw(unit_total(row)):.3f}"))
output.append(table(("Unit", "Cells", "Regs", "Tree", "Clock pins", "Data", "Comb.", "Banks", "Leak.", "Total"),
                    unit_rows))

output.append(f"The power by clock group{grade} is given in mW. Duty is the fraction of its clock's cycles in "
              "which the gate opens, and bound is the duty that its quietest register implies. Tree holds the "
              "buffers below the gate with their nets, and leaf the switching of the nets that reach registers.\n")
group_rows = []
for entry in sorted(groups, key=lambda item: -item["total_mw"]):
    group_rows.append((short(entry["group"]), entry["registers"], f"{entry['duty']:.4f}",
                       f"{entry['bound']:.4f}" if entry["bound"] is not None else "",
                       f"{entry['gate_mw']:.4f}", entry["buffers"], f"{entry['tree_mw']:.3f}",
                       f"{entry['leaf_mw']:.3f}", f"{entry['clock_mw']:.3f}", f"{entry['data_mw']:.3f}",
                       f"{entry['total_mw']:.3f}"))
output.append(table(("Group", "Regs", "Duty", "Bound", "Gate", "Buffers", "Tree", "Leaf", "Clock pins", "Data",
                     "Total"), group_rows))

tree_rows = []
for level in ("leaf", "upper"):
    for cell_name in sorted({netlist.instances[name].cell for name in tree.tree}):
        members = [name for name in tree.tree if netlist.instances[name].cell == cell_name
                   and (name in leaf_drivers) == (level == "leaf")]
        if not members:
            continue
        sinks = sum(sum(1 for child in children[name] if child in tree.sinks) for name in members)
        tree_rows.append((f"{level} {cell_name}", len(members), f"{sinks / len(members):.1f}",
                          f"{mw(sum(power[name]['internal'] for name in members)):.3f}",
                          f"{mw(sum(power[name]['switching'] for name in members)):.3f}"))
output.append(f"The clock buffers{grade} are split below into those that drive registers or banks (leaf) and the "
              "rest, by cell, with their sinks per buffer and their internal and net switching power in mW.\n")
output.append(table(("Buffers", "Count", "Sinks each", "Internal", "Switching"), tree_rows))

if arguments.activity:
    output.append(f"The workload's phases{grade} start at these clk cycles. Clock power is the tree and the "
                  "register clock pins in each phase, from the gates' duty in it.\n")
    phase_rows = []
    for index, phase in enumerate(PHASES):
        phase_rows.append((phase, first_cycle[index], first_cycle[index + 1] - 1, cycles["clk"][index],
                           cycles["ring_clk"][index], f"{phase_clock[phase]:.3f}"))
    run_clock = sum(phase_clock[phase] * cycles["clk"][index] for index, phase in enumerate(PHASES))
    run_clock /= cycles["clk"][4]
    phase_rows.append(("run", 0, first_cycle[4] - 1, cycles["clk"][4], cycles["ring_clk"][4], f"{run_clock:.3f}"))
    output.append(table(("Phase", "First cycle", "Last cycle", "clk cycles", "ring_clk cycles", "Clock mW"),
                        phase_rows))

    roles = r"(gen_gold|gen_slot|gen_entry|gen_cell|gen_set|gen_bank|gen_bank_input|gen_meta_ring|gen_rescaled" \
            r"|gen_gold_state)\[\d+\]"
    output.append("The gates' duty by phase is given below. Gates of the same role in the Gold generators, "
                  "ramp slots and result entries are shown by their mean.\n"
                  + ("Those of the banks, the metadata ring, the rescale buffer and the decision unit's cells are "
                     "shown by their mean too.\n"
                     if any(re.search(r"gen_(bank|meta_ring|rescaled|gold_state)\[", label)
                            for label in activity["gate"]) else ""))
    collapsed = defaultdict(list)
    for label in activity["gate"]:
        collapsed[re.sub(roles, r"\1[*]", label)].append(label)
    duty_rows = []
    for key in sorted(collapsed):
        members = collapsed[key]
        duty_rows.append((short(key), len(members),
                          *(f"{statistics.mean(activity['gate'][m][phase] for m in members):.4f}"
                            for phase in PHASES + ("run",))))
    output.append(table(("Gate", "Count", *PHASES, "run"), duty_rows))

output.append(f"The register groups{grade} with the most clock pin power are listed below in mW, with the "
              "fraction of clk cycles in which their value changes.\n")
top_rows = []
for (group, clock), row in sorted(register_groups.items(), key=lambda item: -item[1]["clock_mw"])[:40]:
    rate = load_rate(group) or {}
    top_rows.append((short(group), short(clock), int(row["registers"]), f"{row['clock_mw']:.3f}",
                     f"{row['leaf_mw']:.3f}", f"{row['data_mw']:.3f}",
                     *(f"{rate[phase]:.4f}" if phase in rate else "" for phase in PHASES + ("run",))))
output.append(table(("Group", "Clock", "Regs", "Pins", "Leaf", "Data", *PHASES, "run"), top_rows))

if estimates:
    output.append(f"The candidates{grade} are estimated in mW. Present is the registers' clock pins and leaf "
                  "share, duty the part of it that stays, output the register output switching that stops, "
                  f"and each new gate costs {gate_cost_mw:.4f} mW at the duty of the clock above it.\n")
    def summed(label, members):
        return (label, "", sum(e["registers"] for e in members), f"{sum(e['present_mw'] for e in members):.3f}", "",
                f"{sum(e['output_mw'] for e in members):.3f}", sum(e["gates"] for e in members),
                f"{sum(e['cost_mw'] for e in members):.3f}", f"{sum(e['saving_mw'] for e in members):.3f}")

    output.append(table(("Candidate", "Loads", "Regs", "Present", "Duty", "Output", "Gates", "Cost", "Saving"),
                        [(entry["id"], entry["loads"], entry["registers"], f"{entry['present_mw']:.3f}",
                          f"{entry['duty']:.4f}", f"{entry['output_mw']:.3f}", entry["gates"],
                          f"{entry['cost_mw']:.3f}", f"{entry['saving_mw']:.3f}") for entry in estimates]
                        + [summed(f"loads {kind}", [e for e in estimates if e["loads"] == kind])
                           for kind in ("same", "values", "fewer")]
                        + [summed("total", estimates)]))

if skipped:
    output.append(f"Candidates {', '.join(skipped)} are made in this release and are not estimated.\n")

with open(arguments.tables, "w") as stream:
    stream.write("\n".join(output))

# ==========================================================================
# Summary for the comparison of releases
# ==========================================================================

if arguments.summary:
    records = [("figure", key, "-", "value", figures[key])
               for key in ("power_mw", "workload_ns", "period_clk_ns", "period_ring_clk_ns") if key in figures]
    records.append(("figure", "kinds_mw", "-", "value", kinds_total))
    for kind in KINDS:
        records += [("kind", kind, "-", "instances", kind_count[kind]), ("kind", kind, "-", "mw", mw(kinds[kind]))]
    for unit, row in units.items():
        records += [("unit", unit, "-", "registers", int(row["registers"]))]
        records += [("unit", unit, "-", key, mw(row[key])) for key in KINDS]
    for entry in groups:
        for key in ("registers", "duty", "gate_mw", "buffers", "tree_mw", "leaf_mw", "clock_mw", "data_mw"):
            records.append(("clock", entry["group"], "root" if entry["gate"] is None else "gate", key, entry[key]))
    for (group, element, clock), row in sorted(elements.items(), key=lambda item: (item[0][0], item[0][1] or -1,
                                                                                     item[0][2])):
        name = power_netlist.element_name(group, element)
        for key in ("registers", "clock_mw", "leaf_mw", "data_mw"):
            records.append(("element", name, clock, key, row[key]))
    if arguments.activity:
        for index, phase in enumerate(PHASES):
            records += [("phase", phase, "clk", "first", first_cycle[index]),
                        ("phase", phase, "clk", "cycles", cycles["clk"][index]),
                        ("phase", phase, "clk", "clock_mw", phase_clock[phase])]
    for entry in estimates:
        for key in ("registers", "present_mw", "duty", "output_mw", "gates", "cost_mw", "saving_mw"):
            records.append(("candidate", entry["id"], entry["loads"], key, entry[key]))
    records += [("made", identifier, "-", "skipped", 1) for identifier in skipped]
    with open(arguments.summary, "w") as stream:
        stream.write(f"# Generated by scripts/power_breakdown.py from {os.path.basename(arguments.instances)}"
                     f" ({arguments.grade}). Power in mW.\n")
        stream.write("record\tname\tclock\tfield\tvalue\n")
        for record, name, clock, key, value in records:
            shown = f"{value:.6f}" if isinstance(value, float) else str(value)
            stream.write(f"{record}\t{name}\t{clock}\t{key}\t{shown}\n")

# ==========================================================================
# Summary
# ==========================================================================

for kind in KINDS:
    print(f"{kind:22s} {kind_count[kind]:7d} {mw(kinds[kind]):8.3f} mW")
print("report: " + ", ".join(f"{key} {figures.get(key + '_power_mw', 0.0):.3f}"
                             for key in ("clock", "sequential", "combinational", "macro", "leakage")) + " mW")
print("clock pin energy per cycle: " + ", ".join(
    f"{cell} {pin_energy[cell][0] * 1e15:.2f} + match x {pin_energy[cell][1] * 1e15:.2f} fJ"
    for cell in sorted(pin_energy)) + f", scaled by {scale:.4f} from {len(samples)} quiet registers")
if dangling:
    print(f"{len(dangling)} root buffers drive nothing: {mw(sum(active(n) for n in dangling)):.4f} mW")
if clipped:
    print(f"{len(clipped)} registers spend less internal power than their clock pin needs, clipped to it")
if arguments.activity:
    below = [gate for gate in tree.gates if registers_of[gate] and duty_bound(gate) < 0.98 * duty[gate] - 0.001]
    print(f"{len(below)} gates have a bound below their measured duty"
          + (f", such as {below[0]} {duty_bound(below[0]):.4f} against {duty[below[0]]:.4f}" if below else ""))
    absent = sorted({group for group, _ in register_groups if load_rate(group) is None})
    if absent:
        print(f"{len(absent)} register groups have no load rate, such as {absent[0]}")
if skipped:
    print(f"made in this release, not estimated: {' '.join(skipped)}")
for entry in estimates:
    print(f"candidate {entry['id']:6s} {entry['registers']:5d} registers {entry['saving_mw']:7.3f} mW")
if estimates:
    for kind in ("same", "values", "fewer"):
        print(f"candidates with loads {kind}: "
              f"{sum(entry['saving_mw'] for entry in estimates if entry['loads'] == kind):.3f} mW")
    print(f"candidates together {sum(entry['saving_mw'] for entry in estimates):.3f} mW, "
          f"gate cost {gate_cost_mw:.4f} mW")
print(f"wrote {arguments.tables}")
