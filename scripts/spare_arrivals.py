#!/usr/bin/env python3
"""Join the spare flops' clock arrivals of the spare report's corner sessions.

flow/spare_report.tcl runs one OpenROAD session a corner (with several
corners loaded, the fast view gets the slow delays) and prints one line per
spare flop:

  spare_report: flop <name> arrival <ps> ps at <corner> on <leaf net>

This script reads one report file per corner, checks that each passed, that
each names its corner once and that all hold the same flops on the same leaf
nets, and writes one table: each flop's clock, its late rising arrival at
every corner and its leaf net. It prints each clock's range at each corner
and a PASS or FAIL line; exit 1 on FAIL.
"""

import argparse
import re
import sys
from pathlib import Path

# spare flop kinds (flow/spares.tcl) and their clocks
CLOCKS = {"dffcore": "clk_core", "dffdiv2": "clk_div2", "dffdiv4": "clk_div4"}

FLOP_LINE = re.compile(r"^spare_report: flop (\S+)\s+arrival\s+(-?[\d.]+) ps at (\S+) on (\S+)$")
NAME = re.compile(r"^spare_(dff[a-z0-9]+)_i\d\d_\d+$")


class ReportError(Exception):
    pass


def read_report(path):
    """(corner, {flop: (arrival, net)}) of one session's report."""
    path = Path(path)
    if not path.is_file():
        raise ReportError(f"{path}: no such file")
    corners = []
    flops = {}
    verdicts = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if line.startswith("spare_report: corner "):
            corners.append(line.split()[2].rstrip(","))
        elif line.startswith("spare_report: flop "):
            match = FLOP_LINE.match(line)
            if not match:
                raise ReportError(f"{path}:{number}: unreadable flop line: {line}")
            name, arrival, corner, net = match.groups()
            if corner != (corners[-1] if corners else None):
                raise ReportError(f"{path}:{number}: {name} at {corner}, the report's corner is "
                                  f"{corners[-1] if corners else 'not given'}")
            if name in flops:
                raise ReportError(f"{path}:{number}: {name} a second time")
            flops[name] = (float(arrival), net)
        elif line in ("spare_report: PASS", "spare_report: FAIL"):
            verdicts.append(line.split()[1])
    if len(corners) != 1:
        raise ReportError(f"{path}: {len(corners)} corner lines, one expected")
    if verdicts != ["PASS"]:
        raise ReportError(f"{path}: the report did not pass (verdicts: {', '.join(verdicts) or 'none'})")
    if not flops:
        raise ReportError(f"{path}: no spare flop line")
    return corners[0], flops


def clock_of(name):
    match = NAME.match(name)
    if not match or match.group(1) not in CLOCKS:
        raise ReportError(f"{name}: not a spare flop name of a known kind ({', '.join(CLOCKS)})")
    return CLOCKS[match.group(1)]


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("reports", nargs="+", help="flow/spare_report.tcl's output, one file per corner")
    parser.add_argument("--corners", nargs="+", default=["SS", "TT", "FF"], help="the corners expected, in order")
    parser.add_argument("--out", required=True, help="the joined table")
    args = parser.parse_args()

    try:
        reports = {}
        for path in args.reports:
            corner, flops = read_report(path)
            if corner in reports:
                raise ReportError(f"{path}: a second report at {corner}")
            reports[corner] = (path, flops)
        if sorted(reports) != sorted(args.corners):
            raise ReportError(f"reports at {', '.join(sorted(reports))}; expected {', '.join(args.corners)}")
        names = list(reports[args.corners[0]][1])
        problems = []
        for corner in args.corners[1:]:
            flops = reports[corner][1]
            for name in sorted(set(names) - set(flops)):
                problems.append(f"{name} is missing at {corner}")
            for name in sorted(set(flops) - set(names)):
                problems.append(f"{name} is at {corner} only, not at {args.corners[0]}")
            for name in sorted(set(names) & set(flops)):
                if flops[name][1] != reports[args.corners[0]][1][name][1]:
                    problems.append(f"{name} is on {flops[name][1]} at {corner}, "
                                    f"{reports[args.corners[0]][1][name][1]} at {args.corners[0]}")
        if problems:
            for problem in problems[:20]:
                print(f"FAIL {problem}")
            raise ReportError(f"{len(problems)} differences between the corners' flops")
        clocks = {name: clock_of(name) for name in names}
    except ReportError as error:
        print(f"FAIL read: {error}")
        print("spare_arrivals: FAIL")
        return 1

    lines = ["# Spare flops' clock arrivals (late, rising, ps from the clk_core port), one OpenROAD",
             "# session a corner (flow/spare_report.tcl), joined by scripts/spare_arrivals.py from:"]
    lines += [f"#   {corner} {reports[corner][0]}" for corner in args.corners]
    lines.append(f"{'flop':<24} {'clock':<9}" + "".join(f" {corner:>7}" for corner in args.corners) + "  leaf net")
    for name in sorted(names, key=lambda flop: (clocks[flop], flop)):
        arrivals = "".join(f" {reports[corner][1][name][0]:7.1f}" for corner in args.corners)
        lines.append(f"{name:<24} {clocks[name]:<9}{arrivals}  {reports[args.corners[0]][1][name][1]}")
    Path(args.out).write_text("\n".join(lines) + "\n")

    for clock in sorted(set(clocks.values())):
        members = [name for name in names if clocks[name] == clock]
        ranges = []
        for corner in args.corners:
            values = [reports[corner][1][name][0] for name in members]
            ranges.append(f"{corner} {min(values):.1f} to {max(values):.1f}")
        print(f"spare_arrivals: {clock} {len(members)} flops, arrival {', '.join(ranges)} ps")
    print(f"spare_arrivals: wrote {args.out}")
    print(f"spare_arrivals: PASS ({len(names)} spare flops at {', '.join(args.corners)})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
