#!/usr/bin/env python3
"""The hand-off's manifest: each view with its size and hash, where it came from, and the latency.

Also lists each corner's reference arrivals of the port budgets, which the
stand-alone SDC files hold as numbers.
"""

import argparse
import hashlib
import json
import subprocess
import sys
from pathlib import Path


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def commit():
    try:
        head = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True, check=True)
        dirty = subprocess.run(["git", "status", "--porcelain", "--", "flow", "constraints"],
                               capture_output=True, text=True, check=True)
    except (OSError, subprocess.CalledProcessError):
        return "unknown"
    return head.stdout.strip() + (" with uncommitted changes in flow/ or constraints/" if dirty.stdout.strip() else "")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--results", required=True)
    parser.add_argument("--source", required=True, help="JSON of flow/handoff/signoff_source.py")
    parser.add_argument("--timing", nargs="+", required=True, help="JSON of flow/handoff/flat_timing.tcl")
    parser.add_argument("--views", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    source = json.loads(Path(args.source).read_text())
    latency = source["latency_cycles"]
    lines = [
        "ANTHEM-MLSE hand-off",
        "",
        f"database: {args.results}/6_final.odb",
        f"flow commit: {commit()}",
        f"sign-off report: {source['report']} ({source['verdict']})",
        f"parasitics: {source['spef']['SS']} (every corner's file identical: {source['spef_identical']})",
        f"latency, last sample to last decision: {latency['bench_latency_cycles']:.0f} core cycles "
        f"(least {latency['bench_min_latency_cycles']:.0f}, most {latency['bench_max_latency_cycles']:.0f})",
        "",
        "reference arrivals of the port budgets (ps):",
    ]
    for path in args.timing:
        timing = json.loads(Path(path).read_text())
        for clock, reference in timing["references"].items():
            lines.append(f"  {timing['mode']:6s} {timing['corner']}  {clock:9s} late {reference['late_ps']:8.3f}  "
                         f"early {reference['early_ps']:8.3f}  mean {reference['mean_ps']:8.3f}  at {reference['pin']}")
    lines += ["", "views:"]
    for view in args.views:
        path = Path(view)
        if not path.is_file():
            sys.exit(f"manifest: {path}: no such file")
        lines.append(f"  {path.name:34s} {path.stat().st_size:>11,d} bytes  sha256 {sha256(path)[:16]}")
    Path(args.out).write_text("\n".join(lines) + "\n")
    print(f"manifest: wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
