#!/usr/bin/env python3
"""Compare two gate netlists of the frozen synthesis script, attributes aside.

ECO 3 (release 1.4.2) changes RTL that the default parameters do not reach
and simulation-only assertion logic. Its synthesized netlist at FFE_TAPS = 23
is then to equal ECO 2's in every cell, pin and net. Yosys writes source
attributes, (* src = "file:line..." *), whose line numbers move with any edit
of the RTL, so the two files are compared with every attribute removed and
blank lines dropped; everything else must match line for line.

Exit status: 0 when the netlists match, 1 when they differ, 2 when a file is
missing or holds no module (a compare that cannot run is not a match).
"""

import argparse
import difflib
import re
import sys
from pathlib import Path

# an attribute block; Yosys writes each on one line
ATTRIBUTE = re.compile(r"\(\*.*?\*\)")


def netlist_lines(path):
    """The netlist's lines with attributes removed, blank lines dropped."""
    lines = []
    for raw_line in Path(path).read_text().splitlines():
        line = ATTRIBUTE.sub("", raw_line).strip()
        if line:
            lines.append(line)
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--old", required=True, help="the earlier netlist (ECO 2's)")
    parser.add_argument("--new", required=True, help="the new netlist (ECO 3's)")
    parser.add_argument("--report", help="file for the verdict, written besides stdout")
    parser.add_argument("--show", type=int, default=20, help="differing lines to print")
    args = parser.parse_args()

    report = []
    for path in (args.old, args.new):
        if not Path(path).is_file():
            print(f"same_netlist: FAIL: {path} is missing")
            return 2
    old_lines = netlist_lines(args.old)
    new_lines = netlist_lines(args.new)
    for path, lines in ((args.old, old_lines), (args.new, new_lines)):
        modules = sum(1 for line in lines if line.startswith("module "))
        if modules == 0:
            print(f"same_netlist: FAIL: {path} holds no module")
            return 2
        report.append(f"{path}: {len(lines)} lines without attributes, {modules} modules")

    diff = [line for line in difflib.unified_diff(old_lines, new_lines, args.old, args.new, n=0, lineterm="")
            if not line.startswith(("---", "+++", "@@"))]
    if diff:
        report.append(f"same_netlist: FAIL: {len(diff)} lines differ (attributes removed); the first:")
        report.extend(diff[:args.show])
        status = 1
    else:
        report.append("same_netlist: PASS: the netlists match line for line with attributes removed")
        status = 0

    text = "\n".join(report) + "\n"
    sys.stdout.write(text)
    if args.report:
        Path(args.report).write_text(text)
    return status


if __name__ == "__main__":
    sys.exit(main())
