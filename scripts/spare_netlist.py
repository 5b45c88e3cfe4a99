#!/usr/bin/env python3
"""Spare cells between a layout netlist and a synthesized netlist.

Two jobs, one a subcommand:

  list  reads a layout netlist (OpenROAD write_verilog) and writes the spare
        list: each spare_* instance with its master and the role of each pin.
  add   reads a synthesized netlist and a spare list and writes the
        netlist with the spare cells in its top module, each spare flop
        clocked from its domain's clock net with D tied, as in the layout.

Roles in the spare list (one instance a line: NAME MASTER PIN=ROLE ...):
  tie:NET      the pin is on the island's tie net NET (a TIELO output or a
               tied input)
  clock:KIND   the flop's clock pin, on domain KIND (core, div2, div4)
  scan_en      the flop's scan enable
  scan_in      the flop's scan input; the chain is stitched after
               placement, so the synthesized netlist leaves it open
  open         an output that nothing reads

An instance whose pins fit none of these roles is not a free spare (an ECO
has used it) and stops `list` with an error unless --skip-used is given,
which leaves it out and names it.
"""

import argparse
import json
import re
import sys

# top-level nets of the synthesized netlist that carry each spare flop
# domain's clock: the outputs of u_clk's root clock gates
CLOCK_NETS = {"core": "clk_core_g", "div2": "clk_div2", "div4": "clk_div4"}
FLOP_KIND = re.compile(r"^spare_dff(core|div2|div4)_i\d+_\d+$")
SPARE_NAME = re.compile(r"^spare_[a-z0-9]+_i\d+_\d+$")
TIE_NET = re.compile(r"^spare_tie_i\d+_\d+$")
INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*;\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")


def plain(name):
    """A Verilog identifier without its escape."""
    if name.startswith("\\"):
        return name[1:].strip()
    return name.strip()


def escaped(name):
    """A Verilog identifier, escaped where it needs to be."""
    if re.fullmatch(r"[A-Za-z_][\w$]*", name):
        return name
    return "\\" + name + " "


def statements(text):
    """The netlist's statements, comments and attributes removed."""
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return [part.strip() for part in text.split(";")]


def read_spares(layout_text, skip_used):
    """(spares, used): spares as [name, master, [(pin, role)]], used as names."""
    spares = []
    used = []
    for statement in statements(layout_text):
        match = INSTANCE.match(statement + ";")
        if not match:
            continue
        master, name, body = match.groups()
        name = plain(name)
        if not SPARE_NAME.match(name):
            continue
        pins = []
        problems = []
        flop = FLOP_KIND.match(name)
        for pin, net in PIN.findall(body):
            net = plain(net)
            if flop and pin == "CLK":
                pins.append((pin, "clock:" + flop.group(1)))
            elif flop and pin == "SE":
                pins.append((pin, "scan_en"))
            elif flop and pin == "SI":
                pins.append((pin, "scan_in"))
            elif TIE_NET.match(net):
                pins.append((pin, "tie:" + net))
            elif master.startswith("TIELO"):
                problems.append(f"{pin} on {net}")
            elif net == "" and pin in ("Y", "QN"):
                pins.append((pin, "open"))
            elif pin == "QN" and flop:
                # a free flop's QN drives only its scan link, stitched after
                # placement; flow/spare_report.tcl checks that in the layout
                pins.append((pin, "open"))
            else:
                problems.append(f"{pin} on {net}")
        if problems:
            if not skip_used:
                raise SystemExit(f"spare_netlist: {name} ({master}) is not a free spare: {', '.join(problems)}")
            used.append(name)
            continue
        spares.append((name, master, pins))
    return spares, used


def write_list(spares, out):
    for name, master, pins in spares:
        roles = " ".join(f"{pin}={role}" for pin, role in pins)
        out.write(f"{name} {master} {roles}\n")


def parse_list(text):
    spares = []
    for number, line in enumerate(text.splitlines(), 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) < 3:
            raise SystemExit(f"spare_netlist: spare list line {number} unread: {line}")
        name, master = fields[0], fields[1]
        pins = []
        for field in fields[2:]:
            if "=" not in field:
                raise SystemExit(f"spare_netlist: spare list line {number} unread: {field}")
            pin, role = field.split("=", 1)
            if not (role in ("scan_en", "scan_in", "open") or role.startswith("tie:")
                    or role[6:] in CLOCK_NETS and role.startswith("clock:")):
                raise SystemExit(f"spare_netlist: spare list line {number}: unknown role {role}")
            pins.append((pin, role))
        spares.append((name, master, pins))
    if not spares:
        raise SystemExit("spare_netlist: the spare list is empty")
    return spares


def add_spares(synth_text, spares, top):
    """The synthesized netlist with the spare cells at the end of module top."""
    start = re.search(r"^module\s+" + re.escape(top) + r"\s*\(", synth_text, re.M)
    if not start:
        raise SystemExit(f"spare_netlist: no module {top} in the synthesized netlist")
    end = synth_text.find("\nendmodule", start.end())
    if end < 0:
        raise SystemExit(f"spare_netlist: module {top} has no endmodule")
    body = synth_text[start.end():end]
    for net in set(CLOCK_NETS.values()) | {"scan_en"}:
        if not re.search(r"\(\s*" + re.escape(net) + r"\s*\)", body):
            raise SystemExit(f"spare_netlist: net {net} is not connected in module {top}")
    for name, _, _ in spares:
        if re.search(r"[\s\\]" + re.escape(name) + r"[\s(]", body):
            raise SystemExit(f"spare_netlist: module {top} holds {name} already")
    tie_nets = sorted({role[4:] for _, _, pins in spares for _, role in pins if role.startswith("tie:")})
    lines = ["", "  // spare cells for metal-only ECOs (scripts/spare_netlist.py add)"]
    lines += [f"  wire {escaped(net)};" for net in tie_nets]
    for name, master, pins in spares:
        connections = []
        for pin, role in pins:
            if role.startswith("tie:"):
                net = escaped(role[4:])
            elif role.startswith("clock:"):
                net = CLOCK_NETS[role[6:]]
            elif role == "scan_en":
                net = "scan_en"
            else:
                net = ""
            connections.append(f".{pin}({net})")
        lines.append(f"  {master} {escaped(name)} ({', '.join(connections)});")
    return synth_text[:end] + "\n".join(lines) + synth_text[end:]


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    commands = parser.add_subparsers(dest="command", required=True)
    listing = commands.add_parser("list", help="spare list of a layout netlist")
    listing.add_argument("--netlist", required=True)
    listing.add_argument("--out", required=True)
    listing.add_argument("--skip-used", action="store_true",
                         help="leave out spares that an ECO has connected, and name them")
    adding = commands.add_parser("add", help="add the spare list to a synthesized netlist")
    adding.add_argument("--netlist", required=True)
    adding.add_argument("--spares", required=True)
    adding.add_argument("--top", default="anthem_mlse")
    adding.add_argument("--exclude-assign", help="an ECO's assign.json (eco/spare_assign.py): "
                        "leave out the spare flops and gates that the ECO uses")
    adding.add_argument("--out", required=True)
    args = parser.parse_args()

    if args.command == "list":
        with open(args.netlist) as handle:
            spares, used = read_spares(handle.read(), args.skip_used)
        if not spares:
            raise SystemExit("spare_netlist: no spare cell in the layout netlist")
        with open(args.out, "w") as out:
            out.write(f"# spare list of {args.netlist} (scripts/spare_netlist.py list)\n")
            write_list(spares, out)
        flops = sum(1 for name, _, _ in spares if FLOP_KIND.match(name))
        print(f"spare_netlist: {len(spares)} free spare cells, {flops} of them flops; {len(used)} used: {' '.join(used)}")
    else:
        with open(args.spares) as handle:
            spares = parse_list(handle.read())
        excluded = set()
        if args.exclude_assign:
            with open(args.exclude_assign) as handle:
                assignment = json.load(handle)
            for group in ("flops", "gates"):
                excluded |= {item["spare"] for item in assignment[group]}
            unknown = excluded - {name for name, _, _ in spares}
            if unknown:
                raise SystemExit(f"spare_netlist: the assignment uses spares the list lacks: {sorted(unknown)[:5]}")
            spares = [spare for spare in spares if spare[0] not in excluded]
            print(f"spare_netlist: {len(excluded)} spares that the ECO uses left out")
        with open(args.netlist) as handle:
            text = add_spares(handle.read(), spares, args.top)
        with open(args.out, "w") as out:
            out.write(text)
        print(f"spare_netlist: {len(spares)} spare cells added to module {args.top}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
