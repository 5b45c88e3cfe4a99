# Tests of the project's measure scripts

import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases" / "measure"
PLACED = CASES / "placed.def"
MISCOUNTED = CASES / "miscounted.def"
NO_ROWS = CASES / "no_rows.def"
LEF = CASES / "cells.lef"


def run(script, *arguments):
    command = [sys.executable, str(ROOT / "scripts" / script), *[str(value) for value in arguments]]
    result = subprocess.run(command, capture_output=True, text=True, timeout=60)
    print(result.stdout)
    return result.returncode, result.stdout


# count_cells.py
def test_count_cells_within_limit():
    code, output = run("count_cells.py", PLACED, "--max", 5)
    assert code == 0
    assert "4 standard cells (3 buffers and inverters), 1 macros" in output
    assert "PASS, 5 instances" in output


def test_count_cells_over_limit():
    code, output = run("count_cells.py", PLACED, "--max", 4)
    assert code == 1
    assert "FAIL, 5 instances" in output


@pytest.mark.parametrize("bad_input", [MISCOUNTED, CASES / "absent.def"])
def test_count_cells_unreadable(bad_input):
    code, output = run("count_cells.py", bad_input, "--max", 5)
    assert code == 2
    assert "cannot read" in output


# slvt_share.py
def test_slvt_share_within_limit():
    code, output = run("slvt_share.py", PLACED, "--max", 30)
    assert code == 0
    assert "LVT 2, RVT 1, SLVT 1" in output
    assert "PASS, SLVT 25.0%" in output


def test_slvt_share_over_limit():
    code, output = run("slvt_share.py", PLACED, "--max", 20)
    assert code == 1
    assert "FAIL, SLVT 25.0%" in output


def test_slvt_share_unreadable():
    code, output = run("slvt_share.py", MISCOUNTED, "--max", 30)
    assert code == 2
    assert "cannot read" in output


# utilization.py
def test_utilization_within_limits():
    code, output = run("utilization.py", PLACED, "--lef", LEF, "--min", 50, "--max", 60)
    assert code == 0
    assert "core 4.320 x 0.540 um" in output
    assert "PASS, 51.2%" in output


def test_utilization_over_limit():
    code, output = run("utilization.py", PLACED, "--lef", LEF, "--max", 50)
    assert code == 1
    assert "over the limit of 50%" in output


def test_utilization_under_limit():
    code, output = run("utilization.py", PLACED, "--lef", LEF, "--min", 55)
    assert code == 1
    assert "under the limit of 55%" in output


def test_utilization_without_rows():
    code, output = run("utilization.py", NO_ROWS, "--lef", LEF, "--max", 60)
    assert code == 2
    assert "no ROW statements" in output


def test_utilization_unknown_master():
    code, output = run("utilization.py", PLACED, "--lef", CASES / "cells_without_sram.lef", "--max", 60)
    assert code == 2
    assert "masters not in the LEF files: sram_small" in output


# check_floorplan.py
def test_check_floorplan_without_database():
    command = [
        "openroad", "-python", "-no_splash", "-exit", str(ROOT / "scripts" / "check_floorplan.py"),
        "--odb", str(CASES / "absent.odb"), "--plan", str(CASES / "absent.json"),
        "--config", str(ROOT / "flow" / "config.mk"), "--max-utilization", "65",
    ]
    result = subprocess.run(command, capture_output=True, text=True, timeout=120)
    print(result.stdout)
    assert result.returncode == 2
    assert "cannot read the inputs" in result.stdout


# stage_times.py
STAGE_LOGS = CASES.parent / "stage_logs"


def test_stage_times_reads_every_end_line():
    code, output = run("stage_times.py", STAGE_LOGS / "complete")
    assert code == 0
    assert "1_2_yosys                             5.6    101     0.58" in output
    assert "3_3_place_gp                         13.0    177     2.12" in output


@pytest.mark.parametrize("bad_input", [STAGE_LOGS / "stopped", STAGE_LOGS / "absent"])
def test_stage_times_fails_on_a_stopped_step_or_no_logs(bad_input):
    code, output = run("stage_times.py", bad_input)
    assert code == 1


# signoff_summary.py
REPORTS = ROOT / "tests" / "cases" / "signoff_report"


def test_signoff_summary_lists_items_not_passed():
    code, output = run("signoff_summary.py", REPORTS / "complete.json")
    assert code == 0
    assert "slack:func/FF/hold  fail  -20 ps at u_a/D" in output
    assert "func/SS/setup" not in output.split("items not passed:")[1]


def test_signoff_summary_without_checks():
    code, _ = run("signoff_summary.py", REPORTS / "no_checks.json")
    assert code != 0
