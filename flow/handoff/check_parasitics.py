#!/usr/bin/env python3
"""Check that the hand-off parasitics annotate the final database.

Reads flow/handoff/flat_timing.tcl's JSON and log: the SPEF must name no net
or pin that the database lacks (OpenSTA warns while it reads), leave no
driver partly annotated, and leave no driver without parasitics whose net
has a load. Drivers of nets without a load need none.
"""

import argparse
import json
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--timing", required=True, help="JSON of flow/handoff/flat_timing.tcl")
    parser.add_argument("--log", required=True, help="its log")
    args = parser.parse_args()

    try:
        data = json.loads(Path(args.timing).read_text())
        lines = Path(args.log).read_text().splitlines()
        annotation = data["annotation"]
        spef = data["spef"]
    except (OSError, json.JSONDecodeError, KeyError) as error:
        print(f"FAIL parasitics: can't read {args.timing} or {args.log}: {error}")
        return 1

    # warnings while the SPEF was read
    reading = False
    warnings = []
    finished = False
    for line in lines:
        if "flat_timing:" in line and "database loaded" in line:
            reading = True
        elif "flat_timing:" in line and "parasitics read" in line:
            reading, finished = False, True
        elif reading and re.search(r"warning|error", line, re.I):
            warnings.append(line.strip())
    problems = []
    if not finished:
        problems.append(f"{args.log} does not show the parasitics read")
    if warnings:
        problems.append(f"{len(warnings)} warnings while reading {spef}, first: {warnings[0]}")
    if annotation["partial"]:
        problems.append(f"{annotation['partial']} drivers partly annotated")
    if annotation["loaded"]:
        problems.append(f"{len(annotation['loaded'])} drivers with a load and no parasitics, first: {annotation['loaded'][0]}")

    label = f"{data['mode']} {data['corner']}"
    if problems:
        print(f"FAIL parasitics {label}: {Path(spef).name}")
        for problem in problems:
            print(f"  {problem}")
        return 1
    print(f"PASS parasitics {label}: {Path(spef).name} annotates every driver with a load; "
          f"{annotation['unloaded']} drivers without a load")
    return 0


if __name__ == "__main__":
    sys.exit(main())
