#!/usr/bin/env python3
"""Stand-alone constraints of one mode and corner for the hand-off.

The project's SDC counts its port budgets from the clock arrival at a
reference register, which at_mean_arrival of the sign-off tool's sdc.tcl
finds at run time. The hand-off SDC sources nothing: it writes each port
delay as a number, the budget plus the reference register's clock arrival
that flow/handoff/flat_timing.tcl measured on the final database at this
corner. OpenSTA counts a -max delay from the reference pin's late arrival and
a -min delay from its early one, so the numbers do too.

A line 'source [file join [file dirname [info script]] FILE]' reads another
SDC beside the first, as the flow's view of shift mode
(constraints/anthem_mlse_shift_flow.sdc) reads anthem_mlse_shift.sdc. The
stand-alone SDC gets FILE's lines in its place, so that the view's own lines,
which come first, stay ahead of them.

Two more files come from the same reading of the SDC, for the Liberty model:
  --writer: the constraints given to write_timing_model: clocks on ports only,
    case analysis, no drivers, loads, derates or port delays. The divided
    clocks are left out, so that clk_core times every register from its port.
  --context: the constraints that time the model on its own: clk_core, its
    uncertainty, the drivers, loads, derates and the port delays as numbers.
--folds writes, for each divided clock, its root pin and the setup
uncertainty it has over its master clock, and the SDC's derates, as JSON;
--fold-pins the same roots as text for flow/handoff/write_model.tcl, which
takes that much off the early clock arrival below each root.
"""

import argparse
import json
import re
import sys
from pathlib import Path

HELPER_SOURCE = re.compile(r"^source\s+\S*/signoff/sdc\.tcl\s*$")
BESIDE_SOURCE = re.compile(r"^source\s+\[file\s+join\s+\[file\s+dirname\s+\[info\s+script\]\]\s+([\w.]+)\]\s*$")
REFERENCE = re.compile(r"^set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$")
PORT_DELAY = re.compile(
    r"^(set_input_delay|set_output_delay)\s+\{\*\}\$(\w+)\s+-(max|min)\s+(-?[\d.]+)\s+(.*)$")
GENERATED = re.compile(
    r"^create_generated_clock\s+-name\s+(\w+)\s+-source\s+\[get_ports\s+(\w+)\]\s+.*\[get_pins\s+(\S+)\]\s*$")
CLOCK = re.compile(r"^create_clock\s+-name\s+(\w+)\s+.*\[get_ports\s+(\w+)\]\s*$")
UNCERTAINTY = re.compile(r"^set_clock_uncertainty\s+-(setup|hold)\s+([\d.]+)\s+\[get_clocks\s+\{?([\w ]+)\}?\]\s*$")
DERATE = re.compile(r"^set_timing_derate\s+-(cell_delay|net_delay)\s+-(early|late)\s+([\d.]+)(?:\s+\[get_lib_cells\s+\*/(\w+)\])?\s*$")


def fail(message):
    sys.exit(f"write_sdc: {message}")


def logical_lines(text):
    """Lines of the SDC with backslash continuations joined, each with its first line number."""
    lines = []
    pending, start = "", 0
    for number, line in enumerate(text.splitlines(), 1):
        if not pending:
            start = number
        if line.rstrip().endswith("\\"):
            pending += line.rstrip()[:-1].rstrip() + " "
            continue
        lines.append((start, pending + (line.lstrip() if pending else line)))
        pending = ""
    if pending:
        fail("the SDC ends inside a continued line")
    return lines


def sdc_lines(path, depth=0):
    """Logical lines of the SDC, each with its file and line number, with each SDC read from beside it in place."""
    if depth > 4:
        fail(f"{path}: SDC files read each other more than 4 deep")
    if not Path(path).is_file():
        fail(f"{path}: no such file")
    lines = []
    for number, line in logical_lines(Path(path).read_text()):
        where = f"{path}:{number}"
        if match := BESIDE_SOURCE.match(line.strip()):
            beside = Path(path).parent / match.group(1)
            lines.append((where, f"# The lines of {beside} follow, as {Path(path).name} reads them there."))
            lines.extend(sdc_lines(beside, depth + 1))
            continue
        lines.append((where, line))
    return lines


def read_files(path):
    """The SDC and each SDC that it reads from beside it."""
    files = [str(path)]
    for number, line in logical_lines(Path(path).read_text()):
        if match := BESIDE_SOURCE.match(line.strip()):
            files.extend(read_files(Path(path).parent / match.group(1)))
    return files


def read_constraints(path):
    """Clocks, uncertainties, derates and helper calls of the project SDC."""
    found = {"clocks": {}, "generated": {}, "uncertainty": {}, "derates": [], "references": {}}
    for where, line in sdc_lines(path):
        code = line.strip()
        if match := CLOCK.match(code):
            found["clocks"][match.group(1)] = match.group(2)
        elif match := GENERATED.match(code):
            name, source, pin = match.groups()
            found["generated"][name] = {"source": source, "pin": pin, "line": where}
        elif code.startswith("create_generated_clock"):
            fail(f"{where}: a generated clock this script can't read: {code}")
        elif match := UNCERTAINTY.match(code):
            side, value, clocks = match.groups()
            for clock in clocks.split():
                found["uncertainty"].setdefault(clock, {})[side] = float(value)
        elif code.startswith("set_clock_uncertainty"):
            fail(f"{where}: an uncertainty this script can't read: {code}")
        elif match := DERATE.match(code):
            kind, side, value, lib_cell = match.groups()
            found["derates"].append({"kind": kind, "side": side, "value": float(value), "lib_cell": lib_cell})
        elif code.startswith("set_timing_derate"):
            fail(f"{where}: a derate this script can't read: {code}")
        elif match := REFERENCE.match(code):
            found["references"][match.group(1)] = match.group(2)
    return found


def budget_value(command, side, budget, reference):
    """The port delay from the ideal clock edge that equals the budget from the reference pin."""
    arrival = reference["late_ps"] if side == "max" else reference["early_ps"]
    if command == "set_input_delay":
        return budget + arrival, arrival
    return budget - arrival, arrival


def standalone_lines(path, constraints, timing):
    """The project SDC with its helper calls replaced by the measured numbers."""
    references = timing["references"]
    out = []
    for where, line in sdc_lines(path):
        code = line.strip()
        if HELPER_SOURCE.match(code):
            out.append("# The reference arrivals below were measured on the final database.")
            continue
        if match := REFERENCE.match(code):
            variable, clock = match.groups()
            if clock not in references:
                fail(f"{where}: no measured reference arrival of {clock}")
            ref = references[clock]
            out.append(f"# {clock} reaches the reference register {ref['pin']}")
            out.append(f"# {ref['late_ps']:.3f} ps late and {ref['early_ps']:.3f} ps early; the mean over its")
            out.append(f"# registers is {ref['mean_ps']:.3f} ps ({timing['corner']}).")
            continue
        if match := PORT_DELAY.match(code):
            command, variable, side, budget, targets = match.groups()
            clock = constraints["references"].get(variable)
            if clock is None:
                fail(f"{where}: ${variable} is not set by at_mean_arrival")
            value, arrival = budget_value(command, side, float(budget), references[clock])
            sign = "+" if command == "set_input_delay" else "-"
            out.append(f"# {budget} ps {sign} {arrival:.3f} ps, the reference's {'late' if side == 'max' else 'early'} arrival")
            out.append(f"{command} -clock {clock} -{side} {value:.3f} {targets}")
            continue
        if re.search(r"at_mean_arrival|mean_clock_arrival|\{\*\}\$|^source\s", code):
            fail(f"{where}: a use of the arrival helper this script can't write as numbers: {code}")
        out.append(line)
    return out


def writer_lines(path, constraints):
    """Constraints for write_timing_model: clocks on ports, uncertainty of those, case analysis."""
    port_clocks = set(constraints["clocks"])
    out = []
    for where, line in sdc_lines(path):
        code = line.strip()
        keep = (
            CLOCK.match(code)
            or code.startswith("set_case_analysis")
            or (code.startswith("set_clock_uncertainty")
                and set(UNCERTAINTY.match(code).group(3).split()) <= port_clocks)
        )
        if keep:
            out.append(code)
    return out


def context_lines(path, constraints, timing):
    """Constraints that time the model on its own, as the top would."""
    port_clocks = set(constraints["clocks"])
    out = []
    for code in standalone_lines(path, constraints, timing):
        code = code.strip()
        if code.startswith("#") or not code:
            continue
        if code.startswith("create_generated_clock"):
            continue
        if code.startswith("set_clock_uncertainty"):
            match = UNCERTAINTY.match(code)
            clocks = [clock for clock in match.group(3).split() if clock in port_clocks]
            if not clocks:
                continue
            code = f"set_clock_uncertainty -{match.group(1)} {match.group(2)} [get_clocks {{{' '.join(clocks)}}}]"
        if code.startswith("set_timing_derate") and "get_lib_cells" in code:
            continue
        out.append(code)
    return out


def folds(constraints):
    """Root pin and extra setup uncertainty of each divided clock over its master."""
    by_port = {port: name for name, port in constraints["clocks"].items()}
    found = []
    for name, clock in constraints["generated"].items():
        master = by_port.get(clock["source"])
        if master is None:
            fail(f"the source of {name} is no clock port")
        extra = constraints["uncertainty"].get(name, {}).get("setup", 0.0) - \
            constraints["uncertainty"].get(master, {}).get("setup", 0.0)
        hold = constraints["uncertainty"].get(name, {}).get("hold", 0.0) - \
            constraints["uncertainty"].get(master, {}).get("hold", 0.0)
        if hold != 0.0:
            fail(f"{name} has a hold uncertainty other than {master}'s, which the model can't carry")
        found.append({"clock": name, "master": master, "pin": clock["pin"], "extra_setup_ps": extra})
    return found


def derates(constraints):
    """Derate factors by kind, side and library cell, as the SDC sets them."""
    table = {}
    for derate in constraints["derates"]:
        key = derate["lib_cell"] or "*"
        table.setdefault(derate["kind"], {}).setdefault(key, {})[derate["side"]] = derate["value"]
    for kind in ("cell_delay", "net_delay"):
        sides = table.get(kind, {}).get("*", {})
        if set(sides) != {"early", "late"}:
            fail(f"the SDC sets no early and late {kind} derate for every object")
    return table


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--sdc", required=True, help="the project's SDC of the mode")
    parser.add_argument("--timing", help="flow/handoff/flat_timing.tcl's JSON of this mode and corner")
    parser.add_argument("--out", help="stand-alone SDC to write")
    parser.add_argument("--writer", help="SDC for write_timing_model to write")
    parser.add_argument("--context", help="SDC that times the model, to write")
    parser.add_argument("--folds", help="JSON of divided clocks and derates, to write")
    parser.add_argument("--fold-pins", help="text file of each divided clock's root pin and extra setup uncertainty")
    args = parser.parse_args()

    constraints = read_constraints(args.sdc)
    timing = None
    if args.timing:
        timing = json.loads(Path(args.timing).read_text())
        for clock in constraints["references"].values():
            if clock not in timing.get("references", {}):
                fail(f"{args.timing} has no reference arrival of {clock}")
    if (args.out or args.context) and timing is None:
        fail("--out and --context need --timing")

    if args.out:
        header = [
            f"# ANTHEM-MLSE {timing['mode']} mode at {timing['corner']}: stand-alone hand-off constraints",
            f"# Generated by flow/handoff/write_sdc.py from {' with '.join(read_files(args.sdc))} and the",
            "# reference arrivals measured on the final database with its parasitics.",
        ]
        body = standalone_lines(args.sdc, constraints, timing)
        # the project's title line gives way to this file's
        if body and body[0].startswith("#"):
            body = body[1:]
        Path(args.out).write_text("\n".join(header + body) + "\n")
        print(f"write_sdc: wrote {args.out}")
    if args.writer:
        lines = ["# Constraints for write_timing_model, generated by flow/handoff/write_sdc.py"]
        Path(args.writer).write_text("\n".join(lines + writer_lines(args.sdc, constraints)) + "\n")
        print(f"write_sdc: wrote {args.writer}")
    if args.context:
        lines = ["# Constraints that time the Liberty model, generated by flow/handoff/write_sdc.py"]
        Path(args.context).write_text("\n".join(lines + context_lines(args.sdc, constraints, timing)) + "\n")
        print(f"write_sdc: wrote {args.context}")
    if args.folds:
        data = {"divided_clocks": folds(constraints), "derates": derates(constraints)}
        Path(args.folds).write_text(json.dumps(data, indent=1) + "\n")
        print(f"write_sdc: wrote {args.folds}")
    if args.fold_pins:
        rows = [f"{fold['pin']} {fold['extra_setup_ps']}" for fold in folds(constraints)]
        Path(args.fold_pins).write_text("\n".join(rows) + "\n")
        print(f"write_sdc: wrote {args.fold_pins}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
