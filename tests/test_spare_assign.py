"""Tests of eco/spare_assign.py on the two-island layout of tests/cases/spare_assign."""

import glob
import json
import os
import subprocess
import sys

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases", "spare_assign")
SCRIPT = os.path.join(ROOT, "eco", "spare_assign.py")
# The kit's TT Liberty; a machine without it fails these tests. The spare
# flops are SDFHx1_ASAP7_75t_L (flow/spares.tcl), so the LVT SEQ file is read too.
LIB_DIR = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lib", "NLDM")
# layout.v carries 8 pins on spare_tie_i00_1: full at this fan-out
TIE_FANOUT = "8"


def liberty():
    paths = sorted(glob.glob(os.path.join(LIB_DIR, "asap7sc7p5t_*_RVT_TT_nldm_2*.lib.gz")))
    paths += [os.path.join(LIB_DIR, f"asap7sc7p5t_SEQ_{vt}_TT_nldm_220123.lib") for vt in ("RVT", "LVT")]
    assert len(paths) == 6 and all(os.path.exists(path) for path in paths), f"no kit Liberty in {LIB_DIR}: {paths}"
    return paths


def run(out_dir, plan=None, mapped=None, *extra):
    out_dir.mkdir(parents=True, exist_ok=True)
    outputs = {name: out_dir / name for name in ("assign.json", "assign.tcl", "alias.json", "spares.txt")}
    command = [sys.executable, SCRIPT,
               "--plan", str(plan or os.path.join(CASES, "plan.json")),
               "--mapped", str(mapped or os.path.join(CASES, "mapped.json")),
               "--layout", os.path.join(CASES, "layout.v"), "--def", os.path.join(CASES, "layout.def"),
               "--liberty", *liberty(),
               "--out", str(outputs["assign.json"]), "--tcl", str(outputs["assign.tcl"]),
               "--alias", str(outputs["alias.json"]), "--report", str(outputs["spares.txt"]), *extra]
    result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=120)
    return result, outputs


@pytest.fixture(scope="module")
def assigned(tmp_path_factory):
    """One run on the case's plan: reach 45 um, tie fan-out 8."""
    result, outputs = run(tmp_path_factory.mktemp("assign"), None, None, "--reach-um", "45", "--tie-fanout", TIE_FANOUT)
    assert result.returncode == 0, result.stdout
    return outputs


def test_nearest_free_spare_of_each_kind(assigned):
    result = json.load(open(assigned["assign.json"]))
    flop, = result["flops"]
    assert (flop["register"], flop["spare"], flop["distance_um"]) == ("h[0]", "spare_dffcore_i01_0", 6.0)
    assert flop["held"] is True and flop["enable"] == "en"
    assert flop["d"] == {"new": "eco2_h_0_d"}
    assert (flop["d_tie"], flop["qn_net"]) == ("spare_tie_i01_0", "so")
    taken = {gate["mapped"]: (gate["spare"], gate["distance_um"]) for gate in result["gates"]}
    assert taken == {
        # spare_xor2_i01_1 is nearer (5.92 um) but drives the port u: not free
        "m_xor": ("spare_xor2_i01_0", 17.92),
        # taken first (all three connections placed): island 1's only NOR2
        "m_nor_r1": ("spare_nor2_i01_0", 18.0),
        # then the nearer of island 0's two NOR2 (spare_nor2_i00_0 is at 42.67 um)
        "m_nor_hold": ("spare_nor2_i00_1", 40.67),
        "m_aoi": ("spare_aoi21_i01_0", 21.67),
        "m_inv": ("spare_inv_i01_0", 0.0),
    }


def test_alias_file_names_the_register_of_each_spare_flop(assigned):
    assert json.load(open(assigned["alias.json"])) == {"spare_dffcore_i01_0": "h[0]"}


def test_tcl_lists(assigned):
    lines = open(assigned["assign.tcl"]).read().splitlines()
    assert lines[1:] == [
        "set eco_spare_flops {}",
        "lappend eco_spare_flops [list {spare_dffcore_i01_0} {h[0]} [list new {eco2_h_0_d}]]",
        "set eco_spare_gates {}",
        "lappend eco_spare_gates [list {spare_xor2_i01_0} [list A [list net {a}] B [list net {b}] Y [list new {eco2_map_net_1}]]]",
        "lappend eco_spare_gates [list {spare_nor2_i00_1} [list A [list net {en}] B [list qn {spare_dffcore_i01_0}] "
        "Y [list new {eco2_map_net_2}]]]",
        "lappend eco_spare_gates [list {spare_aoi21_i01_0} [list A1 [list net {en}] A2 [list new {eco2_map_net_1}] "
        "B [list new {eco2_map_net_2}] Y [list new {eco2_map_net_3}]]]",
        "lappend eco_spare_gates [list {spare_inv_i01_0} [list A [list new {eco2_map_net_3}] Y [list new {eco2_h_0_d}]]]",
        "lappend eco_spare_gates [list {spare_nor2_i01_0} [list A [list net {rqn0}] B [list qn {spare_dffcore_i01_0}] "
        "Y [list new {eco2_net_2}]]]",
        "set eco_spare_rewires {}",
        "lappend eco_spare_rewires [list {r[1]$_DFF_P_} D [list new {eco2_net_2}]]",
        "set eco_spare_dead {}",
        "lappend eco_spare_dead [list {_11_} {spare_tie_i00_0}]",
        "set eco_spare_reused_nets {}",
        "lappend eco_spare_reused_nets {a}",
        "lappend eco_spare_reused_nets {b}",
        "lappend eco_spare_reused_nets {en}",
        "lappend eco_spare_reused_nets {rqn0}",
        "lappend eco_spare_reused_nets {so}",
    ]


def test_report_spares_left_by_island(assigned):
    report = open(assigned["spares.txt"]).read()
    assert ("spares left by island (free before the ECO and not used by it):\n"
            "  island   aoi21 dffcore     inv   nand2    nor2    xor2\n"
            "       0       1       1       1       1       1       1\n"
            "       1       0       0       0       1       0       0\n"
            "  total        1       1       1       2       1       1\n") in report
    assert "distance from the centre of the connections: at most 40.67 um, mean 17.38 um (reach 45.0 um)" in report
    assert "  r[1]$_DFF_P_/D: _1_ -> eco2_net_2\n" in report


def test_dead_gate_goes_to_the_nearest_tie_net_with_room(assigned):
    result = json.load(open(assigned["assign.json"]))
    dead, = result["dead"]
    # spare_tie_i00_1 is nearer (3 um) but carries 8 pins of 8
    assert dead["instance"] == "_11_"
    assert (dead["tie"], dead["tie_distance_um"]) == ("spare_tie_i00_0", 10.0)
    assert (dead["inputs"], dead["outputs"]) == (["A", "B"], ["Y"])
    assert dead["input_nets"] == ["a", "rqn0"] and dead["output_nets"] == ["_1_"]
    # spare_tie_i00_0: 5 pins, 2 left with spare_nor2_i00_1, 2 come with _11_
    assert result["tie_loads"]["spare_tie_i00_0"] == 5
    assert result["tie_loads"]["spare_tie_i00_1"] == 8
    report = open(assigned["spares.txt"]).read()
    assert "  _11_ (NOR2x1_ASAP7_75t_R): inputs A B to spare_tie_i00_0 (10.0 um), outputs Y cut\n" in report


def test_dead_gate_takes_the_nearest_tie_net_when_it_has_room(tmp_path):
    # the same inputs with room on spare_tie_i00_1: the choice above was the fan-out's
    result, outputs = run(tmp_path, None, None, "--reach-um", "45", "--tie-fanout", "10")
    assert result.returncode == 0, result.stdout
    dead, = json.load(open(outputs["assign.json"]))["dead"]
    assert (dead["tie"], dead["tie_distance_um"]) == ("spare_tie_i00_1", 3.0)


def test_a_kind_that_runs_out_is_an_input_error(tmp_path):
    # three XOR2 gates: the layout has three XOR2 spares, one of them in use
    mapped = json.load(open(os.path.join(CASES, "mapped.json")))
    for suffix in ("b", "c"):
        mapped["gates"].append({"name": f"m_xor_{suffix}", "kind": "xor2", "master": "XOR2x1_ASAP7_75t_R",
                                "pins": {"A": {"net": "a"}, "B": {"net": "b"}, "Y": {"net": f"$abc$1$xor_{suffix}"}}})
    path = tmp_path / "mapped_three_xor.json"
    path.write_text(json.dumps(mapped))
    result, outputs = run(tmp_path / "out", None, path, "--reach-um", "45", "--tie-fanout", TIE_FANOUT)
    assert result.returncode == 2, result.stdout
    assert "FAIL: no free spare xor2 left" in result.stdout
    assert not outputs["alias.json"].exists()


def test_a_spare_beyond_the_reach_is_an_input_error(tmp_path):
    result, outputs = run(tmp_path, None, None, "--reach-um", "20", "--tie-fanout", TIE_FANOUT)
    assert result.returncode == 2, result.stdout
    assert "FAIL: 2 spares further than 20.0 um from their connections" in result.stdout
    assert "('spare_nor2_i00_1', 40.67)" in result.stdout and "('spare_aoi21_i01_0', 21.67)" in result.stdout
    assert not outputs["alias.json"].exists()


def test_a_missing_instance_is_an_input_error(tmp_path):
    plan = json.load(open(os.path.join(CASES, "plan.json")))
    plan["remove"].append("_99_")
    path = tmp_path / "plan_missing.json"
    path.write_text(json.dumps(plan))
    result, _ = run(tmp_path / "out", path, None, "--reach-um", "45", "--tie-fanout", TIE_FANOUT)
    assert result.returncode == 2, result.stdout
    assert "FAIL: gate _99_ of the plan's removal list is not in the layout" in result.stdout


def test_report_lists_each_layout_net_that_gains_pins_with_its_taps_and_wire(assigned):
    # E2R-9: the reused nets and the spare flop's QN net, each new pin from
    # the nearest placed pin that the net keeps or has just gained
    report = open(assigned["spares.txt"]).read()
    assert "layout nets that gain pins: 5, 7 pins, about 140.00 um of wire\n" in report
    assert ("  a: driver port a, 2 loads kept, 1 leave; gains 1, about 12.00 um\n"
            "    spare_xor2_i01_0/A from spare_xor2_i01_1/A, 12.00 um\n") in report
    # en gains two pins: the second taps gate_en/ENA, 44 um, no nearer than the first new pin
    assert ("  en: driver port en, 1 loads kept; gains 2, about 66.00 um\n"
            "    spare_aoi21_i01_0/A1 from gate_en/ENA, 22.00 um\n"
            "    spare_nor2_i00_1/A from gate_en/ENA, 44.00 um\n") in report
    # the spare flop's QN stays on the scan chain (port so) and gains the ECO's gates
    assert ("  so: driver spare_dffcore_i01_0/QN, 1 loads kept; gains 2, about 42.00 um\n"
            "    spare_nor2_i01_0/B from spare_dffcore_i01_0/QN, 2.00 um\n"
            "    spare_nor2_i00_1/B from spare_dffcore_i01_0/QN, 40.00 um\n") in report
    reused = json.load(open(assigned["assign.json"]))["reused_nets"]
    assert [net["net"] for net in reused] == ["a", "b", "en", "rqn0", "so"]


def test_report_lists_the_tied_off_gates_by_master_and_the_cut_nets(assigned):
    # E2R-11: masters for the next ECO, and the pins left on each cut output net
    report = open(assigned["spares.txt"]).read()
    assert "  by master: NOR2x1_ASAP7_75t_R 1\n" in report
    assert ("output nets cut, with the pins left on them after the edit: 1\n"
            "  _1_ (from _11_): none, the net goes\n") in report


def test_a_cut_output_net_that_keeps_a_load_is_an_input_error(tmp_path):
    # the bad input: without the rewire, r[1]/D stays on _1_, whose driver _11_ is cut
    plan = json.load(open(os.path.join(CASES, "plan.json")))
    plan["rewires"] = []
    path = tmp_path / "plan_no_rewire.json"
    path.write_text(json.dumps(plan))
    result, outputs = run(tmp_path / "out", path, None, "--reach-um", "45", "--tie-fanout", TIE_FANOUT)
    assert result.returncode == 2, result.stdout
    assert ("FAIL: 1 cut output nets keep pins and would have no driver: _1_ (from _11_): r[1]$_DFF_P_/D"
            in result.stdout)
    assert not outputs["assign.tcl"].exists()


def test_report_gives_the_spares_left_near_each_changed_register(assigned):
    # E2R-10: r[1] (rewired) at (12, 16) and h[0] on spare_dffcore_i01_0 at (50, 8), reach 45 um
    report = open(assigned["spares.txt"]).read()
    assert ("  register                                                place   aoi21 dffcore     inv   nand2    nor2    xor2\n"
            "  r[1]$_DFF_P_                                     (12.0, 16.0)       1       1       1       1       1       1\n"
            "  h[0] (spare_dffcore_i01_0)                        (50.0, 8.0)       1       1       1       2       1       1\n") in report
    assert ("  r[1]$_DFF_P_                                    10.00     none     none\n"
            "  h[0] (spare_dffcore_i01_0)                      40.00     none     none\n") in report


def test_spares_beyond_the_reach_are_not_counted_near_a_register(tmp_path):
    # the same assignment with reach 41 um: of island 0's spares left, spare_nor2_i00_0 lies
    # 42 um from h[0]'s spare flop at (50, 8), the others 34 to 40 um
    result, outputs = run(tmp_path, None, None, "--reach-um", "41", "--tie-fanout", TIE_FANOUT)
    assert result.returncode == 0, result.stdout
    rows = json.load(open(outputs["assign.json"]))["near_registers"]
    near = {row["register"]: row["within"] for row in rows}
    assert near["h[0] (spare_dffcore_i01_0)"] == {"aoi21": 1, "dffcore": 1, "inv": 1, "nand2": 2, "xor2": 1}
