#!/usr/bin/env bash
# ECO 3: the ECO 3 copy's bench and vectors on ECO 2's RTL and on ECO 3's
#
# For each RTL, a tree in ECO3_ON_ECO2_OUT/<label>/tree holds that RTL and
# the bench, bench runner, vectors and design.json of the ECO 3 copy
# ECO_SRC. The copy's scripts/run_bench.sh builds the bench as sign-off's
# checks do: from design.json at 23 taps, for its twelve runs and run
# scan_shift (signoff/anthem_mlse_eco3.toml), and from design_t39.json and
# design_t33.json (eco/design_taps.py) for runs taps39 and taps33
# (signoff/anthem_mlse_eco3_taps.toml). On ECO 2's RTL
# (label eco2) each is also built without the design's assertions
# (--no-assert), so that the data of each case is judged apart from the
# assertion that stops it. On ECO 3's RTL run scan_shift is also built with
# the copy's tb/anthem_reset_seen_probe.sv, which prints each unit's
# reset_seen count, so that the run is seen to check its blocks with the
# assertions on again. eco/judge_eco3_on_eco2.py then judges the logs.
#
# Settings from the environment: ECO_SRC (build/eco3/src), ECO3_OLD_RTL
# (build/eco2/src/rtl, the RTL on which the new cases must fail),
# ECO3_NEW_RTL (ECO_SRC/rtl, on which every run must pass), ECO3_ON_ECO2_OUT
# (build/eco3/on_eco2), ECO_THREADS (Verilator's build jobs, 4).

set -euo pipefail

root="$(cd "$(dirname "$0")/.." && pwd)"
cd "$root"

src="${ECO_SRC:-build/eco3/src}"
old_rtl="${ECO3_OLD_RTL:-build/eco2/src/rtl}"
new_rtl="${ECO3_NEW_RTL:-$src/rtl}"
out="${ECO3_ON_ECO2_OUT:-build/eco3/on_eco2}"
threads="${ECO_THREADS:-4}"

# The builds: name, design file, Verilator options and runs (separated by
# semicolons; empty for the design file's own)
main_runs="$(python3 -c 'import json, sys; print(";".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' "$src/design.json")"
builds=(
    "t23|design.json||$main_runs;+test=scan_shift"
    "t39|design_t39.json||"
    "t33|design_t33.json||"
)
no_assert_builds=(
    "t23_no_assert|design.json|--no-assert|+test=scan_shift"
    "t39_no_assert|design_t39.json|--no-assert|"
    "t33_no_assert|design_t33.json|--no-assert|"
)

for needed in "$src/design.json" "$src/tb" "$src/tests/cases" "$src/scripts/run_bench.sh" "$old_rtl" "$new_rtl"; do
    if [[ ! -e "$needed" ]]; then
        echo "eco3_on_eco2: $needed is missing"
        exit 1
    fi
done

rm -rf "$out"
mkdir -p "$out/logs"

# One RTL: its tree, then each build and its runs
run_label() {
    local label="$1"
    local rtl="$2"
    shift 2
    local tree="$out/$label/tree"
    mkdir -p "$tree/tests" "$tree/scripts"
    cp -r "$rtl" "$tree/rtl"
    cp -r "$src/tb" "$tree/tb"
    cp -r "$src/tests/cases" "$tree/tests/cases"
    cp "$src/scripts/run_bench.sh" "$tree/scripts/"
    python3 eco/design_paths.py --strip "$src/" "$src/design.json" --out "$tree/design.json"
    for taps in 39 33; do
        python3 eco/design_taps.py "$tree/design.json" --taps "$taps" --wrapper tb/anthem_mlse_taps.sv \
            --out "$tree/design_t$taps.json"
    done
    echo "eco3_on_eco2: $label: RTL from $rtl ($(cat "$tree/rtl/"*.sv | sha256sum | cut -c1-16)), bench and vectors from $src"
    local entry name design options runs status
    for entry in "$@"; do
        IFS='|' read -r name design options runs <<< "$entry"
        status=0
        (cd "$tree" && BENCH_BUILD="build/$name" BENCH_THREADS="$threads" BENCH_DESIGN="$design" \
            BENCH_VERILATOR="$options" BENCH_RUNS="$runs" scripts/run_bench.sh) \
            > "$out/logs/$label.$name.txt" 2>&1 || status=$?
        echo "eco3_on_eco2: $label $name: bench exit status $status ($(tail -n 1 "$out/logs/$label.$name.txt"))"
        mkdir -p "$out/logs/$label.$name"
        mv "$tree/build/$name/"run.*.log "$out/logs/$label.$name/" 2>/dev/null || true
    done
}

run_label eco2 "$old_rtl" "${builds[@]}" "${no_assert_builds[@]}"
run_label eco3 "$new_rtl" "${builds[@]}" "t23_probe|design.json|tb/anthem_reset_seen_probe.sv|+test=scan_shift"

python3 eco/judge_eco3_on_eco2.py "$out" --stim "$src/tests/cases"
