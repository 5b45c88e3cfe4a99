#!/usr/bin/env python3
"""Write the design.json of an ECO 3 copy at another tap count.

The specification (Parameters) accepts FFE_TAPS odd from 23 to 39; the copy's
design.json holds the design at its default of 23. For runs taps39 and taps33
(microarchitecture, ECO 3), the written file makes anthem_mlse_taps the top
(tb/anthem_mlse_taps.sv, which holds anthem_mlse at FFE_TAPS =
ANTHEM_FFE_TAPS), adds that file after the RTL, defines ANTHEM_FFE_TAPS for
every tool that reads the design, keeps the one bench run of that count and
leaves tck without a period, since no run of it toggles tck. Everything else
is the copy's design.json, so that sign-off's design and bench checks and
the project's bench runner read it as they read that file.
"""

import argparse
import json
import sys

TAPS_DEFINE = "ANTHEM_FFE_TAPS"
WRAPPER_TOP = "anthem_mlse_taps"
SCAN_CLOCK = "tck"


def taps_design(design, taps, wrapper):
    if taps % 2 == 0 or not 23 <= taps <= 39:
        sys.exit(f"design_taps: {taps} taps is outside the specification's odd 23 to 39")
    if design["top"] != "anthem_mlse":
        sys.exit(f"design_taps: the top is {design['top']}, not anthem_mlse")
    design = json.loads(json.dumps(design))
    design["top"] = WRAPPER_TOP
    design["files"] = design["files"] + [wrapper]
    defines = [d for d in design.get("defines") or [] if not d.startswith(TAPS_DEFINE + "=")]
    design["defines"] = defines + [f"{TAPS_DEFINE}={taps}"]
    design["bench"]["plusargs"] = [f"+test=taps{taps} +ffe_taps={taps}"]
    clocks = [clock for clock in design["clocks"] if clock["port"] == SCAN_CLOCK]
    if len(clocks) != 1:
        sys.exit(f"design_taps: design.json has {len(clocks)} clocks on {SCAN_CLOCK}")
    clocks[0]["period_ns"] = None
    return design


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("design", help="the copy's design.json")
    parser.add_argument("--taps", type=int, required=True, help="FFE_TAPS of the written design")
    parser.add_argument("--wrapper", required=True,
                        help="path of tb/anthem_mlse_taps.sv as the design names its files")
    parser.add_argument("--out", required=True, help="file to write")
    arguments = parser.parse_args()
    with open(arguments.design) as handle:
        design = json.load(handle)
    written = taps_design(design, arguments.taps, arguments.wrapper)
    with open(arguments.out, "w") as handle:
        json.dump(written, handle, indent=2)
        handle.write("\n")


if __name__ == "__main__":
    main()
