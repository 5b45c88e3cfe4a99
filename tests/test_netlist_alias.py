"""Tests of eco/netlist_diff.py --alias and --prefix (ECO 2) on tests/cases/netlist_alias."""

import glob
import json
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases", "netlist_alias")
SCRIPT = os.path.join(ROOT, "eco", "netlist_diff.py")
# The kit's TT Liberty; a machine without it fails these tests. The spare
# flops are SDFHx1_ASAP7_75t_L (flow/spares.tcl), so the LVT SEQ file is read too.
LIB_DIR = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lib", "NLDM")


def liberty():
    paths = sorted(glob.glob(os.path.join(LIB_DIR, "asap7sc7p5t_*_RVT_TT_nldm_2*.lib.gz")))
    paths += [os.path.join(LIB_DIR, f"asap7sc7p5t_SEQ_{vt}_TT_nldm_220123.lib") for vt in ("RVT", "LVT")]
    assert len(paths) == 6 and all(os.path.exists(path) for path in paths), f"no kit Liberty in {LIB_DIR}: {paths}"
    return paths


def case(name):
    return os.path.join(CASES, name)


def run(old, new, *extra):
    command = [sys.executable, SCRIPT, "--old", case(old), "--new", case(new), "--liberty", *liberty(), *extra]
    return subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=120)


def test_held_spare_flop_equals_the_gated_register():
    # spare on the root with D = en ? d : Q against the synthesized flop behind gate_en with D = d
    result = run("eco_held.v", "patched.v", "--alias", case("alias.json"), "--expect-same")
    assert result.returncode == 0, result.stdout
    assert "registers whose next state changed: 0\n" in result.stdout
    assert "new registers: 0\n" in result.stdout
    assert "PASS: every register's next state and every output agree" in result.stdout


def test_spare_flop_without_the_hold_term_is_a_change():
    # the bad input: D = d on a root-clocked spare loads on every edge
    result = run("eco_no_hold.v", "patched.v", "--alias", case("alias.json"), "--expect-same")
    assert result.returncode == 1, result.stdout
    assert "registers whose next state changed: 1\n  h[0]\n" in result.stdout
    assert "FAIL: the netlists differ" in result.stdout


def test_spare_flop_with_the_enable_inverted_is_a_change():
    # the bad input: D = en ? Q : d holds when the gate would load
    result = run("eco_inverted_hold.v", "patched.v", "--alias", case("alias.json"), "--expect-same")
    assert result.returncode == 1, result.stdout
    assert "registers whose next state changed: 1\n  h[0]\n" in result.stdout
    assert "FAIL: the netlists differ" in result.stdout


def test_spare_flop_on_another_tree_is_a_change():
    # the right hold term on the div4 tree's spare flop: its next state is
    # taken on the div4 root's edges, the synthesized h[0]'s on the core root's
    result = run("eco_wrong_tree.v", "patched.v", "--alias", case("alias_wrong_tree.json"), "--expect-same")
    assert result.returncode == 1, result.stdout
    # listed as changed, or with a changed clock enable
    assert "\n  h[0]\n" in result.stdout, result.stdout


def proof_verdicts(work_dir):
    """The Yosys verdicts of the one proof run under work_dir."""
    logs = glob.glob(os.path.join(str(work_dir), "netlist_diff_*", "prove.log"))
    assert len(logs) == 1, logs
    return re.findall(r"SAT proof finished - (no model found: SUCCESS|model found: FAIL)", open(logs[0]).read())


def test_proof_of_the_held_spare_flop_in_its_effective_next_state(tmp_path):
    # step 5 of the ECO 2 stage: --prove covers the aliased register too
    result = run("eco_held.v", "patched.v", "--alias", case("alias.json"), "--prove", "h*", "r*",
                 "--work-dir", str(tmp_path), "--expect-same")
    assert result.returncode == 0, result.stdout
    assert "next state proven equal by SAT (Yosys) for 3 registers: h[0] r[0] r[1]\n" in result.stdout
    assert "  of them spare flops of --alias, proven in their effective next state ENA ? D : Q: 1 (h[0])\n" in result.stdout
    assert proof_verdicts(tmp_path) == ["no model found: SUCCESS"] * 3


def test_hold_term_with_its_enable_tied_to_1_fails_the_proof(tmp_path):
    # the bad copy of E2R-6: the spare flop loads on every root edge
    result = run("eco_enable_tied.v", "patched.v", "--alias", case("alias.json"), "--prove", "h*",
                 "--work-dir", str(tmp_path), "--expect-same")
    assert result.returncode == 1, result.stdout
    assert "next state proven equal by SAT (Yosys) for 0 registers: \n" in result.stdout
    assert "registers whose next state changed: 1\n  h[0]\n" in result.stdout
    assert proof_verdicts(tmp_path) == ["model found: FAIL"]


def rare_enable_netlist(path, width):
    """eco_held.v with the hold term's enable en OR (e0 AND ... AND e{width-1}).

    The spare flop then loads, where it should hold, only when every e is 1
    and en is 0: the random patterns do not draw that, the proof finds it.
    """
    text = open(case("eco_held.v")).read().split("\n")
    body = [line for line in text if not line.startswith("//")]
    inputs = [f"e{index}" for index in range(width)]
    out = ["// written by tests/test_netlist_alias.py (rare_enable_netlist) from eco_held.v"]
    for line in body:
        if line.startswith("module top ("):
            line = line.replace(");", ", " + ", ".join(inputs) + ");")
        if line.strip() == "endmodule":
            out += [f"  input {name};" for name in inputs]
            out += [f"  wire t{index};" for index in range(1, width)]
            out.append("  wire en_rare;")
            out.append(f"  AND2x2_ASAP7_75t_R a1 (.A({inputs[0]}), .B({inputs[1]}), .Y(t1));")
            for index in range(2, width):
                out.append(f"  AND2x2_ASAP7_75t_R a{index} (.A(t{index - 1}), .B({inputs[index]}), .Y(t{index}));")
            out.append(f"  OR2x2_ASAP7_75t_R o_rare (.A(en), .B(t{width - 1}), .Y(en_rare));")
        line = line.replace("spare_nor2_i00_0 (.A(en)", "spare_nor2_i00_0 (.A(en_rare)")
        line = line.replace("spare_aoi21_i00_0 (.A1(en)", "spare_aoi21_i00_0 (.A1(en_rare)")
        out.append(line)
    path.write_text("\n".join(out))


def test_rare_enable_escapes_simulation_but_not_the_proof(tmp_path):
    rare = tmp_path / "eco_rare_enable.v"
    rare_enable_netlist(rare, 200)
    assert open(rare).read().count("en_rare") == 4
    simulated = run(str(rare), "patched.v", "--alias", case("alias.json"), "--expect-same")
    assert simulated.returncode == 0, simulated.stdout
    proven = run(str(rare), "patched.v", "--alias", case("alias.json"), "--prove", "h*",
                 "--work-dir", str(tmp_path), "--expect-same")
    assert proven.returncode == 1, proven.stdout
    assert "registers whose next state changed: 1\n  h[0]\n" in proven.stdout


def test_prefix_names_the_new_cells_and_nets(tmp_path):
    plan_path = tmp_path / "plan.json"
    tcl_path = tmp_path / "plan.tcl"
    report_path = tmp_path / "diff.txt"
    result = run("layout.v", "patched.v", "--layout", case("layout.v"), "--prefix", "eco2",
                 "--work-dir", str(tmp_path), "--plan", str(plan_path), "--plan-tcl", str(tcl_path),
                 "--out", str(report_path))
    assert result.returncode == 0, result.stdout
    plan = json.load(open(plan_path))
    # r[1] changed (it reads h[0]), h[0] is new: two gates and one flop
    assert [cell["source"] for cell in plan["cells"]] == ["_22_", "_21_"]
    assert [flop["name"] for flop in plan["flops"]] == ["h[0]$_DFFE_PP_"]
    for cell in plan["cells"]:
        assert cell["name"].startswith("eco2_"), cell
        assert cell["pins"][cell["output"]]["new"].startswith("eco2_net_"), cell
    assert plan["flops"][0]["pins"]["QN"] == {"new": "eco2_h_0_qn"}
    assert plan["rewires"] == [{"instance": "r[1]$_DFF_P_", "pin": "D", "ref": {"new": "eco2_net_2"}}]
    # the new flop's clock: gate_en of the layout, not a root
    assert plan["flops"][0]["clock"]["gate"] == "gate_en"
    assert plan["flops"][0]["clock"]["root"] is False
    assert plan["remove"] == ["_11_"]
    # the default prefix is eco1: no name keeps it
    for path in (plan_path, tcl_path, report_path):
        assert "eco1_" not in open(path).read(), path
    assert "lappend eco_plan_flops [list {h[0]$_DFFE_PP_} SDFHx1_ASAP7_75t_R" in open(tcl_path).read()
