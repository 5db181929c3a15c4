#!/usr/bin/env python3
# ==========================================================================
# scan_capture_cells.py - clock gates and chain cells for capture
# ==========================================================================

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("netlist", help="stitched netlist")
parser.add_argument("report", help="stitching report (scan_chains.rpt)")
parser.add_argument("output", help="include file to write")
arguments = parser.parse_args()

CLOCK_PORTS = ("clk", "ring_clk")
OUTPUT_PINS = {"Q", "X", "Y", "GCLK", "L_HI", "L_LO"}

def fail(message):
    sys.exit(f"scan_capture_cells.py: {message}")

# ==========================================================================
# Netlist
# ==========================================================================

with open(arguments.netlist) as netlist_file:
    text = netlist_file.read()

instance_pattern = re.compile(r"^\s*(sg13g2_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
pin_pattern = re.compile(r"\.(\w+)\(\s*(\\\S+|[^()\s]+)\s*\)")
instances = {}
drivers = {}
loads = {}
for match in instance_pattern.finditer(text):
    cell, name, body = match.group(1), match.group(2), match.group(3)
    pins = dict(pin_pattern.findall(body))
    instances[name] = (cell, pins)
    for pin, net in pins.items():
        if pin in OUTPUT_PINS:
            drivers[net] = (name, pin)
        else:
            loads.setdefault(net, []).append((name, pin))

# Data outputs of the SRAM macros
memory_pattern = re.compile(r"^\s*(RM_IHPSG13\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
memory_outputs = set()
for match in memory_pattern.finditer(text):
    outputs = re.search(r"\.A_DOUT\(\{(.*?)\}\)", match.group(3), re.S)
    if outputs is None:
        fail(f"no A_DOUT bus on {match.group(2)}")
    memory_outputs.update(net.strip() for net in outputs.group(1).split(","))

def is_flop(cell):
    return cell.startswith("sg13g2_sdf")

def is_gate(cell):
    return cell.startswith("sg13g2_slgcp")

def pass_through(name):
    """Output net and inversion of a buffer, delay cell or inverter"""
    cell, pins = instances[name]
    if re.match(r"sg13g2_(buf|dlygate|dlyb)", cell):
        return pins["X"], 0
    if cell.startswith("sg13g2_inv"):
        return pins["Y"], 1
    return None, 0

# ==========================================================================
# Clock sources
# ==========================================================================
# Walk back from a clock pin through buffers and inverters to the gate
# that drives it, or to a clock port for an ungated clock

def clock_source(net, where):
    inversions = 0
    while net not in CLOCK_PORTS:
        if net not in drivers:
            fail(f"{where}: clock net {net} comes from neither a gate nor a clock port")
        name, _ = drivers[net]
        cell, pins = instances[name]
        if is_gate(cell):
            break
        output, inverts = pass_through(name)
        if output is None:
            fail(f"{where}: clock net {net} is driven by {cell} {name}")
        inversions += inverts
        net = pins["A"]
    if inversions % 2:
        fail(f"{where}: clock is inverted on its way from {net}")
    if net in CLOCK_PORTS:
        return None, net
    return drivers[net][0], None

gate_names = sorted(name for name, (cell, _) in instances.items() if is_gate(cell))
gate_parent = {}
for name in gate_names:
    gate_parent[name], _ = clock_source(instances[name][1]["CLK"], name)

# Parents ahead of their children, so that an enable can be resolved in one pass
ordered_gates = []
def place_gate(name, trail=()):
    if name in ordered_gates:
        return
    if name in trail:
        fail(f"gate loop through {name}")
    if gate_parent[name] is not None:
        place_gate(gate_parent[name], trail + (name,))
    ordered_gates.append(name)
for name in gate_names:
    place_gate(name)
gate_index = {name: index for index, name in enumerate(ordered_gates)}

# ==========================================================================
# Chains
# ==========================================================================
# Each chain from its scan input through the SCD pins, as stitched, with
# the inversions of the path in front of every cell

def next_scan_cell(net):
    found = []
    pending = [(net, 0)]
    while pending:
        net, inversions = pending.pop()
        for name, pin in loads.get(net, []):
            cell = instances[name][0]
            if pin == "SCD" and is_flop(cell):
                found.append((name, inversions % 2))
            elif pin == "A":
                output, inverts = pass_through(name)
                if output is not None:
                    pending.append((output, inversions + inverts))
    if len(found) > 1:
        fail(f"{net} feeds {len(found)} scan inputs")
    return found[0] if found else (None, 0)

def output_inversion(net, port):
    pending = [(net, 0)]
    while pending:
        net, inversions = pending.pop()
        if net == port:
            return inversions % 2
        for name, pin in loads.get(net, []):
            if pin == "A":
                output, inverts = pass_through(name)
                if output is not None:
                    pending.append((output, inversions + inverts))
    return None

row_pattern = re.compile(r"^\s*(\d+)\s+(\w+)\s+(\d+)\s")
reported = {}
with open(arguments.report) as report:
    for line in report:
        match = row_pattern.match(line)
        if match:
            reported[int(match.group(1))] = int(match.group(3))
if not reported or sorted(reported) != list(range(len(reported))):
    fail(f"no numbered chains 0..N-1 in {arguments.report}")

chains = []
output_inverts = []
for chain in range(len(reported)):
    cells = []
    name, inverts = next_scan_cell(f"scan_in[{chain}]")
    while name is not None:
        cells.append((name, inverts))
        name, inverts = next_scan_cell(instances[name][1]["Q"])
    if len(cells) != reported[chain]:
        fail(f"chain {chain} has {len(cells)} cells in the netlist, {reported[chain]} in the report")
    inverts = output_inversion(instances[cells[-1][0]][1]["Q"], f"scan_out[{chain}]")
    if inverts is None:
        fail(f"chain {chain} does not reach scan_out[{chain}]")
    chains.append(cells)
    output_inverts.append(inverts)

# Cells that take an SRAM output, through buffers at most. The macros are
# written and read only by chance during a shift, so these data inputs are
# mostly unknown.
def from_memory(net):
    while net not in memory_outputs and net in drivers:
        output, _ = pass_through(drivers[net][0])
        if output is None:
            return 0
        net = instances[drivers[net][0]][1]["A"]
    return 1 if net in memory_outputs else 0

# Gate, or clock port, of every chain cell
cell_gate = {}
behind_gate = {name: 0 for name in ordered_gates}
for cells in chains:
    for name, _ in cells:
        gate, _ = clock_source(instances[name][1]["CLK"], name)
        cell_gate[name] = gate_index[gate] if gate is not None else -1
        if gate is not None:
            behind_gate[gate] += 1

# ==========================================================================
# Include file
# ==========================================================================

def reference(name):
    return f"dut.{name} " if name.startswith("\\") else f"dut.{name}"

def label(name):
    return name[1:] if name.startswith("\\") else name

def table(values, per_line):
    rows = [", ".join(values[start:start + per_line]) for start in range(0, len(values), per_line)]
    return "'{\n    " + ",\n    ".join(rows) + "\n  }"

all_cells = [cell for cells in chains for cell in cells]
chain_first = []
first = 0
for cells in chains:
    chain_first.append(first)
    first += len(cells)

lines = []
lines.append("// " + "=" * 74)
lines.append("// scan_capture_cells.svh - gates and chain cells, by tests/scan_capture_cells.py")
lines.append("// " + "=" * 74)
lines.append("")
lines.append(f"localparam int CHAINS  = {len(chains)};")
lines.append(f"localparam int CELLS   = {len(all_cells)};")
lines.append(f"localparam int GATES   = {len(ordered_gates)};")
lines.append(f"localparam int LONGEST = {max(len(cells) for cells in chains)};")
lines.append("")

lines.append("// Chains")
lines.append(f"localparam int CHAIN_LENGTH [CHAINS] = '{{{', '.join(str(len(cells)) for cells in chains)}}};")
lines.append(f"localparam int CHAIN_FIRST [CHAINS] = '{{{', '.join(str(value) for value in chain_first)}}};")
lines.append(f"localparam bit OUTPUT_INVERTS [CHAINS] = '{{{', '.join(str(value) for value in output_inverts)}}};")
lines.append("")

lines.append("// Gates, parents ahead of children, with parent -1 for a gate on a clock port")
parents = [str(gate_index[gate_parent[name]]) if gate_parent[name] else "-1" for name in ordered_gates]
lines.append(f"localparam int GATE_PARENT [GATES] = {table(parents, 16)};")
names = [f'"{label(name)}"' for name in ordered_gates]
lines.append(f"localparam string GATE_NAME [GATES] = {table(names, 1)};")
lines.append("")

lines.append("// Chain cells in chain order, with gate -1 for an ungated clock")
lines.append(f"localparam int CELL_GATE [CELLS] = {table([str(cell_gate[name]) for name, _ in all_cells], 20)};")
lines.append(f"localparam bit SCAN_INPUT_INVERTS [CELLS] = {table([str(inverts) for _, inverts in all_cells], 40)};")
memory_loads = [from_memory(instances[name][1]["D"]) for name, _ in all_cells]
lines.append(f"localparam bit LOADS_MEMORY [CELLS] = {table([str(value) for value in memory_loads], 40)};")
names = [f'"{label(name)}"' for name, _ in all_cells]
lines.append(f"localparam string CELL_NAME [CELLS] = {table(names, 1)};")
lines.append("")

lines.append("// Functional enables")
lines.append("task automatic sample_gates (output logic enable [GATES]);")
for index, name in enumerate(ordered_gates):
    lines.append(f"  enable[{index}] = {reference(name)}.GATE;")
lines.append("endtask")
lines.append("")

lines.append("// Held bits and functional data inputs")
lines.append("task automatic sample_cells (output logic held [CELLS], output logic data [CELLS]);")
for index, (name, _) in enumerate(all_cells):
    lines.append(f"  held[{index}] = {reference(name)}.Q;")
    lines.append(f"  data[{index}] = {reference(name)}.D;")
lines.append("endtask")

with open(arguments.output, "w") as output:
    output.write("\n".join(lines) + "\n")

ungated = sum(1 for name, _ in all_cells if cell_gate[name] < 0)
nested = sum(1 for name in ordered_gates if gate_parent[name])
empty = sum(1 for name in ordered_gates if behind_gate[name] == 0)
print(f"{len(chains)} chains, {len(all_cells)} cells, {len(ordered_gates)} gates ({nested} behind another gate, "
      f"{empty} with no chain cell), {ungated} cells on an ungated clock, {sum(memory_loads)} loading "
      f"{len(memory_outputs)} SRAM outputs")
