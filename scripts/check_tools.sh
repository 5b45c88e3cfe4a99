#!/usr/bin/env bash
# Check that every tool a make target uses is installed, before it starts
#
# Usage: scripts/check_tools.sh ci|signoff
#   ci       the tools of make ci (function checks, tests, flow to placement)
#   signoff  the tools of make signoff (the flow to GDS, reports, sign-off,
#            hand-off views)
# Prints one line per tool and exits 1 when one is missing, so that a long
# target stops in its first second and not after the flow.

set -uo pipefail

scope="${1:-}"
if [[ "$scope" != ci && "$scope" != signoff ]]; then
    echo "usage: $0 ci|signoff"
    exit 2
fi

missing=0

report_missing() {
    echo "check_tools: MISSING $1"
    missing=$((missing + 1))
}

# a command on PATH
need_command() {
    local name="$1"
    if command -v "$name" >/dev/null 2>&1; then
        echo "check_tools: found $name at $(command -v "$name")"
    else
        report_missing "command $name"
    fi
}

# a Python module in a given interpreter
need_python_module() {
    local python="$1"
    local module="$2"
    if "$python" -c "import $module" >/dev/null 2>&1; then
        echo "check_tools: found module $module in $python"
    else
        report_missing "Python module $module in $python"
    fi
}

# a file that an environment variable points to
need_file() {
    local what="$1"
    local path="$2"
    if [[ -f "$path" ]]; then
        echo "check_tools: found $what at $path"
    else
        report_missing "$what at $path"
    fi
}

python="${PYTHON:-python3}"
flow_home="${FLOW_HOME:-}"

# function checks, tests and the flow to placement
for name in make "$python" signoff openroad yosys verilator iverilog vvp jq gzip patch; do
    need_command "$name"
done
# Icarus 12 (Debian's package) does not compile the four-state bench: it needs 13
if command -v iverilog >/dev/null 2>&1; then
    icarus_version="$(iverilog -V 2>&1 | head -n 1)"
    icarus_major="$(echo "$icarus_version" | sed -n 's/^Icarus Verilog version \([0-9]*\)\..*/\1/p')"
    if [[ -z "$icarus_major" ]]; then
        report_missing "Icarus Verilog version: cannot read '$icarus_version'"
    elif [[ "$icarus_major" -lt 13 ]]; then
        report_missing "Icarus Verilog 13 or later (found: $icarus_version)"
    else
        echo "check_tools: found $icarus_version"
    fi
fi
for module in pytest numpy; do
    need_python_module "$python" "$module"
done
if [[ -z "$flow_home" ]]; then
    report_missing "FLOW_HOME (OpenROAD-flow-scripts) is not set"
else
    need_file "the OpenROAD-flow-scripts Makefile" "$flow_home/Makefile"
    need_file "the ASAP7 platform configuration" "$flow_home/platforms/asap7/config.mk"
fi

# the flow to GDS, the reports, sign-off and the hand-off views
if [[ "$scope" == signoff ]]; then
    need_command sta
    need_command /usr/bin/time
    if [[ -z "${PYTHON_EXE:-}" ]]; then
        report_missing "PYTHON_EXE (a Python with the klayout module) is not set"
    else
        need_python_module "$PYTHON_EXE" klayout.db
    fi
    if [[ -n "$flow_home" ]]; then
        need_file "the kit's standard-cell Verilog models" \
            "$flow_home/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
    fi
fi

if [[ "$missing" -ne 0 ]]; then
    echo "check_tools: FAIL: $missing missing for make $scope"
    exit 1
fi
echo "check_tools: PASS: every tool of make $scope is installed"
