#!/usr/bin/env python3
# ==========================================================================
# bad_abstract.py - faulty copies of the abstract LEF
# ==========================================================================
"""Write a copy of a good abstract with one fault that the check must catch."""

import re
import sys

CASES = ("wrong_side", "chip_layer", "size", "closed_track")


def main():
    if len(sys.argv) != 4 or sys.argv[1] not in CASES:
        sys.exit(f"usage: bad_abstract.py {{{'|'.join(CASES)}}} GOOD.lef BAD.lef")
    case, good, bad = sys.argv[1:]
    text = open(good).read()
    size = re.search(r"SIZE (\S+) BY (\S+) ;", text)
    width = float(size.group(1))

    if case == "wrong_side":
        # rst_n belongs on the west edge; its shape is mirrored to the east
        pin = re.search(r"(  PIN rst_n\n.*?  END rst_n\n)", text, re.DOTALL)
        def mirror(match):
            x1, y1, x2, y2 = (float(value) for value in match.groups())
            return f"RECT  {width - x2:g} {y1:g} {width - x1:g} {y2:g} ;"
        moved = re.sub(r"RECT\s+(\S+) (\S+) (\S+) (\S+) ;", mirror, pin.group(1))
        text = text.replace(pin.group(1), moved)
    elif case == "chip_layer":
        text = text.replace("  OBS\n", f"  OBS\n    LAYER TopMetal2 ;\n      RECT 0 0 {width:g} 10 ;\n", 1)
    elif case == "size":
        text = text.replace(size.group(0), f"SIZE {width + 0.48:g} BY {size.group(2)} ;")
    elif case == "closed_track":
        # The first open Metal5 track between two obstructions is covered
        start = text.index("  OBS\n")
        obstructions = text[start:]
        layer = obstructions[obstructions.index("LAYER Metal5 ;"):]
        first, second = re.findall(r"RECT \S+ (\S+) \S+ (\S+) ;", layer)[:2]
        added = f"LAYER Metal5 ;\n      RECT 0 {first[1]} {width:g} {second[0]} ;"
        text = text[:start] + obstructions.replace("LAYER Metal5 ;", added, 1)

    open(bad, "w").write(text)


if __name__ == "__main__":
    main()
