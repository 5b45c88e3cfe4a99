"""Tests of ECO 2's edit (flow/eco2/edit.tcl) and its setup report
(flow/eco2/setup_through.tcl) on the small layout of tests/cases/spare_assign.

The case's netlist is made a database with the kit's LEF, the assignment of
eco/spare_assign.py is written for it, and the edit runs in OpenROAD as the
stage runs it. Bad copies of the assignment show the edit's net check fail;
a tight clock and a net that does not exist show the setup report fail.
"""

import glob
import os
import subprocess
import sys

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases", "eco2_edit")
ASSIGN_CASES = os.path.join(ROOT, "tests", "cases", "spare_assign")
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
LIB_DIR = os.path.join(FLOW_HOME, "platforms", "asap7", "lib", "NLDM")


def liberty():
    paths = sorted(glob.glob(os.path.join(LIB_DIR, "asap7sc7p5t_*_RVT_TT_nldm_2*.lib.gz")))
    paths += [os.path.join(LIB_DIR, f"asap7sc7p5t_SEQ_{vt}_TT_nldm_220123.lib") for vt in ("RVT", "LVT")]
    assert len(paths) == 6 and all(os.path.exists(path) for path in paths), f"no kit Liberty in {LIB_DIR}: {paths}"
    return paths


def openroad(script, **env):
    """One OpenROAD session on two threads at most; returns (status, output)."""
    command = ["openroad", "-exit", "-no_splash", "-threads", "1", script]
    result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=300,
                            env=dict(os.environ, FLOW_HOME=FLOW_HOME, **env))
    return result.returncode, result.stdout


@pytest.fixture(scope="module")
def case(tmp_path_factory):
    """The case's database and its assignment (reach 45 um, tie fan-out 8, as tests/test_spare_assign.py)."""
    folder = tmp_path_factory.mktemp("eco2_edit")
    status, output = openroad(os.path.join(CASES, "make_odb.tcl"),
                              CASE_VERILOG=os.path.join(ASSIGN_CASES, "layout.v"), CASE_ODB=str(folder / "start.odb"))
    assert status == 0, output
    command = [sys.executable, os.path.join(ROOT, "eco", "spare_assign.py"),
               "--plan", os.path.join(ASSIGN_CASES, "plan.json"), "--mapped", os.path.join(ASSIGN_CASES, "mapped.json"),
               "--layout", os.path.join(ASSIGN_CASES, "layout.v"), "--def", os.path.join(ASSIGN_CASES, "layout.def"),
               "--liberty", *liberty(), "--reach-um", "45", "--tie-fanout", "8",
               "--out", str(folder / "assign.json"), "--tcl", str(folder / "assign.tcl"),
               "--alias", str(folder / "alias.json"), "--report", str(folder / "spares.txt")]
    result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=120)
    assert result.returncode == 0, result.stdout
    return folder


def edit(folder, assign_tcl, name):
    out = folder / f"{name}.odb"
    record = folder / f"{name}.txt"
    status, output = openroad(os.path.join(ROOT, "flow", "eco2", "edit.tcl"), ECO2_IN=str(folder / "start.odb"),
                              ECO2_OUT=str(out), ECO2_ASSIGN_TCL=str(assign_tcl), ECO2_RECORD=str(record))
    return status, output, out, record


@pytest.fixture(scope="module")
def edited(case):
    status, output, out, record = edit(case, case / "assign.tcl", "edit")
    assert status == 0, output
    return out, record, output


def test_edit_record(edited):
    out, record, output = edited
    assert open(record).read().splitlines() == [
        "spare_flops 1", "spare_gates 5", "registers_rewired 1", "gates_tied_off 1", "pins_moved 20",
        "nets_touched 13", "nets_removed 1", "tied_off_dont_touch 1", "tied_off_tie_nets_dont_touch 1",
        "nets_without_driver 0"]
    assert "edit: net check: every touched net with loads has one driver" in output


def test_edit_connections_and_dont_touch(edited):
    out, record, output = edited
    status, facts = openroad(os.path.join(CASES, "inspect.tcl"), CASE_ODB=str(out))
    assert status == 0, facts
    lines = set(facts.splitlines())
    for line in [
            # r[1] reads the spare NOR2; h[0]'s spare flop takes its hold term and keeps its scan link
            "r1_D eco2_net_2", "r1_D_driver spare_nor2_i01_0/Y",
            "h0_spare_D eco2_h_0_d driver spare_inv_i01_0/Y", "h0_spare_QN so",
            # the tied-off gate: inputs on the tie net, output cut, its old net gone, dont_touch, marked
            "dead_A spare_tie_i00_0 dead_B spare_tie_i00_0 dead_Y -", "net__1_ gone",
            "dead_dont_touch 1", "dead_property 1",
            "tie spare_tie_i00_0 dont_touch 1", "tie spare_tie_i01_1 dont_touch 1",
            "used spare_nor2_i01_0 dont_touch 1", "used spare_dffcore_i01_0 dont_touch 1"]:
        assert line in lines, (line, facts)


def test_an_output_port_on_a_spare_flops_qn_net_is_a_load(edited):
    # the spare flop's QN net so ends at the output port so: the port is no second driver
    out, record, output = edited
    assert "several drivers" not in output


def bad_copy(case, name, drop):
    """assign.tcl without the one line that holds drop."""
    lines = open(case / "assign.tcl").read().splitlines()
    kept = [line for line in lines if drop not in line]
    assert len(kept) == len(lines) - 1, drop
    path = case / f"{name}.tcl"
    path.write_text("\n".join(kept) + "\n")
    return path


@pytest.mark.parametrize("name, drop, net", [
    # E2R-11's case: the tied-off gate's output is cut while r[1]/D, not rewired, stays on it
    ("no_rewire", "lappend eco_spare_rewires", "_1_ (1 loads)"),
    # one driver removed: r[1]/D moves to eco2_net_2, whose spare NOR2 is not connected
    ("no_driver", "lappend eco_spare_gates [list {spare_nor2_i01_0}", "eco2_net_2 (1 loads)"),
])
def test_a_net_with_loads_and_no_driver_fails_the_edit(case, name, drop, net):
    status, output, out, record = edit(case, bad_copy(case, name, drop), name)
    assert status != 0, output
    assert "edit: FAIL net check: 1 nets with loads and no driver, 0 nets with several drivers" in output
    assert f"edit: FAIL no driver: {net}" in output
    assert not out.exists() and not record.exists()


def setup_through(case, edited_odb, sdc, assign_tcl, name, margin="0"):
    record = case / f"{name}.txt"
    status, output = openroad(os.path.join(ROOT, "flow", "eco2", "setup_through.tcl"),
                              ECO2_SETUP_IN=str(edited_odb), ECO2_SETUP_BEFORE=str(case / "start.odb"),
                              ECO2_SETUP_SPEF=os.path.join(CASES, "case.spef"), ECO2_SETUP_SDC=os.path.join(CASES, sdc),
                              ECO2_SETUP_CORNER="SS", ECO2_ASSIGN_TCL=str(assign_tcl), ECO2_SETUP_MARGIN=margin,
                              ECO2_SETUP_RECORD=str(record))
    return status, output, record


def record_rows(record):
    return {line.split()[0]: line.split()[1:] for line in open(record).read().splitlines()
            if not line.startswith("#") and not line.startswith("FAIL")}


def test_setup_through_each_net_that_gained_pins(case, edited):
    status, output, record = setup_through(case, edited[0], "case.sdc", case / "assign.tcl", "setup")
    assert status == 0, output
    rows = record_rows(record)
    assert sorted(rows) == ["a", "b", "en", "rqn0", "so"]
    # worst path through each driver: the input ports, r[0]'s QN and the spare flop's QN
    assert rows["en"][1] == "spare_dffcore_i01_0/D"
    assert rows["rqn0"][1] == "r[1]$_DFF_P_/D"
    assert rows["so"][1] == "spare_dffcore_i01_0/D"
    for net, (slack, endpoint, before, after) in rows.items():
        assert float(slack) > 150, (net, slack)
        # the case is not routed: no wire before or after
        assert (before, after) == ("unrouted", "unrouted"), net
    assert "setup_through: every path through the 5 nets meets 0 ps of setup slack at SS" in output


def test_setup_under_the_margin_fails(case, edited):
    # the bad input: a 120 ps clock, 180 ps less than case.sdc's; en's worst path keeps +5.2 ps
    status, output, record = setup_through(case, edited[0], "case_tight.sdc", case / "assign.tcl", "setup_tight")
    assert status != 0, output
    failures = [line for line in open(record).read().splitlines() if line.startswith("FAIL ")]
    assert sorted(line.split()[1] for line in failures) == ["a:", "b:", "rqn0:", "so:"], failures
    assert "FAIL so: -25.00 ps through spare_dffcore_i01_0/QN at spare_dffcore_i01_0/D, under 0 ps" in failures
    assert "FAIL setup_through: rqn0: " in output
    assert float(record_rows(record)["en"][0]) > 0


def test_a_net_that_is_not_in_the_database_fails(case, edited):
    path = case / "assign_unknown_net.tcl"
    path.write_text(open(case / "assign.tcl").read() + "lappend eco_spare_reused_nets {no_such_net}\n")
    status, output, record = setup_through(case, edited[0], "case.sdc", path, "setup_unknown")
    assert status != 0, output
    assert "FAIL setup_through: no_such_net: no such net in" in output
    assert len(record_rows(record)) == 5
