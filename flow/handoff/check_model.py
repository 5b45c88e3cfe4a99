#!/usr/bin/env python3
"""Check a Liberty model against the flat timing of the final database at its corner.

Compares each port's slack from flow/handoff/time_model.tcl (the model timed
against the port budgets, as the top would time it) with the same port's
slack from flow/handoff/flat_timing.tcl (the flat database with its
parasitics and the project's SDC). Setup at every port and hold at the inputs
must agree within the tolerance; a port that one side times and the other
does not fails. Hold at the outputs is printed and not judged: the model
carries one clock-to-output delay per arc, the late path's, so its early
arrival at an output is that of the late path.
"""

import argparse
import json
import sys
from pathlib import Path


def read(path, what):
    try:
        data = json.loads(Path(path).read_text())
    except (OSError, json.JSONDecodeError) as error:
        print(f"FAIL read: {what} {path}: {error}")
        return None
    if not data.get("ports"):
        print(f"FAIL read: {what} {path} has no port slacks")
        return None
    return data["ports"]


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--flat", required=True, help="JSON of flow/handoff/flat_timing.tcl")
    parser.add_argument("--model", required=True, help="JSON of flow/handoff/time_model.tcl")
    parser.add_argument("--tolerance", type=float, required=True, help="ps")
    parser.add_argument("--label", default="", help="names the model in the summary")
    args = parser.parse_args()

    flat = read(args.flat, "flat timing")
    model = read(args.model, "model timing")
    if flat is None or model is None:
        print(f"check_model {args.label}: FAIL (timing could not be read)")
        return 1

    problems = []
    judged = 0
    largest = (0.0, "")
    output_hold = []
    print(f"{'port':14s} {'side':5s} {'flat':>9s} {'model':>9s} {'model-flat':>10s}")
    for name in sorted(set(flat) | set(model)):
        if name not in flat or name not in model:
            problems.append(f"{name} is timed in {'the flat database' if name in flat else 'the model'} only")
            continue
        direction = flat[name]["direction"]
        if model[name]["direction"] != direction:
            problems.append(f"{name} is {direction} in the flat database, {model[name]['direction']} in the model")
            continue
        for side in ("setup", "hold"):
            reference, value = flat[name][side], model[name][side]
            if reference is None and value is None:
                continue
            if reference is None or value is None:
                problems.append(f"{name} {side}: timed in {'the model' if reference is None else 'the flat database'} only")
                continue
            difference = value - reference
            note = ""
            if direction == "output" and side == "hold":
                output_hold.append(difference)
                note = "  (not judged)"
            else:
                judged += 1
                if abs(difference) > abs(largest[0]):
                    largest = (difference, f"{name} {side}")
                if abs(difference) > args.tolerance:
                    problems.append(f"{name} {side}: model {value:.1f} ps, flat {reference:.1f} ps, "
                                    f"{difference:+.1f} ps beyond {args.tolerance} ps")
            print(f"{name:14s} {side:5s} {reference:9.1f} {value:9.1f} {difference:+10.1f}{note}")

    for problem in problems:
        print(f"FAIL {problem}")
    if judged == 0 and not problems:
        problems.append("no port slack to compare")
        print("FAIL no port slack to compare")
    if output_hold:
        print(f"output hold, not judged: model - flat {min(output_hold):+.1f} to {max(output_hold):+.1f} ps")
    verdict = "FAIL" if problems else "PASS"
    print(f"check_model {args.label}: {verdict}: {judged} port slacks compared, largest difference "
          f"{largest[0]:+.1f} ps ({largest[1]}), tolerance {args.tolerance} ps")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
