#!/usr/bin/env python3
# Utilization of a placed design

import argparse
import re
import sys

# Utilization counts cells, taps and macros over the core, as sign-off does.
# Fill and decap cells are left out.
FILL_MASTER = re.compile(r"^(FILLER|DECAP)")


def read_lef_sizes(paths):
    sites = {}
    sizes = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for kind, name, body in re.findall(r"^(SITE|MACRO) (\S+)(.*?)^END \2", text, re.S | re.M):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            if size is None:
                raise ValueError(f"{path}: {name} has no SIZE")
            if kind == "SITE":
                sites[name] = (float(size.group(1)), float(size.group(2)))
            else:
                sizes[name] = float(size.group(1)) * float(size.group(2))
    return sites, sizes


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if units is None:
        raise ValueError("no UNITS DISTANCE MICRONS")
    rows = re.findall(
        r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+) ;", text, re.M
    )
    if not rows:
        raise ValueError("no ROW statements")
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
    return int(units.group(1)), rows, components


def core_box(rows, sites, dbu):
    boxes = []
    for site, x, y, count_x, count_y, step_x, step_y in rows:
        if site not in sites:
            raise ValueError(f"site {site} is not in the LEF files")
        width, height = sites[site]
        x_min = int(x) / dbu
        y_min = int(y) / dbu
        x_max = x_min + (int(count_x) - 1) * int(step_x) / dbu + width
        y_max = y_min + (int(count_y) - 1) * int(step_y) / dbu + height
        boxes.append((x_min, y_min, x_max, y_max))
    return (
        min(box[0] for box in boxes),
        min(box[1] for box in boxes),
        max(box[2] for box in boxes),
        max(box[3] for box in boxes),
    )


def main():
    parser = argparse.ArgumentParser(description="Utilization of a placed DEF's core against limits.")
    parser.add_argument("def_file", help="placed design (DEF)")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files with every site and master")
    parser.add_argument("--max", type=float, help="highest utilization allowed, in percent")
    parser.add_argument("--min", type=float, help="lowest utilization allowed, in percent")
    args = parser.parse_args()
    if args.max is None and args.min is None:
        parser.error("give --max, --min or both")

    print(f"utilization: reading {args.def_file} and {len(args.lef)} LEF files")
    try:
        sites, sizes = read_lef_sizes(args.lef)
        dbu, rows, components = read_def(args.def_file)
        core = core_box(rows, sites, dbu)
    except (OSError, ValueError) as error:
        print(f"utilization: FAIL, cannot read the input: {error}")
        return 2

    # sum the cell areas
    cell_area = 0.0
    missing = set()
    for name, master in components:
        if FILL_MASTER.match(master):
            continue
        if master not in sizes:
            missing.add(master)
            continue
        cell_area += sizes[master]
    if missing:
        print(f"utilization: FAIL, masters not in the LEF files: {', '.join(sorted(missing)[:10])}")
        return 2

    core_area = (core[2] - core[0]) * (core[3] - core[1])
    if core_area <= 0:
        print("utilization: FAIL, the rows span no area")
        return 2
    percent = 100.0 * cell_area / core_area
    print(f"utilization: core {core[2] - core[0]:.3f} x {core[3] - core[1]:.3f} um, {core_area:.1f} um2")
    print(f"utilization: cells, taps and macros {cell_area:.1f} um2")

    if args.max is not None and percent > args.max:
        print(f"utilization: FAIL, {percent:.1f}%, over the limit of {args.max:g}%")
        return 1
    if args.min is not None and percent < args.min:
        print(f"utilization: FAIL, {percent:.1f}%, under the limit of {args.min:g}%")
        return 1
    print(f"utilization: PASS, {percent:.1f}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
