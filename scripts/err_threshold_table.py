#!/usr/bin/env python3
# err_count and fail against err_threshold on noise-limited blocks at the reset values
#
# Each block is 512 random PAM4 symbols a, sent as x = 8a plus Gaussian noise,
# rounded and clamped to 6 bits, and decoded by the model's own per-block
# function (process_block) with the reset values: reset taps, p 0,
# err_limit 64, occ_min 32. The status counters are then formed again with
# each err_threshold by the model's status_counters. The symbol error rate
# compares the 448 decisions of a block with the symbols sent.
#
# Usage: python3 scripts/err_threshold_table.py [--seed N] [--out FILE] [--check FILE]
# With --out the table is also written to FILE, headed by the command. With
# --check the table is compared with FILE below its header line; a missing
# file or any difference exits with 1.

import argparse
import os
import pathlib
import sys

# Pin the BLAS thread pool before numpy loads it
for variable in ("OMP_NUM_THREADS", "OPENBLAS_NUM_THREADS", "MKL_NUM_THREADS"):
    os.environ.setdefault(variable, "1")

import numpy as np  # noqa: E402

ROOT = pathlib.Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

from anthem_datapath import (  # noqa: E402
    BLOCK_SAMPLES,
    FIRST_DECIDED,
    LAST_DECIDED,
    SUB_STEPS,
    status_counters,
)
from anthem_model import FFE_TAPS, Settings, process_block  # noqa: E402

SEED = 36
BLOCKS = 8
# 2.5 and 3.25 to 3.75 find where fail begins at threshold 12
NOISE_SIGMAS = (2, 2.5, 3, 3.25, 3.5, 3.75, 4, 6, 8)
THRESHOLDS = (24, 16, 12, 8)
LEVEL_GAIN = 8


def block_symbols_and_samples(rng, sigma):
    """Symbols d (0 to 3) and 6-bit samples of one block."""
    symbols = rng.integers(0, 4, BLOCK_SAMPLES)
    levels = 2 * symbols - 3
    analog = LEVEL_GAIN * levels + rng.normal(0.0, sigma, BLOCK_SAMPLES)
    samples = np.clip(np.round(analog), -32, 31).astype(np.int64)
    return symbols, samples


def decided_symbols(symbols):
    """The sent symbols in the order of the block's 448 decisions."""
    parts = []
    for start in (0, SUB_STEPS):
        parts.append(symbols[start + FIRST_DECIDED:start + LAST_DECIDED + 1])
    return np.concatenate(parts)


def measure(rng, sigma, settings):
    """Per block: symbol errors, and err_count and fail for each threshold."""
    rows = []
    for _ in range(BLOCKS):
        symbols, samples = block_symbols_and_samples(rng, sigma)
        result = process_block([int(s) & 0x3F for s in samples], settings)
        errors = int(np.sum(result["decisions"] != decided_symbols(symbols)))
        counts = {}
        for threshold in THRESHOLDS:
            counters = status_counters(
                result["subblocks"], result["decisions"], threshold,
                settings.err_limit, settings.occ_min,
            )
            counts[threshold] = (counters["err_count"], counters["fail"],
                                 min(counters["occupancy"]))
        rows.append((errors, len(result["decisions"]), counts))
    return rows


def table_lines(results, settings, seed):
    lines = [
        f"Reset values: FFE_TAPS {FFE_TAPS}, reset taps, p {settings.p}, "
        f"err_limit {settings.err_limit}, occ_min {settings.occ_min}; "
        f"{BLOCKS} blocks per sigma, x = {LEVEL_GAIN}a + noise, seed {seed}",
        "err_count: mean over the blocks; fail: blocks failing of "
        f"{BLOCKS}; min occ: lowest occ_d over the blocks",
        "",
        "sigma  SER    " + "".join(f"err_count@{t:<4}" for t in THRESHOLDS)
        + "  " + "fail@" + "/".join(str(t) for t in THRESHOLDS)
        + "  min occ",
    ]
    for sigma, rows in results:
        errors = sum(row[0] for row in rows)
        decisions = sum(row[1] for row in rows)
        line = f"{sigma:<6g} {errors / decisions:.3f}  "
        for threshold in THRESHOLDS:
            mean = np.mean([row[2][threshold][0] for row in rows])
            line += f"{mean:<14.1f}"
        fails = [sum(row[2][t][1] for row in rows) for t in THRESHOLDS]
        line += "  " + " / ".join(str(f) for f in fails)
        line += f"  {min(row[2][THRESHOLDS[0]][2] for row in rows)}"
        lines.append(line)
    return lines


def table(seed=SEED):
    """The table's lines, from a fresh run with the given seed."""
    settings = Settings.reset_values()
    rng = np.random.default_rng(seed)
    results = [(sigma, measure(rng, sigma, settings)) for sigma in NOISE_SIGMAS]
    return table_lines(results, settings, seed)


def check(path, lines):
    """0 when FILE holds these lines below its header line, else 1."""
    if not path.is_file():
        print(f"FAIL: {path} is missing")
        return 1
    stored = path.read_text().splitlines()[1:]
    if stored != lines:
        print(f"FAIL: {path} differs from a fresh run")
        return 1
    print(f"PASS: {path} equals a fresh run")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--seed", type=int, default=SEED)
    parser.add_argument("--out", type=pathlib.Path)
    parser.add_argument("--check", type=pathlib.Path)
    args = parser.parse_args()

    lines = table(args.seed)
    print("\n".join(lines))
    if args.check:
        return check(args.check, lines)
    if args.out:
        header = [
            "# Generated by scripts/err_threshold_table.py (python3 "
            f"scripts/err_threshold_table.py --seed {args.seed} --out {args.out}); do not edit",
        ]
        args.out.write_text("\n".join(header + lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
