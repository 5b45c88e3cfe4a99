#!/usr/bin/env python3
"""Profile of the free spare flops of a layout netlist, by sign-off's equiv verdict.

Reads a layout netlist (OpenROAD write_verilog, flat) and the points.txt of a
sign-off equiv run, and writes one line per spare flop: its verdict
(undecided when points.txt names it, decided otherwise), island, the clock
pin's path to its root gate (the buffers passed and the sinks on its leaf,
design flops and spare flops apart), the SI driver, the QN loads, and its
chain and position (chains are traced from each scan_in port's net through
SI and QN). A summary then compares the two groups on each property.

It reads the layout only; it does not judge the equivalence itself.
"""

import argparse
import collections
import re
import sys

sys.path.insert(0, __import__("os").path.dirname(__file__))
from spare_netlist import INSTANCE, PIN, plain, statements  # noqa: E402

FLOP = re.compile(r"^spare_dff(core|div2|div4)_i(\d+)_(\d+)$")
ROOT_GATES = ("u_clk/u_gate_core/u_icg", "u_clk/u_gate_div2/u_icg", "u_clk/u_gate_div4/u_icg")
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "L", "H", "CON", "SN"}


def read_netlist(text):
    """instances {name: (master, {pin: net})}, drivers {net: (inst, pin)}, loads {net: [(inst, pin)]}."""
    instances = {}
    drivers = {}
    loads = collections.defaultdict(list)
    for statement in statements(text):
        match = INSTANCE.match(statement + ";")
        if not match:
            continue
        master, name, body = match.groups()
        if master in ("module", "input", "output", "wire", "assign", "inout"):
            continue
        name = plain(name)
        pins = {pin: plain(net) for pin, net in PIN.findall(body)}
        instances[name] = (master, pins)
        for pin, net in pins.items():
            if not net:
                continue
            if pin in OUTPUT_PINS:
                drivers[net] = (name, pin)
            else:
                loads[net].append((name, pin))
    return instances, drivers, loads


def clock_path(name, instances, drivers):
    """The instances from the flop's clock pin up to its root gate, nearest first."""
    path = []
    net = instances[name][1].get("CLK", "")
    for _ in range(32):
        if net not in drivers:
            path.append("<undriven:" + net + ">")
            return path
        driver, _pin = drivers[net]
        path.append(driver)
        if driver in ROOT_GATES:
            return path
        master, pins = instances[driver]
        net = pins.get("A", pins.get("CLK", ""))
    path.append("<deep>")
    return path


def next_scan_flop(net, instances, loads):
    """The flop whose SI the net reaches through buffers only, or ""."""
    frontier = [net]
    # hold buffers can stand a dozen deep on a scan link
    for _ in range(40):
        following = []
        for current in frontier:
            for load, pin in loads.get(current, []):
                master, pins = instances[load]
                if pin == "SI":
                    return load
                if pin == "A" and master.startswith(("BUF", "HB")):
                    following.append(pins.get("Y", ""))
        frontier = [net for net in following if net]
    return ""


def chains(instances, drivers, loads):
    """{flop name: (chain, position)} traced from scan_in[k] through SI and QN."""
    place = {}
    for index in range(8):
        flop = next_scan_flop(f"scan_in[{index}]", instances, loads)
        position = 0
        while flop and flop not in place:
            position += 1
            place[flop] = (index, position)
            flop = next_scan_flop(instances[flop][1].get("QN", ""), instances, loads)
    return place


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--netlist", required=True, help="layout netlist (flat Verilog)")
    parser.add_argument("--points", required=True, help="points.txt of a sign-off equiv run")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.points) as handle:
        undecided = set()
        for line in handle:
            fields = line.split()
            if len(fields) != 3 or fields[0] != "undecided" or fields[1] != "registers":
                raise SystemExit(f"spare_flop_profile: unread points line: {line.rstrip()}")
            undecided.add(fields[2])
    with open(args.netlist) as handle:
        instances, drivers, loads = read_netlist(handle.read())
    flops = sorted(name for name in instances if FLOP.match(name))
    if not flops:
        raise SystemExit("spare_flop_profile: no spare flop in the netlist")
    missing = undecided - set(instances)
    if missing:
        raise SystemExit(f"spare_flop_profile: points name registers the netlist lacks: {sorted(missing)[:5]}")
    place = chains(instances, drivers, loads)

    rows = []
    for name in flops:
        kind, island, _ = FLOP.match(name).groups()
        master, pins = instances[name]
        path = clock_path(name, instances, drivers)
        leaf_net = pins.get("CLK", "")
        sinks = [load for load, pin in loads.get(leaf_net, []) if pin == "CLK"]
        spare_sinks = sum(1 for sink in sinks if FLOP.match(sink))
        si_net = pins.get("SI", "")
        si_driver = drivers.get(si_net, ("<none>", ""))[0]
        qn_loads = [f"{load}/{pin}" for load, pin in loads.get(pins.get("QN", ""), [])]
        chain, position = place.get(name, (-1, -1))
        rows.append({
            "flop": name, "verdict": "undecided" if name in undecided else "decided", "kind": kind,
            "island": int(island), "depth": len(path), "root": path[-1], "leaf": path[0],
            "leaf_sinks": len(sinks), "leaf_spares": spare_sinks,
            "si_from_spare": int(bool(FLOP.match(si_driver))), "si_driver": si_driver,
            "qn_to_spare": int(any(FLOP.match(load.split("/")[0]) for load in qn_loads)),
            "qn_loads": len(qn_loads), "chain": chain, "position": position,
            "d_net": pins.get("D", ""),
        })

    columns = ["flop", "verdict", "kind", "island", "depth", "root", "leaf", "leaf_sinks", "leaf_spares",
               "si_from_spare", "si_driver", "qn_to_spare", "qn_loads", "chain", "position", "d_net"]
    with open(args.out, "w") as out:
        out.write("# scripts/spare_flop_profile.py: " + " ".join(columns) + "\n")
        for row in rows:
            out.write(" ".join(str(row[column]) for column in columns) + "\n")

    print(f"spare_flop_profile: {len(rows)} spare flops, {sum(r['verdict'] == 'undecided' for r in rows)} undecided")
    for kind in ("core", "div2", "div4"):
        for verdict in ("decided", "undecided"):
            group = [r for r in rows if r["kind"] == kind and r["verdict"] == verdict]
            if not group:
                continue
            def spread(key):
                values = sorted(r[key] for r in group)
                return f"{values[0]}..{values[-1]}"
            print(f"  {kind} {verdict:9s} {len(group):3d}: islands {spread('island')}, depth {spread('depth')}, "
                  f"leaf sinks {spread('leaf_sinks')}, spares on leaf {spread('leaf_spares')}, "
                  f"SI from a spare {sum(r['si_from_spare'] for r in group)}, "
                  f"QN to a spare {sum(r['qn_to_spare'] for r in group)}, chains "
                  f"{sorted(collections.Counter(r['chain'] for r in group).items())}, "
                  f"positions {spread('position')}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
