#!/usr/bin/env python3
"""Judge an ECO's bench on the RTL before it (the logs of eco/frozen_rtl.sh).

By default (ECO 1): release 1.2's bench on the release 1.1 RTL. Passes only when
- every run passes with the control set's vectors (release 1.1's), so the
  bench, its stimulus and its limits hold on that RTL;
- with the vectors of E1 alone and of E2 alone, run fail_flag fails (the
  rule's case), and with those and with release 1.2's vectors every run fails
  with exactly as many mismatches as its expected file has cycles that differ
  from release 1.1's, no check or vector error, and passes where none differ.
--sets, --cases and --label give another ECO's sets (ECO 2: release 1.2's
vectors as the control and release 1.4's judged, on the release 1.2 RTL).
A missing log, file or verdict line fails.
"""

import argparse
import json
import pathlib
import re
import sys

CONTROL = "release_1_1"
JUDGED = ["e1", "e2", "release_1_2"]
# The run that holds each rule's case (tests/gen_cases.py, fail_flag_rules)
CASE_RUNS = {"e1": ["fail_flag"], "e2": ["fail_flag"]}
LABEL = "ECO FROZEN RTL"

FAIL_LINE = re.compile(r"BENCH FAIL: (\d+) mismatches, (\d+) check errors, (\d+) vector errors")


class Fault(Exception):
    """Something the judgement needs is missing or unreadable."""


def runs_of(tree):
    """(log name, test name) of each bench run, as scripts/run_bench.sh names them."""
    design = json.loads((tree / "design.json").read_text())
    runs = []
    for entry in design["bench"]["plusargs"]:
        name = ",".join(entry.replace("+", "").split())
        test = re.search(r"\+test=(\S+)", entry)
        if not test:
            raise Fault(f"plusargs {entry!r} have no +test=")
        runs.append((name, test.group(1)))
    return runs


def read_lines(path):
    if not path.is_file():
        raise Fault(f"{path} is missing")
    return path.read_text().splitlines()


def differing_cycles(out, vector_set, test, control=CONTROL):
    """Cycles whose expected word differs from the control set's; the stimulus must be the same."""
    base = out / "vectors" / control
    other = out / "vectors" / vector_set
    if read_lines(base / f"{test}.stim.hex") != read_lines(other / f"{test}.stim.hex"):
        raise Fault(f"{vector_set}/{test}.stim.hex differs from {control}'s")
    old = read_lines(base / f"{test}.exp.hex")
    new = read_lines(other / f"{test}.exp.hex")
    if len(old) != len(new):
        raise Fault(f"{vector_set}/{test}.exp.hex has {len(new)} lines, {control}'s {len(old)}")
    return sum(a != b for a, b in zip(old, new))


def bench_verdict(out, vector_set, name):
    """('PASS', None) or ('FAIL', (mismatches, check errors, vector errors) or None)."""
    summary = read_lines(out / "logs" / f"{vector_set}.txt")
    verdicts = [line.split()[0] for line in summary
                if re.match(rf"(PASS|FAIL)\s+{re.escape(name)}\s", line)]
    if len(verdicts) != 1:
        raise Fault(f"logs/{vector_set}.txt has {len(verdicts)} verdict lines for {name}")
    if verdicts[0] == "PASS":
        return "PASS", None
    log = out / "logs" / vector_set / f"run.{name}.log"
    counts = None
    if log.is_file():
        match = FAIL_LINE.search(log.read_text())
        if match:
            counts = tuple(int(group) for group in match.groups())
    return "FAIL", counts


def judge(out, control=CONTROL, judged=JUDGED, case_runs=CASE_RUNS):
    problems = []
    rows = []
    runs = runs_of(out / "tree")
    for name, test in runs:
        verdict, _ = bench_verdict(out, control, name)
        rows.append((control, name, 0, verdict, "-"))
        if verdict != "PASS":
            problems.append(f"{control}: run {name} fails on this RTL with {control}'s vectors")
    for vector_set in judged:
        for name, test in runs:
            differing = differing_cycles(out, vector_set, test, control)
            verdict, counts = bench_verdict(out, vector_set, name)
            rows.append((vector_set, name, differing, verdict, "-" if counts is None else counts[0]))
            if differing == 0:
                if verdict != "PASS":
                    problems.append(f"{vector_set}: run {name} fails with no cycle that differs")
                continue
            if verdict != "FAIL":
                problems.append(f"{vector_set}: run {name} passes with {differing} cycles that differ")
            elif counts is None:
                problems.append(f"{vector_set}: run {name} fails without a BENCH FAIL count")
            elif counts != (differing, 0, 0):
                problems.append(f"{vector_set}: run {name} shows {counts[0]} mismatches, "
                                f"{counts[1]} check errors and {counts[2]} vector errors; "
                                f"{differing} cycles differ")
        for case in case_runs.get(vector_set, []):
            case_names = [name for name, test in runs if test == case]
            if not case_names:
                problems.append(f"{vector_set}: no bench run of {case}")
            elif differing_cycles(out, vector_set, case, control) == 0:
                problems.append(f"{vector_set}: the case run {case} has no cycle that differs "
                                f"from {control}, so this RTL cannot fail it")
    for vector_set in case_runs:
        if vector_set not in judged:
            problems.append(f"cases are named for {vector_set}, which is not a judged set")
    return rows, problems


def parse_cases(text):
    """'SET=RUN[,RUN] ...' into {set: [runs]}."""
    cases = {}
    for entry in text.split():
        vector_set, _, names = entry.partition("=")
        if not vector_set or not names:
            raise Fault(f"case entry {entry!r} is not SET=RUN[,RUN]")
        cases[vector_set] = names.split(",")
    return cases


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("out", help="the folder of eco/frozen_rtl.sh")
    parser.add_argument("--sets", default=" ".join([CONTROL] + JUDGED),
                        help="the vector sets, separated by spaces, the control first")
    parser.add_argument("--cases", default=" ".join(f"{s}={','.join(r)}" for s, r in CASE_RUNS.items()),
                        help="the runs that hold each set's cases, as SET=RUN[,RUN] separated by spaces")
    parser.add_argument("--label", default=LABEL, help="the verdict's words")
    arguments = parser.parse_args()
    out = pathlib.Path(arguments.out)
    label = arguments.label
    sets = arguments.sets.split()
    try:
        if len(sets) < 2:
            raise Fault(f"--sets names {len(sets)} sets; a control and a judged set are needed")
        control, judged = sets[0], sets[1:]
        rows, problems = judge(out, control, judged, parse_cases(arguments.cases))
    except (Fault, OSError, ValueError, KeyError) as error:
        print(f"{label} FAIL: {error}")
        return 1

    print(f"{'vectors':<12} {'run':<24} {'differing':>9}  verdict  mismatches")
    for vector_set, name, differing, verdict, mismatches in rows:
        print(f"{vector_set:<12} {name:<24} {differing:>9}  {verdict:<7}  {mismatches}")
    if problems:
        for problem in problems:
            print(f"  {problem}")
        print(f"{label} FAIL: {len(problems)} problems")
        return 1
    failing = {vector_set: [name for s, name, d, v, m in rows if s == vector_set and v == "FAIL"]
               for vector_set in judged}
    print(f"{label} PASS: {control}'s vectors pass; failing runs, each on exactly its "
          "differing cycles: " + "; ".join(f"{s} {', '.join(n)}" for s, n in failing.items()))
    return 0


if __name__ == "__main__":
    sys.exit(main())
