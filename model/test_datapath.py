# Datapath unit tests

import os

# Pin the BLAS thread pool before numpy loads it
for variable in ("OMP_NUM_THREADS", "OPENBLAS_NUM_THREADS", "MKL_NUM_THREADS"):
    os.environ.setdefault(variable, "1")

import numpy as np  # noqa: E402
import pytest  # noqa: E402

from anthem_datapath import (
    FIRST_DECIDED,
    LAST_DECIDED,
    METRIC_MASK,
    InvariantError,
    add_compare_select,
    branch_metrics,
    decode_subblock,
    error_terms,
    ffe,
    ffe_gradient,
    gradient_steps,
    metric_less,
    pack_record,
    post_filter,
    post_filter_steps,
    record_words,
    target_references,
    traceback,
)
from anthem_model import Settings
from anthem_traffic import de_bruijn_4_3

DECIDED = slice(FIRST_DECIDED, LAST_DECIDED + 1)
TARGET_P = [-96, -64, -32, 0, 32, 64, 96, 127]


def reset_taps(taps_count=31):
    return Settings.reset_values(taps_count).taps()


def noiseless_samples(symbols):
    return 8 * (2 * np.asarray(symbols) - 3)


def patterns():
    rng = np.random.default_rng(3)
    return {
        "random": rng.integers(0, 4, 256),
        "de Bruijn": np.array((de_bruijn_4_3() * 4)[:256]),
        "constant 3": np.full(256, 3),
        "constant -3": np.full(256, 0),
        "double staircase": np.array(([0, 0, 1, 1, 2, 2, 3, 3] * 32)[:256]),
    }


def decided_errors(symbols, p, with_energy=True):
    sub = decode_subblock(noiseless_samples(symbols), reset_taps(), p, with_energy)
    return int(np.sum(sub["decisions"][DECIDED] != np.asarray(symbols)[DECIDED]))


# FFE and post-filter

def test_reset_taps_give_one_plus_d():
    symbols = np.random.default_rng(1).integers(0, 4, 256)
    levels = 2 * symbols - 3
    z = ffe(noiseless_samples(symbols), reset_taps())
    previous = np.concatenate(([0], levels[:-1]))
    assert np.array_equal(z, 16 * (levels + previous))


def test_ffe_rounds_and_saturates():
    taps = [0] * 31
    taps[15] = 127
    taps[16] = 127
    samples = np.zeros(256, dtype=np.int64)
    samples[0:4] = [31, 31, -32, -32]
    z = ffe(samples, taps)
    assert z[0] == (127 * 31 + 16) >> 5
    assert z[1] == 127
    assert z[2] == (127 * -1 + 16) >> 5
    assert z[2] == -4
    assert z[3] == -128


def test_ffe_sub_block_sees_zeros_outside():
    taps = list(range(-15, 16))
    samples = np.random.default_rng(2).integers(-32, 32, 256)
    z = ffe(samples, taps)
    padded = np.concatenate((np.zeros(15, dtype=np.int64), samples, np.zeros(15, dtype=np.int64)))
    for n in (0, 7, 128, 250, 255):
        accumulator = sum(taps[j] * padded[n + 15 + 15 - j] for j in range(31))
        assert z[n] == max(-128, min(127, (accumulator + 16) >> 5))


def test_post_filter_rounds_and_starts_from_zero():
    z = np.array([100, -128, 127, 5])
    y = post_filter(z, -128)
    assert list(y) == [100, -128 + ((-128 * 100 + 64) >> 7), 127 + ((-128 * -128 + 64) >> 7), 5 - 127]


# DR-3: noiseless sequences and the energy term

@pytest.mark.parametrize("p", TARGET_P)
@pytest.mark.parametrize("name", list(patterns()))
def test_noiseless_decodes_without_error(name, p):
    assert decided_errors(patterns()[name], p) == 0


def test_energy_term_is_needed():
    # The same check fails once E_i is dropped: a = 1 scores better as a = 3
    symbols = patterns()["random"]
    assert decided_errors(symbols, 0) == 0
    assert decided_errors(symbols, 0, with_energy=False) > 50
    assert decided_errors(np.full(256, 2), 0, with_energy=False) == 224


def test_inner_constant_level_decodes_as_its_alternating_twin():
    # A constant +-1 run and a +- 2(-1)^n twin have equal metrics from step 1 on
    sub = decode_subblock(noiseless_samples(np.full(256, 2)), reset_taps(), 0)
    decided = sub["decisions"][DECIDED]
    assert set(decided[0::2]) | set(decided[1::2]) == {1, 3}
    assert len(set(decided[0::2])) == 1


# Branch metrics, ACS and traceback

def test_target_follows_p():
    for p in (-128, -40, 0, 77, 127):
        references = target_references(p)
        for i in range(64):
            a0 = 2 * (i >> 4) - 3
            a1 = 2 * ((i >> 2) & 3) - 3
            a2 = 2 * (i & 3) - 3
            assert references[i] == 128 * a0 + (128 + p) * a1 + p * a2


def test_branch_metric_formula():
    y = np.array([-255, -1, 0, 1, 255])
    metrics = branch_metrics(y, 50)
    references = target_references(50)
    for n, value in enumerate(y):
        for i in (0, 21, 42, 63):
            r = int(references[i])
            assert metrics[n, i] == ((r * r) >> 9) - ((int(value) * r) >> 5)


def test_modulo_compare():
    assert metric_less(3, 5)
    assert not metric_less(5, 5)
    assert metric_less(METRIC_MASK - 4, 3)
    assert not metric_less(3, METRIC_MASK - 4)


def test_compare_tree_and_ties():
    metrics = np.zeros((1, 64), dtype=np.int64)
    survivors, _ = add_compare_select(metrics)
    assert list(survivors[0]) == [0] * 16

    # Candidate 3 beats 2, then ties candidate 1 (j01 wins the tie)
    metrics[0, 4 * 5 + 0] = 10
    metrics[0, 4 * 5 + 1] = 4
    metrics[0, 4 * 5 + 2] = 8
    metrics[0, 4 * 5 + 3] = 4
    survivors, final = add_compare_select(metrics)
    assert survivors[0, 5] == 1
    assert final[5] == 4

    # Strictly lower candidate 3 wins
    metrics[0, 4 * 5 + 3] = 3
    survivors, final = add_compare_select(metrics)
    assert survivors[0, 5] == 3
    assert final[5] == 3


def test_traceback_start_state_takes_first_best():
    survivors = np.zeros((4, 16), dtype=np.int64)
    final = np.full(16, 100)
    final[6] = 7
    final[9] = 7
    decisions = traceback(survivors, final)
    assert decisions[-1] == 6 >> 2


def test_metric_spread_check_fails_on_wide_metrics():
    metrics = np.full((4, 64), 70000, dtype=np.int64)
    metrics[:, 0] = 0
    with pytest.raises(InvariantError):
        add_compare_select(metrics)


def test_width_checks_fail_on_bad_values():
    with pytest.raises(InvariantError):
        post_filter(np.array([255, 255]), 127 * 4)
    with pytest.raises(InvariantError):
        target_references(1000)


# DR-10: gradient windows

def check_gradient_windows(steps, taps_count):
    centre = (taps_count - 1) // 2
    assert steps[0] == FIRST_DECIDED + centre
    assert all(b - a == 4 for a, b in zip(steps, steps[1:]))
    assert steps[-1] + 4 > LAST_DECIDED - centre
    for n in steps:
        assert n - centre >= FIRST_DECIDED
        assert n + centre <= LAST_DECIDED


@pytest.mark.parametrize("taps_count", range(23, 40, 2))
def test_gradient_windows_inside_decided_steps(taps_count):
    check_gradient_windows(gradient_steps(taps_count), taps_count)


def test_gradient_window_check_fails_on_bad_positions():
    with pytest.raises(AssertionError):
        check_gradient_windows(list(range(16, 240, 4)), 31)
    with pytest.raises(AssertionError):
        check_gradient_windows(gradient_steps(31)[:-1], 31)


def test_gradient_counts_and_post_filter_start():
    assert len(gradient_steps(31)) * 2 == 98
    assert gradient_steps(31)[0] == 31
    assert gradient_steps(31)[-1] == 223
    assert post_filter_steps()[0] == 18
    assert post_filter_steps()[-1] == 239


def test_ffe_gradient_matches_correlation():
    rng = np.random.default_rng(4)
    subblocks = []
    for _ in range(2):
        x = rng.integers(-32, 32, 256)
        e_z = np.zeros(256, dtype=np.int64)
        e_z[17:240] = rng.integers(-200, 200, 223)
        subblocks.append({"x": x, "e_z": e_z})
    gradient = ffe_gradient(subblocks, 31)
    for j in (0, 15, 30):
        expected = 0
        for sub in subblocks:
            for n in range(31, 224 + 1, 4):
                expected += int(sub["e_z"][n]) * int(sub["x"][n + 15 - j])
        assert gradient[j] == expected


def test_error_terms_use_steps_17_and_18():
    symbols = np.random.default_rng(5).integers(0, 4, 256)
    z = ffe(noiseless_samples(symbols), reset_taps()) + 3
    e_z, e_y = error_terms(z, symbols, -64)
    assert e_z[16] == 0
    assert e_z[17] == 3
    assert e_y[17] == 0
    assert e_y[18] == 3 + ((-64 * 3 + 64) >> 7)


# Status record

def record_from_fields(err_count, occupancy, fail, framing_errors, p, exists):
    bits = f"{err_count:09b}"
    bits += "".join(f"{count:09b}" for count in occupancy)
    bits += f"{fail:01b}{framing_errors:04b}{p & 0xFF:08b}{exists:01b}00000"
    assert len(bits) == 64
    return int(bits, 2)


def check_record(record, err_count, occupancy, fail, framing_errors, p):
    expected = record_from_fields(err_count, occupancy, fail, framing_errors, p, 1)
    assert record == expected
    words = record_words(record)
    assert "".join(f"{w:02b}" for w in words) == f"{expected:064b}"


def wrong_pack_record(previous, framing_errors):
    swapped = dict(previous, occupancy=list(reversed(previous["occupancy"])))
    return pack_record(swapped, framing_errors)


def test_record_packing():
    previous = {"err_count": 301, "occupancy": [112, 5, 448, 0], "fail": 1, "p": -77}
    record = pack_record(previous, 13)
    check_record(record, 301, [112, 5, 448, 0], 1, 13, -77)
    assert record_words(record)[0] == 301 >> 7
    with pytest.raises(AssertionError):
        check_record(wrong_pack_record(previous, 13), 301, [112, 5, 448, 0], 1, 13, -77)


def test_record_without_previous_block():
    record = pack_record(None, 6)
    assert record == record_from_fields(0, [0, 0, 0, 0], 0, 6, 0, 0)
