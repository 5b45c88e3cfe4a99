"""Tests of eco/spare_map.py on the small plans of tests/cases/spare_map."""

import glob
import itertools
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


# the spare kinds' functions, on the pins of the kit's cells
KIND_FUNCTIONS = {
    "inv": lambda p: not p["A"],
    "buf4": lambda p: p["A"],
    "nand2": lambda p: not (p["A"] and p["B"]),
    "nor2": lambda p: not (p["A"] or p["B"]),
    "aoi21": lambda p: not ((p["A1"] and p["A2"]) or p["B"]),
    "oai21": lambda p: not ((p["A1"] or p["A2"]) and p["B"]),
    "xor2": lambda p: p["A"] != p["B"],
    "xnor2": lambda p: p["A"] == p["B"],
}


def evaluate(mapped, inputs):
    """The mapped gates' outputs for one assignment of the inputs (net -> bool)."""
    values = dict(inputs)
    pending = list(mapped["gates"])
    while pending:
        waiting = []
        for gate in pending:
            pins = {}
            for pin, net in gate["pins"].items():
                if pin == "Y":
                    continue
                if "constant" in net:
                    pins[pin] = net["constant"] == "1"
                elif net["net"] in values:
                    pins[pin] = values[net["net"]]
            if len(pins) == len(gate["pins"]) - 1:
                values[gate["pins"]["Y"]["net"]] = KIND_FUNCTIONS[gate["kind"]](pins)
            else:
                waiting.append(gate)
        assert len(waiting) < len(pending), f"mapped gates with undriven inputs: {[g['name'] for g in waiting]}"
        pending = waiting
    for name, source in mapped["passed"].items():
        values[name] = source["constant"] == "1" if "constant" in source else values[source["net"]]
    return values


def test_gated_flop_gets_its_enable_as_a_hold_term(tmp_path):
    # h[0]'s clock gate gate_en is no root: its spare flop on the root must
    # take D = en ? (a AND b) : Q, with Q = !QN
    result, out = run("plan_gated.json", tmp_path)
    assert result.returncode == 0, result.stdout
    mapped = json.load(open(out))
    assert mapped["flop_d"] == {"h[0]$_DFFE_PP_": {"new": "eco2_h_0_d"}}
    assert mapped["outputs"] == ["eco2_h_0_d", "eco2_net_2"]
    assert mapped["inputs"] == ["a", "b", "eco2_h_0_qn", "en", "rqn0"]
    assert {gate["kind"] for gate in mapped["gates"]} <= SPARE_KINDS
    log = open(tmp_path / "work" / "yosys.log").read()
    assert "0 are unproven" in log
    # the proof holds the script's own hold line: the function is checked here, on every input pattern
    for bits in itertools.product((False, True), repeat=5):
        inputs = dict(zip(mapped["inputs"], bits))
        values = evaluate(mapped, inputs)
        state = not inputs["eco2_h_0_qn"]
        held = (inputs["a"] and inputs["b"]) if inputs["en"] else state
        assert values["eco2_h_0_d"] == held, inputs
        assert values["eco2_net_2"] == (not (inputs["rqn0"] or inputs["eco2_h_0_qn"])), inputs


def test_gated_flop_without_its_enable_is_an_input_error(tmp_path):
    result, _ = run("plan_gated_no_enable.json", tmp_path)
    assert result.returncode == 2, result.stdout
    assert "h[0]$_DFFE_PP_: a gated flop without its gate's enable net" in result.stdout
