#!/usr/bin/env python3
"""Write a copy of a LEF with one pin moved, for make handoff_interface_bad.

Every RECT in the pin's PORTs moves by --dy um (north when positive); all
other lines are copied as they are. The interface check must then fail on
the copy with the key 'pin <name> shapes'.
"""

import argparse
import sys
from decimal import Decimal
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--pin", required=True)
    parser.add_argument("--dy", required=True, type=Decimal, help="um")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    lines = Path(args.lef).read_text().splitlines(keepends=True)
    inside = False
    moved = 0
    for index, line in enumerate(lines):
        words = line.split()
        if words == ["PIN", args.pin]:
            inside = True
        elif words == ["END", args.pin]:
            inside = False
        elif inside and words[:1] == ["RECT"] and words[-1] == ";" and len(words) == 6:
            x1, y1, x2, y2 = (Decimal(value) for value in words[1:5])
            indent = line[:len(line) - len(line.lstrip())]
            lines[index] = f"{indent}RECT  {x1} {y1 + args.dy} {x2} {y2 + args.dy} ;\n"
            moved += 1
    if moved == 0:
        sys.exit(f"move_pin: no RECT of pin {args.pin} in {args.lef}")
    Path(args.out).write_text("".join(lines))
    print(f"move_pin: {moved} rectangles of pin {args.pin} moved by {args.dy} um in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
