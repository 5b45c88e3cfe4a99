#!/usr/bin/env python3
"""Pin shapes and pin labels of a GDS top cell, as JSON.

Runs in a Python with the klayout module. The layer numbers of each metal's
pin and label layers come from the kit's KLayout technology file (its
layer_map), so no number is written here.
"""

import argparse
import json
import re
import sys
from pathlib import Path

import klayout.db as kdb


def fail(message):
    sys.exit(f"gds_pins: {message}")


def layer_map(technology):
    """{(layer, datatype): (metal, purpose)} for the PIN and LABEL layers."""
    text = Path(technology).read_text()
    found = {}
    for name, purpose, layer, datatype in re.findall(r"'(M\d+)\.(PIN|LABEL)\s*:\s*(\d+)/(\d+)'", text):
        found[(int(layer), int(datatype))] = (name, purpose.lower())
    if not found:
        fail(f"{technology}: no pin or label layers in its layer map")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--technology", required=True, help="the kit's KLayout .lyt file")
    parser.add_argument("--cell", required=True, help="top cell")
    parser.add_argument("--out", required=True, help="JSON to write")
    args = parser.parse_args()

    if not Path(args.gds).is_file():
        fail(f"{args.gds}: no such file")
    layers = layer_map(args.technology)
    layout = kdb.Layout()
    layout.read(args.gds)
    cell = layout.cell(args.cell)
    if cell is None:
        fail(f"{args.gds}: no cell {args.cell}")
    box = cell.dbbox()
    found = {"cell": args.cell, "bbox": [box.left, box.bottom, box.right, box.top], "labels": [], "pins": []}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        key = (info.layer, info.datatype)
        if key not in layers:
            continue
        metal, purpose = layers[key]
        for shape in cell.shapes(index).each():
            if shape.is_text():
                position = shape.text_dpos
                found["labels"].append({"name": shape.text_string, "layer": metal, "x": position.x, "y": position.y})
            elif purpose == "pin":
                shape_box = shape.dbbox()
                name = shape.property(1)
                found["pins"].append({"name": name, "layer": metal,
                                      "box": [shape_box.left, shape_box.bottom, shape_box.right, shape_box.top]})
    Path(args.out).write_text(json.dumps(found, indent=1) + "\n")
    print(f"gds_pins: {len(found['labels'])} labels and {len(found['pins'])} pin shapes in {args.cell}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
