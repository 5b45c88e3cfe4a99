#!/usr/bin/env python3
"""Check a hand-off SDC: stand-alone, loaded in OpenSTA with no unmatched object, every register clocked.

Reads the SDC itself and the log of flow/handoff/load_sdc.tcl. The SDC may
source nothing and name no file. Every warning or error that OpenSTA printed
while it read the SDC fails the check, an unmatched object among them; a log
without its end line (a crash) fails too. With the SDC loaded on the
netlist, every register must have a rising clock at its clock pin: a
register that the log counts without one, a log without the count, or a
count of no register fails the check.
"""

import argparse
import re
import sys
from pathlib import Path

MESSAGE = re.compile(r"^\s*\[?(warning|error)\b", re.I)
REGISTERS = re.compile(r"^load_sdc: registers (\d+), with a rising clock (\d+)$")
UNCLOCKED = re.compile(r"^load_sdc: no rising clock at (\S+)$")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--log", required=True, help="log of flow/handoff/load_sdc.tcl")
    args = parser.parse_args()

    problems = []
    sdc = Path(args.sdc)
    log = Path(args.log)
    if not sdc.is_file() or not log.is_file():
        print(f"FAIL {sdc.name}: missing {sdc if not sdc.is_file() else log}")
        return 1

    # stand-alone: no source, no file
    for number, line in enumerate(sdc.read_text().splitlines(), 1):
        code = line.split("#", 1)[0].strip()
        if re.match(r"^(source|read_sdc|include)\b", code):
            problems.append(f"{sdc.name}:{number} reads another file: {code}")
        elif re.search(r"(^|\s)/\S+|\.(tcl|sdc)\b", code):
            problems.append(f"{sdc.name}:{number} names a file: {code}")

    # loaded: nothing reported between the begin and end lines
    inside = False
    ended = False
    clocks = ""
    registers = None
    unclocked = []
    for line in log.read_text().splitlines():
        if line.startswith("load_sdc: begin"):
            inside = True
            continue
        if line.startswith("load_sdc: end"):
            inside, ended = False, True
            continue
        if match := REGISTERS.match(line):
            registers = (int(match.group(1)), int(match.group(2)))
            continue
        if match := UNCLOCKED.match(line):
            unclocked.append(match.group(1))
            continue
        if line.startswith("load_sdc:") and "clocks" in line:
            clocks = line.split(":", 1)[1].strip()
        if inside and MESSAGE.match(line):
            problems.append(f"OpenSTA: {line.strip()}")
    if not ended:
        problems.append(f"{log.name} has no end line: OpenSTA stopped while reading the SDC")

    # clocked: every register takes a rising clock edge
    if registers is None:
        problems.append(f"{log.name} has no register count")
    else:
        total, clocked = registers
        if total == 0:
            problems.append("the netlist has no register")
        elif clocked < total:
            shown = ", ".join(unclocked[:3])
            problems.append(f"{total - clocked} of {total} registers have no rising clock, among them {shown}")

    if problems:
        print(f"FAIL {sdc.name}: {len(problems)} problem{'s' if len(problems) > 1 else ''}")
        for problem in problems[:20]:
            print(f"  {problem}")
        return 1
    print(f"PASS {sdc.name}: stand-alone, loads on the final netlist with no warning; {clocks}; "
          f"{registers[1]} of {registers[0]} registers with a rising clock")
    return 0


if __name__ == "__main__":
    sys.exit(main())
