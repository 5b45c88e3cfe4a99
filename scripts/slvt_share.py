#!/usr/bin/env python3
# SLVT share of a placed design

import argparse
import re
import sys

PHYSICAL_MASTER = re.compile(r"^(TAPCELL|FILLER|DECAP)")
KIT_CELL = re.compile(r"_ASAP7_75t_(L|R|SL)$")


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
    parser = argparse.ArgumentParser(description="Share of SLVT cells among a placed DEF's standard cells.")
    parser.add_argument("def_file", help="placed design (DEF)")
    parser.add_argument("--max", type=float, required=True, help="largest SLVT share allowed, in percent")
    args = parser.parse_args()

    print(f"slvt_share: reading {args.def_file}")
    try:
        components = read_components(args.def_file)
    except (OSError, ValueError) as error:
        print(f"slvt_share: FAIL, cannot read {args.def_file}: {error}")
        return 2

    # count cells by threshold voltage
    counts = {"L": 0, "R": 0, "SL": 0}
    for name, master in components:
        if PHYSICAL_MASTER.match(master):
            continue
        flavour = KIT_CELL.search(master)
        if flavour:
            counts[flavour.group(1)] += 1
    cells = sum(counts.values())
    if cells == 0:
        print("slvt_share: FAIL, the design has no standard cells")
        return 2

    share = 100.0 * counts["SL"] / cells
    print(f"slvt_share: {cells} standard cells: LVT {counts['L']}, RVT {counts['R']}, SLVT {counts['SL']}")
    if share > args.max:
        print(f"slvt_share: FAIL, SLVT {share:.1f}% of cells, over the limit of {args.max:g}%")
        return 1
    print(f"slvt_share: PASS, SLVT {share:.1f}% of cells, limit {args.max:g}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
