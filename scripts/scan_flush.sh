#!/usr/bin/env bash
# Scan chain flush on a layout netlist

set -euo pipefail

root="$(cd "$(dirname "$0")/.." && pwd)"
cd "$root"

usage="usage: scripts/scan_flush.sh NETLIST SCAN_CHAINS_JSON [BUILD_DIR]"
if [[ $# -lt 2 ]]; then
    echo "$usage"
    exit 2
fi
netlist="$1"
plan="$2"
build_dir="${3:-build/scan_flush}"
threads="${SCAN_FLUSH_THREADS:-2}"
run_limit_s="${SCAN_FLUSH_TIMEOUT:-600}"

bench="tests/scan/scan_flush_tb.sv"
gate_model="tests/scan/icg_model.sv"
sram_model="tb/fakeram7_256x32.sv"
platform_dir="${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7"
physical_cells="$platform_dir/verilog/stdcell/empty.v"

# check the inputs
# Every Liberty file of the three threshold voltages is named, so a missing
# one stops the run here and not as an unknown module later.
liberty_files=()
for group in AO INVBUF OA SIMPLE SEQ; do
    for vt in LVT RVT SLVT; do
        matches=("$platform_dir"/lib/NLDM/asap7sc7p5t_${group}_${vt}_TT_nldm_*.lib*)
        liberty_files+=("${matches[0]}")
    done
done
missing=0
for file in "$netlist" "$plan" "$bench" "$gate_model" "$sram_model" "$physical_cells" "${liberty_files[@]}"; do
    if [[ ! -f "$file" ]]; then
        echo "missing file: $file"
        missing=1
    fi
done
if [[ "$missing" -ne 0 ]]; then
    echo "SCAN FLUSH FAIL: inputs missing"
    exit 1
fi

# read the chain lengths as plusargs
plusargs="$(python3 - "$plan" <<'PYTHON'
import json
import sys

plan = json.load(open(sys.argv[1]))
chains = sorted(plan["chains"], key=lambda chain: chain["index"])
if [chain["index"] for chain in chains] != list(range(8)):
    sys.exit("the plan does not list chains 0 to 7")
print(" ".join(f"+chain{chain['index']}_length={chain['length']}" for chain in chains))
PYTHON
)"

# build the cell models from Liberty
# Verilator reads no UDP tables, so the kit's Verilog models can't be used;
# read_liberty writes each cell's function instead. It leaves out the clock
# gate, whose model is the project's own.
model_dir="$build_dir/models"
mkdir -p "$model_dir"
liberty_commands=""
for file in "${liberty_files[@]}"; do
    liberty_commands+="read_liberty -ignore_miss_func $file; "
done
if ! yosys -q -p "${liberty_commands}write_verilog -noattr $model_dir/cells.v" > "$model_dir/yosys.log" 2>&1; then
    tail -n 5 "$model_dir/yosys.log"
    echo "SCAN FLUSH FAIL: cell models"
    exit 1
fi

# empty models of the physical cells for every threshold voltage
for vt in R L SL; do
    sed -e "s/_ASAP7_75t_R\\b/_ASAP7_75t_$vt/g" "$physical_cells" > "$model_dir/physical_$vt.v"
done

# compile
# The bench runs for a second, so the C++ is built without optimization.
echo "building $netlist with Verilator, $threads jobs, log $build_dir/build.log"
build_start=$(date +%s)
if ! verilator --binary --timing --timescale 1ns/1ps \
        -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MULTIDRIVEN \
        --top-module scan_flush_tb --Mdir "$build_dir/obj" -o scan_flush -j "$threads" \
        -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
        "$model_dir/cells.v" "$model_dir"/physical_*.v "$gate_model" "$sram_model" "$netlist" "$bench" \
        > "$build_dir/build.log" 2>&1; then
    grep -m5 "%Error" "$build_dir/build.log" || tail -n 5 "$build_dir/build.log"
    echo "SCAN FLUSH FAIL: build"
    exit 1
fi
echo "built in $(( $(date +%s) - build_start )) s"

# simulate
echo "simulating with $plusargs"
status=0
timeout "$run_limit_s" "$build_dir/obj/scan_flush" $plusargs > "$build_dir/run.log" 2>&1 || status=$?
grep -E "^(FIGURE|MISMATCH)" "$build_dir/run.log" || true

# judge the run
# The bench's verdict must be its last line; anything else is a failure.
last_line="$(grep -v -E '^(FIGURE|MISMATCH|- )|^[[:space:]]*$' "$build_dir/run.log" | tail -n 1)"
if [[ "$status" -ne 0 ]]; then
    echo "SCAN FLUSH FAIL: simulator exit status $status (124 is the $run_limit_s s time-out), log $build_dir/run.log"
    exit 1
fi
if [[ "$last_line" != "SCAN FLUSH PASS" ]]; then
    echo "SCAN FLUSH FAIL: last line '$last_line', log $build_dir/run.log"
    exit 1
fi
echo "SCAN FLUSH PASS"
