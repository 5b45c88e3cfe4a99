# Committed test vectors

import os

# Pin the BLAS thread pool before numpy loads it
for variable in ("OMP_NUM_THREADS", "OPENBLAS_NUM_THREADS", "MKL_NUM_THREADS"):
    os.environ.setdefault(variable, "1")

import importlib.util  # noqa: E402
import pathlib  # noqa: E402
import re  # noqa: E402

import pytest  # noqa: E402

from anthem_model import (  # noqa: E402
    EXP_COMPARE,
    EXP_SOB,
    LAT_FIRST,
    STIM_CFG,
    STIM_END,
    STIM_RST_N,
    STIM_SOB,
    STIM_VALID,
)

ROOT = pathlib.Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"
RUN_NAMES = [
    "workload", "spacing", "config_inflight", "framing", "reset",
    "test_mode", "lms_converge", "fail_flag", "whitening", "noiseless",
    "saturation", "twins",
]


def load_generator():
    spec = importlib.util.spec_from_file_location("gen_cases", ROOT / "tests" / "gen_cases.py")
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


def read_lines(path):
    return path.read_text().splitlines()


def compare_files(committed, fresh):
    old = read_lines(committed)
    new = read_lines(fresh)
    for line, (a, b) in enumerate(zip(old, new)):
        assert a == b, f"{committed.name} line {line + 1}: {a} against {b}"
    assert len(old) == len(new), f"{committed.name}: {len(old)} lines against {len(new)}"


def check_formats(stim_path, exp_path):
    stim_lines = read_lines(stim_path)
    exp_lines = read_lines(exp_path)
    assert len(stim_lines) == len(exp_lines)
    assert all(re.fullmatch(r"[0-9a-f]{3}", line) for line in stim_lines)
    assert all(re.fullmatch(r"[0-9a-f]{2}", line) for line in exp_lines)
    stim = [int(line, 16) for line in stim_lines]
    exp = [int(line, 16) for line in exp_lines]
    assert stim[-1] == STIM_END
    assert all(word & STIM_END == 0 for word in stim[:-1])
    assert all(word & 0x40 == 0 for word in stim)
    assert all(word & 0x60 == 0 for word in exp)
    assert all(word == 0 for word in exp if not word & EXP_COMPARE)

    # Every e_sob follows a w_sob sample by LAT_FIRST cycles
    sob_sample = STIM_RST_N | STIM_VALID | STIM_SOB
    for cycle, word in enumerate(exp):
        if word & EXP_SOB:
            source = stim[cycle - LAT_FIRST]
            assert source & (sob_sample | STIM_CFG) == sob_sample


@pytest.fixture(scope="module")
def fresh_cases(tmp_path_factory):
    generator = load_generator()
    out_dir = tmp_path_factory.mktemp("cases")
    for name in RUN_NAMES:
        generator.generate(name, out_dir)
    return out_dir


def test_generator_covers_every_run():
    assert list(load_generator().RUNS) == RUN_NAMES


@pytest.mark.parametrize("name", RUN_NAMES)
def test_committed_vectors_match_generator(name, fresh_cases):
    for suffix in ("stim.hex", "exp.hex"):
        compare_files(CASES / f"{name}.{suffix}", fresh_cases / f"{name}.{suffix}")
    check_formats(CASES / f"{name}.stim.hex", CASES / f"{name}.exp.hex")


def test_checks_fail_on_altered_files(fresh_cases, tmp_path):
    lines = read_lines(fresh_cases / "workload.exp.hex")
    sob_line = next(i for i, line in enumerate(lines) if int(line, 16) & EXP_SOB)
    lines[sob_line] = "00"
    altered = tmp_path / "workload.exp.hex"
    altered.write_text("\n".join(lines) + "\n")
    with pytest.raises(AssertionError):
        compare_files(altered, fresh_cases / "workload.exp.hex")

    lines[sob_line + 1] = "98"
    altered.write_text("\n".join(lines) + "\n")
    with pytest.raises(AssertionError):
        check_formats(fresh_cases / "workload.stim.hex", altered)
