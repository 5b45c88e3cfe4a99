#!/usr/bin/env python3
"""Figures of the ECO 1 stage (eco/stage.mk), for runs/eco1.

Cells added, removed and moved, and nets rerouted, come from the start and
final DEF: a net counts as rerouted when its DEF statement (pins and wires)
differs. Slack per mode and corner comes from the timing records of make
eco_timing, hold and slew buffers from the repair records, and the run time
of each step from the 'Elapsed time' line that each step's log ends with.

Exit status: 0 written; 2 an input is missing or cannot be read.
"""

import argparse
import collections
import glob
import hashlib
import os
import re
import sys

FILL = re.compile(r"^(FILLER|DECAP)")


class InputError(Exception):
    pass


def def_sections(path):
    """components: name -> (master, x, y, orient); nets: name -> digest of the statement."""
    components = {}
    nets = {}
    section = None
    statement = []
    try:
        handle = open(path)
    except OSError as error:
        raise InputError(f"cannot read {path}: {error}")
    with handle:
        for line in handle:
            if line.startswith("COMPONENTS "):
                section = "components"
                continue
            if line.startswith("NETS "):
                section = "nets"
                continue
            if line.startswith("END COMPONENTS") or line.startswith("END NETS"):
                section = None
                continue
            if section is None:
                continue
            statement.append(line.strip())
            if not line.rstrip().endswith(";"):
                continue
            text = " ".join(statement)
            statement = []
            if section == "components":
                match = re.match(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", text)
                if not match:
                    raise InputError(f"{path}: cannot read component: {text[:120]}")
                components[match.group(1)] = (match.group(2), int(match.group(3)), int(match.group(4)), match.group(5))
            else:
                match = re.match(r"-\s+(\S+)", text)
                if not match:
                    raise InputError(f"{path}: cannot read net: {text[:120]}")
                nets[match.group(1)] = hashlib.blake2b(text.encode(), digest_size=16).digest()
    if not components or not nets:
        raise InputError(f"{path}: no COMPONENTS or NETS section")
    return components, nets


def read_record(path):
    values = {}
    with open(path) as handle:
        for line in handle:
            parts = line.split(maxsplit=1)
            if len(parts) == 2:
                values.setdefault(parts[0], parts[1].strip())
    return values


def elapsed_seconds(log_path):
    """The 'Elapsed time: [h:]m:s' line that /usr/bin/time writes at a step's end."""
    with open(log_path, errors="replace") as handle:
        text = handle.read()
    found = re.findall(r"Elapsed time: ([0-9:.]+)\[h:\]min:sec", text)
    if not found:
        return None
    total = 0.0
    for value in found:
        parts = [float(part) for part in value.split(":")]
        seconds = 0.0
        for part in parts:
            seconds = seconds * 60 + part
        total += seconds
    return total


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--start-def", required=True)
    parser.add_argument("--final-def", required=True)
    parser.add_argument("--results", required=True)
    parser.add_argument("--logs", required=True)
    parser.add_argument("--timing", required=True)
    parser.add_argument("--diff", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args(argv)
    lines = []
    try:
        start_components, start_nets = def_sections(args.start_def)
        final_components, final_nets = def_sections(args.final_def)
        added = [name for name in final_components if name not in start_components]
        removed = [name for name in start_components if name not in final_components]
        moved = [name for name in final_components
                 if name in start_components and final_components[name][1:] != start_components[name][1:]]
        resized = [name for name in final_components
                   if name in start_components and final_components[name][0] != start_components[name][0]]

        def split_fill(names, components):
            fill = [name for name in names if FILL.match(components[name][0])]
            return len(names) - len(fill), len(fill)

        added_logic, added_fill = split_fill(added, final_components)
        removed_logic, removed_fill = split_fill(removed, start_components)
        rerouted = [name for name in final_nets if name in start_nets and final_nets[name] != start_nets[name]]
        new_nets = [name for name in final_nets if name not in start_nets]
        gone_nets = [name for name in start_nets if name not in final_nets]

        lines.append("ECO 1 stage figures (eco/eco_report.py)")
        lines.append(f"start: {args.start_def}; final: {args.final_def}")
        lines.append("")
        with open(args.diff) as handle:
            summary = [line.rstrip() for line in handle if re.match(r"^(registers|new registers|cells to|reused)", line)]
        lines.append("netlist difference and plan (eco/netlist_diff.py):")
        lines.extend("  " + line for line in summary)
        lines.append("")
        lines.append("layout, start DEF against final DEF:")
        lines.append(f"  cells added: {added_logic} logic and {added_fill} fill")
        by_master = collections.Counter(final_components[name][0] for name in added if not FILL.match(final_components[name][0]))
        for master, count in sorted(by_master.items()):
            lines.append(f"    {master:28s} {count}")
        lines.append(f"  cells removed: {removed_logic} logic and {removed_fill} fill")
        lines.append(f"  start cells moved: {len(moved)}; resized: {len(resized)}")
        for name in moved[:20]:
            lines.append(f"    moved {name}")
        lines.append(f"  nets rerouted (statement changed): {len(rerouted)}; new nets: {len(new_nets)}; nets removed: {len(gone_nets)}")
        lines.append("")

        # repair rounds
        hold = slew = 0
        for path in sorted(glob.glob(os.path.join(args.results, "6_eco_6_r*_repair.txt"))):
            record = read_record(path)
            hold += int(record.get("hold_buffers", 0))
            slew += int(record.get("slew_buffers", 0))
            lines.append(f"  repair round {record.get('round')}: {record.get('endpoints')} endpoints, "
                         f"{record.get('hold_buffers')} hold buffers ({record.get('hold_cut_by_setup')} cut by setup), "
                         f"{record.get('slew_buffers')} slew buffers, {record.get('nets_rerouted')} nets rerouted")
        lines.append(f"  hold buffers added: {hold}; slew buffers added: {slew}")
        lines.append("")

        # slack before and after
        lines.append("worst slack (ps), one mode and corner a session, extracted parasitics (flow/eco1/timing.tcl):")
        lines.append(f"  {'mode':6s} {'corner':6s} {'setup before':>13s} {'setup after':>12s} {'hold before':>12s} {'hold after':>11s}")
        cases = sorted({os.path.basename(path)[len("before_"):-4] for path in glob.glob(os.path.join(args.timing, "before_*.txt"))})
        if not cases:
            raise InputError(f"no timing records in {args.timing}")
        for case in cases:
            mode, corner = case.split("_")
            before = read_record(os.path.join(args.timing, f"before_{case}.txt"))
            after_path = os.path.join(args.timing, f"after_{case}.txt")
            if not os.path.exists(after_path):
                raise InputError(f"no record {after_path}")
            after = read_record(after_path)
            lines.append(f"  {mode:6s} {corner:6s} {before['setup_ps']:>13s} {after['setup_ps']:>12s} {before['hold_ps']:>12s} {after['hold_ps']:>11s}")
        lines.append("  shift mode is timed through the flow's view of it (constraints/anthem_mlse_shift_flow.sdc), as the frozen flow's route ECO times it")
        lines.append("")

        # run time per step
        lines.append("run time per step (wall, from each log's Elapsed time line):")
        total = 0.0
        steps = collections.OrderedDict()
        for path in sorted(glob.glob(os.path.join(args.logs, "*.log"))):
            name = os.path.basename(path)[:-4]
            if "_try" in name:
                continue
            seconds = elapsed_seconds(path)
            if seconds is None:
                continue
            steps[name] = seconds
        for name, seconds in steps.items():
            total += seconds
            lines.append(f"  {name:32s} {seconds:8.1f} s")
        lines.append(f"  {'sum (measure sessions ran four side by side)':32s} {total:8.1f} s")
    except (InputError, KeyError, OSError) as error:
        print(f"eco_report: FAIL: {error}", file=sys.stderr)
        return 2
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
