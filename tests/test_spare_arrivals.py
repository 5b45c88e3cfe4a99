# Tests of scripts/spare_arrivals.py, which joins the spare report's corner sessions

import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases" / "spare_report"
REPORTS = [CASES / f"spares_{corner}.txt" for corner in ("SS", "TT", "FF")]


def run(*arguments):
    command = [sys.executable, str(ROOT / "scripts" / "spare_arrivals.py"), *[str(value) for value in arguments]]
    result = subprocess.run(command, capture_output=True, text=True, timeout=60)
    print(result.stdout, result.stderr)
    return result.returncode, result.stdout + result.stderr


def edited(tmp_path, corner, old, new):
    """A copy of one corner's report with one text replaced."""
    text = (CASES / f"spares_{corner}.txt").read_text()
    assert old in text
    path = tmp_path / f"spares_{corner}.txt"
    path.write_text(text.replace(old, new, 1))
    return path


def test_spare_arrivals_three_corners(tmp_path):
    out = tmp_path / "arrivals.txt"
    code, output = run(*REPORTS, "--out", out)
    assert code == 0
    assert "spare_arrivals: clk_div2 2 flops, arrival SS 338.0 to 361.1, TT 270.4 to 288.9, FF 216.3 to 231.1 ps" in output
    assert "spare_arrivals: PASS (5 spare flops at SS, TT, FF)" in output
    rows = [line.split() for line in out.read_text().splitlines() if line.startswith("spare_")]
    assert ["spare_dffcore_i07_0", "clk_core", "314.6", "251.7", "201.4", "clknet_3_5_leaf_clk_core"] in rows
    assert len(rows) == 5


def test_spare_arrivals_flop_missing_at_one_corner(tmp_path):
    ff = edited(tmp_path, "FF", "spare_report: flop spare_dffdiv4_i03_0", "spare_report: skipped spare_dffdiv4_i03_0")
    code, output = run(REPORTS[0], REPORTS[1], ff, "--out", tmp_path / "arrivals.txt")
    assert code == 1
    assert "FAIL spare_dffdiv4_i03_0 is missing at FF" in output
    assert not (tmp_path / "arrivals.txt").exists()


def test_spare_arrivals_corner_missing(tmp_path):
    code, output = run(REPORTS[0], REPORTS[1], "--out", tmp_path / "arrivals.txt")
    assert code == 1
    assert "reports at SS, TT; expected SS, TT, FF" in output


def test_spare_arrivals_same_corner_twice(tmp_path):
    code, output = run(REPORTS[0], REPORTS[1], REPORTS[1], "--out", tmp_path / "arrivals.txt")
    assert code == 1
    assert "a second report at TT" in output


@pytest.mark.parametrize("old, new, text", [
    ("spare_report: PASS", "FAIL observable: x\nspare_report: FAIL", "the report did not pass (verdicts: FAIL)"),
    ("spare_report: PASS", "", "the report did not pass (verdicts: none)"),
    ("arrival   298.8 ps at SS", "arrival   298.8 ps at FF", "spare_dffdiv4_i03_0 at FF, the report's corner is SS"),
    ("arrival   298.8 ps", "arrival   n/a ps", "unreadable flop line"),
    ("on clknet_2_1_leaf_clk_div2", "on clknet_2_3_leaf_clk_div2", "spare_dffdiv2_i01_0 is on clknet_2_1_leaf_clk_div2 at TT"),
])
def test_spare_arrivals_bad_report(tmp_path, old, new, text):
    ss = edited(tmp_path, "SS", old, new)
    code, output = run(ss, REPORTS[1], REPORTS[2], "--out", tmp_path / "arrivals.txt")
    assert code == 1
    assert text in output
    assert "spare_arrivals: FAIL" in output


def test_spare_arrivals_unknown_kind(tmp_path):
    reports = [edited(tmp_path, corner, "spare_dffdiv4_i03_0", "spare_dffdiv8_i03_0") for corner in ("SS", "TT", "FF")]
    code, output = run(*reports, "--out", tmp_path / "arrivals.txt")
    assert code == 1
    assert "spare_dffdiv8_i03_0: not a spare flop name of a known kind" in output


def test_spare_arrivals_missing_file(tmp_path):
    code, output = run(REPORTS[0], REPORTS[1], tmp_path / "spares_FF.txt", "--out", tmp_path / "arrivals.txt")
    assert code == 1
    assert "spares_FF.txt: no such file" in output
