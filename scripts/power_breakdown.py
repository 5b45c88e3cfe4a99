#!/usr/bin/env python3
# Power of a sign-off power run by group of cells

# Sign-off's power check writes power/instances.tsv with one row per leaf
# instance: internal, switching and leakage power in W at the run's corner on
# the workload. This script puts every instance into exactly one group, prints
# the groups in mW, leakage by threshold class, and the clock nets' switching
# power split into wire and load pins. An instance that no rule places, a row
# that cannot be read or a total that differs from the run's report fails.
#
# Switching power in the tsv is the driving instance's: 0.5 C V^2 times the
# transitions per second of the net it drives, C being wire and load pins. A
# clock net's switching power therefore stands in the row of the tree buffer
# or clock gate that drives it, and the flops' clock pin capacitance is part
# of it. The wire part is computed here from the SPEF (wire capacitance only)
# and the driver's activity. The tsv gives one internal figure per instance,
# so it does not split a flop's clock pin internal power from its data part;
# that part is estimated here from the flops whose data holds in the workload
# (register_clock_pins).

import argparse
import json
import math
import re
import sys
import tomllib
from collections import defaultdict
from pathlib import Path

TSV_HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]

# groups in the order of the table
CLOCK_TREE = "clock tree buffers and inverters"
CLOCK_GATES = "clock gates"
REGISTERS = "registers"
HOLD = "hold buffers"
SPARES = "spare cells"
SRAMS = "SRAMs"
LOGIC = "combinational logic"
OTHER = "port buffers, ties, other"
GROUPS = (CLOCK_TREE, CLOCK_GATES, REGISTERS, HOLD, SPARES, SRAMS, LOGIC, OTHER)

# Kit masters. The threshold class is the suffix of the master's name.
THRESHOLD = re.compile(r"_ASAP7_75t_(L|R|SL)$")
CLASS_NAMES = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
SRAM_MASTER = re.compile(r"^fakeram7_")
PHYSICAL_MASTER = re.compile(r"^(TAPCELL|FILLER|DECAP)")
REGISTER_MASTER = re.compile(r"^(DFF|SDF|ASYNC_DFF|DHL|DLL)")
GATE_MASTER = re.compile(r"^ICG")
TIE_MASTER = re.compile(r"^TIE(HI|LO)")
BUFFER_MASTER = re.compile(r"^(BUF|INV|HB)")

# Names that the flow gives (matched on the last part of the path).
# The project's clock trees (flow/clock_trees.tcl): stage, gate, balance,
# alignment, trunk and source delay buffers are all named clock_*.
TREE_NAME = re.compile(r"^clock_")
ROOT_GATE_NAME = re.compile(r"^u_clk/u_gate_(core|div2|div4)/u_icg$")
# Hold buffers: the rule of flow/hold_buffer_classes.tcl (eco_hold.tcl and
# eco_route_hold.tcl), and OpenROAD's repair_timing -hold of
# flow/repair_hold.tcl, which names its buffers hold<N>.
HOLD_NAME = re.compile(r"^(eco_(route_)?hold_|hold\d+$)")
# spare cells of flow/spares.tcl, top level only
SPARE_NAME = re.compile(r"^spare_")
# port buffers: the project's (flow/hooks/post_global_place.tcl) and ORFS's buffer_ports
PORT_BUFFER_NAME = re.compile(r"^(port_buffer_|input\d+$|output\d+$)")
# the AND of the last flop of each scan chain with scan_en (flow/scan_stitch.tcl)
SCAN_GATE_NAME = re.compile(r"^scan_chain\d+_out_gate$")
# ORFS's repair buffers on data nets, and the slew buffers of eco_route_hold.tcl
REPAIR_NAME = re.compile(r"^(place\d+|wire\d+|load_slew\d+|rebuffer\d+|split\d+|eco_route_slew_r\d+_\d+)$")
# units of the design; an instance below one is synthesized logic
UNIT_NAME = re.compile(r"^u_[a-z0-9_]+/")

# Output pins of the kit's cells and of the SRAM; every other pin is an input.
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}
OUTPUT_PIN_PREFIXES = ("rd_out",)
# The pins that end a clock path
REGISTER_CLOCK_PIN = "CLK"
SRAM_CLOCK_PIN = "clk"
GATE_CLOCK_PIN = "CLK"
GATE_OUTPUT_PIN = "GCLK"

IDENTIFIER = r"(?:\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?)"
INSTANCE = re.compile(rf"^({IDENTIFIER})\s+({IDENTIFIER})\s*\((.*)\)$", re.S)
CONNECTION = re.compile(rf"\.(\w+)\s*\(\s*(?:({IDENTIFIER})|\{{([^{{}}]*)\}})?\s*\)")
PORT = re.compile(r"^(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)$")
DECLARATIONS = {"wire", "reg", "tri", "supply0", "supply1"}

# the total must agree with the report within this, in mW
TOTAL_TOLERANCE_MW = 0.01


class Failure(Exception):
    pass


def plain(name):
    # Names lose their escapes: the tsv drops backslashes, Verilog escapes a name with one
    return name.replace("\\", "").strip()


def is_output(pin):
    return pin in OUTPUT_PINS or pin.startswith(OUTPUT_PIN_PREFIXES)


def read_tsv(path):
    rows = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != TSV_HEADER:
            raise Failure(f"{path}: header {header}, expected {TSV_HEADER}")
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(TSV_HEADER):
                raise Failure(f"{path} line {number}: {len(fields)} fields, expected {len(TSV_HEADER)}")
            name, master = fields[0], fields[1]
            try:
                internal, switching, leakage, total = (float(value) for value in fields[2:])
            except ValueError:
                raise Failure(f"{path} line {number}: unread figure in '{line.strip()[:80]}'")
            if not all(math.isfinite(value) for value in (internal, switching, leakage, total)):
                raise Failure(f"{path} line {number}: a figure is not finite")
            # Liberty's internal energy may be below zero for a transition; the others may not
            if switching < 0 or leakage < 0:
                raise Failure(f"{path} line {number}: negative switching or leakage power")
            # the power tool works in single precision, about 1e-7 of a figure
            if abs(internal + switching + leakage - total) > 1e-6 * abs(total) + 1e-15:
                raise Failure(f"{path} line {number}: total_w is not internal + switching + leakage")
            if name in rows:
                raise Failure(f"{path} line {number}: instance {name} twice")
            rows[name] = (master, internal, switching, leakage)
    if not rows:
        raise Failure(f"{path}: no instances")
    return rows


def read_connections(text, where):
    # .PIN(NET), .PIN() or .BUS({NET_HIGH, ..., NET_LOW}); a bus gives PIN[i]
    pins = {}
    rest = text.strip()
    while rest:
        match = CONNECTION.match(rest)
        if match is None:
            raise Failure(f"{where}: unread connection '{rest[:40]}'")
        pin, net, bus = match.groups()
        if bus is not None:
            members = [member.strip() for member in bus.split(",")]
            for index, member in enumerate(members):
                if not re.fullmatch(IDENTIFIER, member):
                    raise Failure(f"{where}: unread member '{member}' of {pin}")
                pins[f"{pin}[{len(members) - 1 - index}]"] = plain(member)
        elif net is not None:
            pins[pin] = plain(net)
        rest = rest[match.end():].lstrip()
        if rest.startswith(","):
            rest = rest[1:].lstrip()
        elif rest:
            raise Failure(f"{where}: unread connection '{rest[:40]}'")
    return pins


def read_netlist(path):
    # A flat netlist of one module: instances with their pins' nets, and ports
    text = Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    modules = re.findall(r"\bmodule\b", text)
    if len(modules) != 1:
        raise Failure(f"{path}: {len(modules)} modules, a flat netlist of one is read")
    body = text[text.index("module"):]
    end = body.rfind("endmodule")
    if end < 0:
        raise Failure(f"{path}: no endmodule")
    statements = body[:end].split(";")
    instances = {}
    ports = {}
    for statement in statements[1:]:
        statement = " ".join(statement.split())
        if not statement:
            continue
        keyword = statement.split()[0]
        if keyword in DECLARATIONS:
            continue
        if keyword == "assign":
            raise Failure(f"{path}: assign statements join nets and are not read: '{statement[:60]}'")
        port = PORT.match(statement)
        if port:
            direction, high, low, name = port.groups()
            if high is None:
                ports[name] = direction
            else:
                for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                    ports[f"{name}[{bit}]"] = direction
            continue
        match = INSTANCE.match(statement)
        if match is None:
            raise Failure(f"{path}: unparsed statement '{statement[:60]}'")
        master, name, connections = match.groups()
        name = plain(name)
        pins = read_connections(connections, f"{path}: {name}")
        if name in instances:
            raise Failure(f"{path}: instance {name} twice")
        instances[name] = (master, pins)
    if not instances:
        raise Failure(f"{path}: no instances")
    return instances, ports


def load_pins(instances):
    # each net's load pins; a net with two drivers fails
    drivers = {}
    loads = defaultdict(list)
    for name, (master, pins) in instances.items():
        for pin, net in pins.items():
            if is_output(pin):
                if net in drivers:
                    raise Failure(f"net {net} has two drivers, {drivers[net]} and {name}")
                drivers[net] = name
            else:
                loads[net].append((name, pin))
    return loads


def trace_clocks(instances, loads, clock_ports):
    # Follows each clock port's net through buffers, inverters, the clock mux
    # and clock gates to the clock pins of registers and SRAMs. Returns the
    # cells on the way (name -> output net) and the sinks (name -> (net, clock,
    # behind a unit gate)); the clock is the root gate's. A clock net that
    # reaches any other pin fails.
    cells = {}
    sinks = {}
    pending = [(port, "source, ahead of root gates", False) for port in clock_ports]
    seen = set()
    while pending:
        net, clock, gated = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        for name, pin in loads.get(net, []):
            master, pins = instances[name]
            if REGISTER_MASTER.match(master) and pin == REGISTER_CLOCK_PIN:
                sinks[name] = (net, clock, gated)
            elif SRAM_MASTER.match(master) and pin == SRAM_CLOCK_PIN:
                sinks[name] = (net, clock, gated)
            elif GATE_MASTER.match(master) and pin == GATE_CLOCK_PIN:
                cells[name] = pins[GATE_OUTPUT_PIN]
                root = ROOT_GATE_NAME.match(name)
                if root:
                    pending.append((pins[GATE_OUTPUT_PIN], f"clk_{root.group(1)}", False))
                else:
                    pending.append((pins[GATE_OUTPUT_PIN], clock, True))
            elif BUFFER_MASTER.match(master) or master.startswith("AO22"):
                # buffers, inverters, and the AO22 of the clock mux (rtl/anthem_clock_mux.sv)
                if "Y" not in pins:
                    raise Failure(f"clock cell {name} ({master}) drives no net")
                cells[name] = pins["Y"]
                pending.append((pins["Y"], clock, gated))
            else:
                raise Failure(f"clock net {net} reaches {name}/{pin} ({master}), which is no clock pin")
    if not cells:
        raise Failure(f"no clock cell behind the clock ports {', '.join(clock_ports)}")
    return cells, sinks


def classify(name, master, clock_cells):
    # the group of one instance and the line within the group
    leaf = name.rsplit("/", 1)[-1]
    top_level = "/" not in name
    if PHYSICAL_MASTER.match(master):
        return OTHER, "physical cells (fill, decap, tap)"
    if SRAM_MASTER.match(master):
        return SRAMS, "SRAMs"
    if name in clock_cells:
        if SPARE_NAME.match(name) or HOLD_NAME.match(leaf) or REPAIR_NAME.match(leaf) or SCAN_GATE_NAME.match(leaf):
            raise Failure(f"{name} ({master}) is on a clock path, and its name is of another group")
        if GATE_MASTER.match(master):
            if ROOT_GATE_NAME.match(name):
                return CLOCK_GATES, "root gates"
            return CLOCK_GATES, "unit gates"
        if TREE_NAME.match(name):
            return CLOCK_TREE, "tree buffers (clock_*)"
        return CLOCK_TREE, "clock ports' buffers and clock mux"
    if TREE_NAME.match(name) or ROOT_GATE_NAME.match(name) or GATE_MASTER.match(master):
        raise Failure(f"{name} ({master}) is named or made as a clock cell and is on no clock path")
    if SPARE_NAME.match(name):
        return SPARES, "spare cells"
    if HOLD_NAME.match(leaf):
        if not BUFFER_MASTER.match(master):
            raise Failure(f"hold buffer {name} has master {master}")
        return HOLD, "hold buffers"
    if PORT_BUFFER_NAME.match(leaf):
        return OTHER, "port buffers"
    if SCAN_GATE_NAME.match(leaf):
        return OTHER, "scan output gates"
    if TIE_MASTER.match(master):
        return OTHER, "ties"
    if REPAIR_NAME.match(leaf):
        return LOGIC, "repair buffers (place, wire, load_slew)"
    if not top_level and UNIT_NAME.match(name) and THRESHOLD.search(master):
        if REGISTER_MASTER.match(master):
            return REGISTERS, "registers"
        return LOGIC, "synthesized logic"
    raise Failure(f"unclassified instance {name} ({master})")


def threshold_class(master):
    if SRAM_MASTER.match(master):
        return "SRAM"
    match = THRESHOLD.search(master)
    if match is None:
        raise Failure(f"master {master} has no threshold class")
    return CLASS_NAMES[match.group(1)]


def read_macro_mw(path):
    with open(path, "rb") as handle:
        config = tomllib.load(handle)
    try:
        return dict(config["power"]["macro_mw"])
    except (KeyError, TypeError):
        raise Failure(f"{path}: no [power] macro_mw")


def read_activity(path):
    # sign-off's activity file: set "::so::activity(INST.PIN)" {transitions_per_s duty}
    line_form = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
    activity = {}
    with open(path) as handle:
        for number, line in enumerate(handle, start=1):
            line = line.strip()
            if not line:
                continue
            # the loop after the table puts the figures on the pins
            if line.startswith("foreach {objects setter}"):
                break
            match = line_form.match(line)
            if match is None:
                raise Failure(f"{path} line {number}: unread line '{line[:60]}'")
            try:
                activity[plain(match.group(1))] = float(match.group(2))
            except ValueError:
                raise Failure(f"{path} line {number}: unread rate '{match.group(2)}'")
    if not activity:
        raise Failure(f"{path}: no activity")
    return activity


def read_spef_wire_caps(path, nets):
    # total capacitance of the named nets (pF); the SPEF must hold wire capacitance only
    wanted = set(nets)
    names = {}
    caps = {}
    in_name_map = False
    pin_cap_none = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("*DESIGN_FLOW") and '"PIN_CAP NONE"' in line:
                pin_cap_none = True
            if line.startswith("*NAME_MAP"):
                in_name_map = True
                continue
            if in_name_map:
                fields = line.split()
                if not fields:
                    continue
                if fields[0].startswith("*") and fields[0][1:].isdigit() and len(fields) == 2:
                    names[fields[0]] = plain(fields[1])
                    continue
                in_name_map = False
            if line.startswith("*D_NET"):
                fields = line.split()
                if len(fields) != 3:
                    raise Failure(f"{path}: unread line '{line.strip()[:60]}'")
                net = names.get(fields[1], plain(fields[1]))
                if net in wanted:
                    caps[net] = float(fields[2])
    if not pin_cap_none:
        raise Failure(f"{path}: no '*DESIGN_FLOW \"PIN_CAP NONE\"', so its caps may hold pins")
    missing = sorted(wanted - set(caps))
    if missing:
        raise Failure(f"{path}: {len(missing)} clock nets without parasitics, first {missing[0]}")
    return caps


def activity_key(instance, pin):
    # sign-off's activity names a pin INST.PIN with dots for the hierarchy
    return instance.replace("/", ".") + "." + pin


def clock_net_split(clock_cells, sinks, instances, rows, activity, wire_caps, supply_v):
    # switching power of the clock nets: wire part from the SPEF, the rest is load pins;
    # leaf nets are those that reach a register or an SRAM clock pin
    leaf_nets = {net for net, clock, gated in sinks.values()}
    split = {"all": [0, 0.0, 0.0, 0.0], "leaf": [0, 0.0, 0.0, 0.0]}
    for name, net in clock_cells.items():
        master, pins = instances[name]
        pin = [p for p, n in pins.items() if n == net and is_output(p)][0]
        key = activity_key(name, pin)
        if key not in activity:
            raise Failure(f"no activity for clock driver pin {key}")
        transitions = activity[key]
        wire_w = 0.5 * wire_caps[net] * 1e-12 * supply_v ** 2 * transitions
        switching_w = rows[name][2]
        # the wire is part of the driver's load, so its power cannot exceed the driver's switching power
        if wire_w > switching_w * 1.001 + 1e-12:
            raise Failure(f"clock net {net}: wire {wire_w * 1e6:.3f} uW over its driver's switching "
                          f"{switching_w * 1e6:.3f} uW; supply or activity misread")
        kinds = ["all", "leaf"] if net in leaf_nets else ["all"]
        for kind in kinds:
            split[kind][0] += 1
            split[kind][1] += wire_caps[net]
            split[kind][2] += switching_w
            split[kind][3] += wire_w
    return split


def register_clock_pins(rows, instances, sinks, activity, group_of, min_quiet):
    # The tsv gives one internal figure per flop. A flop whose D and outputs do
    # not toggle in the workload (the spare flops, with D tied, and registers
    # that hold) spends its internal power on its clock pin alone, and a
    # toggling SI behind scan_en low. Their energy per clock transition, for
    # each master, times each register's clock transitions estimates the
    # registers' clock pin internal power. Rows: (clock, behind a unit gate) ->
    # [flops, clock transitions/s, internal W, clock pin estimate W]; and the
    # energies per master.
    def rate(name, pin):
        key = activity_key(name, pin)
        if key not in activity:
            raise Failure(f"no activity for register pin {key}")
        return activity[key]

    quiet = defaultdict(list)
    for name, (master, pins) in instances.items():
        if not REGISTER_MASTER.match(master):
            continue
        if name not in sinks:
            raise Failure(f"register {name} is on no clock path")
        clock_rate = rate(name, REGISTER_CLOCK_PIN)
        data_pins = [pin for pin in pins if pin == "D" or is_output(pin)]
        if clock_rate > 0 and all(rate(name, pin) == 0 for pin in data_pins):
            quiet[master].append(rows[name][1] / clock_rate)
    energies = {}
    table = defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    for name, group in group_of.items():
        if group != REGISTERS:
            continue
        master = instances[name][0]
        if len(quiet[master]) < min_quiet:
            raise Failure(f"{len(quiet[master])} flops of {master} hold their data, {min_quiet} are needed to "
                          "estimate the clock pin's energy")
        if master not in energies:
            ordered = sorted(quiet[master])
            energies[master] = (len(ordered), ordered[len(ordered) // 10], ordered[len(ordered) // 2],
                                ordered[(9 * len(ordered)) // 10])
        net, clock, gated = sinks[name]
        clock_rate = rate(name, REGISTER_CLOCK_PIN)
        entry = table[(clock, gated)]
        entry[0] += 1
        entry[1] += clock_rate
        entry[2] += rows[name][1]
        entry[3] += energies[master][2] * clock_rate
    return table, energies


def mw(watts):
    return watts * 1e3


def main():
    parser = argparse.ArgumentParser(description="Power of a sign-off power run by group of cells.")
    parser.add_argument("--run", required=True, help="sign-off run folder (report.json, power/, layout/, parasitics/, activity/)")
    parser.add_argument("--limits", required=True, help="limits file with [power] macro_mw (fixed mW per macro)")
    parser.add_argument("--clock-port", action="append", required=True, help="clock port to trace from (repeat)")
    parser.add_argument("--corner", default="TT", help="corner of the parasitics file (parasitics/CORNER.spef)")
    parser.add_argument("--supply-v", type=float, required=True, help="supply of the corner, V")
    parser.add_argument("--min-quiet-flops", type=int, default=10,
                        help="fewest flops of a master with still data that estimate its clock pin energy")
    args = parser.parse_args()

    run = Path(args.run)
    tsv_path = run / "power" / "instances.tsv"
    try:
        report = json.loads((run / "report.json").read_text())
        power_mw = report["figures"]["power_mw"]
        macro_mw = read_macro_mw(args.limits)
        rows = read_tsv(tsv_path)
        instances, ports = read_netlist(run / "layout" / "final.v")
        activity = read_activity(run / "activity" / "activity.tcl")
    except (OSError, KeyError, ValueError, Failure) as error:
        print(f"power_breakdown: FAIL, cannot read the run {run}: {error}")
        return 2
    print(f"power_breakdown: {tsv_path}: {len(rows)} instances; netlist: {len(instances)} instances")

    try:
        # The netlist leaves out cells without signal pins; every other row is in it, with the same master.
        for name, (master, *_) in rows.items():
            if name in instances:
                if instances[name][0] != master:
                    raise Failure(f"{name}: master {master} in the tsv, {instances[name][0]} in the netlist")
            elif not PHYSICAL_MASTER.match(master):
                raise Failure(f"{name} ({master}) is in the tsv and not in the netlist")
        for name in instances:
            if name not in rows:
                raise Failure(f"{name} is in the netlist and has no power row")
        for port in args.clock_port:
            if ports.get(port) != "input":
                raise Failure(f"clock port {port} is no input of the netlist")

        loads = load_pins(instances)
        clock_cells, sinks = trace_clocks(instances, loads, args.clock_port)

        groups = {group: defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0]) for group in GROUPS}
        leakage = defaultdict(lambda: defaultdict(float))
        counts = defaultdict(lambda: defaultdict(int))
        group_of = {}
        for name, (master, internal, switching, leak) in rows.items():
            group, line = classify(name, master, clock_cells)
            group_of[name] = group
            fixed = macro_mw.get(master, 0.0) * 1e-3
            entry = groups[group][line]
            entry[0] += 1
            entry[1] += internal
            entry[2] += switching
            entry[3] += leak
            entry[4] += fixed
            if not PHYSICAL_MASTER.match(master):
                vt = threshold_class(master)
                leakage[group][vt] += leak
                counts[group][vt] += 1

        wire_caps = read_spef_wire_caps(run / "parasitics" / f"{args.corner}.spef", set(clock_cells.values()))
        split = clock_net_split(clock_cells, sinks, instances, rows, activity, wire_caps, args.supply_v)
        registers, energies = register_clock_pins(rows, instances, sinks, activity, group_of, args.min_quiet_flops)
    except (OSError, ValueError, Failure) as error:
        print(f"power_breakdown: FAIL, {error}")
        return 1

    # totals: the tsv's sum, the fixed macro power sign-off adds, and the report's figure
    sums = [sum(row[i] for row in rows.values()) for i in (1, 2, 3)]
    tsv_total = sum(sums)
    fixed_total = sum(entry[4] for lines in groups.values() for entry in lines.values())
    total = tsv_total + fixed_total
    grouped = sum(sum(entry[1:]) for lines in groups.values() for entry in lines.values())
    if abs(grouped - total) > 1e-9:
        print(f"power_breakdown: FAIL, the groups add up to {mw(grouped):.6f} mW, the rows to {mw(total):.6f} mW")
        return 1

    width = 46
    print()
    print(f"Power by group, mW (run {run}, workload at {args.corner}; fixed: [power] macro_mw of {args.limits})")
    print(f"{'group':<{width}} {'cells':>7} {'internal':>9} {'switching':>9} {'leakage':>9} {'fixed':>8} {'total':>9} {'share':>7}")
    for group in GROUPS:
        lines = groups[group]
        totals = [sum(entry[i] for entry in lines.values()) for i in range(5)]
        group_total = sum(totals[1:])
        print(f"{group:<{width}} {totals[0]:>7} {mw(totals[1]):>9.3f} {mw(totals[2]):>9.3f} {mw(totals[3]):>9.3f} "
              f"{mw(totals[4]):>8.3f} {mw(group_total):>9.3f} {100 * group_total / total:>6.1f}%")
        if len(lines) > 1:
            for line, entry in sorted(lines.items()):
                line_total = sum(entry[1:])
                print(f"{'  ' + line:<{width}} {entry[0]:>7} {mw(entry[1]):>9.3f} {mw(entry[2]):>9.3f} "
                      f"{mw(entry[3]):>9.3f} {mw(entry[4]):>8.3f} {mw(line_total):>9.3f} {100 * line_total / total:>6.1f}%")
    print(f"{'total':<{width}} {len(rows):>7} {mw(sums[0]):>9.3f} {mw(sums[1]):>9.3f} {mw(sums[2]):>9.3f} "
          f"{mw(fixed_total):>8.3f} {mw(total):>9.3f}")

    print()
    print("Leakage by threshold class, mW (cells)")
    classes = ("LVT", "RVT", "SLVT", "SRAM")
    print(f"{'group':<{width}} " + " ".join(f"{vt:>16}" for vt in classes))
    for group in GROUPS:
        if not counts[group]:
            continue
        cells = " ".join(f"{mw(leakage[group][vt]):>9.3f} ({counts[group][vt]:>5})" if counts[group][vt] else f"{'-':>16}"
                         for vt in classes)
        print(f"{group:<{width}} {cells}")
    class_totals = [(sum(leakage[g][vt] for g in GROUPS), sum(counts[g][vt] for g in GROUPS)) for vt in classes]
    print(f"{'total':<{width}} " + " ".join(f"{mw(value):>9.3f} ({count:>5})" for value, count in class_totals))

    print()
    print(f"Clock nets: switching power (in the driver's row) split into wire ({args.corner} SPEF, "
          f"0.5 C V^2 x transitions/s, {args.supply_v:g} V) and load pins (the rest)")
    print(f"{'nets':<{width}} {'count':>7} {'wire pF':>9} {'switching':>9} {'wire':>9} {'pins':>9}")
    for kind, label in (("all", "all clock nets"), ("leaf", "leaf nets (to register and SRAM clock pins)")):
        count, cap, switching, wire = split[kind]
        print(f"{label:<{width}} {count:>7} {cap:>9.3f} {mw(switching):>9.3f} {mw(wire):>9.3f} {mw(switching - wire):>9.3f}")
    register_sinks = sum(1 for name in sinks if REGISTER_MASTER.match(instances[name][0]))
    print(f"clock pins reached: {register_sinks} register pins (spare flops included), {len(sinks) - register_sinks} SRAM pins")

    print()
    print("Registers by clock: internal power and its clock pin part, estimated from flops that hold their data")
    for master, (count, low, middle, high) in sorted(energies.items()):
        print(f"  {master}: {count} flops with D and outputs still; clock pin energy {middle * 1e15:.4f} fJ per "
              f"transition (10% to 90%: {low * 1e15:.4f} to {high * 1e15:.4f})")
    print(f"{'clock':<{width}} {'flops':>7} {'MHz':>9} {'internal':>9} {'clock pin':>9} {'rest':>9}")
    sums_registers = [0, 0.0, 0.0]
    for (clock, gated), (count, rates, internal, clock_pins) in sorted(registers.items()):
        label = f"{clock}, {'behind unit gates' if gated else 'not gated'}"
        # the mean clock frequency: two transitions a cycle
        print(f"{label:<{width}} {count:>7} {rates / count / 2e6:>9.1f} {mw(internal):>9.3f} {mw(clock_pins):>9.3f} "
              f"{mw(internal - clock_pins):>9.3f}")
        sums_registers[0] += count
        sums_registers[1] += internal
        sums_registers[2] += clock_pins
    print(f"{'all registers':<{width}} {sums_registers[0]:>7} {'':>9} {mw(sums_registers[1]):>9.3f} "
          f"{mw(sums_registers[2]):>9.3f} {mw(sums_registers[1] - sums_registers[2]):>9.3f}")

    print()
    print(f"tsv sum {mw(tsv_total):.3f} mW (internal {mw(sums[0]):.3f}, switching {mw(sums[1]):.3f}, "
          f"leakage {mw(sums[2]):.3f}) + fixed macro power {mw(fixed_total):.3f} mW = {mw(total):.3f} mW")
    difference = mw(total) - power_mw
    if abs(difference) > TOTAL_TOLERANCE_MW:
        print(f"power_breakdown: FAIL, total {mw(total):.3f} mW, report.json power_mw {power_mw:.3f} mW "
              f"({difference:+.3f}, allowed {TOTAL_TOLERANCE_MW} mW)")
        return 1
    print(f"power_breakdown: PASS, total {mw(total):.3f} mW equals report.json power_mw {power_mw:.3f} mW "
          f"within {TOTAL_TOLERANCE_MW} mW; every instance in one group")
    return 0


if __name__ == "__main__":
    sys.exit(main())
