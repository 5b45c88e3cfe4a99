#!/usr/bin/env python3
"""The GDS layers whose shapes differ between two layouts of one design.

Each layer of either file is flattened from its top cell and the two are
XORed (KLayout's Region); a layer with any area in the XOR changed. Layer
names come from the layer map of the kit's KLayout technology file
($FLOW_HOME/platforms/asap7/KLayout/asap7.lyt), read at run time; a layer
that the map does not name is printed by number. The report lists every
layer with its shape counts, the XOR's area and a verdict, then the changed
layers on one line. A file that cannot be read, or a top cell that is not
single, is an error (exit 2).

Run with the Python that has the klayout module ($PYTHON_EXE):

    gds_layers.py --old A.gds --new B.gds --out layers.txt
"""

import argparse
import os
import re
import sys

import klayout.db as db


def layer_names():
    """(layer, datatype) -> name, from the kit's KLayout technology file."""
    path = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/KLayout/asap7.lyt")
    names = {}
    try:
        text = open(path).read()
    except OSError:
        return names
    for name, layer, datatype in re.findall(r"'([A-Za-z0-9_.]+) : (\d+)/(\d+)'", text):
        names[(int(layer), int(datatype))] = name
    return names


def read(path):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        print(f"gds_layers: FAIL: cannot read {path}: {error}")
        sys.exit(2)
    tops = layout.top_cells()
    if len(tops) != 1:
        print(f"gds_layers: FAIL: {path} has {len(tops)} top cells")
        sys.exit(2)
    return layout, tops[0]


def region(layout, top, info):
    index = layout.find_layer(info)
    if index is None:
        return db.Region(), 0
    shapes = db.Region(top.begin_shapes_rec(index))
    return shapes, shapes.count()


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--old", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    old_layout, old_top = read(args.old)
    new_layout, new_top = read(args.new)
    if abs(old_layout.dbu - new_layout.dbu) > 1e-12:
        print(f"gds_layers: FAIL: database units differ ({old_layout.dbu}, {new_layout.dbu})")
        return 2
    names = layer_names()
    infos = {}
    for layout in (old_layout, new_layout):
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            infos[(info.layer, info.datatype)] = info
    lines = [f"gds_layers: {args.old} (old) against {args.new} (new); top cells {old_top.name}, {new_top.name}"]
    lines.append(f"{'layer':14s} {'old shapes':>11s} {'new shapes':>11s} {'XOR area um2':>13s}  verdict")
    changed = []
    for key in sorted(infos):
        info = db.LayerInfo(key[0], key[1])
        old_region, old_count = region(old_layout, old_top, info)
        new_region, new_count = region(new_layout, new_top, info)
        difference = old_region ^ new_region
        area = difference.area() * old_layout.dbu * old_layout.dbu
        name = names.get(key, f"{key[0]}/{key[1]}")
        verdict = "changed" if not difference.is_empty() else "same"
        if verdict == "changed":
            changed.append(name)
        lines.append(f"{name:14s} {old_count:11d} {new_count:11d} {area:13.4f}  {verdict}")
    lines.append(f"layers changed: {len(changed)}: {' '.join(changed) if changed else 'none'}")
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
