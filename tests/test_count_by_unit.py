# Tests of scripts/count_by_unit.py

import csv
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases" / "count_by_unit"
DEF = CASES / "small.def"
SPARES_DEF = CASES / "spares.def"
NETLIST = CASES / "small.v"
LEF = CASES / "cells.lef"


def run(*arguments):
    command = [sys.executable, str(ROOT / "scripts" / "count_by_unit.py"), *[str(value) for value in arguments]]
    result = subprocess.run(command, capture_output=True, text=True, timeout=60)
    print(result.stdout)
    return result.returncode, result.stdout


def table_row(output, unit):
    # the numbers of one row of the plain text table
    for line in output.splitlines():
        if line.startswith(unit + " ") and not line.startswith("count_by_unit"):
            return [int(value) for value in line[len(unit):].split()]
    raise AssertionError(f"no row {unit}")


# columns: registers, arithmetic, muxes, buf/inv, clock, hold, other, cells, macros, via nets
def test_def_by_unit_and_kind():
    code, output = run(DEF, "--lef", LEF)
    assert code == 0
    assert "26 standard cells, 1 macros (1 sram_small)" in output
    assert "left out: 1 taps, 1 fill cells, 1 decaps" in output
    assert "11; 8 joined their loads' unit, 2 their drivers' unit, 1 stay at top level" in output
    # place1 by its load; clkbuf_leaf_2 by the register it clocks
    assert table_row(output, "u_ffe") == [1, 2, 0, 2, 1, 0, 2, 8, 0, 2]
    # two hold buffers in a chain; a leaf whose name holds the unit behind an escaped slash
    assert table_row(output, "u_lms") == [1, 0, 0, 1, 2, 2, 2, 8, 0, 3]
    # the root by most of its loads; clkload0 and output0 by their drivers
    assert table_row(output, "u_vit_a") == [2, 1, 0, 1, 3, 0, 0, 7, 0, 4]
    # input1 reaches no cell
    assert table_row(output, "top level") == [0, 0, 0, 1, 0, 0, 0, 1, 0, 1]
    # a buffer named inside the wrapper and a hold buffer on the macro's input
    assert table_row(output, "SRAMs") == [0, 0, 0, 1, 0, 1, 0, 2, 1, 1]
    assert table_row(output, "total") == [4, 3, 0, 6, 6, 3, 4, 26, 1, 11]


def test_netlist_by_unit_and_kind(tmp_path):
    table = tmp_path / "table.csv"
    code, output = run(NETLIST, "--csv", table)
    assert code == 0
    assert "netlist top anthem_mlse: 6 leaf instances" in output
    assert table_row(output, "u_ffe") == [1, 2, 0, 1, 0, 0, 0, 4, 0, 0]
    assert table_row(output, "top level") == [0, 0, 0, 0, 0, 0, 1, 1, 0, 0]
    rows = {row["unit"]: row for row in csv.DictReader(open(table))}
    assert list(rows) == ["u_clk", "u_frm", "u_ffe", "u_pf", "u_vit_a", "u_vit_b", "u_out", "u_hist", "u_lms",
                          "top level", "SRAMs", "spares", "total"]
    assert rows["u_ffe"]["arithmetic"] == "2"
    assert rows["SRAMs"]["macros"] == "1"
    assert rows["total"]["cells"] == "5"


@pytest.mark.parametrize("arguments, reason", [
    ([CASES / "miscounted.def", "--lef", LEF], "COMPONENTS gives 31, the section holds 30"),
    ([DEF, "--lef", CASES / "cells_without_sram.lef"], "masters not in the LEF files: sram_small"),
    ([DEF], "a DEF needs --lef"),
    ([CASES / "absent.def", "--lef", LEF], "cannot read"),
    ([CASES / "unparsed.v"], "unparsed statement 'always @(posedge clk) q <= d'"),
])
def test_unreadable_inputs_fail(arguments, reason):
    code, output = run(*arguments)
    assert code == 2
    assert "FAIL" in output
    assert reason in output


# spare cells (flow/spares.tcl names) count on their own row, not by nets
def test_spares_on_their_own_row():
    code, output = run(SPARES_DEF, "--lef", LEF)
    assert code == 0
    assert table_row(output, "spares") == [0, 0, 0, 1, 0, 0, 1, 2, 0, 0]
    assert table_row(output, "top level") == [0, 0, 0, 1, 0, 0, 0, 1, 0, 1]
    assert table_row(output, "total") == [4, 3, 0, 7, 6, 3, 5, 28, 1, 11]


def test_spares_in_the_placed_count():
    command = [sys.executable, str(ROOT / "scripts" / "count_cells.py"), str(SPARES_DEF), "--max", "100"]
    result = subprocess.run(command, capture_output=True, text=True, timeout=60)
    assert result.returncode == 0
    assert "2 of the standard cells are spare cells; 26 are the design's logic" in result.stdout
