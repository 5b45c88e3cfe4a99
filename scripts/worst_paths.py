#!/usr/bin/env python3
"""Worst path excerpt of a sign-off run's timing reports."""

import argparse
import re
import sys


def worst_path(report_path):
    """Return the path block with the least slack in an OpenSTA report."""
    with open(report_path) as report:
        text = report.read()
    best = None
    for block in text.split("Startpoint:")[1:]:
        match = re.search(r"(-?\d+\.\d+)\s+slack", block)
        if match is None:
            continue
        slack = float(match.group(1))
        if best is None or slack < best[0]:
            best = (slack, "Startpoint:" + block.rstrip() + "\n")
    if best is None:
        sys.exit(f"worst_paths: no path with a slack in {report_path}")
    return best[1]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--run", required=True, help="run name for the header")
    parser.add_argument("reports", nargs="+", help="TITLE=REPORT pairs")
    args = parser.parse_args()
    print(f"# worst paths of sign-off run {args.run}: the path with the least slack in each report")
    print("# (scripts/worst_paths.py)\n")
    for pair in args.reports:
        title, _, path = pair.partition("=")
        print(f"## {title}")
        print(worst_path(path))


if __name__ == "__main__":
    main()
