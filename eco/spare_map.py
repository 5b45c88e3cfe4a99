#!/usr/bin/env python3
"""Map an ECO's new gates onto the spare kinds (release 1.3 spare cells).

An ECO plan (eco/netlist_diff.py, plan.json) lists the new cells in the
synthesis' own masters (AO21, OA211, AND4 and so on). A metal-only ECO can
only use the spare kinds that the base layers hold (flow/spares.tcl): INVx1,
NAND2x1, NOR2x1, AOI21x1, OAI21x1, XOR2x1, XNOR2x1 and BUFx4f, all RVT. This
script writes the plan's new gates as one combinational module, whose inputs
are the layout nets and new flop outputs that the gates read and whose
outputs are the nets that registers take, and maps it with Yosys' abc onto a
Liberty that holds only the spare kinds (cut from the kit's TT Liberty into
the work folder at run time). Yosys then proves the mapped module equal to
the plan's gates (equiv_make, equiv_simple, equiv_status -assert). It writes
the mapped gates, each with its kind and its nets, as JSON, and a summary by
kind.

A new flop whose synthesized clock gate is not its tree's root gate takes a
spare flop on the root: the module then holds its enable term (D' = ENA ? D
: Q, see cone_module), and flop_d in the output names the net that each
flop's D takes. An output that abc joins to an input or a constant, with no
gate, is listed under passed.

    spare_map.py --plan plan.json --liberty LIB... --work-dir DIR --out mapped.json

A plan whose cells have no output that a register or a port takes, a Yosys
error, or a mapped cell outside the spare kinds is an input error (exit 2).
"""

import argparse
import gzip
import json
import os
import re
import subprocess
import sys
from collections import Counter

# the spare kinds of flow/spares.tcl: kind name, master
SPARE_KINDS = {
    "inv": "INVx1_ASAP7_75t_R",
    "nand2": "NAND2x1_ASAP7_75t_R",
    "nor2": "NOR2x1_ASAP7_75t_R",
    "aoi21": "AOI21x1_ASAP7_75t_R",
    "oai21": "OAI21x1_ASAP7_75t_R",
    "xor2": "XOR2x1_ASAP7_75t_R",
    "xnor2": "XNOR2x1_ASAP7_75t_R",
    "buf4": "BUFx4f_ASAP7_75t_R",
}
KIND_OF_MASTER = {master: kind for kind, master in SPARE_KINDS.items()}
CELL_START = re.compile(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{")


class InputError(Exception):
    pass


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def cell_groups(text):
    """Each cell group of a Liberty text: name -> text, by brace matching."""
    groups = {}
    for match in CELL_START.finditer(text):
        depth = 1
        index = match.end()
        while depth and index < len(text):
            if text[index] == "{":
                depth += 1
            elif text[index] == "}":
                depth -= 1
            index += 1
        if depth:
            raise InputError(f"unbalanced braces in cell {match.group(1)}")
        groups[match.group(1)] = text[match.start():index]
    return groups


def write_spare_liberty(liberty_paths, path):
    """A Liberty with the spare kinds only: the first file's header and their cell groups."""
    header = None
    found = {}
    for liberty in liberty_paths:
        text = read_text(liberty)
        first = CELL_START.search(text)
        if first is None:
            continue
        if header is None:
            header = text[:first.start()]
        for name, group in cell_groups(text).items():
            if name in KIND_OF_MASTER and name not in found:
                found[name] = group
    missing = sorted(set(KIND_OF_MASTER) - set(found))
    if missing:
        raise InputError(f"no Liberty cell for the spare kinds {missing}")
    with open(path, "w") as handle:
        handle.write(header)
        for name in sorted(found):
            handle.write(found[name])
        handle.write("\n}\n")


def escaped(name):
    return "\\" + name + " "


def held_net(flop):
    """The net that a held flop's spare takes on D: its QN net's name with _qn changed to _d."""
    qn = flop["pins"]["QN"]["new"]
    return (qn[:-3] if qn.endswith("_qn") else qn) + "_d"


def verilog_reference(reference):
    if "tie" in reference:
        return "1'b1" if str(reference["tie"]) == "1" else "1'b0"
    return escaped(reference.get("net") or reference.get("new"))


def cone_module(plan):
    """The plan's new gates as one module: (text, inputs, outputs, flop_d).

    A new flop whose clock gate in the layout is not its tree's root gate
    (netlist_diff.py: clock.root false) will sit on a spare flop, which hangs
    on the root (flow/spares.tcl). Its D then holds the gate's enable term:
    D' = ENA ? D : Q, with Q the inverse of the flop's own QN. The term is a
    line of the module, so that abc maps it with the rest and the proof holds
    it. flop_d names the net that each flop's D takes.
    """
    inputs = set()
    made = set()
    for cell in plan["cells"]:
        for reference in cell["pins"].values():
            if "net" in reference:
                inputs.add(reference["net"])
            elif "new" in reference:
                made.add(reference["new"])
    outputs = set()
    for rewire in plan.get("rewires", []):
        if "new" in rewire["ref"]:
            outputs.add(rewire["ref"]["new"])
    flop_d = {}
    holds = []
    for flop in plan.get("flops", []):
        data = flop["pins"].get("D", {})
        state = flop["pins"].get("QN", {})
        if "new" in state:
            inputs.add(state["new"])
        clock = flop.get("clock", {})
        if clock.get("root", True):
            if "new" in data:
                outputs.add(data["new"])
            flop_d[flop["name"]] = data
            continue
        if "enable" not in clock or "new" not in state:
            raise InputError(f"{flop['name']}: a gated flop without its gate's enable net or its QN net")
        inputs.add(clock["enable"])
        if "net" in data:
            inputs.add(data["net"])
        held = held_net(flop)
        outputs.add(held)
        flop_d[flop["name"]] = {"new": held}
        holds.append(f"  assign {escaped(held)} = {escaped(clock['enable'])} ? {verilog_reference(data)} : ~{escaped(state['new'])};")
    if not outputs:
        raise InputError("the plan's new gates drive no register input")
    inputs -= outputs
    lines = ["module cone(" + ", ".join(escaped(name) for name in sorted(inputs) + sorted(outputs)) + ");"]
    lines += [f"  input {escaped(name)};" for name in sorted(inputs)]
    lines += [f"  output {escaped(name)};" for name in sorted(outputs)]
    lines += [f"  wire {escaped(name)};" for name in sorted(made - outputs - inputs)]
    for cell in plan["cells"]:
        pins = ", ".join(f".{pin}({verilog_reference(reference)})"
                         for pin, reference in sorted(cell["pins"].items()))
        lines.append(f"  {cell['master']} {escaped(cell['name'])} ({pins});")
    lines += holds
    lines.append("endmodule")
    return "\n".join(lines) + "\n", sorted(inputs), sorted(outputs), flop_d


def run_yosys(work_dir, liberty_paths, spare_liberty):
    # The kit's Liberty in plain text in the work folder: Yosys reads the
    # functions of the plan's masters from it.
    reads = []
    for index, liberty in enumerate(liberty_paths):
        plain = os.path.join(work_dir, f"cells_{index}.lib")
        with open(plain, "w") as handle:
            handle.write(read_text(liberty))
        # a macro's view (bus pins) only as a black box, as netlist_diff.py reads it
        has_bus = re.search(r"\bbus\s*\(", read_text(liberty)) is not None
        reads.append(f"read_liberty {'-lib' if has_bus else '-ignore_miss_func'} {plain}")
    script = "; ".join(reads + [
        f"read_verilog {os.path.join(work_dir, 'cone.v')}",
        "hierarchy -top cone",
        "flatten",
        "opt",
        # the hold terms' $mux and $not cells to gates, which abc maps
        "techmap",
        "opt",
        "copy cone gold",
        f"abc -liberty {spare_liberty}",
        "opt_clean",
        "select cone",
        f"write_json -selected {os.path.join(work_dir, 'mapped_yosys.json')}",
        "select -clear",
        # the mapped module against the plan's gates: a proof, or an error
        "equiv_make gold cone proof",
        "hierarchy -top proof",
        "equiv_simple",
        "equiv_status -assert",
    ])
    log = os.path.join(work_dir, "yosys.log")
    with open(log, "w") as handle:
        result = subprocess.run(["yosys", "-p", script], stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        raise InputError(f"yosys failed (a mapping it could not prove counts as failed), see {log}")


def mapped_gates(work_dir):
    with open(os.path.join(work_dir, "mapped_yosys.json")) as handle:
        design = json.load(handle)
    module = design["modules"].get("cone")
    if module is None:
        raise InputError("no module cone in Yosys' output")
    # a name for each net bit: a port's, else a public one, else Yosys' own
    names = {}
    for name, net in module["netnames"].items():
        for bit in net["bits"]:
            if not isinstance(bit, int):
                continue
            if bit not in names or (names[bit].startswith("$") and not name.startswith("$")):
                names[bit] = name
    # a port's name, an input's before an output's: an output that abc joined
    # to an input is that input's layout net
    for direction in ("output", "input"):
        for name, port in module["ports"].items():
            if port["direction"] != direction:
                continue
            for bit in port["bits"]:
                if isinstance(bit, int):
                    names[bit] = name
    # outputs that abc left without a gate: the same bit as an input, or a constant
    input_of_bit = {}
    for name, port in module["ports"].items():
        if port["direction"] == "input":
            for bit in port["bits"]:
                input_of_bit[bit] = name
    passed = {}
    for name, port in module["ports"].items():
        if port["direction"] != "output":
            continue
        bit = port["bits"][0]
        if isinstance(bit, str):
            passed[name] = {"constant": bit}
        elif bit in input_of_bit:
            passed[name] = {"net": input_of_bit[bit]}
    gates = []
    for name, cell in module["cells"].items():
        if cell["type"].startswith("$scopeinfo"):
            continue
        kind = KIND_OF_MASTER.get(cell["type"])
        if kind is None:
            raise InputError(f"mapped cell {name} is a {cell['type']}, not a spare kind")
        pins = {}
        for pin, bits in cell["connections"].items():
            bit = bits[0]
            pins[pin] = {"constant": bit} if isinstance(bit, str) else {"net": names.get(bit, f"$bit{bit}")}
        gates.append({"name": name, "kind": kind, "master": cell["type"], "pins": pins})
    return gates, passed


def main():
    parser = argparse.ArgumentParser(description="Map an ECO plan's new gates onto the spare kinds.")
    parser.add_argument("--plan", required=True, help="plan.json of eco/netlist_diff.py")
    parser.add_argument("--liberty", nargs="+", required=True, help="the kit's Liberty (TT), with every master the plan uses")
    parser.add_argument("--work-dir", required=True)
    parser.add_argument("--out", required=True, help="mapped gates (JSON)")
    args = parser.parse_args()
    try:
        with open(args.plan) as handle:
            plan = json.load(handle)
        os.makedirs(args.work_dir, exist_ok=True)
        spare_liberty = os.path.join(args.work_dir, "spare_kinds.lib")
        write_spare_liberty(args.liberty, spare_liberty)
        text, inputs, outputs, flop_d = cone_module(plan)
        with open(os.path.join(args.work_dir, "cone.v"), "w") as handle:
            handle.write(text)
        run_yosys(args.work_dir, args.liberty, spare_liberty)
        gates, passed = mapped_gates(args.work_dir)
    except (OSError, ValueError, KeyError, InputError) as error:
        print(f"spare_map: FAIL: {error}")
        return 2
    counts = Counter(gate["kind"] for gate in gates)
    with open(args.out, "w") as handle:
        json.dump({"inputs": inputs, "outputs": outputs, "flop_d": flop_d, "passed": passed, "gates": gates,
                   "by_kind": dict(sorted(counts.items()))}, handle, indent=1)
    print(f"spare_map: {len(plan['cells'])} plan cells, {len(inputs)} inputs, {len(outputs)} outputs; "
          f"{len(gates)} spare gates: " + ", ".join(f"{kind} {count}" for kind, count in sorted(counts.items())))
    return 0


if __name__ == "__main__":
    sys.exit(main())
