# The err_threshold table (runs/reports/err_threshold_table.txt) against a
# fresh run of its generator, scripts/err_threshold_table.py (about 2 s)

import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "err_threshold_table.py"
TABLE = ROOT / "runs" / "reports" / "err_threshold_table.txt"


def check(path):
    command = [sys.executable, str(SCRIPT), "--check", str(path)]
    result = subprocess.run(command, capture_output=True, text=True, timeout=120)
    print(result.stdout, result.stderr)
    return result.returncode, result.stdout


def test_table_equals_a_fresh_run():
    code, output = check(TABLE)
    assert code == 0
    assert "PASS" in output


def test_check_fails_on_an_edited_table(tmp_path):
    # Bad input: the table with one figure changed (sigma 8, err_count at 24)
    lines = TABLE.read_text().splitlines()
    edited = [line.replace("6.9 ", "9.6 ", 1) if line.startswith("8 ") else line
              for line in lines]
    assert edited != lines
    bad = tmp_path / "err_threshold_table.txt"
    bad.write_text("\n".join(edited) + "\n")
    code, output = check(bad)
    assert code == 1
    assert "differs" in output


def test_check_fails_on_a_missing_table(tmp_path):
    code, output = check(tmp_path / "absent.txt")
    assert code == 1
    assert "missing" in output
