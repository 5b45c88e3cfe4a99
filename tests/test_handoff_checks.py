# Tests of the hand-off scripts and checks, each on a good and a bad input

import hashlib
import json
import os
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
SCRIPTS = ROOT / "flow" / "handoff"
CASES = ROOT / "tests" / "cases" / "handoff"
PIN_LAYERS = ["M1", "M4", "M7"]


def run(script, *arguments):
    command = [sys.executable, str(SCRIPTS / script), *[str(value) for value in arguments]]
    result = subprocess.run(command, capture_output=True, text=True, timeout=60)
    print(result.stdout, result.stderr)
    return result.returncode, result.stdout + result.stderr


def edited(tmp_path, name, old, new):
    """A copy of a case with one text replaced."""
    text = (CASES / name).read_text()
    assert old in text
    path = tmp_path / name
    path.write_text(text.replace(old, new, 1))
    return path


# lef_cover.py and check_pins.py
@pytest.fixture
def cover_lef(tmp_path):
    out = tmp_path / "cover.lef"
    code, output = run("lef_cover.py", "--lef", CASES / "block.lef", "--tech-lef", CASES / "tech.lef", "--out", out)
    assert code == 0
    return out


def check_pins(lef, netlist=CASES / "block.v", liberty=CASES / "block.lib", gds=CASES / "block_gds.json"):
    return run("check_pins.py", "--cell", "block", "--lef", lef, "--netlist", netlist,
               "--netlist-pg", CASES / "block_pg.v", "--liberty", liberty, "--gds-pins", gds,
               "--obstruction-layers", *PIN_LAYERS)


def test_check_pins_agree(cover_lef):
    code, output = check_pins(cover_lef)
    assert code == 0
    assert "check_pins: PASS (7 of 7 checks pass)" in output


def test_check_pins_cover_over_pins():
    code, output = check_pins(CASES / "block.lef")
    assert code == 1
    assert "clk: an obstruction on M4" in output


def test_check_pins_renamed_lef_pin(tmp_path, cover_lef):
    lef = tmp_path / "renamed.lef"
    lef.write_text(cover_lef.read_text().replace("PIN q\n", "PIN qq\n").replace("END q\n", "END qq\n"))
    code, output = check_pins(lef)
    assert code == 1
    assert "q missing in" in output
    assert "label q in the GDS names no LEF pin" in output


def test_check_pins_moved_gds_pin(tmp_path, cover_lef):
    gds = edited(tmp_path, "block_gds.json", "[9.916, 2.488, 10.0, 2.512]", "[9.916, 3.448, 10.0, 3.472]")
    code, output = check_pins(cover_lef, gds=gds)
    assert code == 1
    assert "q: LEF shape M4" in output


def test_check_pins_direction(tmp_path, cover_lef):
    netlist = edited(tmp_path, "block.v", " output q;", " input q;")
    code, output = check_pins(cover_lef, netlist=netlist)
    assert code == 1
    assert "q is input in" in output


def test_check_pins_liberty_supply(tmp_path, cover_lef):
    liberty = edited(tmp_path, "block.lib", "pg_type : primary_power;", "pg_type : primary_ground;")
    code, output = check_pins(cover_lef, liberty=liberty)
    assert code == 1
    assert "VDD is ground in" in output


def test_check_pins_unreadable(tmp_path):
    code, output = check_pins(tmp_path / "absent.lef")
    assert code == 1
    assert "could not be read" in output


# check_sdc.py
@pytest.mark.parametrize("sdc, log, expected", [
    ("block_func_SS.sdc", "load_sdc_clean.log", 0),
    ("block_func_SS.sdc", "load_sdc_unmatched.log", 1),
    ("block_func_SS.sdc", "load_sdc_stopped.log", 1),
    ("block_func_SS.sdc", "load_sdc_unclocked.log", 1),
    ("block_sourcing.sdc", "load_sdc_clean.log", 1),
])
def test_check_sdc(sdc, log, expected):
    code, output = run("check_sdc.py", "--sdc", CASES / sdc, "--log", CASES / log)
    assert code == expected
    if log == "load_sdc_unmatched.log":
        assert "'dd[0]' not found" in output
    if log == "load_sdc_unclocked.log":
        assert "2 of 2 registers have no rising clock, among them u_flop0/CLK, u_flop1/CLK" in output
    if expected == 0:
        assert "2 of 2 registers with a rising clock" in output


@pytest.mark.parametrize("old, new", [
    ("load_sdc: registers 2, with a rising clock 2\n", ""),
    ("load_sdc: registers 2, with a rising clock 2", "load_sdc: registers 0, with a rising clock 0"),
])
def test_check_sdc_register_count(tmp_path, old, new):
    log = edited(tmp_path, "load_sdc_clean.log", old, new)
    code, output = run("check_sdc.py", "--sdc", CASES / "block_func_SS.sdc", "--log", log)
    assert code == 1
    assert ("has no register count" in output) if not new else ("the netlist has no register" in output)


# The hand-off's shift SDC on a netlist with two scan flops below a root and a
# unit clock gate (shift_case.v), loaded in OpenSTA as the hand-off loads it.
# Written from anthem_mlse_shift.sdc alone, as release 1.4's hand-off was,
# the case on scan_en shuts the gates' rising arc: no register has a rising
# clock, no path ends at an SI pin, and the check fails. Written from the
# flow's view of shift mode, with the gates' SE pins unknown first, both
# flops are clocked and each SI pin has its setup and hold ends.
SHIFT_LIBS = [os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lib", "NLDM", name)
              for name in ("asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib", "asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz",
                           "asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz", "fakeram7_256x32.lib")]


@pytest.mark.parametrize("source, expected, clocked, ends", [
    ("anthem_mlse_shift.sdc", 1, 0, 0),
    ("anthem_mlse_shift_flow.sdc", 0, 2, 2),
])
def test_check_sdc_shift_registers(tmp_path, source, expected, clocked, ends):
    sdc = tmp_path / "shift_case_shift_SS.sdc"
    code, output = run("write_sdc.py", "--sdc", ROOT / "constraints" / source,
                       "--timing", CASES / "shift_timing.json", "--out", sdc)
    assert code == 0
    assert ("set_logic_dc" in sdc.read_text()) == (expected == 0)
    environment = dict(os.environ, HANDOFF_LIBS=" ".join(SHIFT_LIBS), HANDOFF_NETLIST=str(CASES / "shift_case.v"),
                       HANDOFF_CELL="shift_case", HANDOFF_SDC=str(sdc))
    session = subprocess.run(["sta", "-threads", "1", "-exit", "-no_splash", str(CASES / "shift_si_ends.tcl")],
                             capture_output=True, text=True, timeout=120, env=environment)
    log = tmp_path / "load_sdc.log"
    log.write_text(session.stdout + session.stderr)
    assert session.returncode == 0, log.read_text()
    assert f"load_sdc: registers 2, with a rising clock {clocked}" in session.stdout
    assert f"shift_si_ends: u_flop0/SI {ends}" in session.stdout
    assert f"shift_si_ends: u_flop1/SI {ends}" in session.stdout
    code, output = run("check_sdc.py", "--sdc", sdc, "--log", log)
    assert code == expected
    if expected:
        assert "2 of 2 registers have no rising clock, among them u_flop0/CLK, u_flop1/CLK" in output
    else:
        assert "1 clocks: tck; 2 of 2 registers with a rising clock" in output


# write_sdc.py
def test_write_sdc_numbers(tmp_path):
    out = tmp_path / "standalone.sdc"
    code, output = run("write_sdc.py", "--sdc", CASES / "project.sdc", "--timing", CASES / "project_timing.json",
                       "--out", out)
    assert code == 0
    text = out.read_text()
    assert not any(line.startswith("source") for line in text.splitlines())
    assert "at_mean_arrival" not in text
    assert "set_input_delay -clock clk_core -max 974.086 [all_inputs -no_clocks]" in text
    assert "set_input_delay -clock clk_core -min 435.624 [all_inputs -no_clocks]" in text
    assert "set_output_delay -clock clk_core -max -79.086 [all_outputs]" in text
    assert "set_output_delay -clock clk_core -min -435.624 [all_outputs]" in text


def test_write_sdc_model_files(tmp_path):
    writer, context, folds, pins = (tmp_path / name for name in ("w.sdc", "c.sdc", "f.json", "f.txt"))
    code, output = run("write_sdc.py", "--sdc", CASES / "project.sdc", "--timing", CASES / "project_timing.json",
                       "--writer", writer, "--context", context, "--folds", folds, "--fold-pins", pins)
    assert code == 0
    assert "generated_clock" not in writer.read_text()
    assert "set_driving_cell" not in writer.read_text()
    assert "clk_div2" not in context.read_text()
    assert "get_lib_cells" not in context.read_text()
    assert pins.read_text().split() == ["u_clk/u_gate/GCLK", "20.0"]
    derates = json.loads(folds.read_text())["derates"]
    assert derates["cell_delay"]["fakeram7_256x32"] == {"early": 0.9, "late": 1.1}


def test_write_sdc_reads_beside(tmp_path):
    # the flow's view of shift mode: its own lines, then anthem_mlse_shift.sdc's in place of the source line
    out = tmp_path / "shift.sdc"
    code, output = run("write_sdc.py", "--sdc", ROOT / "constraints" / "anthem_mlse_shift_flow.sdc",
                       "--timing", CASES / "shift_timing.json", "--out", out)
    assert code == 0
    lines = [line for line in out.read_text().splitlines() if line and not line.startswith("#")]
    assert not any(line.startswith("source") for line in lines)
    assert lines.index('set_logic_dc [get_pins -of_objects $clock_gates -filter "lib_pin_name == SE"]') < \
        lines.index("set_case_analysis 1 [get_ports scan_en]")
    assert "set_input_delay -clock tck -max 5045.811 [all_inputs -no_clocks]" in lines


def test_write_sdc_beside_missing(tmp_path):
    sdc = tmp_path / "view.sdc"
    sdc.write_text("source [file join [file dirname [info script]] absent.sdc]\n")
    code, output = run("write_sdc.py", "--sdc", sdc, "--timing", CASES / "shift_timing.json", "--out", tmp_path / "out.sdc")
    assert code == 1
    assert "absent.sdc: no such file" in output


def test_write_sdc_unknown_helper(tmp_path):
    sdc = edited(tmp_path, "project.sdc", "set_output_delay {*}$core_outside -min 0 [all_outputs]",
                 "set_output_delay -reference_pin [mean_clock_arrival clk_core] -min 0 [all_outputs]")
    code, output = run("write_sdc.py", "--sdc", sdc, "--timing", CASES / "project_timing.json",
                       "--out", tmp_path / "out.sdc")
    assert code == 1
    assert "can't write as numbers" in output


# check_model.py
@pytest.mark.parametrize("model, expected, text", [
    ("model_timing_close.json", 0, "check_model SS: PASS"),
    ("model_timing_far.json", 1, "d[0] setup: model 238.2 ps"),
    ("model_timing_missing.json", 1, "d[0] setup: timed in the flat database only"),
])
def test_check_model(model, expected, text):
    code, output = run("check_model.py", "--flat", CASES / "project_timing.json", "--model", CASES / model,
                       "--tolerance", 10, "--label", "SS")
    assert code == expected
    assert text in output
    assert "output hold, not judged" in output


# check_parasitics.py
def test_check_parasitics_clean():
    code, output = run("check_parasitics.py", "--timing", CASES / "project_timing.json", "--log", CASES / "flat_timing.log")
    assert code == 0
    assert "PASS parasitics func SS" in output


def test_check_parasitics_unmatched_net():
    code, output = run("check_parasitics.py", "--timing", CASES / "project_timing.json",
                       "--log", CASES / "flat_timing_unmatched.log")
    assert code == 1
    assert "1 warnings while reading" in output


def test_check_parasitics_partial(tmp_path):
    timing = edited(tmp_path, "project_timing.json", '"partial": 0', '"partial": 8')
    code, output = run("check_parasitics.py", "--timing", timing, "--log", CASES / "flat_timing.log")
    assert code == 1
    assert "8 drivers partly annotated" in output


# merge_model.py
def test_merge_model(tmp_path):
    out = tmp_path / "merged.lib"
    code, output = run("merge_model.py", "--nominal", CASES / "model_nominal.lib", "--derated", CASES / "model_derated.lib",
                       "--out", out, "--power", "VDD", "--ground", "VSS", "--comment", "test")
    assert code == 0
    text = out.read_text()
    assert '"-281.20000"' in text and '"-272.10000"' in text
    assert '"630.15222"' in text and '"517.52600"' in text
    assert 'pg_pin("VDD")' in text and "pg_type : primary_ground;" in text
    assert "voltage_map (VDD, 0.63);" in text
    assert '    pin("VDD")' not in text


def test_merge_model_capacitance_rounding(tmp_path):
    derated = edited(tmp_path, "model_derated.lib", "capacitance : 0.0000;", "capacitance : 0.0001;")
    out = tmp_path / "merged.lib"
    code, output = run("merge_model.py", "--nominal", CASES / "model_nominal.lib", "--derated", derated,
                       "--out", out, "--power", "VDD", "--ground", "VSS")
    assert code == 0
    assert "1 capacitances within 0.001" in output
    assert "capacitance : 0.0001;" not in out.read_text()


def test_merge_model_capacitance_differs(tmp_path):
    derated = edited(tmp_path, "model_derated.lib", "capacitance : 0.0000;", "capacitance : 0.0020;")
    code, output = run("merge_model.py", "--nominal", CASES / "model_nominal.lib", "--derated", derated,
                       "--out", tmp_path / "merged.lib", "--power", "VDD", "--ground", "VSS")
    assert code == 1
    assert "the models differ" in output and "0.0020" in output


def test_merge_model_different_arcs(tmp_path):
    code, output = run("merge_model.py", "--nominal", CASES / "model_nominal.lib", "--derated",
                       CASES / "model_other_arcs.lib", "--out", tmp_path / "merged.lib")
    assert code == 1
    assert "the models differ" in output


# derate_libs.py and derate_spef.py
@pytest.fixture
def folds(tmp_path):
    path = tmp_path / "folds.json"
    code, output = run("write_sdc.py", "--sdc", CASES / "project.sdc", "--folds", path)
    assert code == 0
    return path


def test_derate_libs(tmp_path, folds):
    code, output = run("derate_libs.py", "--derates", folds, "--side", "late", "--out", tmp_path / "late",
                       CASES / "kit_cells.lib")
    assert code == 0
    text = (tmp_path / "late" / "kit_cells.lib").read_text()
    assert "library (kit_cells_SS_late)" in text
    assert '"10.5, 21", \\' in text
    assert '"5.0, 6.0", \\' in text
    assert '"110, 220" \\' in text
    assert 'index_2 ("1.44, 2.88");' in text


def test_derate_libs_no_table(tmp_path, folds):
    code, output = run("derate_libs.py", "--derates", folds, "--side", "late", "--out", tmp_path / "late",
                       CASES / "block.lib")
    assert code == 1
    assert "no cell_rise or cell_fall table" in output


def test_derate_spef(tmp_path, folds):
    late, early = tmp_path / "late.spef", tmp_path / "early.spef"
    code, output = run("derate_spef.py", "--derates", folds, "--spef", CASES / "block.spef", "--late", late, "--early", early)
    assert code == 0
    assert "1 *1 *1:1 42\n" in late.read_text()
    assert "2 *1:1 u_buf:A 19\n" in early.read_text()
    assert "1 *1 0.0004\n" in late.read_text()


# signoff_source.py
def make_signoff(tmp_path, odb_digest=None):
    results = tmp_path / "results"
    signoff = tmp_path / "signoff"
    (signoff / "parasitics").mkdir(parents=True)
    results.mkdir()
    for name, content in (("6_final.odb", b"odb"), ("6_final.gds", b"gds")):
        (results / name).write_bytes(content)
    for corner in ("SS", "FF"):
        (signoff / "parasitics" / f"{corner}.spef").write_text("*SPEF\n")
    inputs = {
        "build/flow/results/6_final.odb": odb_digest or hashlib.sha256(b"odb").hexdigest(),
        "build/flow/results/6_final.gds": hashlib.sha256(b"gds").hexdigest(),
    }
    figures = {"bench_latency_cycles": 1088.0, "bench_min_latency_cycles": 1088.0, "bench_max_latency_cycles": 1088.0}
    (signoff / "report.json").write_text(json.dumps({"inputs": inputs, "figures": figures, "verdict": "OPEN"}))
    return results, signoff


def test_signoff_source_same_database(tmp_path):
    results, signoff = make_signoff(tmp_path)
    out = tmp_path / "source.json"
    code, output = run("signoff_source.py", "--results", results, "--signoff", signoff, "--corners", "SS", "FF", "--out", out)
    assert code == 0
    data = json.loads(out.read_text())
    assert data["spef_identical"] is True
    assert data["latency_cycles"]["bench_latency_cycles"] == 1088.0


def test_signoff_source_other_database(tmp_path):
    results, signoff = make_signoff(tmp_path, odb_digest=hashlib.sha256(b"other").hexdigest())
    code, output = run("signoff_source.py", "--results", results, "--signoff", signoff, "--corners", "SS", "FF",
                       "--out", tmp_path / "source.json")
    assert code == 1
    assert "is not the 6_final.odb that sign-off judged" in output


def test_signoff_source_start_database_beside(tmp_path, monkeypatch):
    # An ECO's report also names its [frozen] start database, with the same file name
    results, signoff = make_signoff(tmp_path)
    report = json.loads((signoff / "report.json").read_text())
    report["inputs"] = {
        str(results / "6_final.odb"): hashlib.sha256(b"odb").hexdigest(),
        str(results / "6_final.gds"): hashlib.sha256(b"gds").hexdigest(),
        "build/flow/results/6_final.odb": hashlib.sha256(b"start").hexdigest(),
    }
    (signoff / "report.json").write_text(json.dumps(report))
    out = tmp_path / "source.json"
    code, output = run("signoff_source.py", "--results", results, "--signoff", signoff, "--corners", "SS", "FF", "--out", out)
    assert code == 0, output
    # the start database alone, under the results folder's name, is not the one judged
    report["inputs"][str(results / "6_final.odb")] = hashlib.sha256(b"start").hexdigest()
    (signoff / "report.json").write_text(json.dumps(report))
    code, output = run("signoff_source.py", "--results", results, "--signoff", signoff, "--corners", "SS", "FF", "--out", out)
    assert code == 1
    assert "is not the 6_final.odb that sign-off judged" in output


# pin_table.py
def test_pin_table(cover_lef):
    code, output = run("pin_table.py", "--lef", cover_lef, "--run", "test")
    assert code == 0
    assert "Outline 10 x 5 um." in output
    assert "   * - ``d[1:0]``" in output
    assert "x 0.042, y 1.54 (bit 0) to 1.06 (bit 1)" in output


def test_pin_table_unreadable(tmp_path):
    code, output = run("pin_table.py", "--lef", tmp_path / "absent.lef", "--run", "test")
    assert code == 1
    assert "no such file" in output


# check_interface.py: a new LEF against the interface record
RECORD = CASES / "interface_record.lef"
NOTES = CASES / "interface_notes.rst"


def check_interface(lef, record=RECORD, stated=NOTES):
    return run("check_interface.py", "--lef", lef, "--record", record, "--stated", stated)


def moved_pin(tmp_path, pin, dy="0.96"):
    out = tmp_path / f"moved_{pin}.lef"
    command = [sys.executable, str(CASES / "move_pin.py"), "--lef", RECORD, "--pin", pin, "--dy", dy, "--out", out]
    assert subprocess.run([str(value) for value in command], timeout=60).returncode == 0
    return out


def test_check_interface_record_against_itself():
    code, output = check_interface(RECORD)
    assert code == 0
    assert "check_interface: PASS (no difference)" in output
    assert "the files are byte for byte the same" in output
    digest = hashlib.sha256(RECORD.read_bytes()).hexdigest()
    assert output.count(f"sha256 {digest}") == 2


def test_check_interface_moved_pin(tmp_path):
    code, output = check_interface(moved_pin(tmp_path, "clk"))
    assert code == 1
    assert "FAIL pin clk shapes: new M4 (0 3.448 0.084 3.472), record M4 (0 2.488 0.084 2.512)" in output
    assert "check_interface: FAIL (1 of 1 differences not stated)" in output


def test_check_interface_stated_difference(tmp_path):
    # the notes state 'pin q shapes'
    code, output = check_interface(moved_pin(tmp_path, "q"))
    assert code == 0
    assert "STATED pin q shapes: new M4 (9.916 3.448 10 3.472)" in output
    assert "check_interface: PASS (1 of 1 differences stated)" in output


def test_check_interface_same_numbers_other_text(tmp_path):
    # other number formats and a comment are not differences; the sha256 still differs
    lef = edited(tmp_path, "interface_record.lef", "RECT  0 2.488 0.084 2.512 ;",
                 "RECT  0.000 2.4880 0.0840 2.512 ; # clk")
    code, output = check_interface(lef)
    assert code == 0
    assert "the files are not the same bytes" in output
    assert "check_interface: PASS (no difference)" in output


@pytest.mark.parametrize("old, new, key", [
    ("SIZE 10 BY 5 ;", "SIZE 10 BY 5.2 ;", "FAIL size: new 10 5.2, record 10 5"),
    ("  PIN d[0]\n", "  PIN d[2]\n", "FAIL pin d[2] added"),
    ("DIRECTION OUTPUT ;", "DIRECTION INOUT ;", "FAIL pin q direction: new INOUT, record OUTPUT"),
    ("     RECT  0.0000 1.1200 0.1320 1.4800 ;\n", "", "FAIL obs M4: 6 rectangles in the new LEF, 7 in the record"),
    ("CLASS BLOCK ;", "CLASS BLOCK ;\n  ORIGIN 0 0 ;", "FAIL origin: new 0 0, record none"),
])
def test_check_interface_unstated(tmp_path, old, new, key):
    lef = edited(tmp_path, "interface_record.lef", old, new)
    if "PIN d[2]" in new:
        lef.write_text(lef.read_text().replace("END d[0]\n", "END d[2]\n"))
    code, output = check_interface(lef)
    assert code == 1
    assert key in output


def test_check_interface_pin_order(tmp_path):
    text = RECORD.read_text()
    start, end = text.index("  PIN q\n"), text.index("  END q\n") + len("  END q\n")
    block = text[start:end]
    lef = tmp_path / "order.lef"
    rest = text[:start] + text[end:]
    lef.write_text(rest.replace("  PIN clk\n", block + "  PIN clk\n", 1))
    code, output = check_interface(lef)
    assert code == 1
    assert "FAIL pin_order: position 3 of the common pins: new q, record clk" in output
    assert "pin q shapes" not in output.replace("NOTE pin q shapes", "")


@pytest.mark.parametrize("old, new, text", [
    ("  SIZE 10 BY 5 ;\n", "  SIZE 10 BY 5 ;\n  PROPERTY anthem 1 ;\n", "unparsed line in macro: PROPERTY anthem 1 ;"),
    ("RECT  0 1.528 0.084 1.552 ;", "RECT MASK 1 0 1.528 0.084 1.552 ;", "unparsed line in port"),
    ("RECT  9.916 2.488 10 2.512 ;", "RECT  9.916 2.488 10 2.512", "unparsed line in port"),
    ("END block\n", "", "unparsed line in macro: END LIBRARY"),
    ("END block\nEND LIBRARY\n", "", "the file ends inside macro"),
])
def test_check_interface_unparsed(tmp_path, old, new, text):
    lef = edited(tmp_path, "interface_record.lef", old, new)
    code, output = check_interface(lef)
    assert code == 1
    assert text in output
    assert "check_interface: FAIL (a file could not be read)" in output


def test_check_interface_no_pins(tmp_path):
    text = RECORD.read_text()
    lef = tmp_path / "no_pins.lef"
    lef.write_text(text[:text.index("  PIN VDD\n")] + text[text.index("  OBS\n"):])
    code, output = check_interface(lef, record=lef)
    assert code == 1
    assert "macro block has no PIN" in output


@pytest.mark.parametrize("missing", ["lef", "record", "stated"])
def test_check_interface_missing_file(tmp_path, missing):
    paths = {"lef": RECORD, "record": RECORD, "stated": NOTES}
    paths[missing] = tmp_path / "absent"
    code, output = check_interface(paths["lef"], record=paths["record"], stated=paths["stated"])
    assert code == 1
    assert "absent: no such file" in output


def test_check_interface_stated_without_reason(tmp_path):
    notes = edited(tmp_path, "interface_notes.rst", "- interface difference: pin q shapes: q moves",
                   "- interface difference: pin q shapes:\n  q moves")
    code, output = check_interface(RECORD, stated=notes)
    assert code == 1
    assert "a stated difference needs a key and a reason" in output
