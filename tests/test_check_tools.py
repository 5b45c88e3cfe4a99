# Tests of scripts/check_tools.sh, the tool check that make ci and make signoff run first

import os
import subprocess
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "check_tools.sh"


def run(scope, environment):
    result = subprocess.run(["bash", str(SCRIPT), scope], capture_output=True, text=True,
                            timeout=60, env=environment)
    print(result.stdout)
    return result.returncode, result.stdout


def test_passes_with_this_machine_tools():
    code, output = run("ci", dict(os.environ))
    assert code == 0
    assert "PASS: every tool of make ci is installed" in output


def test_fails_when_a_tool_is_not_on_path():
    # a PATH with only the shell's own folders hides signoff, openroad and yosys
    environment = {"PATH": "/usr/bin:/bin", "FLOW_HOME": os.environ.get("FLOW_HOME", "/opt/orfs/flow")}
    code, output = run("signoff", environment)
    assert code == 1
    assert "MISSING command signoff" in output
    assert "FAIL:" in output


def test_fails_without_flow_home():
    environment = dict(os.environ)
    environment.pop("FLOW_HOME", None)
    code, output = run("ci", environment)
    assert code == 1
    assert "FLOW_HOME (OpenROAD-flow-scripts) is not set" in output


def test_rejects_an_unknown_scope():
    code, output = run("release", dict(os.environ))
    assert code == 2


def test_fails_on_icarus_12(tmp_path):
    # a stand-in iverilog that reports Debian's version 12 comes first on PATH
    fake = tmp_path / "iverilog"
    fake.write_text("#!/bin/sh\necho 'Icarus Verilog version 12.0 (stable) ()'\n")
    fake.chmod(0o755)
    environment = dict(os.environ)
    environment["PATH"] = f"{tmp_path}:{environment['PATH']}"
    code, output = run("ci", environment)
    assert code == 1
    assert "MISSING Icarus Verilog 13 or later" in output
