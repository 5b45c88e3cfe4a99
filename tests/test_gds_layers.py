"""Tests of eco/gds_layers.py on small GDS files that tests/cases/gds_layers/make_gds.py writes."""

import os
import subprocess

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases", "gds_layers")
SCRIPT = os.path.join(ROOT, "eco", "gds_layers.py")
# the Python with the klayout module, as eco/eco2_stage.mk runs the script
PYTHON_EXE = os.environ.get("PYTHON_EXE", "/opt/eda/bin/python3")


def run_python(*arguments):
    return subprocess.run([PYTHON_EXE, *arguments], stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                          text=True, timeout=120)


@pytest.fixture(scope="module")
def gds(tmp_path_factory):
    """The case's GDS files, written with klayout.db; a Python without klayout fails here."""
    check = run_python("-c", "import klayout.db")
    assert check.returncode == 0, f"{PYTHON_EXE} has no klayout module: {check.stdout}"
    folder = tmp_path_factory.mktemp("gds")
    made = run_python(os.path.join(CASES, "make_gds.py"), str(folder))
    assert made.returncode == 0, made.stdout
    return folder


def compare(folder, old, new):
    out = folder / f"{os.path.basename(str(old))}_{os.path.basename(str(new))}.txt"
    result = run_python(SCRIPT, "--old", str(old), "--new", str(new), "--out", str(out))
    return result, out


def verdicts(report):
    """layer name -> (old shapes, new shapes, XOR area, verdict) from the report's table."""
    table = {}
    for line in report.splitlines()[2:-1]:
        name, old_count, new_count, area, verdict = line.split()
        table[name] = (int(old_count), int(new_count), float(area), verdict)
    return table


def test_identical_files_change_no_layer(gds):
    result, out = compare(gds, gds / "base.gds", gds / "copy.gds")
    assert result.returncode == 0, result.stdout
    report = open(out).read()
    assert report.endswith("layers changed: 0: none\n"), report
    assert verdicts(report) == {"M1": (2, 2, 0.0, "same"), "M2": (1, 1, 0.0, "same"),
                                "V1": (2, 2, 0.0, "same"), "M3": (1, 1, 0.0, "same")}


def test_one_more_shape_on_m3_changes_m3_only(gds):
    result, out = compare(gds, gds / "base.gds", gds / "extra_m3.gds")
    assert result.returncode == 0, result.stdout
    report = open(out).read()
    assert report.endswith("layers changed: 1: M3\n"), report
    table = verdicts(report)
    # the extra box is 0.5 um x 0.2 um
    assert table["M3"] == (1, 2, 0.1, "changed")
    assert {name: row[3] for name, row in table.items() if name != "M3"} == {"M1": "same", "M2": "same", "V1": "same"}


@pytest.mark.parametrize("content", [b"not a GDS file\n", None], ids=["text", "truncated"])
def test_an_unreadable_file_is_an_error(gds, tmp_path, content):
    bad = tmp_path / "bad.gds"
    if content is None:
        # base.gds cut short in its last records
        data = open(gds / "base.gds", "rb").read()
        content = data[:len(data) - 160]
    bad.write_bytes(content)
    result, out = compare(tmp_path, gds / "base.gds", bad)
    assert result.returncode == 2, result.stdout
    assert f"gds_layers: FAIL: cannot read {bad}" in result.stdout
    assert not out.exists()


def test_a_missing_file_is_an_error(gds, tmp_path):
    result, out = compare(tmp_path, tmp_path / "missing.gds", gds / "base.gds")
    assert result.returncode == 2, result.stdout
    assert "gds_layers: FAIL: cannot read" in result.stdout


def test_two_top_cells_are_an_error(gds, tmp_path):
    result, out = compare(tmp_path, gds / "base.gds", gds / "two_tops.gds")
    assert result.returncode == 2, result.stdout
    assert "two_tops.gds has 2 top cells" in result.stdout
