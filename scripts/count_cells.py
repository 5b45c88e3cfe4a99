#!/usr/bin/env python3
# Cell count of a placed design

import argparse
import re
import sys

# Physical-only cells are not instances of the design's logic.
PHYSICAL_MASTER = re.compile(r"^(TAPCELL|FILLER|DECAP)")
KIT_CELL = re.compile(r"_ASAP7_75t_(L|R|SL)$")
BUFFER_MASTER = re.compile(r"^(BUF|INV|HB)")
# spare cells for metal-only ECOs (flow/spares.tcl), counted on a line of their own
SPARE_NAME = re.compile(r"^spare_[a-z0-9]+_i\d\d_\d+$")


def read_components(path):
    with open(path) as handle:
        text = handle.read()
    section = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if section is None:
        raise ValueError("no COMPONENTS section")
    components = []
    for entry in section.group(2).split(";"):
        fields = entry.split()
        if not fields:
            continue
        if len(fields) < 3 or fields[0] != "-":
            raise ValueError(f"unreadable component '{entry.strip()[:60]}'")
        components.append((fields[1], fields[2]))
    if len(components) != int(section.group(1)):
        raise ValueError(f"COMPONENTS gives {section.group(1)}, the section holds {len(components)}")
    return components


def main():
    parser = argparse.ArgumentParser(description="Count the instances of a placed DEF against a limit.")
    parser.add_argument("def_file", help="placed design (DEF)")
    parser.add_argument("--max", type=int, required=True, help="most instances allowed, fill and taps aside")
    args = parser.parse_args()

    print(f"count_cells: reading {args.def_file}")
    try:
        components = read_components(args.def_file)
    except (OSError, ValueError) as error:
        print(f"count_cells: FAIL, cannot read {args.def_file}: {error}")
        return 2

    # sort the instances
    cells = 0
    buffers = 0
    spares = 0
    macros = 0
    physical = 0
    for name, master in components:
        if PHYSICAL_MASTER.match(master):
            physical += 1
        elif KIT_CELL.search(master):
            cells += 1
            if SPARE_NAME.match(name):
                spares += 1
            if BUFFER_MASTER.match(master):
                buffers += 1
        else:
            macros += 1
    instances = cells + macros

    print(f"count_cells: {cells} standard cells ({buffers} buffers and inverters), {macros} macros")
    print(f"count_cells: {spares} of the standard cells are spare cells; {cells - spares} are the design's logic")
    print(f"count_cells: {physical} taps and fill cells left out")
    if instances == 0:
        print("count_cells: FAIL, the design has no instances")
        return 2
    if instances > args.max:
        print(f"count_cells: FAIL, {instances} instances, over the limit of {args.max}")
        return 1
    print(f"count_cells: PASS, {instances} instances, limit {args.max}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
