#!/usr/bin/env python3
"""Late and early copies of a SPEF file with the SDC's net-delay derates in its resistances.

A wire's delay grows with its resistance, so multiplying every resistance by
the late (early) net-delay factor gives the derated wire delays to the
derated model's session of flow/handoff/write_model.tcl, which reads the late
copy with -max and the early one with -min. Capacitances stay as they are, so
the drivers see the same load.
"""

import argparse
import json
import sys
from pathlib import Path


def fail(message):
    sys.exit(f"derate_spef: {message}")


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--derates", required=True, help="JSON of flow/handoff/write_sdc.py --folds")
    parser.add_argument("--spef", required=True)
    parser.add_argument("--late", required=True, help="late copy to write")
    parser.add_argument("--early", required=True, help="early copy to write")
    args = parser.parse_args()

    factors = json.loads(Path(args.derates).read_text())["derates"]["net_delay"]
    if set(factors) != {"*"}:
        fail("net derates on single nets, which this script does not apply")
    late, early = factors["*"]["late"], factors["*"]["early"]
    if not Path(args.spef).is_file():
        fail(f"{args.spef}: no such file")

    section = None
    resistors = 0
    with open(args.spef) as source, open(args.late, "w") as late_out, open(args.early, "w") as early_out:
        for line in source:
            late_line = early_line = line
            if line.startswith("*"):
                keyword = line.split()[0]
                if keyword in ("*D_NET", "*CONN", "*CAP", "*RES", "*END"):
                    section = keyword
            elif section == "*RES" and line.strip():
                fields = line.split()
                if len(fields) != 4:
                    fail(f"{args.spef}: unreadable resistor line: {line.strip()}")
                ohms = float(fields[3])
                late_line = f"{fields[0]} {fields[1]} {fields[2]} {ohms * late:.6g}\n"
                early_line = f"{fields[0]} {fields[1]} {fields[2]} {ohms * early:.6g}\n"
                resistors += 1
            late_out.write(late_line)
            early_out.write(early_line)
    if resistors == 0:
        fail(f"{args.spef}: no resistor")
    print(f"derate_spef: {resistors} resistors x {late} in {args.late}, x {early} in {args.early}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
