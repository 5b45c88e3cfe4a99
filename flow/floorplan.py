#!/usr/bin/env python3
# ANTHEM-MLSE floorplan generator

import argparse
import json
import math
import re
import sys
from pathlib import Path

# sizing
TARGET_UTILIZATION = 0.54
ASPECT_RATIO = 2.0
SCAN_FLOP_MASTER = "SDFHx1_ASAP7_75t_L"
FLOP_PATTERN = re.compile(r"^(DFF|SDF)\w*_ASAP7_75t_(L|R|SL)$")
ROWS_PER_STEP = 2
MARGIN_SITES = 20
MARGIN_ROWS = 4

# macro keep-outs
# Rows stop this far from every SRAM edge (tapcell -halo_width_x/y).
HALO_X_UM = 1.08
HALO_Y_UM = 1.08
# The pin side keeps a channel for hold buffers, about five a pin. Half of the
# channel's rows are left to other logic.
HOLD_BUFFERS_PER_PIN = 5
HOLD_BUFFER_MASTER = "BUFx2_ASAP7_75t_L"
HOLD_CHANNEL_FILL = 0.5

# M4 tracks of the platform (make_tracks.tcl of asap7): y = offset + k * pitch.
# The SRAM's signal pins are 24 nm squares on M4 at its edge, their centres
# 0.012 um above a multiple of the pitch. An SRAM whose pins lie on tracks is
# reached by a plain M4 wire from outside; with its pins between tracks the
# detailed router had only via access points and found no path to some pins
# (DRT-0255 on three pins of u_surv_a0 and on four of u_surv_b1, runs of
# release 1.1 at 7e2ee70 and 2681069). Each SRAM moves by less than one
# pitch away from its core edge to put its pins on tracks.
M4_TRACK_OFFSET_UM = 0.012
M4_TRACK_PITCH_UM = 0.048

# SRAM groups
# Each pair stands back to back with both pin sides facing its logic. The
# centre is a fraction of the core width. Data flows west to east: the
# sample history (x) lies west of the FFE-output history (z).
SRAM_MASTER = "fakeram7_256x32"
SRAM_PAIRS = [
    {"left": "u_hist_x0", "right": "u_hist_x1", "edge": "north", "centre": 0.125, "half": "west"},
    {"left": "u_hist_z0", "right": "u_hist_z1", "edge": "north", "centre": 0.375, "half": "west"},
    {"left": "u_surv_a0", "right": "u_surv_a1", "edge": "north", "centre": 0.64, "half": "east"},
    {"left": "u_surv_b0", "right": "u_surv_b1", "edge": "south", "centre": 0.84, "half": "east"},
]

# pins
# West, from the top down: data above clk_core, test pins below it.
# East: outputs in bus order from the top down, centred on mid-height.
PIN_LAYER = "M4"
PIN_PITCH_UM = 0.96
CLOCK_SPACING_PITCHES = 3
WEST_DATA_PORTS = ["w_cfg", "w_sob", "w_valid", "w_data", "rst_n"]
CLOCK_PORT = "clk_core"
WEST_TEST_PORTS = ["tck", "test_mode", "scan_en", "scan_in", "scan_out"]
EAST_PORTS = ["e_dec", "e_valid", "e_sob", "e_stat"]


def fail(message):
    print(f"floorplan: error: {message}", file=sys.stderr)
    sys.exit(2)


def read_lef(paths):
    sites = {}
    macros = {}
    for path in paths:
        text = Path(path).read_text()
        for match in re.finditer(r"^SITE (\S+)(.*?)^END \1", text, re.S | re.M):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", match.group(2))
            sites[match.group(1)] = (float(size.group(1)), float(size.group(2)))
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            body = match.group(2)
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            if size is None:
                fail(f"{path}: macro {match.group(1)} has no SIZE")
            macros[match.group(1)] = {
                "width": float(size.group(1)),
                "height": float(size.group(2)),
                "body": body,
            }
    return sites, macros


def signal_pin_boxes(macro):
    boxes = []
    for match in re.finditer(r"PIN (\S+)(.*?)END \1", macro["body"], re.S):
        body = match.group(2)
        if re.search(r"USE (POWER|GROUND)", body):
            continue
        rects = re.findall(r"RECT ([\d.-]+) ([\d.-]+) ([\d.-]+) ([\d.-]+)", body)
        if not rects:
            fail(f"pin {match.group(1)} has no shape")
        boxes.append([float(value) for value in rects[0]])
    return boxes


def read_netlist(path):
    modules = {}
    ports = {}
    current = None
    instance_start = re.compile(r"^\s*(\\\S+|[A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\($")
    port_line = re.compile(r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s+)?(\\?\S+?)\s*;")
    keywords = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule"}
    for line in Path(path).read_text().splitlines():
        module_start = re.match(r"^\s*module\s+(\\\S+|[\w$]+)", line)
        if module_start:
            current = module_start.group(1).lstrip("\\")
            modules[current] = []
            ports[current] = {}
            continue
        if current is None:
            continue
        if re.match(r"^\s*endmodule", line):
            current = None
            continue
        port = port_line.match(line)
        if port:
            width = 1
            if port.group(2) is not None:
                width = abs(int(port.group(2)) - int(port.group(3))) + 1
            ports[current][port.group(4).lstrip("\\")] = (port.group(1), width)
            continue
        instance = instance_start.match(line)
        if instance and instance.group(1) not in keywords:
            modules[current].append(instance.group(1).lstrip("\\"))
    if not modules:
        fail(f"{path}: no module found")
    return modules, ports


def count_leaf_cells(modules, top):
    counts = {}

    def visit(module, multiplier, depth):
        if depth > 64:
            fail(f"module nesting too deep at {module}")
        for master in modules[module]:
            if master in modules:
                visit(master, multiplier, depth + 1)
            else:
                counts[master] = counts.get(master, 0) + multiplier

    if top not in modules:
        fail(f"top module {top} not in the netlist")
    visit(top, 1, 0)
    return counts


def snap_up(value, step):
    return math.ceil(round(value / step, 6)) * step


def snap_down(value, step):
    return math.floor(round(value / step, 6)) * step


def size_core(cell_area, site_width, row_height):
    core_area = cell_area / TARGET_UTILIZATION
    height = math.sqrt(core_area / ASPECT_RATIO)
    height = snap_up(height, row_height * ROWS_PER_STEP)
    width = snap_up(height * ASPECT_RATIO, site_width)
    while width * height < core_area:
        width += site_width
    return round(width, 4), round(height, 4)


def pins_on_m4_tracks(y, sram, direction):
    """The nearest SRAM y from y in direction (+1 up, -1 down) whose pins lie on M4 tracks."""
    residue = (y + sram["pin_track_residue"] - M4_TRACK_OFFSET_UM) % M4_TRACK_PITCH_UM
    if residue < 1e-6 or M4_TRACK_PITCH_UM - residue < 1e-6:
        return round(y, 4)
    if direction > 0:
        return round(y + M4_TRACK_PITCH_UM - residue, 4)
    return round(y - residue, 4)


def place_srams(core, sram, site_width, channel_um):
    placements = {}
    channels = []
    back_gap = 2 * HALO_X_UM
    core_width = core[2] - core[0]
    for pair in SRAM_PAIRS:
        centre = core[0] + pair["centre"] * core_width
        left_x = snap_down(centre - back_gap / 2 - sram["width"], site_width)
        right_x = snap_up(left_x + sram["width"] + back_gap, site_width)
        if pair["edge"] == "north":
            y = pins_on_m4_tracks(core[3] - sram["height"], sram, -1)
        else:
            y = pins_on_m4_tracks(core[1], sram, +1)
        for name, x, pin_side in ((pair["left"], left_x, "west"), (pair["right"], right_x, "east")):
            if pin_side == sram["pin_side"]:
                orientation = "R0"
            else:
                orientation = "MY"
            box = [round(x, 4), round(y, 4), round(x + sram["width"], 4), round(y + sram["height"], 4)]
            placements[name] = {
                "box": box,
                "orientation": orientation,
                "edge": pair["edge"],
                "half": pair["half"],
                "pin_side": pin_side,
            }
            if pin_side == "west":
                channel = [box[0] - HALO_X_UM - channel_um, box[1], box[0], box[3]]
            else:
                channel = [box[2], box[1], box[2] + HALO_X_UM + channel_um, box[3]]
            channels.append({"sram": name, "box": [round(value, 4) for value in channel]})
    return placements, channels


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def check_srams(core, placements, channels):
    centre_x = (core[0] + core[2]) / 2
    names = sorted(placements)
    for name in names:
        box = placements[name]["box"]
        if box[0] < core[0] or box[2] > core[2] or box[1] < core[1] or box[3] > core[3]:
            fail(f"{name} lies outside the core")
        if placements[name]["half"] == "west" and box[2] > centre_x:
            fail(f"{name} crosses into the east half")
        if placements[name]["half"] == "east" and box[0] < centre_x:
            fail(f"{name} crosses into the west half")
    for channel in channels:
        box = channel["box"]
        if box[0] < core[0] or box[2] > core[2]:
            fail(f"the pin channel of {channel['sram']} leaves the core")
        for name in names:
            if name != channel["sram"] and overlaps(box, placements[name]["box"]):
                fail(f"{name} blocks the pin channel of {channel['sram']}")

    # keep north and south SRAMs from facing each other across the core
    for name in names:
        for other in names:
            first = placements[name]
            second = placements[other]
            if first["edge"] == "north" and second["edge"] == "south":
                if first["box"][0] < second["box"][2] + HALO_X_UM and second["box"][0] < first["box"][2] + HALO_X_UM:
                    fail(f"{name} and {other} face each other across the core")


def expand_ports(names, ports):
    pins = []
    for name in names:
        if name not in ports:
            fail(f"port {name} is not in the netlist")
        width = ports[name][1]
        if width == 1:
            pins.append(name)
        else:
            for bit in reversed(range(width)):
                pins.append(f"{name}[{bit}]")
    return pins


def place_pins(die, core, ports):
    planned = WEST_DATA_PORTS + [CLOCK_PORT] + WEST_TEST_PORTS + EAST_PORTS
    unplanned = sorted(set(ports) - set(planned))
    if unplanned:
        fail(f"ports without a side: {', '.join(unplanned)}")

    middle = round((core[1] + core[3]) / 2, 3)
    pins = []
    pins.append({"name": CLOCK_PORT, "side": "west", "x": die[0], "y": middle})

    data_pins = expand_ports(WEST_DATA_PORTS, ports)
    for index, name in enumerate(reversed(data_pins)):
        y = middle + (CLOCK_SPACING_PITCHES + index) * PIN_PITCH_UM
        pins.append({"name": name, "side": "west", "x": die[0], "y": round(y, 3)})

    test_pins = expand_ports(WEST_TEST_PORTS, ports)
    for index, name in enumerate(test_pins):
        y = middle - (CLOCK_SPACING_PITCHES + index) * PIN_PITCH_UM
        pins.append({"name": name, "side": "west", "x": die[0], "y": round(y, 3)})

    east_pins = expand_ports(EAST_PORTS, ports)
    top = middle + (len(east_pins) - 1) / 2 * PIN_PITCH_UM
    for index, name in enumerate(east_pins):
        y = top - index * PIN_PITCH_UM
        pins.append({"name": name, "side": "east", "x": die[2], "y": round(y, 3)})

    for pin in pins:
        if pin["y"] < core[1] or pin["y"] > core[3]:
            fail(f"pin {pin['name']} falls outside the core's height")
    return pins, east_pins


def tcl_name(name):
    return "{" + name + "}"


def write_if_changed(path, text):
    # An unchanged file keeps its time stamp, so make does not redo the floorplan.
    if path.exists() and path.read_text() == text:
        return
    path.write_text(text)


def write_outputs(out, die, core, placements, channels, pins, east_order, summary):
    out.mkdir(parents=True, exist_ok=True)

    die_text = " ".join(f"{value:.3f}" for value in die)
    core_text = " ".join(f"{value:.3f}" for value in core)
    write_if_changed(out / "floorplan.mk",
        "# ANTHEM-MLSE floorplan, written by flow/floorplan.py\n"
        f"export DIE_AREA = {die_text}\n"
        f"export CORE_AREA = {core_text}\n"
        f"export MACRO_ROWS_HALO_X = {HALO_X_UM}\n"
        f"export MACRO_ROWS_HALO_Y = {HALO_Y_UM}\n"
        f"export MACRO_PLACE_HALO = {HALO_X_UM} {HALO_Y_UM}\n"
    )

    lines = [
        "# ANTHEM-MLSE SRAM placement, written by flow/floorplan.py",
        "",
        "# lower-left corner and orientation of each SRAM wrapper's macro",
        "set sram_places {",
    ]
    for name in sorted(placements):
        place = placements[name]
        lines.append(f"  {name} {{{place['box'][0]:.3f} {place['box'][1]:.3f} {place['orientation']}}}")
    lines += [
        "}",
        "",
        "# find the SRAMs by their master",
        "set placed 0",
        "foreach inst [[ord::get_db_block] getInsts] {",
        f"  if {{[[$inst getMaster] getName] != \"{SRAM_MASTER}\"}} {{",
        "    continue",
        "  }",
        "  set inst_name [$inst getName]",
        "  if {![regexp {([A-Za-z0-9_]+)[./]u_macro$} $inst_name -> wrapper]} {",
        "    error \"floorplan: SRAM $inst_name is not a wrapper's u_macro\"",
        "  }",
        "  if {![dict exists $sram_places $wrapper]} {",
        "    error \"floorplan: no place for SRAM $inst_name\"",
        "  }",
        "  lassign [dict get $sram_places $wrapper] x y orientation",
        "  place_macro -macro_name $inst_name -location [list $x $y] -orientation $orientation -exact",
        "  $inst setPlacementStatus FIRM",
        "  incr placed",
        "}",
        "",
        "# stop on a missing SRAM",
        "if {$placed != [dict size $sram_places]} {",
        "  error \"floorplan: placed $placed SRAMs of [dict size $sram_places]\"",
        "}",
        "puts \"floorplan: placed $placed SRAMs\"",
        "",
    ]
    write_if_changed(out / "macros.tcl", "\n".join(lines))

    lines = ["# ANTHEM-MLSE pin placement, written by flow/floorplan.py", ""]
    for pin in pins:
        lines.append(
            f"place_pin -pin_name {tcl_name(pin['name'])} -layer {PIN_LAYER} "
            f"-location {{{pin['x']:.3f} {pin['y']:.3f}}} -force_to_die_boundary"
        )
    lines.append("")
    write_if_changed(out / "pins.tcl", "\n".join(lines))

    plan = {
        "die": die,
        "core": core,
        "target_utilization": TARGET_UTILIZATION,
        "halo_um": [HALO_X_UM, HALO_Y_UM],
        "sram_master": SRAM_MASTER,
        "srams": placements,
        "channels": channels,
        "pins": {pin["name"]: pin["side"] for pin in pins},
        "clock_pin": CLOCK_PORT,
        "east_order": east_order,
        "pin_layer": PIN_LAYER,
        "summary": summary,
    }
    write_if_changed(out / "floorplan.json", json.dumps(plan, indent=2) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Size the core and write the SRAM and pin placement.")
    parser.add_argument("--netlist", required=True, help="synthesized netlist (Verilog)")
    parser.add_argument("--top", default="anthem_mlse")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and SRAM LEF files")
    parser.add_argument("--site", default="asap7sc7p5t")
    parser.add_argument("--out", required=True, help="folder for floorplan.mk, macros.tcl, pins.tcl, floorplan.json")
    args = parser.parse_args()

    # read the views
    print(f"floorplan: reading {len(args.lef)} LEF files")
    sites, masters = read_lef(args.lef)
    if args.site not in sites:
        fail(f"site {args.site} not in the LEF files")
    site_width, row_height = sites[args.site]
    for needed in (SCAN_FLOP_MASTER, HOLD_BUFFER_MASTER, SRAM_MASTER):
        if needed not in masters:
            fail(f"{needed} not in the LEF files")

    # find the SRAM's pin side
    sram = dict(masters[SRAM_MASTER])
    pin_boxes = signal_pin_boxes(sram)
    if not pin_boxes:
        fail(f"{SRAM_MASTER} has no signal pins")
    if all(box[0] <= 0.001 for box in pin_boxes):
        sram["pin_side"] = "west"
    elif all(box[2] >= sram["width"] - 0.001 for box in pin_boxes):
        sram["pin_side"] = "east"
    else:
        fail(f"{SRAM_MASTER} has pins on more than one side")
    # every pin centre must share one position against the M4 track pitch
    residues = {round(((box[1] + box[3]) / 2) % M4_TRACK_PITCH_UM, 4) for box in pin_boxes}
    if len(residues) != 1:
        fail(f"{SRAM_MASTER} pins stand at {len(residues)} positions against the M4 pitch")
    sram["pin_track_residue"] = residues.pop()
    sram_pins = len(pin_boxes)

    # count cells in the netlist
    print(f"floorplan: reading {args.netlist}")
    modules, ports = read_netlist(args.netlist)
    counts = count_leaf_cells(modules, args.top)
    missing = sorted(master for master in counts if master not in masters)
    if missing:
        fail(f"masters missing from the LEF files: {', '.join(missing[:10])}")

    # sum the area with every flop as a scan flop
    scan_flop_area = masters[SCAN_FLOP_MASTER]["width"] * masters[SCAN_FLOP_MASTER]["height"]
    flops = 0
    srams = 0
    logic_area = 0.0
    for master, count in counts.items():
        area = masters[master]["width"] * masters[master]["height"]
        if FLOP_PATTERN.match(master):
            flops += count
            logic_area += count * scan_flop_area
        elif master == SRAM_MASTER:
            srams += count
        else:
            logic_area += count * area
    sram_area = srams * sram["width"] * sram["height"]
    cells = sum(counts.values())
    if srams != 2 * len(SRAM_PAIRS):
        fail(f"found {srams} {SRAM_MASTER}, the plan places {2 * len(SRAM_PAIRS)}")
    print(f"floorplan: {cells} cells, {flops} flops, {srams} SRAMs")
    print(f"floorplan: logic {logic_area:.1f} um2 with scan flops, SRAM {sram_area:.1f} um2")

    # size the core and die
    width, height = size_core(logic_area + sram_area, site_width, row_height)
    margin_x = MARGIN_SITES * site_width
    margin_y = MARGIN_ROWS * row_height
    core = [round(margin_x, 4), round(margin_y, 4), round(margin_x + width, 4), round(margin_y + height, 4)]
    die = [0.0, 0.0, round(width + 2 * margin_x, 4), round(height + 2 * margin_y, 4)]
    utilization = (logic_area + sram_area) / (width * height)
    print(f"floorplan: core {width:.3f} x {height:.3f} um, utilization {100 * utilization:.1f}%")

    # place the SRAMs
    buffer_area = masters[HOLD_BUFFER_MASTER]["width"] * masters[HOLD_BUFFER_MASTER]["height"]
    channel_um = sram_pins * HOLD_BUFFERS_PER_PIN * buffer_area / (sram["height"] * HOLD_CHANNEL_FILL)
    channel_um = snap_up(channel_um, site_width)
    placements, channels = place_srams(core, sram, site_width, channel_um)
    check_srams(core, placements, channels)
    print(f"floorplan: {len(placements)} SRAMs placed, pin channels {channel_um:.3f} um past the halo")

    # place the pins
    pins, east_order = place_pins(die, core, ports[args.top])
    print(f"floorplan: {len(pins)} pins placed")

    summary = {
        "cells": cells,
        "flops": flops,
        "srams": srams,
        "logic_area_um2": round(logic_area, 3),
        "sram_area_um2": round(sram_area, 3),
        "core_width_um": width,
        "core_height_um": height,
        "utilization": round(utilization, 4),
        "channel_um": round(channel_um, 3),
    }
    write_outputs(Path(args.out), die, core, placements, channels, pins, east_order, summary)
    print(f"floorplan: wrote {args.out}")


if __name__ == "__main__":
    main()
