#!/usr/bin/env python3
"""Judge release 1.2's bench on the release 1.1 RTL (the logs of eco/frozen_rtl.sh).

Passes only when
- every run passes with release 1.1's vectors, so the bench, its stimulus and
  its limits hold on that RTL;
- with the vectors of E1 alone and of E2 alone, run fail_flag fails (the
  rule's case), and with those and with release 1.2's vectors every run fails
  with exactly as many mismatches as its expected file has cycles that differ
  from release 1.1's, no check or vector error, and passes where none differ.
A missing log, file or verdict line fails.
"""

import json
import pathlib
import re
import sys

CONTROL = "release_1_1"
JUDGED = ["e1", "e2", "release_1_2"]
# The run that holds each rule's case (tests/gen_cases.py, fail_flag_rules)
CASE_RUNS = {"e1": "fail_flag", "e2": "fail_flag"}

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


def differing_cycles(out, vector_set, test):
    """Cycles whose expected word differs from release 1.1's; the stimulus must be the same."""
    base = out / "vectors" / CONTROL
    other = out / "vectors" / vector_set
    if read_lines(base / f"{test}.stim.hex") != read_lines(other / f"{test}.stim.hex"):
        raise Fault(f"{vector_set}/{test}.stim.hex differs from {CONTROL}'s")
    old = read_lines(base / f"{test}.exp.hex")
    new = read_lines(other / f"{test}.exp.hex")
    if len(old) != len(new):
        raise Fault(f"{vector_set}/{test}.exp.hex has {len(new)} lines, {CONTROL}'s {len(old)}")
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


def judge(out):
    problems = []
    rows = []
    runs = runs_of(out / "tree")
    for name, test in runs:
        verdict, _ = bench_verdict(out, CONTROL, name)
        rows.append((CONTROL, name, 0, verdict, "-"))
        if verdict != "PASS":
            problems.append(f"{CONTROL}: run {name} fails on this RTL with release 1.1's vectors")
    for vector_set in JUDGED:
        for name, test in runs:
            differing = differing_cycles(out, vector_set, test)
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
        case = CASE_RUNS.get(vector_set)
        if case is not None:
            case_names = [name for name, test in runs if test == case]
            if not case_names:
                problems.append(f"{vector_set}: no bench run of {case}")
            elif differing_cycles(out, vector_set, case) == 0:
                problems.append(f"{vector_set}: the case run {case} has no cycle that differs "
                                f"from release 1.1, so this RTL cannot fail it")
    return rows, problems


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: judge_frozen_rtl.py OUT (the folder of eco/frozen_rtl.sh)")
    out = pathlib.Path(sys.argv[1])
    try:
        rows, problems = judge(out)
    except (Fault, OSError, ValueError, KeyError) as error:
        print(f"ECO FROZEN RTL FAIL: {error}")
        return 1

    print(f"{'vectors':<12} {'run':<24} {'differing':>9}  verdict  mismatches")
    for vector_set, name, differing, verdict, mismatches in rows:
        print(f"{vector_set:<12} {name:<24} {differing:>9}  {verdict:<7}  {mismatches}")
    if problems:
        for problem in problems:
            print(f"  {problem}")
        print(f"ECO FROZEN RTL FAIL: {len(problems)} problems")
        return 1
    failing = {vector_set: [name for s, name, d, v, m in rows if s == vector_set and v == "FAIL"]
               for vector_set in JUDGED}
    print("ECO FROZEN RTL PASS: release 1.1's vectors pass; failing runs, each on exactly its "
          "differing cycles: " + "; ".join(f"{s} {', '.join(n)}" for s, n in failing.items()))
    return 0


if __name__ == "__main__":
    sys.exit(main())
