"""Tests of eco/spare_map.py on the small plans of tests/cases/spare_map."""

import glob
import json
import os
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases", "spare_map")
SCRIPT = os.path.join(ROOT, "eco", "spare_map.py")
# The kit's TT Liberty; a machine without it fails these tests.
LIB_DIR = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lib", "NLDM")
SPARE_KINDS = {"inv", "nand2", "nor2", "aoi21", "oai21", "xor2", "xnor2", "buf4"}


def liberty():
    paths = sorted(glob.glob(os.path.join(LIB_DIR, "asap7sc7p5t_*_RVT_TT_nldm_2*.lib.gz")))
    assert paths, f"no Liberty in {LIB_DIR}"
    return paths


def run(plan, tmp_path):
    out = tmp_path / "mapped.json"
    command = [sys.executable, SCRIPT, "--plan", os.path.join(CASES, plan), "--liberty", *liberty(),
               "--work-dir", str(tmp_path / "work"), "--out", str(out)]
    result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=300)
    return result, out


def test_small_plan_maps_onto_spare_kinds(tmp_path):
    result, out = run("plan_small.json", tmp_path)
    assert result.returncode == 0, result.stdout
    mapped = json.load(open(out))
    assert mapped["inputs"] == ["a", "b", "c"]
    assert mapped["outputs"] == ["eco_net_2"]
    assert mapped["gates"], result.stdout
    assert {gate["kind"] for gate in mapped["gates"]} <= SPARE_KINDS
    # the proof of the mapped module against the plan's gates ran and held
    log = open(tmp_path / "work" / "yosys.log").read()
    assert "0 are unproven" in log


def test_a_plan_that_drives_no_register_is_an_input_error(tmp_path):
    result, _ = run("plan_no_output.json", tmp_path)
    assert result.returncode == 2, result.stdout
    assert "drive no register input" in result.stdout
