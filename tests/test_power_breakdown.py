# Tests of scripts/power_breakdown.py on the made-up run of tests/cases/power_breakdown

import shutil
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases" / "power_breakdown"
RUN = CASES / "run"
BAD = CASES / "bad"
LIMITS = CASES / "limits.toml"


def run(folder, *extra):
    command = [sys.executable, str(ROOT / "scripts" / "power_breakdown.py"), "--run", str(folder),
               "--limits", str(LIMITS), "--clock-port", "clk_core", "--clock-port", "tck",
               "--supply-v", "0.7", "--min-quiet-flops", "2", *extra]
    result = subprocess.run(command, capture_output=True, text=True, timeout=60)
    print(result.stdout, result.stderr)
    return result.returncode, result.stdout


def row(output, label):
    # the figures of the first table row that starts with the label
    for line in output.splitlines():
        if line.startswith(label + " ") and not line.startswith("power_breakdown"):
            return line[len(label):].split()
    raise AssertionError(f"no row {label}")


def with_file(tmp_path, replacements):
    # a copy of the run folder with some files replaced by those of bad/
    folder = tmp_path / "run"
    shutil.copytree(RUN, folder)
    for target, source in replacements.items():
        shutil.copy(BAD / source, folder / target)
    return folder


def test_groups_add_up_to_the_report():
    code, output = run(RUN)
    assert code == 0
    # cells, internal, switching, leakage, fixed, total (mW), share
    assert row(output, "clock tree buffers and inverters") == ["7", "1.300", "19.000", "0.062", "0.000", "20.362", "50.5%"]
    assert row(output, "  clock ports' buffers and clock mux")[:6] == ["3", "0.300", "3.000", "0.012", "0.000", "3.312"]
    assert row(output, "clock gates")[:6] == ["3", "0.600", "7.000", "0.030", "0.000", "7.630"]
    assert row(output, "  root gates")[:6] == ["2", "0.500", "6.000", "0.020", "0.000", "6.520"]
    assert row(output, "registers")[:6] == ["4", "2.600", "0.500", "0.004", "0.000", "3.104"]
    assert row(output, "hold buffers")[:6] == ["2", "0.100", "0.200", "0.002", "0.000", "0.302"]
    assert row(output, "spare cells")[:6] == ["4", "1.275", "0.000", "0.005", "0.000", "1.280"]
    # the SRAM's fixed 1.2 mW comes from the limits file, on top of its rows
    assert row(output, "SRAMs")[:6] == ["1", "3.000", "0.100", "1.000", "1.200", "5.300"]
    assert row(output, "combinational logic")[:6] == ["6", "0.560", "1.210", "0.018", "0.000", "1.788"]
    assert row(output, "  repair buffers (place, wire, load_slew)")[:6] == ["2", "0.100", "0.400", "0.002", "0.000", "0.502"]
    assert row(output, "port buffers, ties, other")[:6] == ["8", "0.120", "0.430", "0.005", "0.000", "0.555"]
    assert row(output, "  physical cells (fill, decap, tap)")[:1] == ["3"]
    assert row(output, "total")[:6] == ["35", "9.555", "28.440", "1.126", "1.200", "40.321"]
    assert "power_breakdown: PASS, total 40.321 mW equals report.json power_mw 40.321 mW" in output


def test_leakage_by_threshold_class():
    code, output = run(RUN)
    assert code == 0
    lines = output.splitlines()
    start = lines.index("Leakage by threshold class, mW (cells)")
    total = [line for line in lines[start:] if line.startswith("total ")][0]
    assert total.split()[1:] == ["0.018", "(", "18)", "0.008", "(", "4)", "0.100", "(", "9)", "1.000", "(", "1)"]


def test_clock_nets_and_register_clock_pins():
    code, output = run(RUN)
    assert code == 0
    # wire: 0.5 C V^2 x transitions/s of each driver, from the SPEF's pF and the activity file
    assert row(output, "all clock nets") == ["10", "25.000", "26.000", "8.544", "17.456"]
    assert row(output, "leaf nets (to register and SRAM clock pins)") == ["4", "16.000", "16.000", "5.696", "10.304"]
    assert "clock pins reached: 6 register pins (spare flops included), 1 SRAM pins" in output
    # the two spare flops with D tied set 400 fJ a clock transition
    assert "2 flops with D and outputs still; clock pin energy 400.0000 fJ per transition" in output
    assert row(output, "clk_core, behind unit gates") == ["2", "250.0", "1.000", "0.400", "0.600"]
    assert row(output, "clk_div2, not gated") == ["1", "531.2", "0.600", "0.425", "0.175"]
    assert row(output, "source, ahead of root gates, not gated") == ["1", "1062.5", "1.000", "0.850", "0.150"]
    assert row(output, "all registers")[-3:] == ["2.600", "1.675", "0.925"]


@pytest.mark.parametrize("replacements, code, reason", [
    ({"layout/final.v": "unclassified.v", "power/instances.tsv": "unclassified.tsv"}, 1,
     "unclassified instance mystery_0 (BUFx2_ASAP7_75t_L)"),
    ({"layout/final.v": "stray_tree_buffer.v", "power/instances.tsv": "stray_tree_buffer.tsv"}, 1,
     "clock_clk_core_leaf_9 (BUFx2_ASAP7_75t_L) is named or made as a clock cell and is on no clock path"),
    ({"layout/final.v": "clock_to_data.v"}, 1,
     "clock net clock_clk_core_leaf_0_net reaches u_vit_a/_30_/B (NAND2x1_ASAP7_75t_SL), which is no clock pin"),
    ({"report.json": "report_off.json"}, 1,
     "total 40.321 mW, report.json power_mw 40.421 mW (-0.100, allowed 0.01 mW)"),
    ({"power/instances.tsv": "unread.tsv"}, 2, "line 18: unread figure"),
    ({"parasitics/TT.spef": "pin_cap.spef"}, 1, "so its caps may hold pins"),
    ({"power/instances.tsv": "unclassified.tsv"}, 1, "mystery_0 (BUFx2_ASAP7_75t_L) is in the tsv and not in the netlist"),
])
def test_bad_inputs_fail(tmp_path, replacements, code, reason):
    returned, output = run(with_file(tmp_path, replacements))
    assert returned == code
    assert "FAIL" in output
    assert reason in output
    assert "PASS" not in output


def test_too_few_still_flops_fail():
    code, output = run(RUN, "--min-quiet-flops", "3")
    assert code == 1
    assert "2 flops of SDFHx1_ASAP7_75t_L hold their data, 3 are needed" in output


def test_missing_file_fails(tmp_path):
    folder = with_file(tmp_path, {})
    (folder / "activity" / "activity.tcl").unlink()
    code, output = run(folder)
    assert code == 2
    assert "FAIL, cannot read the run" in output
