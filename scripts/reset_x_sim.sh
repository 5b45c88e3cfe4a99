#!/usr/bin/env bash
# Four-state reset simulation in Icarus, on the RTL or on a gate netlist

# Verilator starts every register at 0 or at random and cannot show that the reset defines the
# outputs. Icarus starts every register, latch and memory word at X. The bench
# tb/anthem_reset_x_tb.sv makes two runs from that start, func (reset, traffic, a second reset)
# and shift (scan shift), each ending in a line "RESET_X PASS run=..." or "RESET_X FAIL run=...".
#
# usage: scripts/reset_x_sim.sh rtl
#        scripts/reset_x_sim.sh netlist NETLIST [SCAN_PLAN]
#
# SCAN_PLAN is the chain plan that the flow writes (scan_chains.json); each chain's scan_out bit
# is judged from the sample after its own length. Without a plan every scan_out bit is judged
# from the first sample, which fits the RTL and a netlist without chains (scan_out tied to 0).
#
# Environment:
#   RESET_X_BUILD         build folder (default build/reset_x/rtl, or build/reset_x/<netlist name>)
#   RESET_X_SOURCES       folder that holds the RTL of design.json (default the repository);
#                         the bad-input target points it at a patched copy
#   RESET_X_TIMEOUT       seconds for each simulation (default 600 for the RTL, 3600 for a netlist)
#   RESET_X_SEQ_DELAY_PS  output delay of flops and latches in the run-time cell models (default 0)
#   RESET_X_ARGS          more plusargs for both runs, such as "+reset_cycles=4"; "+fail_run_check=1"
#                         also judges fail_run in words 29 to 31 of the func run's first two records
#   RESET_X_RUNS          the runs to make (default "func shift"); a pass needs every run named
#
# Exit status: 0 when every run named passes, 1 when a run fails its checks (a RESET_X FAIL line),
# 2 when the check could not run: a missing input, a compile error, a crash, a time-out or a
# run without its summary line.

set -uo pipefail

root="$(cd "$(dirname "$0")/.." && pwd)"
cd "$root"

usage="usage: scripts/reset_x_sim.sh rtl | scripts/reset_x_sim.sh netlist NETLIST [SCAN_PLAN]"
bench="tb/anthem_reset_x_tb.sv"
sram_model="tb/fakeram7_256x32.sv"
kit_models="${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell"
start_s=$(date +%s)

# Stop with the status of a check that could not run
cannot_run() {
    echo "RESET_X_SIM FAIL $mode: $1 ($(( $(date +%s) - start_s )) s)"
    exit 2
}

mode="${1:-}"
case "$mode" in
    rtl)
        if [[ $# -ne 1 ]]; then
            echo "$usage"
            exit 2
        fi
        build_dir="${RESET_X_BUILD:-build/reset_x/rtl}"
        run_limit_s="${RESET_X_TIMEOUT:-600}"
        ;;
    netlist)
        if [[ $# -lt 2 || $# -gt 3 ]]; then
            echo "$usage"
            exit 2
        fi
        netlist="$2"
        plan="${3:-}"
        netlist_name="$(basename "$netlist" .v)"
        build_dir="${RESET_X_BUILD:-build/reset_x/$netlist_name}"
        run_limit_s="${RESET_X_TIMEOUT:-3600}"
        ;;
    *)
        echo "$usage"
        exit 2
        ;;
esac
sources="${RESET_X_SOURCES:-.}"
seq_delay_ps="${RESET_X_SEQ_DELAY_PS:-0}"
read -r -a extra_args <<< "${RESET_X_ARGS:-}"
read -r -a runs <<< "${RESET_X_RUNS:-func shift}"
for run in "${runs[@]}"; do
    if [[ "$run" != "func" && "$run" != "shift" ]]; then
        cannot_run "unknown run $run in RESET_X_RUNS"
    fi
done
if [[ ${#runs[@]} -eq 0 ]]; then
    cannot_run "RESET_X_RUNS names no run"
fi

for tool in iverilog vvp python3 timeout; do
    if ! command -v "$tool" > /dev/null; then
        cannot_run "$tool not found"
    fi
done
# The folder is emptied first, so it must be one of the project's build folders
if [[ "$build_dir" != build/* || "$build_dir" == *..* ]]; then
    cannot_run "the build folder $build_dir is not under build/"
fi
rm -rf "$build_dir"
mkdir -p "$build_dir"

# Clock periods of design.json: clk_core for the func run, tck for the shift run
periods="$(python3 - <<'PYTHON'
import json

clocks = {clock["port"]: clock["period_ns"] for clock in json.load(open("design.json"))["clocks"]}
print(clocks["clk_core"], clocks["tck"])
PYTHON
)" || cannot_run "design.json gives no clk_core and tck periods"
read -r core_ns tck_ns <<< "$periods"

# Chain lengths of the plan as plusargs
chain_args=()
if [[ "$mode" == "netlist" && -n "$plan" ]]; then
    if [[ ! -f "$plan" ]]; then
        cannot_run "scan plan $plan not found"
    fi
    chain_text="$(python3 - "$plan" <<'PYTHON'
import json
import sys

chains = sorted(json.load(open(sys.argv[1]))["chains"], key=lambda chain: chain["index"])
if [chain["index"] for chain in chains] != list(range(8)):
    sys.exit("the plan does not list chains 0 to 7")
print(" ".join(f"+chain{chain['index']}_length={chain['length']}" for chain in chains))
PYTHON
)" || cannot_run "scan plan $plan unreadable"
    read -r -a chain_args <<< "$chain_text"
fi

# Collect the sources
compile_flags=(-g2012)
design_files=()
if [[ "$mode" == "rtl" ]]; then
    mapfile -t rtl_files < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
    for file in "${rtl_files[@]}"; do
        design_files+=("$sources/$file")
    done
    # Icarus 13 cannot compile the RTL's concurrent assertions ("sorry:
    # concurrent_assertion_item not supported", 14 of them). Each sits in an `ifndef SYNTHESIS
    # block with its reset_seen register, which also carries the design's only initial values.
    # SYNTHESIS drops both, and the RTL is then what synthesis reads.
    compile_flags+=(-DSYNTHESIS)
else
    if [[ ! -f "$netlist" ]]; then
        cannot_run "netlist $netlist not found"
    fi
    if [[ ! -d "$kit_models" ]]; then
        cannot_run "cell models $kit_models not found"
    fi

    # Run-time copies of the kit's cell models, one for each threshold voltage
    # The kit's models name only *_ASAP7_75t_R cells, and the netlist uses _L, _R and _SL. The
    # copies stay under the build folder. dff.v is left out: it is ORFS's two-state
    # re-implementation of three flops for Verilator, which the SEQ file already defines.
    # A zero-delay netlist can race in an event simulator when a deep clock tree reaches flops
    # at different delta depths. RESET_X_SEQ_DELAY_PS gives every flop and latch output in the
    # copies (not the clock gates) that many picoseconds of delay. No race was seen without it:
    # on 4_cts.v of the release-1.0 rebuild, with its clock trees and hold buffers, the func run
    # gives the RTL's east signature at 0 ps, so the default is 0.
    model_dir="$build_dir/cells"
    mkdir -p "$model_dir"
    kit_files=()
    for file in "$kit_models"/*.v; do
        if [[ "$(basename "$file")" != "dff.v" ]]; then
            kit_files+=("$file")
        fi
    done
    if [[ ${#kit_files[@]} -lt 6 ]]; then
        cannot_run "expected the five cell files and empty.v in $kit_models, found ${#kit_files[@]} files"
    fi
    for vt in R L SL; do
        for file in "${kit_files[@]}"; do
            copy="$model_dir/${vt}_$(basename "$file")"
            sed -e "s/_ASAP7_75t_R\\b/_ASAP7_75t_$vt/g" "$file" > "$copy"
            design_files+=("$copy")
        done
    done
    if ! python3 - "$seq_delay_ps" "$model_dir"/*_asap7sc7p5t_SEQ_*.v <<'PYTHON'
import re
import sys

# Delay the output buffer of every flop and latch module; the clock gates (ICG) stay at zero
delay_ns = float(sys.argv[1]) / 1000.0
for path in sys.argv[2:]:
    lines = open(path).read().split("\n")
    module = ""
    delayed = 0
    for index, line in enumerate(lines):
        match = re.match(r"\s*module\s+(\w+)", line)
        if match:
            module = match.group(1)
        if module.startswith("ICG") or delay_ns == 0.0:
            continue
        output = re.match(r"(\s*)buf \((Q|QN), ", line)
        if output:
            lines[index] = line.replace("buf (", f"buf #({delay_ns:g}) (", 1)
            delayed += 1
    if delay_ns > 0.0 and delayed == 0:
        sys.exit(f"{path}: no flop or latch output found to delay")
    open(path, "w").write("\n".join(lines))
PYTHON
    then
        cannot_run "sequential delay not applied to the cell models"
    fi
    design_files+=("$netlist")
fi
design_files+=("$sram_model" "$bench")
for file in "${design_files[@]}"; do
    if [[ ! -f "$file" ]]; then
        cannot_run "missing source $file"
    fi
done

# Compile once for both runs
# Icarus writes a "sorry: constant selects in always_* processes" note for many always_comb
# blocks of the RTL: it makes the block sensitive to the whole vector, which changes no value.
compile_start=$(date +%s)
if ! iverilog "${compile_flags[@]}" -s anthem_reset_x_tb -o "$build_dir/sim.vvp" "${design_files[@]}" \
        > "$build_dir/compile.log" 2>&1; then
    grep -v "constant selects in always_" "$build_dir/compile.log" | head -n 10
    cannot_run "compile error, log $build_dir/compile.log"
fi
notes=$(grep -c "sorry: constant selects" "$build_dir/compile.log" || true)
echo "reset_x_sim: $mode compiled in $(( $(date +%s) - compile_start )) s ($notes sensitivity notes), log $build_dir/compile.log"

# Run func and shift side by side
run_args_func=(+run=func "+period_ns=$core_ns" "${extra_args[@]}")
run_args_shift=(+run=shift "+tck_ns=$tck_ns" "${chain_args[@]}" "${extra_args[@]}")
# Each run writes its exit status and run time in seconds to RUN.status.
simulate() {
    local run="$1"
    local args_name="run_args_$run[@]"
    local run_start
    local status=0

    run_start=$(date +%s)
    timeout "$run_limit_s" vvp -n "$build_dir/sim.vvp" "${!args_name}" > "$build_dir/$run.log" 2>&1 || status=$?
    echo "$status $(( $(date +%s) - run_start ))" > "$build_dir/$run.status"
}
pids=()
for run in "${runs[@]}"; do
    args_name="run_args_$run[*]"
    echo "reset_x_sim: $run ${!args_name}"
    simulate "$run" &
    pids+=($!)
done
wait "${pids[@]}"

# Judge each run by its exit status and its summary line
verdict=0
for run in "${runs[@]}"; do
    if ! read -r status elapsed < "$build_dir/$run.status"; then
        status=255
        elapsed="?"
    fi
    log="$build_dir/$run.log"
    summary="$(grep -E "^RESET_X (PASS|FAIL) run=$run( |$)" "$log" | tail -n 1)"
    grep -E "^(X FOUND|SCHEDULE|FAIL_RUN) " "$log" | head -n 10 | sed 's/^/    /'
    # the fail_run check's record lines (+fail_run_check=1)
    grep -E "^run=func: record " "$log" | sed 's/^/    /'
    if [[ -n "$summary" ]]; then
        echo "$summary"
    fi
    if [[ "$status" -eq 124 ]]; then
        echo "reset_x_sim: $run timed out after $run_limit_s s, log $log"
        verdict=2
    elif [[ "$summary" == "RESET_X PASS"* && "$status" -eq 0 ]]; then
        echo "reset_x_sim: $run passed in $elapsed s"
    elif [[ "$summary" == "RESET_X FAIL"* && "$status" -eq 1 ]]; then
        echo "reset_x_sim: $run failed its checks in $elapsed s (exit status $status), log $log"
        if [[ "$verdict" -eq 0 ]]; then
            verdict=1
        fi
    else
        tail -n 5 "$log" | sed 's/^/    /'
        echo "reset_x_sim: $run gave no verdict (exit status $status), log $log"
        verdict=2
    fi
done

total_s=$(( $(date +%s) - start_s ))
case "$verdict" in
    0) echo "RESET_X_SIM PASS $mode: ${runs[*]} pass, $total_s s" ;;
    1) echo "RESET_X_SIM FAIL $mode: a run failed its checks, $total_s s" ;;
    *) echo "RESET_X_SIM FAIL $mode: a run could not be judged, $total_s s" ;;
esac
exit "$verdict"
