#!/usr/bin/env bash
# ECO 1: release 1.2's bench and vectors on the release 1.1 RTL
#
# A tree in ECO_FROZEN_OUT/tree holds the RTL of ECO_FROZEN_RTL (the
# project's own rtl/), and the bench, bench runner and design.json of the
# patched copy ECO_SRC. The copy's generator writes four sets of vectors from
# the same stimulus: release 1.1 (--rules none), release 1.1 with E1 alone,
# with E2 alone, and the committed release 1.2 files of the copy. The bench
# runs every run on each set. eco/judge_frozen_rtl.py then judges the logs:
# release 1.1's set passes, and each other set fails in run fail_flag, in
# every run exactly on the cycles where its expected outputs differ from
# release 1.1's.
#
# Settings from the environment: ECO_SRC (build/eco1/src), ECO_FROZEN_RTL
# (rtl), ECO_FROZEN_OUT (build/eco1/frozen_rtl), ECO_THREADS (Verilator's
# build jobs, 6), and for another ECO (ECO 2 on ECO 1's RTL, eco/eco2.mk):
# ECO_SETS, the vector sets as NAME=RULES separated by spaces, the first the
# control that must pass, RULES empty for the copy's committed files
# (default release_1_1=none e1=E1 e2=E2 release_1_2=); ECO_CASES, the run or
# runs that hold each set's cases, as SET=RUN[,RUN] separated by spaces
# (default e1=fail_flag e2=fail_flag); ECO_LABEL, the verdict's words
# (default ECO FROZEN RTL).

set -euo pipefail

root="$(cd "$(dirname "$0")/.." && pwd)"
cd "$root"

src="${ECO_SRC:-build/eco1/src}"
rtl="${ECO_FROZEN_RTL:-rtl}"
out="${ECO_FROZEN_OUT:-build/eco1/frozen_rtl}"
threads="${ECO_THREADS:-6}"
sets_spec="${ECO_SETS:-release_1_1=none e1=E1 e2=E2 release_1_2=}"
cases_spec="${ECO_CASES:-e1=fail_flag e2=fail_flag}"
label="${ECO_LABEL:-ECO FROZEN RTL}"

# The sets and their rules, in order
read -r -a set_entries <<< "$sets_spec"
sets=()
declare -A set_rules
for entry in "${set_entries[@]}"; do
    if [[ "$entry" != *=* ]]; then
        echo "eco_frozen_rtl: set $entry has no =RULES"
        exit 1
    fi
    sets+=("${entry%%=*}")
    set_rules["${entry%%=*}"]="${entry#*=}"
done
if [[ "${#sets[@]}" -lt 2 ]]; then
    echo "eco_frozen_rtl: ECO_SETS names ${#sets[@]} sets; a control and at least one judged set are needed"
    exit 1
fi

for needed in "$src/design.json" "$src/tb" "$src/tests/gen_cases.py" "$src/tests/cases" "$src/scripts/run_bench.sh" "$rtl"; do
    if [[ ! -e "$needed" ]]; then
        echo "eco_frozen_rtl: $needed is missing"
        exit 1
    fi
done

rm -rf "$out"
mkdir -p "$out/tree/tests" "$out/tree/scripts" "$out/vectors" "$out/logs"
cp -r "$rtl" "$out/tree/rtl"
cp -r "$src/tb" "$out/tree/tb"
cp "$src/scripts/run_bench.sh" "$out/tree/scripts/"
python3 eco/design_paths.py --strip "$src/" "$src/design.json" --out "$out/tree/design.json"
echo "eco_frozen_rtl: RTL from $rtl ($(cat "$out/tree/rtl/"*.sv | sha256sum | cut -c1-16)), bench and vectors from $src"

# The vector sets
for set in "${sets[@]}"; do
    folder="$out/vectors/$set"
    rules="${set_rules[$set]}"
    if [[ -z "$rules" ]]; then
        mkdir -p "$folder"
        cp "$src/tests/cases/"*.hex "$folder/"
    else
        python3 "$src/tests/gen_cases.py" --rules "$rules" --out "$folder" > "$out/vectors/$set.txt"
    fi
done

# The bench on each set; it is built once, for the first
reuse=0
for set in "${sets[@]}"; do
    ln -sfn "../../vectors/$set" "$out/tree/tests/cases"
    status=0
    (cd "$out/tree" && BENCH_BUILD=build/bench BENCH_THREADS="$threads" BENCH_REUSE="$reuse" \
        scripts/run_bench.sh) > "$out/logs/$set.txt" 2>&1 || status=$?
    echo "eco_frozen_rtl: vectors $set: bench exit status $status ($(tail -n 1 "$out/logs/$set.txt"))"
    mkdir -p "$out/logs/$set"
    mv "$out/tree/build/bench/"run.*.log "$out/logs/$set/" 2>/dev/null || true
    reuse=1
done

python3 eco/judge_frozen_rtl.py "$out" --sets "${sets[*]}" --cases "$cases_spec" --label "$label"
