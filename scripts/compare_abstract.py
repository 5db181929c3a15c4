#!/usr/bin/env python3
# ==========================================================================
# compare_abstract.py - abstract LEF against an earlier release's
# ==========================================================================
"""A chip that swaps one release for the other must see the same outline,
the same pin shapes and the same open Metal5 tracks."""

import argparse
import re
import sys


def read_lef(path):
    """Size, pins (direction, use, shapes, antenna lines) and obstructions."""
    size = None
    pins = {}
    obstructions = {}
    pin = None
    layer = None
    in_obs = False
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN" and len(words) == 2 and not in_obs:
            pin = {"direction": None, "use": None, "shapes": set(), "antenna": []}
            pins[words[1]] = pin
            layer = None
        elif pin is not None and words[0] == "END" and len(words) == 2 and words[1] in pins:
            pin = None
        elif pin is not None and words[0] == "DIRECTION":
            pin["direction"] = words[1]
        elif pin is not None and words[0] == "USE":
            pin["use"] = words[1]
        elif pin is not None and words[0].startswith("ANTENNA"):
            pin["antenna"].append(" ".join(words))
        elif words[0] == "OBS":
            in_obs = True
            layer = None
        elif in_obs and words[0] == "END" and len(words) == 1:
            in_obs = False
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT" and layer is not None:
            rect = tuple(round(float(value), 3) for value in words[1:5])
            if pin is not None:
                pin["shapes"].add((layer, rect))
            elif in_obs:
                obstructions.setdefault(layer, set()).add(rect)
            else:
                sys.exit(f"{path}: a RECT outside any pin or OBS: {line.strip()}")
        elif words[0] == "RECT":
            sys.exit(f"{path}: a RECT before its LAYER: {line.strip()}")
    if size is None or not pins:
        sys.exit(f"{path}: no SIZE or no pins")
    return size, pins, obstructions


def open_tracks(path, size, rects, layer):
    """Gaps in y between the layer's full-width obstructions, and the rest."""
    full = sorted((y1, y2) for x1, y1, x2, y2 in rects if x1 <= 0 and x2 >= size[0])
    partial = sorted(rect for rect in rects if not (rect[0] <= 0 and rect[2] >= size[0]))
    gaps = []
    reach = 0.0
    for y1, y2 in full:
        if y1 > reach:
            gaps.append((round(reach, 3), round(y1, 3)))
        reach = max(reach, y2)
    if reach < size[1]:
        gaps.append((round(reach, 3), round(size[1], 3)))
    if not full:
        sys.exit(f"{path}: no full-width obstruction on {layer}")
    return gaps, partial


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--reference", required=True, help="abstract of the earlier release")
    parser.add_argument("--lef", required=True, help="abstract to compare")
    parser.add_argument("--layer", default="Metal5", help="layer whose open tracks the chip routes")
    arguments = parser.parse_args()

    reference_size, reference_pins, reference_obs = read_lef(arguments.reference)
    size, pins, obstructions = read_lef(arguments.lef)
    failures = 0

    def verdict(passed, text):
        nonlocal failures
        print(f"{'PASS' if passed else 'FAIL'} {text}")
        if not passed:
            failures += 1

    # Outline
    verdict(size == reference_size, f"size {size[0]:g} x {size[1]:g} um, reference {reference_size[0]:g} x {reference_size[1]:g} um")

    # Pins
    missing = sorted(set(reference_pins) - set(pins))
    extra = sorted(set(pins) - set(reference_pins))
    verdict(not missing and not extra, f"pin names: {len(pins)}, reference {len(reference_pins)}"
            + (f"; missing {missing[:5]}" if missing else "") + (f"; new {extra[:5]}" if extra else ""))
    changed = []
    antenna = 0
    for name in sorted(set(pins) & set(reference_pins)):
        now, before = pins[name], reference_pins[name]
        if (now["direction"], now["use"]) != (before["direction"], before["use"]):
            changed.append(f"{name} is {now['direction']} {now['use']}, was {before['direction']} {before['use']}")
        elif now["shapes"] != before["shapes"]:
            gone = sorted(before["shapes"] - now["shapes"])
            new = sorted(now["shapes"] - before["shapes"])
            changed.append(f"{name} shapes differ, such as {gone[:1]} against {new[:1]}")
        if now["antenna"] != before["antenna"]:
            antenna += 1
    for line in changed[:10]:
        print(f"  {line}")
    verdict(not changed, f"pin direction, use and shapes: {len(changed)} of {len(set(pins) & set(reference_pins))} pins differ")

    # Open tracks of the chip's layer
    if arguments.layer not in obstructions or arguments.layer not in reference_obs:
        verdict(False, f"no obstructions on {arguments.layer} in one of the abstracts")
    else:
        gaps, partial = open_tracks(arguments.lef, size, obstructions[arguments.layer], arguments.layer)
        reference_gaps, reference_partial = open_tracks(arguments.reference, reference_size,
                                                        reference_obs[arguments.layer], arguments.layer)
        differ = sorted(set(gaps) ^ set(reference_gaps))
        verdict(not differ, f"open {arguments.layer} tracks: {len(gaps)}, reference {len(reference_gaps)}"
                + (f"; first difference at y {differ[0][0]:g} to {differ[0][1]:g} um" if differ else ""))
        verdict(partial == reference_partial,
                f"partial {arguments.layer} obstructions: {len(partial)}, reference {len(reference_partial)}")

    # For information: the layers below the chip's belong to the block
    print(f"note: antenna figures differ in {antenna} pins; obstructions by layer "
          + ", ".join(f"{layer} {len(obstructions.get(layer, ()))}/{len(reference_obs.get(layer, ()))}"
                      for layer in sorted(set(obstructions) | set(reference_obs))))
    print(f"ABSTRACT {'SAME' if failures == 0 else 'DIFFERS'}: {failures} failures")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
