"""Tests of scripts/spare_netlist.py on the cases in tests/cases/spare_netlist."""

import pathlib
import subprocess
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "spare_netlist.py"
CASES = ROOT / "tests" / "cases" / "spare_netlist"


def run(*args):
    return subprocess.run([sys.executable, str(SCRIPT), *map(str, args)], capture_output=True, text=True)


def test_list_refuses_a_used_spare(tmp_path):
    result = run("list", "--netlist", CASES / "layout.v", "--out", tmp_path / "list.txt")
    assert result.returncode != 0
    assert "spare_dffcore_i00_0" in result.stderr and "not a free spare" in result.stderr


def test_list_and_add(tmp_path):
    listing = tmp_path / "list.txt"
    result = run("list", "--netlist", CASES / "layout.v", "--out", listing, "--skip-used")
    assert result.returncode == 0, result.stderr
    assert "3 free spare cells, 1 of them flops; 1 used: spare_dffcore_i00_0" in result.stdout
    lines = [line for line in listing.read_text().splitlines() if not line.startswith("#")]
    assert "spare_dffdiv2_i00_0 SDFHx1_ASAP7_75t_L CLK=clock:div2 QN=open D=tie:spare_tie_i00_0 SE=scan_en SI=scan_in" in lines
    assert "spare_tielo_i00_0 TIELOx1_ASAP7_75t_R L=tie:spare_tie_i00_0" in lines
    out = tmp_path / "synth.v"
    result = run("add", "--netlist", CASES / "synth.v", "--spares", listing, "--out", out)
    assert result.returncode == 0, result.stderr
    text = out.read_text()
    assert "SDFHx1_ASAP7_75t_L spare_dffdiv2_i00_0 (.CLK(clk_div2), .QN(), .D(spare_tie_i00_0), .SE(scan_en), .SI());" in text
    assert "wire spare_tie_i00_0;" in text
    assert text.rstrip().endswith("endmodule")


def test_add_leaves_out_what_an_eco_uses(tmp_path):
    listing = tmp_path / "list.txt"
    assert run("list", "--netlist", CASES / "layout.v", "--out", listing, "--skip-used").returncode == 0
    out = tmp_path / "synth.v"
    result = run("add", "--netlist", CASES / "synth.v", "--spares", listing,
                 "--exclude-assign", CASES / "assign.json", "--out", out)
    assert result.returncode == 0, result.stderr
    assert "spare_dffdiv2_i00_0" not in out.read_text()
    assert "spare_nand2_i00_0" in out.read_text()


@pytest.mark.parametrize("bad", ["no_clock", "twice", "bad_role"])
def test_add_fails_on_bad_inputs(tmp_path, bad):
    listing = tmp_path / "list.txt"
    assert run("list", "--netlist", CASES / "layout.v", "--out", listing, "--skip-used").returncode == 0
    synth = CASES / "synth.v"
    if bad == "no_clock":
        synth = tmp_path / "synth.v"
        synth.write_text((CASES / "synth.v").read_text().replace(".clk_div2(clk_div2),", ""))
    elif bad == "twice":
        first = tmp_path / "first.v"
        assert run("add", "--netlist", synth, "--spares", listing, "--out", first).returncode == 0
        synth = first
    else:
        listing.write_text(listing.read_text().replace("SE=scan_en", "SE=scan_enable"))
    result = run("add", "--netlist", synth, "--spares", listing, "--out", tmp_path / "out.v")
    assert result.returncode != 0
