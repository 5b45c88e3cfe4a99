#!/usr/bin/env bash
# Bench runner for the RTL

set -euo pipefail

root="$(cd "$(dirname "$0")/.." && pwd)"
cd "$root"

# Settings from the environment
# BENCH_ARGS adds plusargs to every run, for example "+verilator+rand+reset+2 +verilator+seed+7".
build_dir="${BENCH_BUILD:-build/bench}"
threads="${BENCH_THREADS:-2}"
extra_args="${BENCH_ARGS:-}"
program="$build_dir/obj/bench"

# Read one field of design.json, one value a line
read_design() {
    python3 - "$1" <<'PYTHON'
import json
import sys

design = json.load(open("design.json"))
field = sys.argv[1]
bench = design["bench"]
if field == "rtl":
    values = design["files"]
elif field == "include":
    values = design.get("inc") or []
elif field == "models":
    values = [f"tb/{name}.sv" for name in design.get("macros") or []]
elif field == "bench_top":
    values = [bench["top"]]
elif field == "bench_files":
    values = bench["files"]
elif field == "plusargs":
    values = bench["plusargs"]
elif field == "period":
    values = [f"{design['clocks'][0]['period_ns']:g}"]
else:
    sys.exit(f"unknown field {field}")
print("\n".join(values))
PYTHON
}

# Print elapsed time between two nanosecond stamps
seconds_between() {
    local elapsed_ms=$(( ($2 - $1) / 1000000 ))
    printf '%d.%01d' $(( elapsed_ms / 1000 )) $(( (elapsed_ms % 1000) / 100 ))
}

# Judge a run log: prints the reason it failed, nothing for a pass
judge_run() {
    local log="$1"
    local status="$2"
    local last_line

    if [[ "$status" -ne 0 ]]; then
        echo "exit status $status"
    fi
    grep -m1 -E "%Error|%Fatal|\\\$readmem file not found" "$log" || true
    if grep -q "BENCH FAIL" "$log"; then
        grep -m1 "BENCH FAIL" "$log"
        return
    fi
    last_line="$(grep -v -E '^- |^FIGURE |^[[:space:]]*$' "$log" | tail -n 1)"
    if [[ "$last_line" != "BENCH PASS" ]]; then
        echo "last line: $last_line"
    fi
}

# Collect the sources
# A macro's model is tb/NAME.sv, the file that sign-off names as the macro's model.
bench_top="$(read_design bench_top)"
period_ns="$(read_design period)"
mapfile -t rtl_files <<< "$(read_design rtl)"
mapfile -t model_files <<< "$(read_design models)"
mapfile -t bench_files <<< "$(read_design bench_files)"
mapfile -t include_dirs <<< "$(read_design include)"
mapfile -t runs <<< "$(read_design plusargs)"

missing=0
for file in "${rtl_files[@]}" "${model_files[@]}" "${bench_files[@]}"; do
    if [[ -z "$file" ]]; then
        continue
    fi
    if [[ ! -f "$file" ]]; then
        echo "missing source: $file"
        missing=1
    fi
done
if [[ "$missing" -ne 0 ]]; then
    echo "BUILD FAIL: sources missing"
    exit 1
fi

include_flags=()
for folder in "${include_dirs[@]}"; do
    if [[ -n "$folder" ]]; then
        include_flags+=("-I$folder")
    fi
done

# Build once
mkdir -p "$build_dir"
if [[ "${BENCH_REUSE:-0}" == "1" && -x "$program" ]]; then
    echo "reusing $program"
else
    echo "building $bench_top with Verilator, $threads jobs, log $build_dir/build.log"
    build_start=$(date +%s%N)
    if ! verilator --binary --timing --timescale 1ns/1ps \
            -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-ZERODLY \
            --x-initial unique --x-assign unique \
            --top-module "$bench_top" --Mdir "$build_dir/obj" -o bench -j "$threads" \
            -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
            "${include_flags[@]}" "${model_files[@]}" "${rtl_files[@]}" "${bench_files[@]}" \
            > "$build_dir/build.log" 2>&1; then
        grep -m5 "%Error" "$build_dir/build.log" || tail -n 5 "$build_dir/build.log"
        echo "BUILD FAIL"
        exit 1
    fi
    echo "built in $(seconds_between "$build_start" "$(date +%s%N)") s"
fi

# Run each entry, with the first clock's period appended last as sign-off does
passed=0
failed=0
run_total_ns=0
for entry in "${runs[@]}"; do
    # Keep the runs that match a filter argument
    if [[ $# -gt 0 ]]; then
        selected=0
        for filter in "$@"; do
            if [[ "$entry" == *"$filter"* ]]; then
                selected=1
            fi
        done
        if [[ "$selected" -eq 0 ]]; then
            continue
        fi
    fi

    read -r -a words <<< "$entry"
    name="$(echo "${entry//+/}" | tr ' ' ',')"
    log="$build_dir/run.$name.log"
    read -r -a extra_words <<< "$extra_args"

    run_start=$(date +%s%N)
    status=0
    timeout 600 "$program" +verilator+seed+1 "${extra_words[@]}" "${words[@]}" "+period_ns=$period_ns" \
        > "$log" 2>&1 || status=$?
    run_end=$(date +%s%N)
    run_total_ns=$(( run_total_ns + run_end - run_start ))
    elapsed="$(seconds_between "$run_start" "$run_end")"

    reason="$(judge_run "$log" "$status")"
    if [[ -z "$reason" ]]; then
        passed=$(( passed + 1 ))
        printf 'PASS  %-28s %6s s\n' "$name" "$elapsed"
    else
        failed=$(( failed + 1 ))
        printf 'FAIL  %-28s %6s s  log %s\n' "$name" "$elapsed" "$log"
        grep -m5 -E "^(MISMATCH|CHECK FAILED|VECTOR ERROR|WATCHDOG)" "$log" | sed 's/^/      /' || true
        echo "$reason" | sed 's/^/      /'
    fi
    grep "^FIGURE " "$log" | sed 's/^/      /' || true
done

echo "$passed passed, $failed failed, runs took $(seconds_between 0 "$run_total_ns") s together"
if [[ "$failed" -ne 0 || "$passed" -eq 0 ]]; then
    exit 1
fi
