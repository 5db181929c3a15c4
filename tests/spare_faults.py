#!/usr/bin/env python3
# ==========================================================================
# spare_faults.py - placed DEF copy with one spare-cell fault
# ==========================================================================

import argparse
import re
import sys

REFERENCE = re.compile(r"\( (\S+) (\S+) \)")


def read_sections(lines):
    bounds = {}
    for index, line in enumerate(lines):
        for section in ("COMPONENTS", "NETS"):
            if line.startswith(section + " "):
                bounds[section] = [index, None]
            elif line.startswith("END " + section):
                bounds[section][1] = index
    if set(bounds) != {"COMPONENTS", "NETS"} or None in bounds["NETS"] + bounds["COMPONENTS"]:
        sys.exit("no COMPONENTS or NETS section")
    return bounds


def read_components(lines, first, last):
    masters = {}
    for line in lines[first + 1:last]:
        fields = line.split()
        if len(fields) >= 3 and fields[0] == "-":
            masters[fields[1]] = fields[2]
    return masters


# Each net as [name, text] with its continuation lines joined
def read_nets(lines, first, last):
    nets = []
    current = None
    for line in lines[first + 1:last]:
        if current is None:
            current = [line.split()[1], line]
        else:
            current[1] += line
        if line.rstrip().endswith(";"):
            nets.append(current)
            current = None
    return nets


def drop_reference(text, instance, pin):
    reference = f"( {instance} {pin} )"
    if reference not in text:
        sys.exit(f"{instance} {pin} is not on the net")
    return text.replace(" " + reference, "", 1).replace(reference, "", 1)


def add_reference(text, net, instance, pin):
    head = f"- {net} "
    return text.replace(head, f"{head}( {instance} {pin} ) ", 1)


def floating_input(masters, nets, target):
    instance, pin = target.split("/")
    for net in nets:
        if f"( {instance} {pin} )" in net[1]:
            net[1] = drop_reference(net[1], instance, pin)
            print(f"{instance} {pin} taken off {net[0]}")
            return masters, nets
    sys.exit(f"{target} is on no net")


def missing_cluster(masters, nets, cluster):
    prefix = f"spare_{cluster}_"
    removed = {name for name in masters if name.startswith(prefix)}
    if not removed:
        sys.exit(f"cluster {cluster} has no cells")
    kept = []
    for net in nets:
        if net[0].startswith(prefix):
            continue
        for instance, pin in REFERENCE.findall(net[1]):
            if instance in removed:
                net[1] = drop_reference(net[1], instance, pin)
        kept.append(net)
    print(f"cluster {cluster}: {len(removed)} cells and {len(nets) - len(kept)} nets removed")
    return {name: master for name, master in masters.items() if name not in removed}, kept


# The register's successor takes the register's own scan input, so the
# chain runs past it and its SCD is left open
def unchained_register(masters, nets, target):
    def is_register(name):
        return masters.get(name, "").startswith("sg13g2_sdf") and not name.startswith("spare_")

    pin_net = {}
    for index, net in enumerate(nets):
        for instance, pin in REFERENCE.findall(net[1]):
            pin_net[(instance, pin)] = index
    for name in sorted(masters) if target == "auto" else [target]:
        if not is_register(name) or (name, "SCD") not in pin_net or (name, "Q") not in pin_net:
            continue
        scan_in = nets[pin_net[(name, "SCD")]]
        scan_out = nets[pin_net[(name, "Q")]]
        drivers = [instance for instance, pin in REFERENCE.findall(scan_in[1]) if pin == "Q" and is_register(instance)]
        successors = [instance for instance, pin in REFERENCE.findall(scan_out[1]) if pin == "SCD" and is_register(instance)]
        if len(drivers) != 1 or len(successors) != 1:
            continue
        successor = successors[0]
        scan_out[1] = drop_reference(scan_out[1], successor, "SCD")
        scan_in[1] = drop_reference(scan_in[1], name, "SCD")
        scan_in[1] = add_reference(scan_in[1], scan_in[0], successor, "SCD")
        print(f"{name} left out of its chain: {successor} SCD now on {scan_in[0]} from {drivers[0]}")
        return masters, nets
    sys.exit(f"no register {target} between two registers of a chain")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("fault", choices=["floating_input", "missing_cluster", "unchained_register"])
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--pin", default="spare_r2c05_nand0/A", help="floating_input: spare pin to open")
    parser.add_argument("--cluster", default="r2c05", help="missing_cluster: cluster to remove")
    parser.add_argument("--register", default="auto", help="unchained_register: register to leave out")
    arguments = parser.parse_args()

    with open(arguments.source) as source:
        lines = source.readlines()
    bounds = read_sections(lines)
    masters = read_components(lines, *bounds["COMPONENTS"])
    nets = read_nets(lines, *bounds["NETS"])

    if arguments.fault == "floating_input":
        masters, nets = floating_input(masters, nets, arguments.pin)
    elif arguments.fault == "missing_cluster":
        masters, nets = missing_cluster(masters, nets, arguments.cluster)
    else:
        masters, nets = unchained_register(masters, nets, arguments.register)

    first, last = bounds["COMPONENTS"]
    components = [line for line in lines[first + 1:last]
                  if len(line.split()) < 3 or line.split()[0] != "-" or line.split()[1] in masters]
    nets_first, nets_last = bounds["NETS"]
    with open(arguments.target, "w") as target:
        target.writelines(lines[:first])
        target.write(f"COMPONENTS {len(masters)} ;\n")
        target.writelines(components)
        target.writelines(lines[last:nets_first])
        target.write(f"NETS {len(nets)} ;\n")
        target.writelines(net[1] for net in nets)
        target.writelines(lines[nets_last:])


if __name__ == "__main__":
    main()
