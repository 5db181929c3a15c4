#!/usr/bin/env python3
# ==========================================================================
# gen_sincos_table.py - writes the quarter-wave sine table
# ==========================================================================
"""Write rtl/sincos_table.sv, the lane's table of quarter-wave sine pairs."""

import math
import pathlib
import sys

ENTRIES = 128
AMPLITUDE = 511
TURN = 1024
QUARTER = 256


def quarter_sine(index):
    return round(AMPLITUDE * math.sin(2.0 * math.pi * (index + 0.5) / TURN))


def render():
    rule = "// " + "=" * 76
    lines = [
        rule,
        "// sincos_table.sv - quarter-wave sine pairs, written by scripts/gen_sincos_table.py",
        rule,
        "",
        "module sincos_table (",
        "  input  logic [6:0] index,",
        "  output logic [8:0] rising,",
        "  output logic [8:0] falling",
        ");",
        "",
        "  always_comb begin",
        "    case (index)",
    ]
    for index in range(ENTRIES):
        rising = quarter_sine(index)
        falling = quarter_sine(QUARTER - 1 - index)
        lines.append(
            f"      7'd{index:<3d} : {{rising, falling}} = {{9'd{rising}, 9'd{falling}}};"
        )
    lines += [
        "    endcase",
        "  end",
        "",
        "endmodule",
        "",
    ]
    return "\n".join(lines)


def main():
    root = pathlib.Path(__file__).resolve().parent.parent
    target = root / "rtl" / "sincos_table.sv"
    if len(sys.argv) > 1:
        target = pathlib.Path(sys.argv[1])
    target.write_text(render())


if __name__ == "__main__":
    main()
