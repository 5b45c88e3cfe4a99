# Placed design against the floorplan and scan targets

# Run inside OpenROAD for its database module:
#   openroad -python -no_splash -exit scripts/check_floorplan.py --odb ... --plan ... --config ...

import argparse
import json
import os
import re
import sys

try:
    import odb
except ImportError:
    print("check_floorplan: FAIL, run this script with 'openroad -python'")
    sys.exit(2)

FILL_MASTER = re.compile(r"^(FILLER|DECAP)")
PLAIN_FLOP = re.compile(r"^(DFF|DHL|DLL)")
SCAN_FLOP = re.compile(r"^SDFH")
CLOCK_GATE = re.compile(r"^ICG")
BUFFER = re.compile(r"^BUF")
TIE_HIGH = re.compile(r"^TIEHI")
LAYER_NUMBER = re.compile(r"^M(\d+)$")


class Report:
    def __init__(self):
        self.failures = 0

    def check(self, passed, message):
        if passed:
            print(f"check_floorplan: PASS {message}")
        else:
            print(f"check_floorplan: FAIL {message}")
            self.failures += 1


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def box_um(block, box):
    return [microns(block, box.xMin()), microns(block, box.yMin()), microns(block, box.xMax()), microns(block, box.yMax())]


def overlaps(first, second, tolerance=0.0005):
    # Boxes that only touch, within rounding from database units, do not overlap.
    return (
        first[0] < second[2] - tolerance
        and second[0] < first[2] - tolerance
        and first[1] < second[3] - tolerance
        and second[1] < first[3] - tolerance
    )


# M4 tracks of the platform (make_tracks.tcl of asap7): y = offset + k * pitch
M4_TRACK_OFFSET_UM = 0.012
M4_TRACK_PITCH_UM = 0.048


def near(first, second, tolerance=0.0015):
    return abs(first - second) <= tolerance


def layer_number(name):
    match = LAYER_NUMBER.match(name)
    if match is None:
        return None
    return int(match.group(1))


def read_config_value(path, name):
    with open(path) as handle:
        for line in handle:
            match = re.match(rf"^\s*export\s+{name}\s*[:?]?=\s*(\S+)", line)
            if match:
                return match.group(1)
    return None


def check_outline(report, block, plan):
    die = box_um(block, block.getDieArea())
    core = box_um(block, block.getCoreArea())
    report.check(all(near(a, b) for a, b in zip(die, plan["die"])), f"die {die} matches the plan")
    report.check(all(near(a, b) for a, b in zip(core, plan["core"])), f"core {core} matches the plan")
    width = core[2] - core[0]
    height = core[3] - core[1]
    report.check(near(width / height, 2.0, 0.02), f"core {width:.3f} x {height:.3f} um is 2:1, long side east-west")
    return core


def check_utilization(report, block, core, plan, max_utilization):
    target = 100.0 * plan["target_utilization"]
    start = 100.0 * plan["summary"]["utilization"]
    report.check(target - 1.0 <= start <= target, f"floorplan utilization {start:.1f}% within 1 point under {target:.0f}%")

    area = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        if FILL_MASTER.match(master.getName()):
            continue
        area += microns(block, master.getWidth()) * microns(block, master.getHeight())
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    placed = 100.0 * area / core_area
    report.check(placed <= max_utilization, f"placed utilization {placed:.1f}%, limit {max_utilization:g}%")


def check_srams(report, block, core, plan):
    srams = {}
    for inst in block.getInsts():
        if inst.getMaster().getName() != plan["sram_master"]:
            continue
        match = re.search(r"([A-Za-z0-9_]+)[./]u_macro$", inst.getName())
        if match is None:
            report.check(False, f"SRAM {inst.getName()} is a wrapper's u_macro")
            continue
        srams[match.group(1)] = inst
    report.check(sorted(srams) == sorted(plan["srams"]), f"{len(srams)} SRAMs found by master, {len(plan['srams'])} planned")

    middle_x = (core[0] + core[2]) / 2
    boxes = {}
    for name, place in sorted(plan["srams"].items()):
        if name not in srams:
            continue
        inst = srams[name]
        box = box_um(block, inst.getBBox())
        boxes[name] = box
        orientation = inst.getOrient()
        report.check(orientation in ("R0", "MY"), f"{name} upright ({orientation})")
        report.check(orientation == place["orientation"], f"{name} orientation {orientation}, planned {place['orientation']}")
        report.check(inst.getPlacementStatus() in ("FIRM", "LOCKED", "COVER"), f"{name} fixed ({inst.getPlacementStatus()})")

        # flow/floorplan.py moves an SRAM by less than one M4 pitch off its
        # edge to put its pins on M4 tracks
        if place["edge"] == "north":
            flush = box[3] <= core[3] + 0.0015 and near(box[3], core[3], M4_TRACK_PITCH_UM)
        else:
            flush = box[1] >= core[1] - 0.0015 and near(box[1], core[1], M4_TRACK_PITCH_UM)
        report.check(flush, f"{name} within one M4 pitch of the {place['edge']} core edge")

        if place["half"] == "west":
            inside = box[2] <= middle_x
        else:
            inside = box[0] >= middle_x
        report.check(inside, f"{name} in the {place['half']} half")

        # find the pin side from the placed pins
        pin_x = []
        for iterm in inst.getITerms():
            if iterm.getSigType() in ("POWER", "GROUND"):
                continue
            pin_box = box_um(block, iterm.getBBox())
            pin_x.append((pin_box[0] + pin_box[2]) / 2)
        if all(abs(x - box[0]) < 0.1 for x in pin_x):
            side = "west"
        elif all(abs(x - box[2]) < 0.1 for x in pin_x):
            side = "east"
        else:
            side = "mixed"
        report.check(side == place["pin_side"], f"{name} pins face {side}, planned {place['pin_side']}")

        # every signal pin's centre on an M4 track, so that a plain M4 wire reaches it
        off_track = 0
        for iterm in inst.getITerms():
            if iterm.getSigType() in ("POWER", "GROUND"):
                continue
            pin_box = box_um(block, iterm.getBBox())
            residue = ((pin_box[1] + pin_box[3]) / 2 - M4_TRACK_OFFSET_UM) % M4_TRACK_PITCH_UM
            if min(residue, M4_TRACK_PITCH_UM - residue) > 0.001:
                off_track += 1
        report.check(off_track == 0, f"{name} pins on M4 tracks ({off_track} off track)")
    return boxes


def check_keepouts(report, block, plan, sram_boxes):
    halo_x, halo_y = plan["halo_um"]
    halos = {}
    for name, box in sram_boxes.items():
        halos[name] = [box[0] - halo_x, box[1] - halo_y, box[2] + halo_x, box[3] + halo_y]

    intruders = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or not inst.isPlaced():
            continue
        box = box_um(block, inst.getBBox())
        for name, halo in halos.items():
            if overlaps(box, halo):
                intruders.append(f"{inst.getName()} in {name}")
    report.check(not intruders, f"no cell inside an SRAM halo of {halo_x} x {halo_y} um ({len(intruders)} found{': ' + ', '.join(intruders[:5]) if intruders else ''})")

    for channel in plan["channels"]:
        blockers = [name for name, box in sram_boxes.items() if name != channel["sram"] and overlaps(box, channel["box"])]
        report.check(not blockers, f"pin channel of {channel['sram']} clear of other SRAMs")


# Spare cells (the microarchitecture's spare-cell plan, release 1.3):
# 48 islands, each with the gate mix below, two or three SDFHx1 flops on the
# clock of most registers around it, and TIELO cells of at most 16 loads.
SPARE_ISLANDS = 48
SPARE_GATE_MIX = {
    "inv": ("INVx1_ASAP7_75t_R", 8),
    "nand2": ("NAND2x1_ASAP7_75t_R", 6),
    "nor2": ("NOR2x1_ASAP7_75t_R", 8),
    "aoi21": ("AOI21x1_ASAP7_75t_R", 4),
    "oai21": ("OAI21x1_ASAP7_75t_R", 3),
    "xor2": ("XOR2x1_ASAP7_75t_R", 1),
    "xnor2": ("XNOR2x1_ASAP7_75t_R", 1),
    "buf4": ("BUFx4f_ASAP7_75t_R", 2),
    "buf12": ("BUFx12f_ASAP7_75t_R", 1),
}
SPARE_FLOP_MASTER = "SDFHx1_ASAP7_75t_L"
SPARE_FLOP_ROOTS = {
    "dffcore": "u_clk/u_gate_core/u_icg",
    "dffdiv2": "u_clk/u_gate_div2/u_icg",
    "dffdiv4": "u_clk/u_gate_div4/u_icg",
}
SPARE_TIE_MASTER = "TIELOx1_ASAP7_75t_R"
SPARE_TIE_FANOUT = 16
SPARE_NAME = re.compile(r"^spare_([a-z0-9]+)_i(\d\d)_(\d+)$")
# ECO 1 (run eco1: 65 gates and 5 flops) mapped onto the spare kinds, and the
# Manhattan distance (um) from its nearest load register within which the
# spares must hold it; the mapping is the plan's table.
# Each of the five flops sits behind the record's clock gate, so on a
# root-clocked spare it takes a hold term of an INV, a NOR2 and an AOI21
# (design review SP-2): 151 gates by the plan's hand mapping. eco/spare_map.py
# (Yosys abc onto the spare kinds) maps the 65 gates to 95, with 21 OAI21
# against the hand mapping's 8; each kind's need is the larger of the two.
ECO1_SPARE_NEED = {"inv": 46, "nor2": 44, "nand2": 24, "aoi21": 20, "oai21": 21, "buf": 8, "xor": 1, "dffcore": 5}
ECO1_LOADS = re.compile(r"^u_out/record\\?\[\d+\\?\]|^u_lms/live\\?\[\d+\\?\]")
ECO1_SPARE_DISTANCE_UM = 40.0
# every register has a spare flop of its own clock within this reach (um, Manhattan)
SPARE_FLOP_REACH_UM = 40.0


def clock_root(iterm, depth=0):
    """The instance that drives a clock pin through buffers, inverters and unit clock gates."""
    net = iterm.getNet()
    if net is None or depth > 16:
        return None
    for candidate in net.getITerms():
        if candidate.isOutputSignal():
            driver = candidate.getInst()
            name = driver.getMaster().getName()
            if driver.getName() in SPARE_FLOP_ROOTS.values():
                return driver.getName()
            if name.startswith("ICG"):
                return clock_root(driver.findITerm("CLK"), depth + 1)
            if re.match(r"^(BUF|INV|HB|CKINV)", name):
                return clock_root(driver.findITerm("A"), depth + 1)
            return driver.getName()
    return None


def centre(block, inst):
    box = box_um(block, inst.getBBox())
    return ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)


def check_spares(report, block, plan, sram_boxes):
    islands = {}
    misnamed = []
    wrong_master = []
    touchable = []
    driven = []
    untied = []
    flop_faults = []
    ties = {}
    for inst in block.getInsts():
        name = inst.getName()
        if not name.startswith("spare_"):
            continue
        match = SPARE_NAME.match(name)
        if match is None:
            misnamed.append(name)
            continue
        kind, island = match.group(1), int(match.group(2))
        islands.setdefault(island, []).append((kind, inst))
        master = inst.getMaster().getName()
        if kind == "tielo":
            ties[name] = inst
            if master != SPARE_TIE_MASTER:
                wrong_master.append(name)
            continue
        if kind in SPARE_FLOP_ROOTS:
            if master != SPARE_FLOP_MASTER:
                wrong_master.append(name)
            if clock_root(inst.findITerm("CLK")) != SPARE_FLOP_ROOTS[kind]:
                flop_faults.append(f"{name} CLK")
            data = inst.findITerm("D").getNet()
            if data is None or not any(i.isOutputSignal() and i.getInst().getName().startswith("spare_tielo_") for i in data.getITerms()):
                flop_faults.append(f"{name} D")
            continue
        if kind not in SPARE_GATE_MIX:
            misnamed.append(name)
            continue
        if master != SPARE_GATE_MIX[kind][0]:
            wrong_master.append(name)
        if not inst.isDoNotTouch():
            touchable.append(name)
        for iterm in inst.getITerms():
            net = iterm.getNet()
            if iterm.isOutputSignal():
                if net is not None and len(net.getITerms()) > 1:
                    driven.append(name)
            elif iterm.isInputSignal():
                tied = net is not None and any(
                    i.isOutputSignal() and i.getInst().getName().startswith("spare_tielo_") for i in net.getITerms()
                )
                if not tied:
                    untied.append(f"{name}/{iterm.getMTerm().getName()}")

    overloaded = []
    for name, tie in ties.items():
        net = tie.findITerm("L").getNet()
        loads = 0 if net is None else len(net.getITerms()) - 1
        if net is None or loads > SPARE_TIE_FANOUT or not tie.isDoNotTouch() or not net.isDoNotTouch():
            overloaded.append(f"{name} ({loads} loads)")

    total = sum(len(cells) for cells in islands.values())
    by_kind = {}
    for cells in islands.values():
        for kind, _ in cells:
            by_kind[kind] = by_kind.get(kind, 0) + 1
    print(f"check_floorplan: {total} spare cells in {len(islands)} islands: "
          + ", ".join(f"{kind} {count}" for kind, count in sorted(by_kind.items())))
    report.check(not misnamed, f"every spare named spare_<kind>_i<island>_<n> ({len(misnamed)} not{': ' + ', '.join(misnamed[:5]) if misnamed else ''})")
    report.check(sorted(islands) == list(range(SPARE_ISLANDS)), f"{len(islands)} spare islands, {SPARE_ISLANDS} planned")
    short = []
    for island, cells in sorted(islands.items()):
        kinds = [kind for kind, _ in cells]
        for kind, (_, count) in SPARE_GATE_MIX.items():
            if kinds.count(kind) != count:
                short.append(f"i{island:02d} {kind} {kinds.count(kind)}")
        flops = sum(kinds.count(kind) for kind in SPARE_FLOP_ROOTS)
        if flops < 2:
            short.append(f"i{island:02d} {flops} flops")
    report.check(not short, f"every island holds the planned gate mix and at least 2 flops{': ' + ', '.join(short[:5]) if short else ''}")
    for kind in SPARE_FLOP_ROOTS:
        report.check(by_kind.get(kind, 0) > 0, f"{by_kind.get(kind, 0)} spare flops on {kind[3:]}")
    report.check(not wrong_master, f"every spare on its planned master ({len(wrong_master)} not)")
    report.check(not touchable, f"every spare gate dont_touch ({len(touchable)} not)")
    report.check(not untied, f"every spare gate input tied low by a spare TIELO ({len(untied)} not{': ' + ', '.join(untied[:5]) if untied else ''})")
    report.check(not driven, f"every spare gate output open ({len(driven)} drive a load)")
    report.check(not overloaded, f"every spare tie dont_touch with at most {SPARE_TIE_FANOUT} loads ({len(overloaded)} not)")
    report.check(not flop_faults, f"every spare flop clocked by its tree's root gate with D tied low ({len(flop_faults)} not{': ' + ', '.join(flop_faults[:5]) if flop_faults else ''})")

    # every register with a spare flop of its clock within reach
    flop_points = {kind: [] for kind in SPARE_FLOP_ROOTS}
    for cells in islands.values():
        for kind, inst in cells:
            if kind in SPARE_FLOP_ROOTS:
                flop_points[kind].append(centre(block, inst))
    root_kind = {root: kind for kind, root in SPARE_FLOP_ROOTS.items()}
    uncovered = []
    for inst in block.getInsts():
        if inst.getName().startswith("spare_") or not SCAN_FLOP.match(inst.getMaster().getName()):
            continue
        kind = root_kind.get(clock_root(inst.findITerm("CLK")))
        if kind is None:
            continue
        x, y = centre(block, inst)
        if not any(abs(x - fx) + abs(y - fy) <= SPARE_FLOP_REACH_UM for fx, fy in flop_points[kind]):
            uncovered.append(inst.getName())
    report.check(not uncovered, f"every register has a spare flop of its clock within {SPARE_FLOP_REACH_UM:g} um ({len(uncovered)} not{': ' + ', '.join(uncovered[:5]) if uncovered else ''})")

    # no spare inside an SRAM halo or pin channel
    halo_x, halo_y = plan["halo_um"]
    keepouts = [[b[0] - halo_x, b[1] - halo_y, b[2] + halo_x, b[3] + halo_y] for b in sram_boxes.values()]
    keepouts += [channel["box"] for channel in plan["channels"]]
    inside = []
    for island, cells in islands.items():
        for kind, inst in cells:
            box = box_um(block, inst.getBBox())
            if any(overlaps(box, keepout) for keepout in keepouts):
                inside.append(inst.getName())
    report.check(not inside, f"no spare inside an SRAM halo or pin channel ({len(inside)} found{': ' + ', '.join(inside[:5]) if inside else ''})")

    # ECO 1's change on the spares near its loads
    loads = [centre(block, inst) for inst in block.getInsts() if ECO1_LOADS.match(inst.getName())]
    report.check(len(loads) > 0, f"{len(loads)} ECO 1 load registers found (u_out/record, u_lms/live)")
    near = {}
    for cells in islands.values():
        for kind, inst in cells:
            x, y = centre(block, inst)
            if loads and min(abs(x - lx) + abs(y - ly) for lx, ly in loads) <= ECO1_SPARE_DISTANCE_UM:
                key = "buf" if kind.startswith("buf") else "xor" if kind in ("xor2", "xnor2") else kind
                near[key] = near.get(key, 0) + 1
    lacking = [f"{kind} {near.get(kind, 0)} of {need}" for kind, need in ECO1_SPARE_NEED.items() if near.get(kind, 0) < need]
    print("check_floorplan: spares within "
          f"{ECO1_SPARE_DISTANCE_UM:g} um of ECO 1's loads: " + ", ".join(f"{kind} {count}" for kind, count in sorted(near.items())))
    report.check(not lacking, f"ECO 1 maps onto spares within {ECO1_SPARE_DISTANCE_UM:g} um of its loads{': short of ' + ', '.join(lacking) if lacking else ''}")


def check_pins(report, block, plan):
    die = box_um(block, block.getDieArea())
    core = box_um(block, block.getCoreArea())
    placed = {}
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        boxes = [box for bpin in bterm.getBPins() for box in bpin.getBoxes()]
        if not boxes:
            report.check(False, f"port {bterm.getName()} has a pin")
            continue
        box = boxes[0]
        placed[bterm.getName()] = (box_um(block, box), box.getTechLayer().getName())

    report.check(sorted(placed) == sorted(plan["pins"]), f"{len(placed)} ports placed, {len(plan['pins'])} planned")
    wrong_side = []
    wrong_layer = []
    for name, side in plan["pins"].items():
        if name not in placed:
            continue
        box, layer = placed[name]
        if side == "west" and not near(box[0], die[0]):
            wrong_side.append(name)
        if side == "east" and not near(box[2], die[2]):
            wrong_side.append(name)
        if layer != plan["pin_layer"]:
            wrong_layer.append(f"{name} on {layer}")
    report.check(not wrong_side, f"every port on its planned side{': ' + ', '.join(wrong_side) if wrong_side else ''}")
    report.check(not wrong_layer, f"every port on {plan['pin_layer']}{': ' + ', '.join(wrong_layer) if wrong_layer else ''}")

    clock = plan["clock_pin"]
    if clock in placed:
        centre = (placed[clock][0][1] + placed[clock][0][3]) / 2
        middle = (core[1] + core[3]) / 2
        report.check(abs(centre - middle) <= 0.5, f"{clock} at {centre:.3f} um, mid-height {middle:.3f} um")

    heights = [(placed[name][0][1] + placed[name][0][3]) / 2 for name in plan["east_order"] if name in placed]
    ordered = all(upper > lower for upper, lower in zip(heights, heights[1:]))
    report.check(ordered and len(heights) == len(plan["east_order"]), f"east outputs in bus order from the top: {', '.join(plan['east_order'])}")


def check_layers(report, block, config_path, top_layer):
    configured = read_config_value(config_path, "MAX_ROUTING_LAYER")
    report.check(configured == top_layer, f"MAX_ROUTING_LAYER {configured} in {config_path}, planned {top_layer}")
    top_number = layer_number(top_layer)

    for net_name in ("VDD", "VSS"):
        net = block.findNet(net_name)
        if net is None:
            report.check(False, f"supply net {net_name} exists")
            continue
        numbers = set()
        for swire in net.getSWires():
            for wire in swire.getWires():
                if wire.isVia():
                    continue
                number = layer_number(wire.getTechLayer().getName())
                if number is not None:
                    numbers.add(number)
        highest = max(numbers) if numbers else None
        report.check(highest == top_number, f"{net_name} straps reach M{highest}, planned {top_layer}")

    above = []
    for bterm in block.getBTerms():
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                number = layer_number(box.getTechLayer().getName())
                if number is not None and number > top_number:
                    above.append(bterm.getName())
    for net in block.getNets():
        wire = net.getWire()
        if wire is None:
            continue
        decoder = odb.dbWireDecoder()
        decoder.begin(wire)
        while True:
            opcode = decoder.next()
            if opcode == odb.dbWireDecoder.END_DECODE:
                break
            layer = decoder.getLayer()
            number = layer_number(layer.getName()) if layer is not None else None
            if number is not None and number > top_number:
                above.append(net.getName())
                break
    report.check(not above, f"no pin or signal wire above {top_layer}{': ' + ', '.join(above[:5]) if above else ''}")


def source_port(net, port_name, memo, depth=0):
    if net is None or depth > 32:
        return False
    key = net.getName()
    if key in memo:
        return memo[key]
    found = any(bterm.getName() == port_name for bterm in net.getBTerms())
    if not found:
        for iterm in net.getITerms():
            if not iterm.isOutputSignal():
                continue
            driver = iterm.getInst()
            if BUFFER.match(driver.getMaster().getName()):
                found = source_port(driver.findITerm("A").getNet(), port_name, memo, depth + 1)
    memo[key] = found
    return found


def driven_by_tie_high(net):
    if net is None:
        return False
    for iterm in net.getITerms():
        if iterm.isOutputSignal() and TIE_HIGH.match(iterm.getInst().getMaster().getName()):
            return True
    return False


def check_scan(report, block):
    memo = {}
    plain = []
    scan_flops = 0
    enable_off = []
    floating_input = []
    gates = 0
    gate_faults = []
    for inst in block.getInsts():
        master_name = inst.getMaster().getName()
        if PLAIN_FLOP.match(master_name):
            plain.append(inst.getName())
        elif SCAN_FLOP.match(master_name):
            scan_flops += 1
            if not source_port(inst.findITerm("SE").getNet(), "scan_en", memo):
                enable_off.append(inst.getName())
            if inst.findITerm("SI").getNet() is None:
                floating_input.append(inst.getName())
        elif CLOCK_GATE.match(master_name):
            gates += 1
            if not source_port(inst.findITerm("SE").getNet(), "scan_en", memo):
                gate_faults.append(f"{inst.getName()} SE")
            if driven_by_tie_high(inst.findITerm("ENA").getNet()):
                gate_faults.append(f"{inst.getName()} ENA tied high")

    print(f"check_floorplan: {scan_flops} scan flops, {len(plain)} plain registers, {gates} clock gates")
    report.check(scan_flops > 0 and not plain, f"every register is a scan flop{': ' + ', '.join(plain[:5]) if plain else ''}")
    report.check(not enable_off, f"every scan flop's SE on scan_en ({len(enable_off)} not)")
    report.check(not floating_input, f"no scan flop's SI floats ({len(floating_input)} do)")
    report.check(not gate_faults, f"every clock gate opens on scan_en and has a live enable{': ' + ', '.join(gate_faults[:5]) if gate_faults else ''}")

    for port in ("scan_in", "scan_out"):
        bits = [bterm for bterm in block.getBTerms() if re.match(rf"^{port}\[\d+\]$", bterm.getName())]
        report.check(len(bits) == 8, f"{len(bits)} {port} ports, 8 chains planned")


def main():
    parser = argparse.ArgumentParser(description="Hold a placed database to the floorplan and scan targets.")
    parser.add_argument("--odb", required=True, help="placed database")
    parser.add_argument("--plan", required=True, help="floorplan.json from flow/floorplan.py")
    parser.add_argument("--config", required=True, help="the flow's config.mk")
    parser.add_argument("--max-utilization", type=float, required=True, help="placed utilization limit, in percent")
    parser.add_argument("--top-layer", default="M7")
    args = parser.parse_args()

    print(f"check_floorplan: reading {args.odb}")
    try:
        with open(args.plan) as handle:
            plan = json.load(handle)
        if not os.path.isfile(args.odb):
            raise OSError(f"no file {args.odb}")
        database = odb.dbDatabase.create()
        if odb.read_db(database, args.odb) is None:
            raise OSError(f"cannot read {args.odb}")
        block = database.getChip().getBlock()
    except (OSError, ValueError, AttributeError) as error:
        print(f"check_floorplan: FAIL, cannot read the inputs: {error}")
        return 2

    report = Report()
    core = check_outline(report, block, plan)
    check_utilization(report, block, core, plan, args.max_utilization)
    sram_boxes = check_srams(report, block, core, plan)
    check_keepouts(report, block, plan, sram_boxes)
    check_pins(report, block, plan)
    check_layers(report, block, args.config, args.top_layer)
    check_scan(report, block)
    check_spares(report, block, plan, sram_boxes)

    if report.failures:
        print(f"check_floorplan: FAIL, {report.failures} checks failed")
        return 1
    print("check_floorplan: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
