#!/usr/bin/env python3
"""The hand-off Liberty model of one corner, from the nominal and the derated model.

flow/handoff/write_model.tcl writes both models from one database with one
set of constraints, so the two files differ only in their numbers. The hand-off
model keeps the nominal delays (clock-to-output and clock insertion), to which
the top applies its own derates as to any cell, and takes the setup and hold
tables from the derated model, which carry the block's own derates and the
divided clocks' extra uncertainty. The supply pins, which the writer gives as
inputs, become pg_pins with a voltage map.

A pin capacitance may differ in its last printed digit between the two
models: the derated model reads the derated copies of the libraries and the
parasitics, whose numbers are written again. In run release-1.1 w_data[5]
read 2.8779 in the nominal model and 2.8780 in the derated one. Capacitances
within CAPACITANCE_TOLERANCE of each other pass and keep the nominal value;
any other difference outside the constraint tables stops the merge.
"""

import argparse
import re
import sys
from pathlib import Path

CONSTRAINT_TABLE = re.compile(r"^\s*(rise|fall)_constraint\s*\(")
PIN_GROUP = re.compile(r'^(\s*)pin\s*\(\s*"?(\w+)"?\s*\)\s*\{\s*$')
NOMINAL_VOLTAGE = re.compile(r"^\s*nom_voltage\s*:\s*([\d.]+)\s*;")
CAPACITANCE = re.compile(r"^capacitance\s*:\s*(-?[\d.]+)\s*;$")
# in the library's capacitance unit (fF); the writer prints four decimals
CAPACITANCE_TOLERANCE = 0.001


def fail(message):
    sys.exit(f"merge_model: {message}")


def merge(nominal, derated):
    """Nominal lines with the constraint tables' values of the derated model."""
    if len(nominal) != len(derated):
        fail(f"the models differ in length ({len(nominal)} and {len(derated)} lines)")
    merged = []
    in_table = False
    depth = 0
    taken = 0
    rounded = 0
    for number, (line, other) in enumerate(zip(nominal, derated), 1):
        stripped = line.strip()
        if not stripped.startswith("values") and stripped != other.strip():
            if not capacitances_agree(stripped, other.strip()):
                fail(f"the models differ at line {number}: '{stripped}' and '{other.strip()}'")
            rounded += 1
        if not in_table and CONSTRAINT_TABLE.match(line):
            in_table, depth = True, 0
        if in_table and stripped.startswith("values"):
            merged.append(other)
            taken += 1
        else:
            merged.append(line)
        if in_table:
            depth += line.count("{") - line.count("}")
            if depth <= 0 and "}" in line:
                in_table = False
    if taken == 0:
        fail("no setup or hold table in the models")
    return merged, taken, rounded


def capacitances_agree(line, other):
    """Whether two lines are capacitances within the tolerance."""
    first = CAPACITANCE.match(line)
    second = CAPACITANCE.match(other)
    if not first or not second:
        return False
    return abs(float(first.group(1)) - float(second.group(1))) <= CAPACITANCE_TOLERANCE


def supply_pins(lines, power, ground):
    """Replaces the supply pins' groups with pg_pin groups."""
    kinds = {name: "primary_power" for name in power}
    kinds.update({name: "primary_ground" for name in ground})
    out = []
    skipping = None
    found = set()
    for line in lines:
        if skipping is not None:
            if line.strip() == "}" and len(line) - len(line.lstrip()) == skipping:
                skipping = None
            continue
        match = PIN_GROUP.match(line)
        if match and match.group(2) in kinds:
            indent, name = match.groups()
            out.append(f'{indent}pg_pin("{name}") {{')
            out.append(f"{indent}  voltage_name : {name};")
            out.append(f"{indent}  pg_type : {kinds[name]};")
            out.append(f"{indent}}}")
            skipping = len(indent)
            found.add(name)
            continue
        out.append(line)
    missing = set(kinds) - found
    if missing:
        fail(f"no pin {', '.join(sorted(missing))} in the model")
    return out


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--nominal", required=True)
    parser.add_argument("--derated", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--power", nargs="+", default=[], help="power pins")
    parser.add_argument("--ground", nargs="+", default=[], help="ground pins")
    parser.add_argument("--comment", default="", help="the library's comment")
    args = parser.parse_args()

    nominal = Path(args.nominal).read_text().splitlines()
    derated = Path(args.derated).read_text().splitlines()
    merged, taken, rounded = merge(nominal, derated)
    merged = supply_pins(merged, args.power, args.ground)

    voltage = None
    out = []
    for line in merged:
        if match := NOMINAL_VOLTAGE.match(line):
            voltage = match.group(1)
        if re.match(r'^\s*comment\s*:', line) and args.comment:
            line = re.sub(r'comment\s*:\s*".*"', f'comment : "{args.comment}"', line)
        out.append(line)
    if voltage is None:
        fail("the nominal model has no nom_voltage")
    supplies = [f"  voltage_map ({name}, {voltage});" for name in args.power]
    supplies += [f"  voltage_map ({name}, 0);" for name in args.ground]
    for index, line in enumerate(out):
        if re.match(r"^\s*voltage_unit\s*:", line):
            out[index + 1:index + 1] = supplies
            break
    else:
        fail("the nominal model has no voltage_unit")

    Path(args.out).write_text("\n".join(out) + "\n")
    print(f"merge_model: wrote {args.out}: {taken} setup and hold tables from {args.derated}, "
          f"supplies {' '.join(args.power + args.ground)} at {voltage} V and 0 V; "
          f"{rounded} capacitances within {CAPACITANCE_TOLERANCE} of the derated model's, nominal kept")
    return 0


if __name__ == "__main__":
    sys.exit(main())
