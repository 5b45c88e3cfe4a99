#!/usr/bin/env python3
"""Judge ECO 3's bench on ECO 2's RTL and on ECO 3's (the logs of eco/eco3_on_eco2.sh).

Passes only when, on ECO 2's RTL (label eco2):
- the twelve runs of design.json pass, so the bench and its stimulus hold
  there;
- taps39 and taps33 stop on u_lms.u_front's ring_no_overwrite assertion;
- scan_shift stops on an assertion that fires after its scan shift starts;
- built without the design's assertions, taps39 fails with mismatches and
  no check or vector error, the first of them in block 4's decisions or
  later (block 4 is the first that uses an applied update), while taps33
  and scan_shift pass: at 33 taps the ring keeps its data, and after the
  shift and its reset the blocks work as specified;
and on ECO 3's RTL (label eco3) every run passes, and in scan_shift with
the reset_seen probe each of the 13 units with assertions ends with
reset_seen 1 after two rises (the power-up reset, the reset after the
shift) and one fall (test_mode 1), so the blocks after the shift are
checked with the assertions on. A missing log, file or verdict line fails.
"""

import argparse
import pathlib
import re
import sys

LABEL = "ECO3 ON ECO2"
# The design sits below dut as u_design in the runs at other tap counts (tb/anthem_mlse_taps.sv)
RING_ASSERTION = "u_lms.u_front.ring_no_overwrite"
SCAN_RUN = "test=scan_shift"
TAPS_RUNS = {"test=taps39,ffe_taps=39": ("t39", "taps39"), "test=taps33,ffe_taps=33": ("t33", "taps33")}
# First decision of a block: LAT_FIRST cycles after its w_sob (specification, East output)
LAT_FIRST = 1152
FIRST_BLOCK_WITH_UPDATE = 4

# Instances of the units with assertions: u_clk, u_hist, u_lms, u_lms.u_front,
# u_lms.u_grad, u_out, u_pf, and u_vit, u_buffer and u_traceback of each decoder
PROBED_UNITS = 13
PROBE_LINE = re.compile(r"^RESET_SEEN (\S+): (\d) at the end, (\d+) rises, (\d+) falls$", re.MULTILINE)
FAIL_LINE = re.compile(r"BENCH FAIL: (\d+) mismatches, (\d+) check errors, (\d+) vector errors")
ASSERTION_LINE = re.compile(r"Assertion failed in ([\w.$]+)")
MISMATCH_LINE = re.compile(r"^MISMATCH cycle (\d+):", re.MULTILINE)
SHIFT_LINE = "scan shift before cycle"
STIM_VALID = 1 << 9
STIM_SOB = 1 << 8
STIM_CFG = 1 << 7


class Fault(Exception):
    """Something the judgement needs is missing or unreadable."""


def read_text(path):
    if not path.is_file():
        raise Fault(f"{path} is missing")
    return path.read_text()


def verdict(out, label, build, name):
    """'PASS' or 'FAIL' from run_bench.sh's summary of one build."""
    summary = read_text(out / "logs" / f"{label}.{build}.txt").splitlines()
    verdicts = [line.split()[0] for line in summary
                if re.match(rf"(PASS|FAIL)\s+{re.escape(name)}\s", line)]
    if len(verdicts) != 1:
        raise Fault(f"logs/{label}.{build}.txt has {len(verdicts)} verdict lines for {name}")
    return verdicts[0]


def run_log(out, label, build, name):
    return read_text(out / "logs" / f"{label}.{build}" / f"run.{name}.log")


def main_runs(out):
    """The runs of the 23-tap build other than scan_shift, from its summary."""
    summary = read_text(out / "logs" / "eco3.t23.txt").splitlines()
    names = [line.split()[1] for line in summary if re.match(r"(PASS|FAIL)\s+\S", line)]
    names = [name for name in names if name != SCAN_RUN]
    if len(names) != 12:
        raise Fault(f"logs/eco3.t23.txt names {len(names)} runs besides {SCAN_RUN}, not 12")
    return names


def block_first_decision(stim_path, block):
    """Cycle of block `block`'s first decision: its w_sob sample plus LAT_FIRST."""
    words = [int(line, 16) for line in read_text(stim_path).split()]
    sobs = [cycle for cycle, word in enumerate(words)
            if word & (STIM_VALID | STIM_SOB | STIM_CFG) == (STIM_VALID | STIM_SOB)]
    if len(sobs) <= block:
        raise Fault(f"{stim_path} has {len(sobs)} w_sob samples, none for block {block}")
    return sobs[block] + LAT_FIRST


def assertions(text):
    return ASSERTION_LINE.findall(text)


def judge(out, stim_dir):
    rows = []
    problems = []

    def note(label, build, name, seen, wanted, ok, detail):
        rows.append((label, build, name, seen, wanted, detail))
        if not ok:
            problems.append(f"{label} {build} {name}: {seen}, wanted {wanted} ({detail})")

    # ECO 2's RTL: the twelve runs pass
    for name in main_runs(out):
        seen = verdict(out, "eco2", "t23", name)
        note("eco2", "t23", name, seen, "PASS", seen == "PASS", "-")

    # ECO 2's RTL: each new case stops on an assertion
    for name, (build, _) in TAPS_RUNS.items():
        seen = verdict(out, "eco2", build, name)
        fired = assertions(run_log(out, "eco2", build, name))
        ok = seen == "FAIL" and len(fired) >= 1 and fired[0].endswith("dut.u_design." + RING_ASSERTION)
        note("eco2", build, name, seen, f"FAIL on {RING_ASSERTION}", ok, ", ".join(fired) or "no assertion")
    seen = verdict(out, "eco2", "t23", SCAN_RUN)
    text = run_log(out, "eco2", "t23", SCAN_RUN)
    fired = assertions(text)
    shift_at = text.find(SHIFT_LINE)
    first_assertion = ASSERTION_LINE.search(text)
    ok = (seen == "FAIL" and bool(fired) and shift_at >= 0
          and first_assertion is not None and first_assertion.start() > shift_at)
    note("eco2", "t23", SCAN_RUN, seen, "FAIL on an assertion after the shift starts", ok,
         ", ".join(fired) or "no assertion")

    # ECO 2's RTL without assertions: the data of each case
    name = "test=taps39,ffe_taps=39"
    seen = verdict(out, "eco2", "t39_no_assert", name)
    text = run_log(out, "eco2", "t39_no_assert", name)
    counts = FAIL_LINE.search(text)
    mismatches = [int(cycle) for cycle in MISMATCH_LINE.findall(text)]
    first_allowed = block_first_decision(stim_dir / "taps39.stim.hex", FIRST_BLOCK_WITH_UPDATE)
    ok = (seen == "FAIL" and counts is not None and int(counts.group(1)) > 0
          and counts.group(2) == "0" and counts.group(3) == "0"
          and bool(mismatches) and min(mismatches) >= first_allowed)
    detail = (f"{counts.group(0) if counts else 'no BENCH FAIL line'}; first mismatch in cycle "
              f"{min(mismatches) if mismatches else '-'}, block 4's first decision in cycle {first_allowed}")
    note("eco2", "t39_no_assert", name, seen, "FAIL on mismatches from block 4", ok, detail)
    for name, build in (("test=taps33,ffe_taps=33", "t33_no_assert"), (SCAN_RUN, "t23_no_assert")):
        seen = verdict(out, "eco2", build, name)
        note("eco2", build, name, seen, "PASS", seen == "PASS", "-")

    # ECO 3's RTL: every run passes
    for name in main_runs(out) + [SCAN_RUN]:
        seen = verdict(out, "eco3", "t23", name)
        note("eco3", "t23", name, seen, "PASS", seen == "PASS", "-")
    for name, (build, _) in TAPS_RUNS.items():
        seen = verdict(out, "eco3", build, name)
        note("eco3", build, name, seen, "PASS", seen == "PASS", "-")

    # ECO 3's RTL, scan_shift with the probe: the assertions are on again after the shift
    text = run_log(out, "eco3", "t23_probe", SCAN_RUN)
    probes = PROBE_LINE.findall(text)
    rearmed = [p for p in probes if p[1:] == ("1", "2", "1")]
    ok = "BENCH PASS" in text and len(probes) == PROBED_UNITS and len(rearmed) == PROBED_UNITS
    note("eco3", "t23_probe", SCAN_RUN, "PASS" if ok else "FAIL",
         f"BENCH PASS and {PROBED_UNITS} units with reset_seen 1, 2 rises, 1 fall", ok,
         f"{len(rearmed)} of {len(probes)} probed units re-armed")
    return rows, problems


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("out", help="the folder of eco/eco3_on_eco2.sh")
    parser.add_argument("--stim", required=True, help="the ECO 3 copy's tests/cases")
    arguments = parser.parse_args()
    try:
        rows, problems = judge(pathlib.Path(arguments.out), pathlib.Path(arguments.stim))
    except (Fault, OSError, ValueError) as error:
        print(f"{LABEL} FAIL: {error}")
        return 1

    print(f"{'RTL':<5} {'build':<14} {'run':<26} {'verdict':<7} detail")
    for label, build, name, seen, wanted, detail in rows:
        print(f"{label:<5} {build:<14} {name:<26} {seen:<7} {detail}")
    if problems:
        for problem in problems:
            print(f"  {problem}")
        print(f"{LABEL} FAIL: {len(problems)} problems")
        return 1
    print(f"{LABEL} PASS: on ECO 2's RTL the twelve runs pass, taps39 and taps33 stop on "
          f"ring_no_overwrite, scan_shift on an assertion in its shift, and without assertions "
          f"taps39 fails from block 4 while taps33 and scan_shift pass; on ECO 3's RTL every run passes, "
          f"and scan_shift checks its blocks with the assertions on again")
    return 0


if __name__ == "__main__":
    sys.exit(main())
