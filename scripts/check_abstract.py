#!/usr/bin/env python3
# ==========================================================================
# check_abstract.py - abstract LEF against the layout and rules
# ==========================================================================
"""Hold the block's abstract to its DEF, pin sides and reserved tracks."""

import argparse
import fnmatch
import re
import sys


def read_setup(path):
    """The few settings of setup.tcl that the abstract must follow."""
    text = open(path).read()
    settings = {}
    for name in ("reserved_layer", "reserved_period", "reserved_phase", "chip_layer", "signal_layers"):
        match = re.search(rf"^set\s+{name}\s+(\S+)", text, re.MULTILINE)
        if not match:
            sys.exit(f"{path}: no setting {name}")
        settings[name] = match.group(1)
    block = re.search(r"^set pin_groups \{\n(.*?)^\}", text, re.MULTILINE | re.DOTALL)
    if not block:
        sys.exit(f"{path}: no pin_groups")
    groups = []
    for line in block.group(1).splitlines():
        match = re.match(r"\s*(\w+)\s+\{(left|right|top|bottom)\s+\S+\s+\{([^}]*)\}\}\s*$", line)
        if not match:
            sys.exit(f"{path}: cannot read pin group '{line.strip()}'")
        groups.append((match.group(1), match.group(2), match.group(3).split()))
    settings["pin_groups"] = groups
    return settings


def read_tech(path, layer_name):
    """Routing layers in order, and width and minimum spacing of one layer."""
    layers = []
    width = spacing = None
    current = None
    kind = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "LAYER" and len(words) == 2:
            current, kind = words[1], None
        elif current and words[0] == "TYPE":
            kind = words[1]
            if kind == "ROUTING":
                layers.append(current)
        elif current and words[0] == "END" and len(words) == 2 and words[1] == current:
            current = None
        elif current == layer_name and words[0] == "WIDTH" and width is None and len(words) == 3:
            width = float(words[1])
        elif current == layer_name and words[0] == "SPACING" and spacing is None and len(words) >= 3:
            spacing = float(words[1])
        elif current == layer_name and words[0] == "WIDTH" and spacing is None and len(words) > 3:
            spacing = float(words[2])
    if width is None or spacing is None:
        sys.exit(f"{path}: no width or spacing for {layer_name}")
    return layers, width, spacing


def read_def(path, layer_name):
    """Die box, track pitch on the reserved layer and pin names, in microns."""
    units = die = pitch = None
    pins = set()
    in_pins = False
    with open(path) as layout:
        for line in layout:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = [value / units for value in numbers]
            elif line.startswith("TRACKS Y") and line.split()[-2] == layer_name:
                pitch = int(line.split()[6]) / units
            elif line.startswith("PINS "):
                in_pins = True
            elif line.startswith("END PINS"):
                break
            elif in_pins and line.lstrip().startswith("- "):
                pins.add(line.split()[1])
    if units is None or die is None or pitch is None or len(die) != 4:
        sys.exit(f"{path}: no units, die area or {layer_name} tracks")
    return die, pitch, pins


def read_lef(path):
    """The macro's size, class, pins and obstructions."""
    macro = {"pins": {}, "obs": [], "origin": (0.0, 0.0)}
    pin = None
    section = None
    layer = None
    statement = ""
    for number, raw in enumerate(open(path), start=1):
        line = raw.split("#", 1)[0].strip()
        if not line:
            continue
        statement = f"{statement} {line}".strip()
        words = statement.split()
        if words[0] not in ("MACRO", "PIN", "END", "PORT", "OBS") and not statement.endswith(";"):
            continue
        statement = ""
        keyword = words[0]
        if keyword == "MACRO":
            macro["name"] = words[1]
        elif keyword == "CLASS" and section is None:
            macro["class"] = words[1]
        elif keyword == "SIZE":
            macro["size"] = (float(words[1]), float(words[3]))
        elif keyword == "ORIGIN":
            macro["origin"] = (float(words[1]), float(words[2]))
        elif keyword == "PIN":
            pin = {"name": words[1], "use": "SIGNAL", "shapes": []}
            macro["pins"][words[1]] = pin
            section = "pin"
        elif keyword == "USE" and section == "pin":
            pin["use"] = words[1]
        elif keyword == "OBS":
            section = "obs"
        elif keyword == "LAYER":
            layer = words[1]
        elif keyword == "RECT":
            values = [float(value) for value in words[1:5]]
            if words[1] == "MASK":
                values = [float(value) for value in words[3:7]]
            shape = (layer, tuple(values))
            if section == "pin":
                pin["shapes"].append(shape)
            elif section == "obs":
                macro["obs"].append(shape)
            else:
                sys.exit(f"{path}:{number}: RECT outside a pin or OBS")
        elif keyword == "END" and len(words) == 2 and pin and words[1] == pin["name"]:
            section = None
            pin = None
        elif keyword == "END" and len(words) == 1 and section == "obs":
            section = None
    if "name" not in macro or "size" not in macro:
        sys.exit(f"{path}: no macro with a size")
    return macro


def overlaps(box, low, high):
    """Whether a box reaches into the band low < y < high."""
    return box[1] < high and low < box[3]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--setup", required=True)
    arguments = parser.parse_args()

    settings = read_setup(arguments.setup)
    reserved = settings["reserved_layer"]
    layers, width, spacing = read_tech(arguments.tech_lef, reserved)
    die, pitch, def_pins = read_def(arguments.layout, reserved)
    macro = read_lef(arguments.lef)
    failures = []
    results = []

    def judge(ok, text):
        results.append(f"{'PASS' if ok else 'FAIL'} {text}")
        if not ok:
            failures.append(text)

    # Size and class
    width_um, height_um = die[2] - die[0], die[3] - die[1]
    judge(macro.get("class") == "BLOCK", f"class {macro.get('class')}, expected BLOCK")
    judge(abs(macro["size"][0] - width_um) < 5e-4 and abs(macro["size"][1] - height_um) < 5e-4,
          f"size {macro['size'][0]:g} x {macro['size'][1]:g} um, die {width_um:g} x {height_um:g} um")
    judge(macro["origin"] == (0.0, 0.0) and die[0] == 0 and die[1] == 0,
          f"origin {macro['origin']}, die corner ({die[0]:g}, {die[1]:g})")

    # Pins and their sides
    lef_pins = set(macro["pins"])
    judge(lef_pins == def_pins, f"{len(lef_pins)} pins in the abstract, {len(def_pins)} in the layout"
          + "".join(f", only in one: {name}" for name in sorted(lef_pins ^ def_pins)[:5]))
    edges = {"left": (0, die[0]), "right": (2, die[2]), "bottom": (1, die[1]), "top": (3, die[3])}
    top_signal = settings["signal_layers"].split("-")[1]
    misplaced = []
    for name, pin in sorted(macro["pins"].items()):
        if not pin["shapes"]:
            misplaced.append(f"{name} has no shape")
            continue
        if pin["use"] in ("POWER", "GROUND"):
            off_layer = [layer for layer, _ in pin["shapes"] if layer != top_signal]
            if off_layer:
                misplaced.append(f"supply {name} on {off_layer[0]}, expected {top_signal}")
            continue
        groups = [group for group in settings["pin_groups"]
                  if any(fnmatch.fnmatchcase(name, pattern) for pattern in group[2])]
        if len(groups) != 1:
            misplaced.append(f"{name} is in {len(groups)} pin groups")
            continue
        side = groups[0][1]
        index, edge = edges[side]
        if not any(abs(box[index] - edge) < 5e-4 for _, box in pin["shapes"]):
            misplaced.append(f"{name} does not reach the {side} edge")
    supplies = [name for name, pin in macro["pins"].items() if pin["use"] in ("POWER", "GROUND")]
    judge(not misplaced, f"signal pins on their sides, {len(supplies)} supply pins on {top_signal}"
          + "".join(f"; {text}" for text in misplaced[:8]))

    # Obstructions on every layer of the block, none on the chip's own
    obstructed = {layer for layer, _ in macro["obs"]}
    block_layers = layers[:layers.index(top_signal) + 1]
    missing = [layer for layer in block_layers if layer not in obstructed]
    judge(not missing, f"obstructions on {', '.join(block_layers)}"
          + (f"; none on {', '.join(missing)}" if missing else ""))
    chip = settings["chip_layer"]
    on_chip = [shape for shape in macro["obs"] if shape[0] == chip]
    on_chip += [shape for pin in macro["pins"].values() for shape in pin["shapes"] if shape[0] == chip]
    judge(not on_chip, f"{len(on_chip)} shapes on {chip}")

    # Reserved tracks: a wire of minimum width at minimum spacing fits on
    # each, from one side of the block to the other
    period, phase = int(settings["reserved_period"]), int(settings["reserved_phase"])
    half = width / 2 + spacing
    shapes = [box for layer, box in macro["obs"] if layer == reserved]
    shapes += [box for pin in macro["pins"].values() for layer, box in pin["shapes"] if layer == reserved]
    centre = die[1] + phase * pitch
    blocked = []
    count = 0
    while centre <= die[3] + 1e-6:
        count += 1
        hits = [box for box in shapes if overlaps(box, centre - half + 5e-4, centre + half - 5e-4)]
        if hits:
            blocked.append(f"{centre:.2f} um by {hits[0]}")
        centre += period * pitch
    judge(count > 0 and not blocked,
          f"{count - len(blocked)} of {count} reserved {reserved} tracks open, "
          f"{2 * half:.2f} um wide over the block" + "".join(f"; blocked at {text}" for text in blocked[:5]))

    print("\n".join(results))
    print("CHECK ABSTRACT " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
