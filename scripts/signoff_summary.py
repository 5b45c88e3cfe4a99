#!/usr/bin/env python3
"""Short text excerpt of a sign-off run's report.json.

Prints the verdict, each check's status and time, the figures, and every item
that did not pass, one line each. The excerpt in runs/reports/ is written by
this script; a report without the expected sections is an error.
"""

import argparse
import json
import sys


def read_report(path):
    with open(path) as handle:
        report = json.load(handle)
    for key in ("verdict", "checks", "figures"):
        if key not in report:
            sys.exit(f"signoff_summary: {path} has no '{key}' section")
    return report


def item_lines(check_name, check, limit):
    failing = [item for item in check.get("items", []) if item.get("status") != "pass"]
    lines = []
    for item in failing[:limit]:
        text = " ".join(str(item.get("text", "")).split())
        lines.append(f"  {check_name}:{item.get('name')}  {item.get('status')}  {text}")
    if len(failing) > limit:
        lines.append(f"  {check_name}: {len(failing) - limit} more items not passed")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="report.json of a signoff run")
    parser.add_argument("--items", type=int, default=12, help="items shown a check")
    args = parser.parse_args()

    report = read_report(args.report)
    print(f"verdict: {report['verdict']}")
    print("checks:")
    for name, check in report["checks"].items():
        if not isinstance(check, dict) or "status" not in check:
            sys.exit(f"signoff_summary: check {name} has no status")
        count = len(check.get("items", []))
        passed = sum(1 for item in check.get("items", []) if item.get("status") == "pass")
        seconds = check.get("seconds", 0.0)
        print(f"  {name:12s} {check['status']:8s} {passed}/{count} items  {seconds:.0f} s")
    print("figures:")
    for name, value in sorted(report["figures"].items()):
        print(f"  {name} = {value}")
    print("items not passed:")
    for name, check in report["checks"].items():
        for line in item_lines(name, check, args.items):
            print(line)
    return 0


if __name__ == "__main__":
    sys.exit(main())
