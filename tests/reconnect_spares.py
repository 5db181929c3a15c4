#!/usr/bin/env python3
# ==========================================================================
# reconnect_spares.py - DEF copy with two spares taken into use
# ==========================================================================

import argparse
import math
import re
import sys

from spare_faults import add_reference, drop_reference, read_components, read_nets, read_sections

REFERENCE = re.compile(r"\( (\S+) (\S+) \)")
LOCATION = re.compile(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)")
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "L_HI", "L_LO", "GCLK"}
CONTROL_PINS = {"CLK", "GATE", "SCE", "SCD", "RESET_B", "SET_B"}
BUFFERS = {"sg13g2_buf_": "X", "sg13g2_dlygate": "X", "sg13g2_inv_": "Y"}
MAIN_CHAINS = 7


# Connections only: routing follows the first '+' and has coordinate pairs
def references(text):
    return [reference for reference in REFERENCE.findall(text.split(" + ", 1)[0].split(" ;", 1)[0])]


def read_locations(lines, first, last):
    locations = {}
    for line in lines[first + 1:last]:
        fields = line.split()
        match = LOCATION.search(line)
        if len(fields) >= 3 and fields[0] == "-" and match:
            locations[fields[1]] = (int(match.group(1)), int(match.group(2)))
    return locations


def cut_ties(nets, pin_net, instance):
    pins = sorted(pin for (name, pin) in pin_net if name == instance)
    for pin in pins:
        net = nets[pin_net[(instance, pin)]]
        if not net[0].startswith("spare_"):
            sys.exit(f"{instance} {pin} is on {net[0]}, not on a tie")
        net[1] = drop_reference(net[1], instance, pin)
    return pins


# Nets driven by one functional gate output and loading only data pins of
# functional cells, nearest first
def data_nets(nets, masters, locations, origin):
    found = []
    for index, net in enumerate(nets):
        if "clk" in net[0].lower() or net[0].startswith("spare_"):
            continue
        connections = references(net[1])
        if any(name == "PIN" or name.startswith("spare_") or pin in CONTROL_PINS for name, pin in connections):
            continue
        drivers = [(name, pin) for name, pin in connections if pin in OUTPUT_PINS]
        loads = [(name, pin) for name, pin in connections if pin not in OUTPUT_PINS]
        if len(drivers) != 1 or len(loads) < 2 or drivers[0][0] not in locations:
            continue
        if masters.get(drivers[0][0], "").startswith(("sg13g2_sdf", "sg13g2_dl")):
            continue
        x, y = locations[drivers[0][0]]
        found.append((abs(x - origin[0]) + abs(y - origin[1]), net[0], index, sorted(loads)))
    return sorted(found)


# Scan loads after a net, through buffers and inverters: registers by
# their SCD pin and scan outputs
def scan_successors(nets, masters, pin_net, index):
    found = []
    pending = [index]
    seen = set()
    while pending:
        current = pending.pop()
        if current is None or current in seen:
            continue
        seen.add(current)
        for name, pin in references(nets[current][1]):
            if name == "PIN" and pin.startswith("scan_out"):
                found.append((pin, None))
            elif pin == "SCD":
                found.append((name, current))
            elif pin == "A":
                for prefix, output in BUFFERS.items():
                    if masters.get(name, "").startswith(prefix):
                        pending.append(pin_net.get((name, output)))
    return found


# Registers of one chain in order, each with the net that holds its SCD
def trace_chain(nets, masters, pin_net, chain):
    start = [index for index, net in enumerate(nets) if ("PIN", f"scan_in[{chain}]") in references(net[1])]
    if len(start) != 1:
        sys.exit(f"no net on scan_in[{chain}]")
    registers = []
    index = start[0]
    while len(registers) < 100000:
        following = scan_successors(nets, masters, pin_net, index)
        if len(following) != 1:
            sys.exit(f"chain {chain}: {len(following)} successors after {registers[-1][0] if registers else 'the input'}")
        name, link = following[0]
        if link is None:
            return registers
        registers.append((name, link))
        index = pin_net.get((name, "Q"))
    sys.exit(f"chain {chain} does not end")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("used", help="spare use list to write")
    parser.add_argument("--gate", default="spare_r3c05_nand1", help="spare NAND2 to connect")
    parser.add_argument("--flop", default="spare_r3c05_dff0", help="spare flip-flop to chain")
    arguments = parser.parse_args()

    with open(arguments.source) as source:
        lines = source.readlines()
    bounds = read_sections(lines)
    masters = read_components(lines, *bounds["COMPONENTS"])
    locations = read_locations(lines, *bounds["COMPONENTS"])
    nets = read_nets(lines, *bounds["NETS"])
    pin_net = {}
    for index, net in enumerate(nets):
        for reference in references(net[1]):
            pin_net[reference] = index
    for spare in (arguments.gate, arguments.flop):
        if spare not in masters:
            sys.exit(f"no spare {spare} in {arguments.source}")

    # Gate: inputs on the two nearest data nets, output to one load of the first
    cut_ties(nets, pin_net, arguments.gate)
    nearest = data_nets(nets, masters, locations, locations[arguments.gate])
    if len(nearest) < 2:
        sys.exit("fewer than two data nets")
    (_, first_name, first, first_loads), (_, second_name, second, _) = nearest[:2]
    load_name, load_pin = first_loads[0]
    nets[first][1] = add_reference(nets[first][1], first_name, arguments.gate, "A")
    nets[second][1] = add_reference(nets[second][1], second_name, arguments.gate, "B")
    nets[first][1] = drop_reference(nets[first][1], load_name, load_pin)
    gate_net = f"eco_{arguments.gate}_Y"
    nets.append([gate_net, f"    - {gate_net} ( {arguments.gate} Y ) ( {load_name} {load_pin} ) + USE SIGNAL ;\n"])
    print(f"{arguments.gate}: A on {first_name}, B on {second_name}, Y drives {load_name} {load_pin}")

    # Flip-flop: after the nearest register of a shortest main chain whose
    # successor follows directly, on that register's clock, reset and enable
    cut_ties(nets, pin_net, arguments.flop)
    chains = [trace_chain(nets, masters, pin_net, chain) for chain in range(MAIN_CHAINS)]
    shortest = min(len(registers) for registers in chains)
    origin = locations[arguments.flop]
    candidates = []
    for chain, registers in enumerate(chains):
        if len(registers) != shortest:
            continue
        for (before, _), (after, link) in zip(registers, registers[1:]):
            enable = pin_net.get((before, "SCE"))
            if pin_net.get((before, "Q")) != link or enable is None:
                continue
            if len([pin for _, pin in references(nets[enable][1]) if pin not in OUTPUT_PINS]) >= 8:
                continue
            x, y = locations[before]
            candidates.append((abs(x - origin[0]) + abs(y - origin[1]), chain, before, after, link))
    if not candidates:
        sys.exit("no register pair to take the flip-flop")
    _, chain, before, after, link = min(candidates)
    for pin in ("CLK", "RESET_B", "SCE"):
        net = nets[pin_net[(before, pin)]]
        net[1] = add_reference(net[1], net[0], arguments.flop, pin)
    nets[link][1] = add_reference(nets[link][1], nets[link][0], arguments.flop, "SCD")
    nets[link][1] = drop_reference(nets[link][1], after, "SCD")
    nets[-1][1] = add_reference(nets[-1][1], gate_net, arguments.flop, "D")
    flop_net = f"eco_{arguments.flop}_Q"
    nets.append([flop_net, f"    - {flop_net} ( {arguments.flop} Q ) ( {after} SCD ) + USE SIGNAL ;\n"])
    print(f"{arguments.flop}: chain {chain} ({shortest} registers) between {before} and {after}, D on {gate_net}")

    first_line, last_line = bounds["NETS"]
    with open(arguments.target, "w") as target:
        target.writelines(lines[:first_line])
        target.write(f"NETS {len(nets)} ;\n")
        target.writelines(net[1] for net in nets)
        target.writelines(lines[last_line:])
    with open(arguments.used, "w") as used:
        used.write("# instance cell function\n")
        used.write(f"{arguments.gate} {masters[arguments.gate]} test_gate\n")
        used.write(f"{arguments.flop} {masters[arguments.flop]} test_flag\n")


if __name__ == "__main__":
    main()
