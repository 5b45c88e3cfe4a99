#!/usr/bin/env python3
# Cell count of a netlist or a placed design by unit and by cell kind

import argparse
import csv
import re
import sys
from collections import Counter, defaultdict

UNITS = ("u_clk", "u_frm", "u_ffe", "u_pf", "u_vit_a", "u_vit_b", "u_out", "u_hist", "u_lms")
TOP_LEVEL = "top level"
SRAMS = "SRAMs"
# spare cells for metal-only ECOs (flow/spares.tcl): a row of their own, by name
SPARES = "spares"
SPARE_NAME = re.compile(r"^spare_[a-z0-9]+_i\d\d_\d+$")
ROWS = UNITS + (TOP_LEVEL, SRAMS, SPARES)

KINDS = ("registers", "arithmetic", "multiplexers", "buffers", "clock", "hold", "other")
COLUMNS = KINDS + ("cells", "macros", "via nets")
# short headings of the plain text table
HEADINGS = {"multiplexers": "muxes", "buffers": "buf/inv"}

# Kit cells by master name, without the _ASAP7_75t_<Vt> suffix
KIT_CELL = re.compile(r"^(?P<base>.+)_ASAP7_75t_(L|R|SL)$")
PHYSICAL = (("taps", re.compile(r"^TAPCELL")), ("fill", re.compile(r"^FILLER")), ("decaps", re.compile(r"^DECAP")))
REGISTER_MASTER = re.compile(r"^(DFF|SDF|DHL|DLL)")
ARITHMETIC_MASTER = re.compile(r"^(FA|HA|MAJ|XOR|XNOR)")
MULTIPLEXER_MASTER = re.compile(r"^MUX")
BUFFER_MASTER = re.compile(r"^(BUF|INV|HB|CKINVDC)")
CLOCK_MASTER = re.compile(r"^ICG")
# Cells that the flow names: tree cells of clock tree synthesis and of the
# project's clock trees, and the buffers of the hold ECOs after the tree and
# on the routed database
CLOCK_NAME = re.compile(r"^(clkbuf|clkload|clock_|delaybuf)")
HOLD_NAME = re.compile(r"^eco_(route_)?hold_")

# Verilog statements that declare and place no cell
DECLARATIONS = {"input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1", "assign"}
IDENTIFIER = r"(?:\\\S+|[A-Za-z_][\w$]*)"
INSTANCE = re.compile(rf"^({IDENTIFIER})\s+(?:#\s*\(.*?\)\s*)?({IDENTIFIER})\s*\((.*)\)$", re.S)


def progress(message):
    print(f"count_by_unit: {message}", flush=True)


def hierarchy(name):
    # DEF and flattened netlists escape a slash that is part of a name
    return re.split(r"(?<!\\)/", name)


def physical_kind(master):
    for kind, pattern in PHYSICAL:
        if pattern.match(master):
            return kind
    return None


def cell_kind(name, master):
    leaf = hierarchy(name)[-1]
    base = KIT_CELL.match(master).group("base")
    if HOLD_NAME.match(leaf):
        return "hold"
    if CLOCK_NAME.match(leaf) or CLOCK_MASTER.match(base):
        return "clock"
    if REGISTER_MASTER.match(base):
        return "registers"
    if ARITHMETIC_MASTER.match(base):
        return "arithmetic"
    if MULTIPLEXER_MASTER.match(base):
        return "multiplexers"
    if BUFFER_MASTER.match(base):
        return "buffers"
    return "other"


# Read the components and net connections of a DEF
def read_def(path):
    # Statements run from '-' to ';'. Only the tokens before the first '+'
    # are kept: a component's name and master, a net's connections.
    declared = {}
    statements = {"COMPONENTS": [], "NETS": []}
    section = None
    head = None
    collecting = False
    with open(path) as handle:
        for line_number, line in enumerate(handle, 1):
            if section is None:
                fields = line.split()
                if len(fields) == 3 and fields[0] in statements and fields[2] == ";":
                    section = fields[0]
                    declared[section] = int(fields[1])
                continue
            # skip routing text quickly; only a ';' ends a statement there
            if head is not None and not collecting and ";" not in line:
                continue
            fields = line.split()
            if head is None and fields[:2] == ["END", section]:
                section = None
                continue
            for token in fields:
                if head is None:
                    if token != "-":
                        raise ValueError(f"line {line_number}: '{line.strip()[:60]}' is not a {section} statement")
                    head = []
                    collecting = True
                elif token == ";":
                    statements[section].append(head)
                    head = None
                elif collecting:
                    if token == "+":
                        collecting = False
                    else:
                        head.append(token)
    if section is not None:
        raise ValueError(f"the {section} section has no end")
    for name in statements:
        if name not in declared:
            raise ValueError(f"no {name} section")
        if len(statements[name]) != declared[name]:
            raise ValueError(f"{name} gives {declared[name]}, the section holds {len(statements[name])}")

    components = []
    for head in statements["COMPONENTS"]:
        if len(head) != 2:
            raise ValueError(f"unreadable component '{' '.join(head)[:60]}'")
        components.append((head[0], head[1]))
    nets = []
    for head in statements["NETS"]:
        pins = head[1:]
        if len(pins) % 4 != 0:
            raise ValueError(f"unreadable connections of net {head[0]}")
        connections = []
        for index in range(0, len(pins), 4):
            opening, instance, pin, closing = pins[index:index + 4]
            if opening != "(" or closing != ")":
                raise ValueError(f"unreadable connections of net {head[0]}")
            if instance != "PIN":
                connections.append((instance, pin))
        nets.append(connections)
    return components, nets


def read_lef_outputs(paths):
    outputs = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for master, body in re.findall(r"^MACRO (\S+)(.*?)^END \1\b", text, re.S | re.M):
            pins = re.findall(r"^\s*PIN (\S+)(.*?)^\s*END \1\b", body, re.S | re.M)
            outputs[master] = {pin for pin, pin_body in pins if re.search(r"DIRECTION OUTPUT\b", pin_body)}
    if not outputs:
        raise ValueError("the LEF files hold no MACRO")
    return outputs


# Read the instances of each module of a Verilog netlist
def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    modules = {}
    bodies = re.findall(rf"\bmodule\s+({IDENTIFIER})(.*?)\bendmodule\b", text, re.S)
    if not bodies:
        raise ValueError("no module")
    for name, body in bodies:
        header_end = body.find(";")
        if header_end < 0:
            raise ValueError(f"module {name} has no header")
        instances = []
        for statement in body[header_end + 1:].split(";"):
            statement = statement.strip()
            if not statement or statement.split()[0] in DECLARATIONS:
                continue
            match = INSTANCE.match(statement)
            if match is None:
                raise ValueError(f"module {name}: unparsed statement '{' '.join(statement.split())[:60]}'")
            instances.append((match.group(1), match.group(2)))
        modules[name] = instances
    return modules


def flatten_netlist(modules, top):
    # every leaf instance with its path from the top, slash-separated
    instantiated = {master for instances in modules.values() for master, _ in instances}
    if top is None:
        tops = [name for name in modules if name not in instantiated]
        if len(tops) != 1:
            raise ValueError(f"{len(tops)} modules are instantiated by none; give --top")
        top = tops[0]
    if top not in modules:
        raise ValueError(f"no module {top}")
    components = []
    stack = [(top, "")]
    while stack:
        module, prefix = stack.pop()
        for master, name in modules[module]:
            path = prefix + clean_identifier(name)
            if master in modules:
                stack.append((master, path + "/"))
            else:
                components.append((path, clean_identifier(master)))
    return top, components


def clean_identifier(name):
    # Verilog escapes a name with a backslash; the path keeps '/' as divider,
    # so a slash inside a name is escaped as DEF does
    if name.startswith("\\"):
        name = name[1:]
    return name.replace("/", "\\/")


# Sort instances into standard cells, macros and physical cells
def sort_components(components):
    cells = {}
    macros = {}
    physical = Counter()
    for name, master in components:
        kind = physical_kind(master)
        if kind is not None:
            physical[kind] += 1
        elif KIT_CELL.match(master):
            cells[name] = master
        else:
            macros[name] = master
    return cells, macros, physical


def unit_by_name(names, macros):
    # A standard cell inside an SRAM wrapper counts with the SRAMs.
    wrappers = {hierarchy(name)[0] for name in macros if len(hierarchy(name)) > 1}
    units = {}
    for name in names:
        path = hierarchy(name)
        if name in macros:
            units[name] = SRAMS
        elif SPARE_NAME.match(clean_identifier(name)):
            units[name] = SPARES
        elif len(path) > 1 and path[0] in UNITS:
            units[name] = path[0]
        elif len(path) > 1 and path[0] in wrappers:
            units[name] = SRAMS
    return units


def majority(votes):
    # most votes; a tie goes to the earlier row
    best = max(votes.values())
    return next(row for row in ROWS if votes.get(row) == best)


def unit_by_nets(pending, units, nets, masters, outputs):
    # Each cell without a unit in its name joins the unit of most of its load
    # pins. A cell that reaches no unit through its loads joins the unit of
    # most of the output pins that drive it. Cells reached through neither stay
    # at top level.
    missing = sorted({masters[instance] for net in nets for instance, _ in net
                      if instance in masters and masters[instance] not in outputs})
    if missing:
        raise ValueError(f"masters not in the LEF files: {' '.join(missing[:5])}")
    pending = set(pending)
    loads = defaultdict(list)
    drivers = defaultdict(list)
    for net in nets:
        sources = [instance for instance, pin in net if instance in masters and pin in outputs[masters[instance]]]
        sinks = [instance for instance, pin in net if instance in masters and pin not in outputs[masters[instance]]]
        for instance in sources:
            if instance in pending:
                loads[instance].extend(sinks)
        for instance in sinks:
            if instance in pending:
                drivers[instance].extend(sources)

    rule = {}
    for name, neighbours in (("loads", loads), ("drivers", drivers)):
        placed = follow(pending - set(rule), neighbours, units)
        rule.update((cell, name) for cell in placed)
    for cell in pending - set(rule):
        units[cell] = TOP_LEVEL
        rule[cell] = "none"
    return rule


def follow(cells, neighbours, units):
    # Decide a cell after all its neighbours among the cells still open
    # (buffer chains and trees), so that every vote it can get is in.
    waiting_on = {cell: {other for other in neighbours[cell] if other in cells and other != cell} for cell in cells}
    dependants = defaultdict(list)
    for cell, others in waiting_on.items():
        for other in others:
            dependants[other].append(cell)
    ready = [cell for cell, others in waiting_on.items() if not others]
    placed = set()
    done = set()
    while ready:
        cell = ready.pop()
        done.add(cell)
        votes = Counter(units[other] for other in neighbours[cell] if other in units)
        if votes:
            units[cell] = majority(votes)
            placed.add(cell)
        for dependant in dependants[cell]:
            waiting_on[dependant].discard(cell)
            if not waiting_on[dependant]:
                ready.append(dependant)
    # cells on a loop of open cells take the votes that are in
    looped = {cell: Counter(units[other] for other in neighbours[cell] if other in units) for cell in cells - done}
    for cell, votes in looped.items():
        if votes:
            units[cell] = majority(votes)
            placed.add(cell)
    return placed


def tabulate(cells, macros, units, rule):
    table = {row: Counter() for row in ROWS}
    for name, master in cells.items():
        row = table[units.get(name, TOP_LEVEL)]
        row[cell_kind(name, master)] += 1
        row["cells"] += 1
        if name in rule:
            row["via nets"] += 1
    for name in macros:
        table[units[name]]["macros"] += 1
    return table



def table_lines(table):
    headings = ["unit"] + [HEADINGS.get(column, column) for column in COLUMNS]
    total = Counter()
    for row in ROWS:
        total.update(table[row])
    rows = [[row] + [str(table[row][column]) for column in COLUMNS] for row in ROWS]
    rows.append(["total"] + [str(total[column]) for column in COLUMNS])
    widths = [max(len(line[index]) for line in [headings] + rows) for index in range(len(headings))]
    lines = []
    for line in [headings] + rows:
        cells = [line[0].ljust(widths[0])] + [value.rjust(width) for value, width in zip(line[1:], widths[1:])]
        lines.append("  ".join(cells))
    return lines, total


def write_csv(path, table, total):
    with open(path, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["unit"] + [column.replace(" ", "_") for column in COLUMNS])
        for row in ROWS:
            writer.writerow([row] + [table[row][column] for column in COLUMNS])
        writer.writerow(["total"] + [total[column] for column in COLUMNS])


def main():
    parser = argparse.ArgumentParser(description="Count standard cells by unit and by cell kind.")
    parser.add_argument("design", help="placed or final design (DEF), or a netlist (Verilog, .v)")
    parser.add_argument("--lef", nargs="+", default=[], help="cell and macro LEF files; needed for a DEF")
    parser.add_argument("--top", help="top module of a netlist (default: the one module that no other instantiates)")
    parser.add_argument("--csv", help="also write the table to this CSV file")
    args = parser.parse_args()

    progress(f"reading {args.design}")
    rule = {}
    try:
        if args.design.endswith(".v"):
            top, components = flatten_netlist(read_netlist(args.design), args.top)
            progress(f"netlist top {top}: {len(components)} leaf instances")
            cells, macros, physical = sort_components(components)
            units = unit_by_name(list(cells) + list(macros), macros)
        else:
            if not args.lef:
                raise ValueError("a DEF needs --lef for the pin directions")
            components, nets = read_def(args.design)
            progress(f"{len(components)} components, {len(nets)} nets")
            outputs = read_lef_outputs(args.lef)
            cells, macros, physical = sort_components(components)
            units = unit_by_name(list(cells) + list(macros), macros)
            pending = [name for name in cells if name not in units]
            progress(f"{len(pending)} standard cells carry no unit in their names; following their nets")
            masters = dict(cells)
            masters.update(macros)
            rule = unit_by_nets(pending, units, nets, masters, outputs)
    except (OSError, ValueError) as error:
        progress(f"FAIL, cannot read {args.design}: {error}")
        return 2
    if not cells:
        progress("FAIL, the design has no standard cells")
        return 2

    # Report the counts and the table
    macro_masters = ", ".join(f"{count} {master}" for master, count in sorted(Counter(macros.values()).items()))
    progress(f"{len(cells)} standard cells, {len(macros)} macros ({macro_masters or 'none'})")
    progress(f"left out: {physical['taps']} taps, {physical['fill']} fill cells, {physical['decaps']} decaps")
    if rule:
        placed = Counter(rule.values())
        progress(f"cells without a unit in their names: {len(rule)}; {placed['loads']} joined their loads' unit, "
                 f"{placed['drivers']} their drivers' unit, {placed['none']} stay at top level")
    table = tabulate(cells, macros, units, rule)
    lines, total = table_lines(table)
    for line in lines:
        print(line)
    if total["cells"] != len(cells) or total["macros"] != len(macros):
        progress("FAIL, the table does not add up to the instances read")
        return 2
    if args.csv:
        write_csv(args.csv, table, total)
        progress(f"wrote {args.csv}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
