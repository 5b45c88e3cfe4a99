#!/usr/bin/env python3
"""Check that the hand-off views agree on the block's pins.

- LEF pins, netlist ports and each Liberty model's pins: the same names and
  directions; supply pins power or ground in the LEF and the models, inout in
  the netlist with supply pins, absent from the other netlist.
- GDS: a pin label for every LEF pin and none other, each inside a shape of
  its pin on the same layer; the GDS pin shapes and the LEF pin shapes the
  same, layer by layer, within the tolerance; the outline the same.
- LEF obstructions: on every layer named, and on no pin of the same layer.
Prints a line for each check and exits 1 when one fails or can't be read.
"""

import argparse
import json
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from views import ViewError, read_lef, read_liberty_pins, read_verilog_ports  # noqa: E402


def box_text(box):
    return "(" + ", ".join(f"{value:.3f}" for value in box) + ")"


class Checks:
    def __init__(self):
        self.failed = 0
        self.count = 0

    def report(self, name, problems, passed):
        self.count += 1
        if problems:
            self.failed += 1
            print(f"FAIL {name}: {len(problems)} problem{'s' if len(problems) > 1 else ''}")
            for problem in problems[:20]:
                print(f"  {problem}")
            if len(problems) > 20:
                print(f"  ... {len(problems) - 20} more")
        else:
            print(f"PASS {name}: {passed}")


def compare(expected, found, what):
    """Differences between two {name: direction} maps."""
    problems = []
    for name in sorted(set(expected) - set(found)):
        problems.append(f"{name} missing in {what}")
    for name in sorted(set(found) - set(expected)):
        problems.append(f"{name} in {what} only")
    for name in sorted(set(expected) & set(found)):
        if expected[name] != found[name]:
            problems.append(f"{name} is {found[name]} in {what}, {expected[name]} in the LEF")
    return problems


def same_box(first, second, tolerance):
    return all(abs(a - b) <= tolerance for a, b in zip(first, second))


def inside(x, y, box, tolerance):
    return box[0] - tolerance <= x <= box[2] + tolerance and box[1] - tolerance <= y <= box[3] + tolerance


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--cell", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--netlist", required=True, help="netlist without supply pins")
    parser.add_argument("--netlist-pg", required=True, help="netlist with supply pins")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--gds-pins", required=True, help="JSON of flow/handoff/gds_pins.py")
    parser.add_argument("--obstruction-layers", nargs="+", required=True)
    parser.add_argument("--tolerance", type=float, default=0.001, help="um")
    args = parser.parse_args()

    checks = Checks()
    try:
        lef = read_lef(args.lef)
        netlist = read_verilog_ports(args.netlist, args.cell)
        netlist_pg = read_verilog_ports(args.netlist_pg, args.cell)
        models = {path: read_liberty_pins(path, args.cell) for path in args.liberty}
        gds = json.loads(Path(args.gds_pins).read_text())
    except (ViewError, OSError, json.JSONDecodeError) as error:
        print(f"FAIL read: {error}")
        print("check_pins: FAIL (a view could not be read)")
        return 1

    pins = {name: pin["direction"] for name, pin in lef["pins"].items()}
    signal = {name: direction for name, direction in pins.items() if direction not in ("power", "ground")}
    supply = {name: direction for name, direction in pins.items() if direction in ("power", "ground")}

    # names and directions
    checks.report("netlist ports", compare(signal, netlist, args.netlist),
                  f"{len(netlist)} ports as in the LEF")
    expected_pg = dict(signal, **{name: "inout" for name in supply})
    checks.report("netlist ports with supplies", compare(expected_pg, netlist_pg, args.netlist_pg),
                  f"{len(netlist_pg)} ports as in the LEF, {len(supply)} supplies inout")
    for path, model in models.items():
        checks.report(f"Liberty pins of {Path(path).name}", compare(pins, model, path),
                      f"{len(model)} pins as in the LEF")

    # GDS labels: one name for each LEF pin, inside its shapes
    problems = []
    labels = {}
    for label in gds["labels"]:
        labels.setdefault(label["name"], []).append(label)
    for name in sorted(set(pins) - set(labels)):
        problems.append(f"{name} has no label in the GDS")
    for name in sorted(set(labels) - set(pins)):
        problems.append(f"label {name} in the GDS names no LEF pin")
    for name in sorted(set(labels) & set(pins)):
        shapes = lef["pins"][name]["shapes"]
        for label in labels[name]:
            if not any(layer == label["layer"] and inside(label["x"], label["y"], box, args.tolerance)
                       for layer, box in shapes):
                problems.append(f"label {name} at ({label['x']:.3f}, {label['y']:.3f}) on {label['layer']} "
                                f"lies outside its LEF shapes")
    checks.report("GDS pin labels", problems, f"{len(gds['labels'])} labels on their LEF pins")

    # GDS pin shapes against LEF pin shapes
    problems = []
    unmatched = list(gds["pins"])
    lef_shapes = 0
    for name, pin in sorted(lef["pins"].items()):
        for layer, box in pin["shapes"]:
            lef_shapes += 1
            match = next((shape for shape in unmatched if shape["layer"] == layer
                          and same_box(shape["box"], box, args.tolerance)), None)
            if match is None:
                problems.append(f"{name}: LEF shape {layer} {box_text(box)} has no GDS pin shape")
                continue
            unmatched.remove(match)
            if match["name"] not in (None, name):
                problems.append(f"{name}: the GDS pin shape on {layer} at {box_text(box)} is named {match['name']}")
    for shape in unmatched:
        problems.append(f"GDS pin shape {shape['name']} {shape['layer']} {box_text(shape['box'])} is in no LEF pin")
    checks.report("GDS pin shapes", problems, f"{lef_shapes} shapes at the LEF's positions")

    # outline
    width, height = lef["size"]
    box = gds["bbox"]
    problems = []
    if not same_box((0.0, 0.0, width, height), box, args.tolerance):
        problems.append(f"LEF outline {width} x {height} um, GDS {box}")
    checks.report("outline", problems, f"{width} x {height} um in both")

    # obstructions: on every layer, and off the pins
    problems = []
    for layer in args.obstruction_layers:
        if not lef["obstructions"].get(layer):
            problems.append(f"no obstruction on {layer}")
    for name, pin in sorted(lef["pins"].items()):
        for layer, box in pin["shapes"]:
            for rect in lef["obstructions"].get(layer, []):
                if overlaps(rect, box):
                    problems.append(f"{name}: an obstruction on {layer} {box_text(rect)} covers the pin at {box_text(box)}")
                    break
    checks.report("obstructions", problems,
                  f"on {', '.join(args.obstruction_layers)}, no pin covered")

    verdict = "FAIL" if checks.failed else "PASS"
    print(f"check_pins: {verdict} ({checks.count - checks.failed} of {checks.count} checks pass)")
    return 1 if checks.failed else 0


if __name__ == "__main__":
    sys.exit(main())
