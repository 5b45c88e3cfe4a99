"""Tests of eco/netlist_diff.py on the small netlists of tests/cases/netlist_diff."""

import os
import shutil
import subprocess
import sys

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases", "netlist_diff")
SCRIPT = os.path.join(ROOT, "eco", "netlist_diff.py")
LIBERTY = os.path.join(CASES, "cells.lib")


def run(old, new, *extra):
    command = [sys.executable, SCRIPT, "--old", old, "--new", new, "--liberty", LIBERTY, *extra]
    return subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)


def case(name):
    return os.path.join(CASES, name)


def test_resynthesized_netlist_is_the_same():
    # other gate names, a NAND and an inverter for an AND, a renamed flop kind
    result = run(case("old.v"), case("same.v"), "--expect-same")
    assert result.returncode == 0, result.stdout
    assert "registers whose next state changed: 0" in result.stdout
    assert "q[0]: _DFF_P_ -> _DFFE_PP_" in result.stdout


def test_changed_and_new_registers_are_found():
    result = run(case("old.v"), case("changed.v"))
    assert result.returncode == 0, result.stdout
    assert "registers whose next state changed: 1\n  q[1]\n" in result.stdout
    assert "new registers: 1\n  q[2]$_DFF_P_ (DFFHQNx1), clock port clk" in result.stdout


def test_expect_same_fails_on_a_changed_netlist():
    # the bad input of the check: the stage's own check must stop here
    result = run(case("old.v"), case("changed.v"), "--expect-same")
    assert result.returncode == 1, result.stdout
    assert "FAIL: the netlists differ" in result.stdout


def test_unknown_cell_is_an_input_error():
    result = run(case("old.v"), case("unknown_cell.v"))
    assert result.returncode == 2, result.stdout
    assert "unknown cell OR9x1" in result.stdout


def rare_netlist(path, width):
    """old.v with q[1]'s D inverted when all of WIDTH extra inputs are 1."""
    inputs = [f"e{index}" for index in range(width)]
    lines = ["module top (clk, a, b, c, y, " + ", ".join(inputs) + ");"]
    lines += ["  input clk;", "  input a;", "  input b;", "  input c;", "  output y;"]
    lines += [f"  input {name};" for name in inputs]
    lines += ["  wire _0_;", "  wire _1_;", "  wire _2_;", "  wire _3_;", "  wire [1:0] qn;"]
    lines += [f"  wire t{index};" for index in range(width)]
    lines.append("  AND2x1 _10_ (.A(a), .B(b), .Y(_0_));")
    lines.append("  DFFHQNx1 \\q[0]$_DFF_P_ (.CLK(clk), .D(_0_), .QN(qn[0]));")
    lines.append("  INVx1 _11_ (.A(qn[0]), .Y(_1_));")
    lines.append("  XOR2x1 _12_ (.A(_1_), .B(c), .Y(_2_));")
    lines.append(f"  AND2x1 a0 (.A({inputs[0]}), .B({inputs[1]}), .Y(t1));")
    for index in range(2, width):
        lines.append(f"  AND2x1 a{index} (.A(t{index - 1}), .B({inputs[index]}), .Y(t{index}));")
    lines.append(f"  XOR2x1 _13_ (.A(_2_), .B(t{width - 1}), .Y(_3_));")
    lines.append("  DFFHQNx1 \\q[1]$_DFF_P_ (.CLK(clk), .D(_3_), .QN(qn[1]));")
    lines.append("  assign y = qn[1];")
    lines.append("endmodule")
    path.write_text("\n".join(lines) + "\n")


def test_rare_difference_escapes_simulation_but_not_the_proof(tmp_path):
    if shutil.which("yosys") is None:
        pytest.fail("yosys is needed for the proof")
    rare = tmp_path / "rare.v"
    rare_netlist(rare, 200)
    # the old netlist has no e* inputs: they are free inputs of the new one only
    simulated = run(case("old.v"), str(rare), "--expect-same")
    assert simulated.returncode == 0, simulated.stdout
    proven = run(case("old.v"), str(rare), "--expect-same", "--prove", "q*", "--work-dir", str(tmp_path))
    assert proven.returncode == 1, proven.stdout
    assert "registers whose next state changed: 1\n  q[1]\n" in proven.stdout
    assert "proven equal by SAT (Yosys) for 1 registers: q[0]" in proven.stdout


def test_proof_of_equal_registers(tmp_path):
    result = run(case("old.v"), case("same.v"), "--expect-same", "--prove", "q*", "--work-dir", str(tmp_path))
    assert result.returncode == 0, result.stdout
    assert "proven equal by SAT (Yosys) for 2 registers: q[0] q[1]" in result.stdout


def test_spare_cells_of_the_layout_are_left_out():
    # a layout netlist with spare cells (flow/spares.tcl) against the logic without them
    result = run(case("same_with_spares.v"), case("old.v"), "--expect-same")
    assert result.returncode == 0, result.stdout
    assert "registers: 2 old, 2 new (spare flops left out: 1 old, 0 new)" in result.stdout


def test_a_register_outside_the_spare_pattern_is_not_left_out():
    # the bad input: the same flop under another name counts as a register
    result = run(case("extra_register.v"), case("old.v"), "--expect-same")
    assert result.returncode != 0, result.stdout
    assert "extra_q_reg" in result.stdout
