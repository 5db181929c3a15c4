#!/usr/bin/env python3
# ==========================================================================
# move_outline.py - copy of a DEF with its die grown by rows
# ==========================================================================
"""Write a copy of a DEF whose die area is grown by whole rows at the top,
keeping the rows and cells, so that only the frozen outline is wrong."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--rows", type=int, default=10)
    parser.add_argument("--row-height", type=int, default=3780, help="dbu")
    args = parser.parse_args()

    pattern = re.compile(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;$")
    moved = 0
    with open(args.source) as source, open(args.target, "w") as target:
        for line in source:
            match = pattern.match(line.rstrip("\n"))
            if match:
                x1, y1, x2, y2 = (int(value) for value in match.groups())
                y2 += args.rows * args.row_height
                line = f"DIEAREA ( {x1} {y1} ) ( {x2} {y2} ) ;\n"
                moved += 1
            target.write(line)
    if moved != 1:
        sys.exit(f"expected one DIEAREA line in {args.source}, found {moved}")


if __name__ == "__main__":
    main()
