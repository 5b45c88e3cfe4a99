#!/usr/bin/env python3
"""Assign a metal-only ECO's registers and gates to spare cells of the layout.

Inputs: the ECO plan of eco/netlist_diff.py (plan.json: new flops, rewired
register inputs, gates that nothing reads any more), the plan's gates mapped
onto the spare kinds by eco/spare_map.py (mapped.json), and the start
database's netlist and DEF. The spare cells are those of flow/spares.tcl:
spare_<kind>_i<island>_<n>, with every input and each spare flop's D on a
tie net spare_tie_i<island>_<n> of a TIELO cell.

- Each new flop takes the free spare flop of its tree (dffcore, dffdiv2,
  dffdiv4) nearest the point that the plan gives it (the centre of the placed
  cells that it connects). Its QN net stays: the scan chain goes on through
  it, and the ECO's logic reads it too.
- Each mapped gate takes the free spare of its kind nearest the centre of
  the cells that it connects: layout nets count at their driver (or, for a
  port's net, the centre of their loads), new nets at the spares and
  registers on them. Gates are taken in order, the one with the largest
  share of connections already placed first, and each assignment fixes the
  point of its cell.
- Each gate that nothing reads any more stays in place: its inputs join the
  nearest tie net that has room (at most --tie-fanout pins), its outputs are
  cut, so that it becomes a spare.

It writes the assignment as JSON and as Tcl lists for flow/eco2/edit.tcl,
the alias file of the check (spare flop -> register, eco/netlist_diff.py
--alias), and a report: each spare used with its distance from the centre
of its connections; the tied-off gates with their masters and each cut
output net with the pins left on it; the nets whose pins change, and each
layout net that gains pins with those pins, their taps and the wire they
add; the spares left by island, and those left within --reach-um of each
register that the ECO changes or adds. A spare further than --reach-um from
its centre, a kind that runs out, a cut output net that keeps a pin (it
would have loads and no driver), or an input that cannot be read stops the
script with status 2.

    spare_assign.py --plan plan.json --mapped mapped.json --layout 6_final.v \\
        --def 6_final.def --liberty LIB... --out assign.json --tcl assign.tcl \\
        --alias alias.json --report spares.txt
"""

import argparse
import collections
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist_diff  # noqa: E402

SPARE = re.compile(r"^spare_([a-z0-9]+)_i(\d\d)_(\d+)$")
FLOP_KIND = {"clk_core": "dffcore", "clk_div2": "dffdiv2", "clk_div4": "dffdiv4"}
GATE_KINDS = ("inv", "nand2", "nor2", "aoi21", "oai21", "xor2", "xnor2", "buf4", "buf12")
OUTPUT_PIN = "Y"


class InputError(Exception):
    pass


def manhattan(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def centre(points):
    return (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))


class Layout:
    """The start database's netlist with its spares, ties and places."""

    def __init__(self, netlist, places):
        self.netlist = netlist
        self.places = places
        self.net_by_name = {}
        for net in set(netlist.driver) | set(netlist.loads):
            self.net_by_name[netlist.net_name(net)] = net
        self.spares = {}           # name -> {kind, island, place, free}
        self.tie_loads = {}        # tie net name -> pins on it
        self.tie_place = {}
        for index, (name, kind, pins) in enumerate(netlist.cells):
            match = SPARE.match(name)
            if not match:
                continue
            spare_kind, island = match.group(1), int(match.group(2))
            if name not in places:
                raise InputError(f"spare {name} has no place in the DEF")
            if spare_kind == "tielo":
                net = pins.get("L")
                if net is None:
                    raise InputError(f"tie cell {name} drives no net")
                tie_name = netlist.net_name(net)
                self.tie_loads[tie_name] = len(netlist.loads.get(net, []))
                self.tie_place[tie_name] = places[name][:2]
                continue
            self.spares[name] = {"kind": spare_kind, "island": island, "place": places[name][:2],
                                 "free": self.is_free(spare_kind, pins)}
        if not self.spares or not self.tie_loads:
            raise InputError("the layout has no spare cells (flow/spares.tcl names)")

    def tie_of(self, net):
        driver = self.netlist.driver.get(net)
        if driver is None or driver[0] == "port":
            return False
        return SPARE.match(self.netlist.cells[driver[0]][0]) is not None and \
            self.netlist.cells[driver[0]][0].startswith("spare_tielo_")

    def is_free(self, kind, pins):
        """A spare gate is free while its output has no load; a spare flop while its D is tied."""
        if kind.startswith("dff"):
            return "D" in pins and self.tie_of(pins["D"])
        output = pins.get(OUTPUT_PIN)
        return output is None or not self.netlist.loads.get(output)

    def pin_net(self, instance, pin):
        index = self.netlist.cell_index.get(instance)
        if index is None:
            raise InputError(f"no instance {instance} in the layout netlist")
        net = self.netlist.cells[index][2].get(pin)
        return None if net is None else self.netlist.net_name(net)

    def net_point(self, name):
        """A layout net's point: its driver's place, or the centre of its placed loads."""
        net = self.net_by_name.get(name)
        if net is None:
            raise InputError(f"no net {name} in the layout netlist")
        driver = self.netlist.driver.get(net)
        if driver is not None and driver[0] != "port":
            cell = self.netlist.cells[driver[0]][0]
            if cell in self.places:
                return self.places[cell][:2]
        points = [self.places[self.netlist.cells[i][0]][:2] for i, pin in self.netlist.loads.get(net, [])
                  if i != "port" and self.netlist.cells[i][0] in self.places]
        if not points:
            raise InputError(f"net {name} has no placed driver or load")
        return centre(points)

    def nearest_free(self, kind, point, taken):
        best = None
        for name, spare in self.spares.items():
            if spare["kind"] != kind or not spare["free"] or name in taken:
                continue
            distance = manhattan(spare["place"], point)
            if best is None or (distance, name) < best:
                best = (distance, name)
        if best is None:
            raise InputError(f"no free spare {kind} left")
        return best[1], best[0]


def read_inputs(args):
    with open(args.plan) as handle:
        plan = json.load(handle)
    with open(args.mapped) as handle:
        mapped = json.load(handle)
    liberty = netlist_diff.read_liberty(args.liberty)
    netlist = netlist_diff.FlatNetlist(args.layout, liberty)
    places = netlist_diff.read_def_places(args.def_file)
    return plan, mapped, Layout(netlist, places)


def assign(plan, mapped, layout, reach_um, tie_fanout, prefix):
    taken = set()
    # new flops onto spare flops of their tree
    flops = []
    qn_of = {}                  # the plan's new QN net -> the spare flop
    for flop in plan["flops"]:
        kind = FLOP_KIND.get(flop.get("tree"))
        if kind is None:
            raise InputError(f"{flop['name']}: tree {flop.get('tree')} has no spare flop kind")
        if "near" not in flop:
            raise InputError(f"{flop['name']}: the plan gives no point (netlist_diff.py needs --def)")
        spare, distance = layout.nearest_free(kind, flop["near"], taken)
        taken.add(spare)
        qn_of[flop["pins"]["QN"]["new"]] = spare
        flops.append({"register": netlist_diff.register_base(flop["name"]), "spare": spare, "kind": kind,
                      "island": layout.spares[spare]["island"], "distance_um": round(distance, 2),
                      "near": flop["near"], "clock_gate": flop["clock"]["gate"],
                      "held": not flop["clock"].get("root", True),
                      "enable": flop["clock"].get("enable"),
                      "d_tie": layout.pin_net(spare, "D"), "qn_net": layout.pin_net(spare, "QN")})
    for flop in flops:
        if flop["qn_net"] is None:
            raise InputError(f"spare flop {flop['spare']} has no QN net (not on a scan chain)")

    cone_inputs = set(mapped["inputs"])
    cone_outputs = set(mapped["outputs"])
    passed = mapped.get("passed", {})
    internal = {}

    def reference(name):
        """A mapped net as an edit reference: a layout net, a spare flop's QN, or a new net."""
        if name in passed and "net" in passed[name]:
            name = passed[name]["net"]
        if name in qn_of:
            return {"qn": qn_of[name]}
        if name in cone_inputs:
            return {"net": name}
        if name in cone_outputs:
            return {"new": name}
        if name not in internal:
            internal[name] = f"{prefix}_map_net_{len(internal) + 1}"
        return {"new": internal[name]}

    # fixed points of the nets: layout nets, spare flops' QN and D, rewired registers
    anchors = collections.defaultdict(list)
    for flop_name, data in mapped["flop_d"].items():
        spare = qn_of[next(f["pins"]["QN"]["new"] for f in plan["flops"] if f["name"] == flop_name)]
        if "new" in data:
            anchors[json.dumps(reference(data["new"]), sort_keys=True)].append(layout.spares[spare]["place"])
    for rewire in plan["rewires"]:
        if "new" in rewire["ref"]:
            place = layout.places.get(rewire["instance"])
            if place is None:
                raise InputError(f"rewired register {rewire['instance']} has no place")
            anchors[json.dumps(reference(rewire["ref"]["new"]), sort_keys=True)].append(place[:2])
    for spare in qn_of.values():
        anchors[json.dumps({"qn": spare}, sort_keys=True)].append(layout.spares[spare]["place"])

    gates = []
    for gate in mapped["gates"]:
        if gate["kind"] not in GATE_KINDS:
            raise InputError(f"mapped gate {gate['name']} of kind {gate['kind']} has no spare kind")
        pins = {}
        for pin, net in gate["pins"].items():
            if "constant" in net:
                if net["constant"] != "0":
                    raise InputError(f"mapped gate {gate['name']} pin {pin}: constant {net['constant']}; the spares have TIELO only")
                pins[pin] = {"tie": "0"}
            else:
                pins[pin] = reference(net["net"])
        gates.append({"mapped": gate["name"], "kind": gate["kind"], "pins": pins})

    def net_key(ref):
        return json.dumps(ref, sort_keys=True)

    def fixed_points(ref):
        if "net" in ref:
            return [layout.net_point(ref["net"])]
        return list(anchors.get(net_key(ref), []))

    # gates in order: most fixed neighbours first; each assignment adds its point
    pending = list(range(len(gates)))
    placed = {}
    while pending:
        def score(index):
            refs = [ref for ref in gates[index]["pins"].values() if "tie" not in ref]
            fixed = sum(1 for ref in refs if fixed_points(ref))
            return (-fixed / max(1, len(refs)), gates[index]["mapped"])
        pending.sort(key=score)
        index = pending.pop(0)
        gate = gates[index]
        points = []
        for ref in gate["pins"].values():
            if "tie" not in ref:
                points.extend(fixed_points(ref))
        if not points:
            raise InputError(f"mapped gate {gate['mapped']} connects nothing placed")
        target = centre(points)
        spare, distance = layout.nearest_free(gate["kind"], target, taken)
        taken.add(spare)
        gate.update({"spare": spare, "island": layout.spares[spare]["island"], "target": [round(target[0], 2), round(target[1], 2)],
                     "distance_um": round(distance, 2),
                     "ties": sorted({layout.pin_net(spare, pin) for pin, ref in gate["pins"].items()
                                 if pin != OUTPUT_PIN and "tie" not in ref})})
        placed[index] = spare
        for ref in gate["pins"].values():
            if "tie" not in ref and "net" not in ref:
                anchors[net_key(ref)].append(layout.spares[spare]["place"])

    # rewired register inputs
    rewires = []
    for rewire in plan["rewires"]:
        ref = rewire["ref"]
        if "new" in ref:
            ref = reference(ref["new"])
        old_net = layout.pin_net(rewire["instance"], rewire["pin"])
        rewires.append({"instance": rewire["instance"], "pin": rewire["pin"], "ref": ref, "old_net": old_net})
    for flop in flops:
        source = next(f for f in plan["flops"] if netlist_diff.register_base(f["name"]) == flop["register"])
        data = mapped["flop_d"][source["name"]]
        flop["d"] = reference(data["new"]) if "new" in data else data

    # pins that leave their tie nets, and the gates that become spares
    tie_loads = dict(layout.tie_loads)
    for gate in gates:
        for pin in gate["pins"]:
            if pin != OUTPUT_PIN:
                net = layout.pin_net(gate["spare"], pin)
                if net in tie_loads and "tie" not in gate["pins"][pin]:
                    tie_loads[net] -= 1
    for flop in flops:
        if "tie" not in flop["d"]:
            tie_loads[flop["d_tie"]] -= 1
    dead = []
    for name in plan.get("remove", []):
        index = layout.netlist.cell_index.get(name)
        if index is None:
            raise InputError(f"gate {name} of the plan's removal list is not in the layout")
        cell_name, kind, pins = layout.netlist.cells[index]
        if name not in layout.places:
            raise InputError(f"gate {name} has no place")
        inputs = sorted(pin for pin in pins if pin in kind.inputs)
        outputs = sorted(pin for pin in pins if pin.split("[", 1)[0] in kind.outputs)
        place = layout.places[name][:2]
        tie = None
        if inputs:
            candidates = sorted((manhattan(point, place), net) for net, point in layout.tie_place.items()
                                if tie_loads[net] + len(inputs) <= tie_fanout)
            if not candidates:
                raise InputError(f"no tie net with room for {name}'s {len(inputs)} inputs")
            tie = candidates[0][1]
            tie_loads[tie] += len(inputs)
        dead.append({"instance": name, "master": kind.name, "inputs": inputs, "outputs": outputs, "tie": tie,
                     "input_nets": sorted({layout.netlist.net_name(pins[p]) for p in inputs}),
                     "output_nets": sorted({layout.netlist.net_name(pins[p]) for p in outputs}),
                     "tie_distance_um": None if tie is None else round(manhattan(layout.tie_place[tie], place), 2)})

    far = [(item.get("spare"), item["distance_um"]) for item in flops + gates if item["distance_um"] > reach_um]
    if far:
        raise InputError(f"{len(far)} spares further than {reach_um} um from their connections: {far[:5]}")
    return {"flops": flops, "gates": gates, "rewires": rewires, "dead": dead, "tie_loads": tie_loads,
            "internal_nets": internal}


def touched_nets(result):
    """The layout nets whose pins change, and the new nets."""
    changed = set()
    new = set()

    def add(ref):
        if "net" in ref:
            changed.add(ref["net"])
        elif "new" in ref:
            new.add(ref["new"])
    for flop in result["flops"]:
        changed.add(flop["d_tie"])
        add(flop["d"])
        changed.add(flop["qn_net"])
    for gate in result["gates"]:
        changed.update(net for net in gate["ties"] if net)
        for ref in gate["pins"].values():
            if "qn" in ref:
                continue
            add(ref)
    for rewire in result["rewires"]:
        changed.add(rewire["old_net"])
        add(rewire["ref"])
    for gate in result["dead"]:
        changed.update(gate["input_nets"])
        changed.update(gate["output_nets"])
        if gate["tie"]:
            changed.add(gate["tie"])
    return sorted(changed), sorted(new)


def gained_pins(result, layout):
    """Layout net name -> the pins that the edit puts on it: [(instance/pin, place)].

    Layout nets are the plan's reused nets (a reference {"net": ...}) and the
    used spare flops' QN nets (a reference {"qn": ...}), which stay on their
    scan chains and gain the ECO's gates.
    """
    gains = collections.defaultdict(list)

    def add(ref, instance, pin, place):
        if "net" in ref:
            name = ref["net"]
        elif "qn" in ref:
            name = layout.pin_net(ref["qn"], "QN")
        else:
            return
        gains[name].append((f"{instance}/{pin}", tuple(place)))
    for flop in result["flops"]:
        add(flop["d"], flop["spare"], "D", layout.spares[flop["spare"]]["place"])
    for gate in result["gates"]:
        for pin, ref in sorted(gate["pins"].items()):
            if pin != OUTPUT_PIN:
                add(ref, gate["spare"], pin, layout.spares[gate["spare"]]["place"])
    for rewire in result["rewires"]:
        place = layout.places.get(rewire["instance"])
        if place is None:
            raise InputError(f"rewired cell {rewire['instance']} has no place")
        add(rewire["ref"], rewire["instance"], rewire["pin"], place[:2])
    return gains


def leaving_pins(result, layout):
    """Layout net name -> the pins that leave it: tied-off gates' inputs and rewired pins."""
    leaving = collections.defaultdict(set)
    for gate in result["dead"]:
        pins = layout.netlist.cells[layout.netlist.cell_index[gate["instance"]]][2]
        for pin in gate["inputs"]:
            leaving[layout.netlist.net_name(pins[pin])].add(f"{gate['instance']}/{pin}")
    for rewire in result["rewires"]:
        if rewire["old_net"] is not None:
            leaving[rewire["old_net"]].add(f"{rewire['instance']}/{rewire['pin']}")
    return leaving


def net_pins(layout, name):
    """A layout net's driver and loads: [(instance/pin or port NAME, place or None, is_driver)]."""
    net = layout.net_by_name.get(name)
    if net is None:
        raise InputError(f"no net {name} in the layout netlist")
    pins = []
    driver = layout.netlist.driver.get(net)
    entries = ([(driver, True)] if driver is not None else []) + [(load, False) for load in layout.netlist.loads.get(net, [])]
    for (index, pin), is_driver in entries:
        if index == "port":
            pins.append((f"port {pin}", None, is_driver))
            continue
        instance = layout.netlist.cells[index][0]
        place = layout.places.get(instance)
        pins.append((f"{instance}/{pin}", None if place is None else tuple(place[:2]), is_driver))
    return pins


def reused_net_wire(result, layout):
    """Each layout net that gains pins: its pins kept, the pins it gains, and the wire they add.

    The wire is a Manhattan spanning estimate before routing: each gained pin,
    nearest first, joins the nearest placed pin that the net already has or
    has just gained (the tap), and adds that distance. Step 7 of the stage
    measures the routed length.
    """
    gains = gained_pins(result, layout)
    leaving = leaving_pins(result, layout)
    nets = []
    for name in sorted(gains):
        pins = net_pins(layout, name)
        gone = leaving.get(name, set())
        kept = [(label, place) for label, place, _ in pins if label not in gone]
        driver = next((label for label, _, is_driver in pins if is_driver), None)
        connected = [(label, place) for label, place in kept if place is not None]
        pending = list(gains[name])
        taps = []
        while pending:
            best = None
            for position, (label, place) in enumerate(pending):
                for tap_label, tap_place in connected:
                    distance = manhattan(place, tap_place)
                    if best is None or (distance, label) < best[0]:
                        best = ((distance, label), position, tap_label)
            if best is None:
                # nothing placed on the net yet: the first gained pin starts it
                label, place = pending.pop(0)
                taps.append((label, None, 0.0))
                connected.append((label, place))
                continue
            (distance, label), position, tap_label = best
            place = pending.pop(position)[1]
            taps.append((label, tap_label, distance))
            connected.append((label, place))
        loads_kept = sum(1 for label, _, is_driver in pins if not is_driver and label not in gone)
        nets.append({"net": name, "driver": driver, "loads_kept": loads_kept, "leaving": len(gone),
                     "gained": [{"pin": label, "tap": tap, "distance_um": round(distance, 2)} for label, tap, distance in taps],
                     "wire_um": round(sum(distance for _, _, distance in taps), 2)})
    return nets


def cut_output_nets(result, layout):
    """Each tied-off gate's output net with the pins left on it after the edit.

    A pin left is a load that stays (not a tied-off gate's input, not a
    rewired pin) or a pin that the edit adds; a net with any pin left would
    have loads and no driver, so the assignment stops.
    """
    gains = gained_pins(result, layout)
    leaving = leaving_pins(result, layout)
    nets = []
    for gate in result["dead"]:
        for name in gate["output_nets"]:
            gone = leaving.get(name, set())
            left = [label for label, _, is_driver in net_pins(layout, name) if not is_driver and label not in gone]
            left += [label for label, _ in gains.get(name, [])]
            nets.append({"net": name, "driver": gate["instance"], "pins_left": sorted(left)})
    undriven = [net for net in nets if net["pins_left"]]
    if undriven:
        described = "; ".join(f"{net['net']} (from {net['driver']}): {' '.join(net['pins_left'][:4])}" for net in undriven[:5])
        raise InputError(f"{len(undriven)} cut output nets keep pins and would have no driver: {described}")
    return nets


def rewired_register(layout, instance):
    """The register that a rewired pin feeds: the pin's own cell, or the end of
    the buffer chain that feeds only it (netlist_diff.py's chain_head)."""
    netlist = layout.netlist
    for _ in range(64):
        index = netlist.cell_index.get(instance)
        if index is None:
            raise InputError(f"no instance {instance} in the layout netlist")
        name, kind, pins = netlist.cells[index]
        if kind.kind == "register":
            return name
        outputs = [net for pin, net in pins.items() if pin in kind.outputs]
        loads = netlist.loads.get(outputs[0], []) if len(outputs) == 1 else []
        if len(loads) != 1 or loads[0][0] == "port":
            raise InputError(f"rewired cell {instance} is no register and feeds no single register through buffers")
        instance = netlist.cells[loads[0][0]][0]
    raise InputError(f"rewired cell {instance}: no register within 64 buffers")


def spares_near_registers(result, layout, reach_um):
    """The spares left (free and not used) by kind within reach of each register
    that the ECO changes or adds, and the nearest free spare flop of each tree."""
    used = {item["spare"] for item in result["flops"] + result["gates"]}
    left = [(name, spare) for name, spare in layout.spares.items() if spare["free"] and name not in used]
    registers = []
    for rewire in result["rewires"]:
        register = rewired_register(layout, rewire["instance"])
        if register not in [entry[0] for entry in registers]:
            place = layout.places.get(register)
            if place is None:
                raise InputError(f"register {register} has no place")
            registers.append((register, tuple(place[:2])))
    for flop in result["flops"]:
        registers.append((f"{flop['register']} ({flop['spare']})", tuple(layout.spares[flop["spare"]]["place"])))
    rows = []
    for register, place in registers:
        within = collections.Counter(spare["kind"] for _, spare in left if manhattan(spare["place"], place) <= reach_um)
        nearest = {}
        for kind in sorted(set(FLOP_KIND.values())):
            distances = [manhattan(spare["place"], place) for _, spare in left if spare["kind"] == kind]
            nearest[kind] = round(min(distances), 2) if distances else None
        rows.append({"register": register, "place": [round(place[0], 2), round(place[1], 2)],
                     "within": dict(within), "nearest_flop_um": nearest})
    return rows


def tcl_ref(ref):
    kind = next(iter(ref))
    return f"[list {kind} {netlist_diff.tcl_word(str(ref[kind]))}]"


def write_tcl(path, result):
    word = netlist_diff.tcl_word
    lines = ["# Spare assignment of a metal-only ECO, written by eco/spare_assign.py; names in the netlist's form"]
    lines.append("set eco_spare_flops {}")
    for flop in result["flops"]:
        lines.append(f"lappend eco_spare_flops [list {word(flop['spare'])} {word(flop['register'])} {tcl_ref(flop['d'])}]")
    lines.append("set eco_spare_gates {}")
    for gate in result["gates"]:
        pins = " ".join(f"{pin} {tcl_ref(ref)}" for pin, ref in sorted(gate["pins"].items()))
        lines.append(f"lappend eco_spare_gates [list {word(gate['spare'])} [list {pins}]]")
    lines.append("set eco_spare_rewires {}")
    for rewire in result["rewires"]:
        lines.append(f"lappend eco_spare_rewires [list {word(rewire['instance'])} {rewire['pin']} {tcl_ref(rewire['ref'])}]")
    lines.append("set eco_spare_dead {}")
    for gate in result["dead"]:
        tie = word(gate["tie"]) if gate["tie"] else "{}"
        lines.append(f"lappend eco_spare_dead [list {word(gate['instance'])} {tie}]")
    # the layout nets that gain pins, whose paths step 7 times for setup
    lines.append("set eco_spare_reused_nets {}")
    for net in result["reused_nets"]:
        lines.append(f"lappend eco_spare_reused_nets {word(net['net'])}")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def write_report(path, result, layout, changed, new, args):
    lines = [f"spare_assign: plan {args.plan}, mapped gates {args.mapped}, layout {args.layout}"]
    lines.append(f"spare flops used: {len(result['flops'])}")
    for flop in result["flops"]:
        held = f", D held by the enable of {flop['clock_gate']} ({flop['enable']})" if flop["held"] else ""
        lines.append(f"  {flop['register']:28s} <- {flop['spare']} (island {flop['island']:02d}), "
                     f"{flop['distance_um']} um from ({flop['near'][0]}, {flop['near'][1]}){held}")
    lines.append(f"spare gates used: {len(result['gates'])}")
    by_kind = collections.Counter(gate["kind"] for gate in result["gates"])
    lines.append("  by kind: " + ", ".join(f"{kind} {count}" for kind, count in sorted(by_kind.items())))
    for gate in sorted(result["gates"], key=lambda g: g["spare"]):
        lines.append(f"  {gate['spare']:22s} (island {gate['island']:02d}) {gate['distance_um']:6.2f} um from "
                     f"({gate['target'][0]}, {gate['target'][1]})")
    distances = [item["distance_um"] for item in result["flops"] + result["gates"]]
    lines.append(f"distance from the centre of the connections: at most {max(distances):.2f} um, "
                 f"mean {sum(distances) / len(distances):.2f} um (reach {args.reach_um} um)")
    lines.append(f"registers rewired: {len(result['rewires'])}")
    for rewire in result["rewires"]:
        ref = rewire["ref"]
        lines.append(f"  {rewire['instance']}/{rewire['pin']}: {rewire['old_net']} -> {next(iter(ref.values()))}")
    lines.append(f"gates that nothing reads any more, tied by metal and left in place: {len(result['dead'])}")
    for gate in result["dead"]:
        lines.append(f"  {gate['instance']} ({gate['master']}): inputs {' '.join(gate['inputs']) or '-'} to "
                     f"{gate['tie'] or '-'} ({gate['tie_distance_um']} um), outputs {' '.join(gate['outputs'])} cut")
    masters = collections.Counter(gate["master"] for gate in result["dead"])
    lines.append("  by master: " + (", ".join(f"{master} {count}" for master, count in sorted(masters.items())) or "none"))
    lines.append("  (dont_touch with their tie nets, property eco_tied_spare; not spare_* cells, so this script does not take them)")
    lines.append(f"output nets cut, with the pins left on them after the edit: {len(result['cut_nets'])}")
    for net in result["cut_nets"]:
        left = " ".join(net["pins_left"]) if net["pins_left"] else "none, the net goes"
        lines.append(f"  {net['net']} (from {net['driver']}): {left}")
    over = {net: count for net, count in result["tie_loads"].items() if count > args.tie_fanout}
    lines.append(f"tie nets over {args.tie_fanout} pins: {len(over)}")
    lines.append(f"nets whose pins change: {len(changed)} layout nets and {len(new)} new nets, {len(changed) + len(new)} in all")
    reused = result["reused_nets"]
    lines.append(f"layout nets that gain pins: {len(reused)}, {sum(len(net['gained']) for net in reused)} pins, "
                 f"about {sum(net['wire_um'] for net in reused):.2f} um of wire")
    lines.append("  (wire: a Manhattan spanning estimate before routing, each new pin from the nearest placed pin"
                 " of the net, its tap; step 7 times setup at SS through each net)")
    for net in reused:
        leaving = f", {net['leaving']} leave" if net["leaving"] else ""
        lines.append(f"  {net['net']}: driver {net['driver'] or 'none'}, {net['loads_kept']} loads kept{leaving}; "
                     f"gains {len(net['gained'])}, about {net['wire_um']:.2f} um")
        for pin in net["gained"]:
            tap = f"from {pin['tap']}, {pin['distance_um']:.2f} um" if pin["tap"] else "the first placed pin"
            lines.append(f"    {pin['pin']} {tap}")
    # spares left by island
    used = {item["spare"] for item in result["flops"] + result["gates"]}
    islands = collections.defaultdict(collections.Counter)
    for name, spare in layout.spares.items():
        if spare["free"] and name not in used:
            islands[spare["island"]][spare["kind"]] += 1
    kinds = sorted({spare["kind"] for spare in layout.spares.values()})
    lines.append("spares left by island (free before the ECO and not used by it):")
    lines.append("  island " + " ".join(f"{kind:>7s}" for kind in kinds))
    for island in sorted(islands):
        lines.append(f"  {island:6d} " + " ".join(f"{islands[island][kind]:7d}" for kind in kinds))
    totals = collections.Counter()
    for counter in islands.values():
        totals.update(counter)
    lines.append("  total  " + " ".join(f"{totals[kind]:7d}" for kind in kinds))
    lines.append(f"spares left within {args.reach_um} um (Manhattan) of each register that the ECO changes or adds"
                 " (spare_* cells; the tied-off gates are not counted):")
    lines.append(f"  {'register':44s} {'place':>16s} " + " ".join(f"{kind:>7s}" for kind in kinds))
    for row in result["near_registers"]:
        place = f"({row['place'][0]}, {row['place'][1]})"
        lines.append(f"  {row['register']:44s} {place:>16s} " + " ".join(f"{row['within'].get(kind, 0):7d}" for kind in kinds))
    flop_kinds = sorted(set(FLOP_KIND.values()))
    lines.append("nearest free spare flop of each tree (um, Manhattan):")
    lines.append(f"  {'register':44s} " + " ".join(f"{kind:>8s}" for kind in flop_kinds))
    for row in result["near_registers"]:
        distances = [row["nearest_flop_um"][kind] for kind in flop_kinds]
        lines.append(f"  {row['register']:44s} " + " ".join(f"{'none' if d is None else f'{d:.2f}':>8s}" for d in distances))
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--plan", required=True)
    parser.add_argument("--mapped", required=True)
    parser.add_argument("--layout", required=True, help="the start database's netlist")
    parser.add_argument("--def", dest="def_file", required=True, help="the start database's DEF")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--alias", required=True, help="spare flop -> register, for netlist_diff.py --alias")
    parser.add_argument("--report", required=True)
    parser.add_argument("--reach-um", type=float, default=40.0,
                        help="largest distance (um, Manhattan) of a spare from the centre of its connections")
    parser.add_argument("--tie-fanout", type=int, default=16, help="pins a tie net may carry (flow/spares.tcl)")
    parser.add_argument("--prefix", default="eco2", help="prefix of the new nets' names")
    args = parser.parse_args(argv)
    try:
        plan, mapped, layout = read_inputs(args)
        result = assign(plan, mapped, layout, args.reach_um, args.tie_fanout, args.prefix)
        result["cut_nets"] = cut_output_nets(result, layout)
        result["reused_nets"] = reused_net_wire(result, layout)
        result["near_registers"] = spares_near_registers(result, layout, args.reach_um)
    except (OSError, KeyError, ValueError, InputError, netlist_diff.InputError) as error:
        print(f"spare_assign: FAIL: {error}")
        return 2
    changed, new = touched_nets(result)
    result["nets_changed"] = changed
    result["nets_new"] = new
    with open(args.out, "w") as handle:
        json.dump(result, handle, indent=1)
    write_tcl(args.tcl, result)
    with open(args.alias, "w") as handle:
        json.dump({flop["spare"]: flop["register"] for flop in result["flops"]}, handle, indent=1)
    write_report(args.report, result, layout, changed, new, args)
    print(f"spare_assign: {len(result['flops'])} spare flops, {len(result['gates'])} spare gates, "
          f"{len(result['rewires'])} registers rewired, {len(result['dead'])} gates tied off; "
          f"{len(changed) + len(new)} nets whose pins change")
    return 0


if __name__ == "__main__":
    sys.exit(main())
