"""Run time and peak memory of each ORFS stage, from the flow's logs.

Usage: python3 scripts/stage_times.py LOG_DIR [LOG_DIR ...]

Each ORFS step ends its log with a line
'Elapsed time: M:SS.ss[h:]min:sec. CPU time: user U sys S (P%). Peak memory: K KB.'
A log without that line (a stopped step) is listed as 'no end line', and the
script then exits with 1, so that a missing figure is never read as a zero.
"""

import re
import sys
from pathlib import Path

END_LINE = re.compile(
    r"Elapsed time: (?P<elapsed>[0-9:.]+)\[h:\]min:sec\. CPU time: user (?P<user>[0-9.]+) "
    r"sys (?P<sys>[0-9.]+) \((?P<cpu>[0-9]+)%\)\. Peak memory: (?P<memory>[0-9]+)KB\."
)


def seconds(elapsed: str) -> float:
    """Seconds of an 'H:MM:SS.ss' or 'M:SS.ss' time."""
    total = 0.0
    for part in elapsed.split(":"):
        total = total * 60 + float(part)
    return total


def main() -> int:
    if len(sys.argv) < 2:
        print(__doc__.strip().splitlines()[2])
        return 2
    missing = 0
    print(f"{'stage':32} {'minutes':>8} {'cpu %':>6} {'peak GB':>8}")
    for folder in sys.argv[1:]:
        logs = sorted(Path(folder).glob("*.log"))
        if not logs:
            print(f"no logs in {folder}")
            return 1
        for log in logs:
            if log.name.endswith(".tmp.log"):
                continue
            match = None
            for line in log.read_text(errors="replace").splitlines():
                found = END_LINE.search(line)
                if found:
                    match = found
            if match is None:
                print(f"{log.stem:32} no end line")
                missing += 1
                continue
            minutes = seconds(match["elapsed"]) / 60
            memory_gb = int(match["memory"]) / 1024 / 1024
            print(f"{log.stem:32} {minutes:8.1f} {match['cpu']:>6} {memory_gb:8.2f}")
    return 1 if missing else 0


if __name__ == "__main__":
    sys.exit(main())
