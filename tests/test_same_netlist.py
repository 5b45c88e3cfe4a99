"""eco/same_netlist.py: attributes aside the netlists match, a rewired pin fails."""

import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases" / "same_netlist"
SCRIPT = ROOT / "eco" / "same_netlist.py"


def run(old, new):
    return subprocess.run([sys.executable, str(SCRIPT), "--old", str(CASES / old), "--new", str(CASES / new)],
                          capture_output=True, text=True)


def test_source_lines_moved_match():
    result = run("old.v", "moved_lines.v")
    assert result.returncode == 0, result.stdout
    assert "PASS" in result.stdout


def test_rewired_pin_fails():
    result = run("old.v", "rewired.v")
    assert result.returncode == 1, result.stdout
    assert "1 lines differ" not in result.stdout
    assert "-DFFHQNx1_ASAP7_75t_R q_reg (.CLK(clk), .D(n1), .QN(q));" in result.stdout


def test_missing_file_fails():
    result = run("old.v", "no_such.v")
    assert result.returncode == 2


def test_file_without_module_fails():
    result = run("old.v", "empty.v")
    assert result.returncode == 2
