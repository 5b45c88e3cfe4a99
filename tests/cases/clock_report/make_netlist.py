#!/usr/bin/env python3
"""Write the netlist of a small clock case for flow/clock_report.tcl.

The case has the three root gates of the design under their design names
(u_clk/u_gate_core/u_icg, u_clk/u_gate_div2/u_icg, u_clk/u_gate_div4/u_icg),
each on the clk_core port, and below each a few branches: a chain of buffers
or delay cells that ends on flops. Flops of different clocks exchange data,
so that the report finds crossing register pairs.

Variant 'good' gives every branch the same two buffers: every verdict of the
report is ok. Variant 'bad' hangs two clk_core flops behind four HB4xp67
delay cells and clocks clk_div2's flops after three: clk_core's insertion and
skew are then over their limits, and so is the skew of every crossing pair,
while clk_div2 and clk_div4 keep their own limits. Variant 'crossing'
keeps every clock within its insertion and skew limits and clocks clk_div2's
flops after two delay cells: only the skew of the clk_core and clk_div2
pairs is over its limit. tests/cases/clock_report/build_case.tcl places the netlist.
"""

import argparse
import sys
from pathlib import Path

BUFFER = "BUFx2_ASAP7_75t_R"
DELAY = "HB4xp67_ASAP7_75t_R"
FLOP = "DFFHQNx1_ASAP7_75t_R"
GATE = "ICGx1_ASAP7_75t_R"

ROOTS = {
    "clk_core": "u_clk/u_gate_core/u_icg",
    "clk_div2": "u_clk/u_gate_div2/u_icg",
    "clk_div4": "u_clk/u_gate_div4/u_icg",
}

# for each clock: branches of (name, chain of cells, flop count)
VARIANTS = {
    "good": {
        "clk_core": [("near", [BUFFER] * 2, 2), ("far", [BUFFER] * 2, 2)],
        "clk_div2": [("leaf", [BUFFER] * 2, 2)],
        "clk_div4": [("leaf", [BUFFER] * 2, 2)],
    },
    "bad": {
        "clk_core": [("near", [BUFFER] * 2, 2), ("far", [DELAY] * 4, 2)],
        "clk_div2": [("leaf", [DELAY] * 3, 2)],
        "clk_div4": [("leaf", [BUFFER] * 2, 2)],
    },
    "crossing": {
        "clk_core": [("near", [BUFFER] * 2, 2), ("far", [BUFFER] * 2, 2)],
        "clk_div2": [("leaf", [DELAY] * 2, 2)],
        "clk_div4": [("leaf", [BUFFER] * 2, 2)],
    },
}

# crossing data paths: (launch flop, capture flop), each flop a clock and index
CROSSINGS = [
    (("clk_core", "near", 0), ("clk_div2", "leaf", 0)),
    (("clk_div2", "leaf", 0), ("clk_core", "near", 1)),
    (("clk_core", "far", 0), ("clk_div4", "leaf", 0)),
    (("clk_div4", "leaf", 0), ("clk_core", "far", 1)),
]


def escaped(name):
    """A Verilog escaped identifier, so that a flat name may hold slashes."""
    return f"\\{name} "


def flop_name(clock, branch, index):
    return f"u_{clock}_{branch}/flop_{index}"


def netlist(variant):
    # data: each crossing's capture flop takes its launch flop's QN, every other flop the data input
    d_source = {capture: flop_name(*launch) + "/qn" for launch, capture in CROSSINGS}
    wires, instances = [], []
    for clock, branches in VARIANTS[variant].items():
        root = ROOTS[clock]
        gclk = f"{root}/gclk"
        wires.append(gclk)
        enable = "en_" + clock.split("_")[1]
        instances.append(f"  {GATE} {escaped(root)}(.CLK(clk_core), .ENA({enable}), .SE(scan_en), "
                         f".GCLK({escaped(gclk)}));")
        for branch, chain, flops in branches:
            net = gclk
            for position, cell in enumerate(chain):
                name = f"u_{clock}_{branch}/clkbuf_{position}"
                wires.append(f"{name}/y")
                instances.append(f"  {cell} {escaped(name)}(.A({escaped(net)}), .Y({escaped(name + '/y')}));")
                net = f"{name}/y"
            for index in range(flops):
                name = flop_name(clock, branch, index)
                source = d_source.get((clock, branch, index))
                data = escaped(source) if source else "data_in"
                wires.append(f"{name}/qn")
                instances.append(f"  {FLOP} {escaped(name)}(.CLK({escaped(net)}), .D({data}), "
                                 f".QN({escaped(name + '/qn')}));")
    # the output port's driver
    last = flop_name("clk_core", "near", 0) + "/qn"
    instances.append(f"  {BUFFER} {escaped('u_out/buf')}(.A({escaped(last)}), .Y(data_out));")
    lines = [
        f"// Clock case '{variant}' for flow/clock_report.tcl, written by tests/cases/clock_report/make_netlist.py",
        "module clock_case (clk_core, en_core, en_div2, en_div4, scan_en, data_in, data_out);",
        "  input clk_core, en_core, en_div2, en_div4, scan_en, data_in;",
        "  output data_out;",
    ]
    lines += [f"  wire {escaped(wire)};" for wire in wires]
    lines += instances + ["endmodule", ""]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--variant", required=True, choices=sorted(VARIANTS))
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    Path(args.out).write_text(netlist(args.variant))
    print(f"make_netlist: wrote {args.out} ({args.variant})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
