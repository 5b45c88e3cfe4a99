#!/usr/bin/env python3
"""Copies of Liberty files with the SDC's cell-delay derates in their delay tables.

OpenSTA's write_timing_model sets the SDC's derates aside, so a model written
from plain libraries has nominal setup and hold margins. The model's session
instead reads these copies: late ones (-max) and early ones (-min), whose
cell_rise and cell_fall tables are multiplied by the SDC's late or early
cell-delay factor, per library cell where the SDC names one. Transition and
constraint tables are left as they are, as a derate leaves them. Each copy's
library gets the side as a suffix, so that both sides load in one session.
"""

import argparse
import gzip
import json
import re
import sys
from pathlib import Path

LIBRARY = re.compile(r'^(\s*library\s*\(\s*"?)(\w+)("?\s*\).*)$')
CELL = re.compile(r'^\s*cell\s*\(\s*"?(\w+)"?\s*\)')
DELAY_TABLE = re.compile(r"^\s*cell_(rise|fall)\s*\(")
QUOTED = re.compile(r'"([^"]*)"')
NUMBER = re.compile(r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?")


def fail(message):
    sys.exit(f"derate_libs: {message}")


def scale_line(line, factor):
    def scale_quoted(match):
        scaled = NUMBER.sub(lambda number: f"{float(number.group(0)) * factor:.6g}", match.group(1))
        return f'"{scaled}"'
    return QUOTED.sub(scale_quoted, line)


def derate_file(source, target, side, factors):
    """Writes one derated copy; returns the number of tables scaled per factor."""
    opener = gzip.open if source.suffix == ".gz" else open
    counts = {}
    renamed = False
    cell = None
    factor = None
    depth = 0
    in_table = False
    in_values = False
    with opener(source, "rt") as handle, open(target, "w") as out:
        for line in handle:
            if not renamed and (match := LIBRARY.match(line)):
                line = f"{match.group(1)}{match.group(2)}_{side}{match.group(3)}\n"
                renamed = True
            if match := CELL.match(line):
                cell = match.group(1)
            if not in_table and DELAY_TABLE.match(line):
                if cell is None:
                    fail(f"{source}: a delay table outside a cell")
                factor = factors.get(cell, factors["*"])
                in_table, in_values, depth = True, False, 0
                counts[factor] = counts.get(factor, 0) + 1
            if in_table:
                if line.strip().startswith("values"):
                    in_values = True
                if in_values:
                    line = scale_line(line, factor)
                depth += line.count("{") - line.count("}")
                if depth <= 0 and "}" in line:
                    in_table = False
            out.write(line)
    if not renamed:
        fail(f"{source}: no library group")
    if not counts:
        fail(f"{source}: no cell_rise or cell_fall table")
    return counts


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--derates", required=True, help="JSON of flow/handoff/write_sdc.py --folds")
    parser.add_argument("--side", required=True, choices=["late", "early"])
    parser.add_argument("--out", required=True, help="folder of the copies")
    parser.add_argument("libs", nargs="+", help="Liberty files of the corner")
    args = parser.parse_args()

    table = json.loads(Path(args.derates).read_text())["derates"]["cell_delay"]
    factors = {cell: sides[args.side] for cell, sides in table.items() if args.side in sides}
    if "*" not in factors:
        fail(f"no {args.side} cell-delay derate for every cell")
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    for name in args.libs:
        source = Path(name)
        if not source.is_file():
            fail(f"{source}: no such file")
        target = out / source.name.removesuffix(".gz")
        counts = derate_file(source, target, args.side, factors)
        summary = ", ".join(f"{count} tables x {factor}" for factor, count in sorted(counts.items()))
        print(f"derate_libs: {target.name}: {summary}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
