#!/usr/bin/env python3
"""What the hand-off takes from sign-off's run of the final database.

Sign-off's report names the hash of every file it judged. The hand-off takes
its parasitics and the measured latency only when the report's hashes of the
final database and its GDS are those of the results folder being handed off.
It also tells whether the corners' parasitics differ: one SPEF serves every
corner only when the files are identical.
"""

import argparse
import hashlib
import json
import os
import sys
from pathlib import Path


def fail(message):
    sys.exit(f"signoff_source: FAIL {message}")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--results", required=True, help="the flow's results folder being handed off")
    parser.add_argument("--signoff", required=True, help="sign-off's output folder of the design")
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--out", required=True, help="JSON to write")
    args = parser.parse_args()

    report_path = Path(args.signoff) / "report.json"
    if not report_path.is_file():
        fail(f"{report_path}: no sign-off report; run sign-off on this database first")
    report = json.loads(report_path.read_text())
    for key in ("inputs", "figures", "verdict"):
        if key not in report:
            fail(f"{report_path} has no '{key}' section")

    # the judged files against the handed-off ones
    results = Path(args.results)
    for name in ("6_final.odb", "6_final.gds"):
        local = results / name
        if not local.is_file():
            fail(f"{local}: no such file")
        judged = [digest for path, digest in report["inputs"].items() if path.endswith("/" + name)]
        # An ECO's sign-off also reads its start database ([frozen] start),
        # which has the same file name: take the file of this results folder.
        if len(judged) > 1:
            wanted = os.path.normpath(str(local))
            judged = [digest for path, digest in report["inputs"].items() if os.path.normpath(path) == wanted]
        if len(judged) != 1:
            fail(f"{report_path} names {len(judged)} files {name}")
        if sha256(local) != judged[0]:
            fail(f"{local} is not the {name} that sign-off judged")
        print(f"signoff_source: {name} is the one sign-off judged ({judged[0][:12]})")

    # the measured latency
    figures = report["figures"]
    latency = {key: figures.get(key) for key in
               ("bench_latency_cycles", "bench_min_latency_cycles", "bench_max_latency_cycles")}
    if any(value is None for value in latency.values()):
        fail(f"{report_path} has no measured latency")

    # the parasitics of each corner
    spefs = {corner: Path(args.signoff) / "parasitics" / f"{corner}.spef" for corner in args.corners}
    for corner, path in spefs.items():
        if not path.is_file():
            fail(f"{path}: no parasitics of {corner}")
    digests = {corner: sha256(path) for corner, path in spefs.items()}
    identical = len(set(digests.values())) == 1
    print(f"signoff_source: parasitics of {', '.join(args.corners)} "
          f"{'are identical' if identical else 'differ'}")

    Path(args.out).write_text(json.dumps({
        "report": str(report_path),
        "verdict": report["verdict"],
        "latency_cycles": latency,
        "spef": {corner: str(path) for corner, path in spefs.items()},
        "spef_identical": identical,
    }, indent=1) + "\n")
    print(f"signoff_source: latency {latency['bench_latency_cycles']:.0f} cycles; wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
