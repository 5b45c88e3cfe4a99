# ANTHEM-MLSE bit-true datapath

import numpy as np

SUB_STEPS = 256
FIRST_DECIDED = 16
LAST_DECIDED = 239
BLOCK_SAMPLES = 512
DECISIONS_PER_BLOCK = 448
RECORD_WORDS = 32

METRIC_BITS = 18
METRIC_MASK = (1 << METRIC_BITS) - 1
METRIC_HALF = 1 << (METRIC_BITS - 1)


class InvariantError(AssertionError):
    """A value left the width that the specification promises."""


def saturate(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return max(low, min(high, value))


def saturate_array(values, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return np.clip(values, low, high)


def to_signed(value, bits):
    value &= (1 << bits) - 1
    if value >= 1 << (bits - 1):
        value -= 1 << bits
    return value


def sign(value):
    return (value > 0) - (value < 0)


def level(decision):
    return 2 * decision - 3


def require_signed_width(values, bits, name):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    values = np.asarray(values)
    if values.size and (values.min() < low or values.max() > high):
        raise InvariantError(
            f"{name} outside {bits}-bit signed range: {values.min()}..{values.max()}"
        )


def require_unsigned_width(values, bits, name):
    values = np.asarray(values)
    if values.size and (values.min() < 0 or values.max() >= 1 << bits):
        raise InvariantError(
            f"{name} outside {bits}-bit unsigned range: {values.min()}..{values.max()}"
        )


# FFE

def centre_tap(taps_count):
    return (taps_count - 1) // 2


def ffe(sub_samples, taps):
    """z(n) for the 256 steps of one sub-block; samples outside it are 0."""
    sub_samples = np.asarray(sub_samples, dtype=np.int64)
    taps = np.asarray(taps, dtype=np.int64)
    centre = centre_tap(len(taps))

    # acc(n) = sum_j c_j x_s(n + C - j) is entry n + C of the full convolution
    full = np.convolve(sub_samples, taps)
    accumulator = full[centre:centre + SUB_STEPS]
    return saturate_array((accumulator + 16) >> 5, 8)


# Post-filter

def post_filter(z, p):
    z = np.asarray(z, dtype=np.int64)
    previous = np.concatenate(([0], z[:-1]))
    y = z + ((p * previous + 64) >> 7)
    require_signed_width(y, 9, "y")
    return y


# Target and branch metrics

def hypothesis_levels():
    """Levels (a0, a1, a2) of hypothesis i = 16 d0 + 4 d1 + d2."""
    index = np.arange(64)
    a0 = level(index >> 4)
    a1 = level((index >> 2) & 3)
    a2 = level(index & 3)
    return a0, a1, a2


def target_references(p):
    a0, a1, a2 = hypothesis_levels()
    references = 128 * a0 + (128 + p) * a1 + p * a2
    require_signed_width(references, 12, "r")
    return references.astype(np.int64)


def target_energies(references):
    energies = (references * references) >> 9
    require_unsigned_width(energies, 13, "E")
    return energies


def branch_metrics(y, p, with_energy=True):
    """BM_i(n) as an array [256, 64]; with_energy=False drops E_i (test only)."""
    references = target_references(p)
    energies = target_energies(references)
    y = np.asarray(y, dtype=np.int64)
    correlation = (y[:, None] * references[None, :]) >> 5
    if with_energy:
        metrics = energies[None, :] - correlation
    else:
        metrics = -correlation
    require_signed_width(metrics, 16, "BM")
    return metrics


# Add-compare-select

_STATE = np.arange(16)
_PREDECESSOR = (4 * (_STATE & 3))[:, None] + np.arange(4)[None, :]
_ROWS = np.arange(16)


def metric_less(u, v):
    """u < v in the 18-bit modulo order."""
    return ((u - v) & METRIC_MASK) >= METRIC_HALF


def add_compare_select(metrics):
    """Forward pass over one sub-block: survivors [256, 16] and final PM."""
    steps = metrics.shape[0]
    path = np.zeros(16, dtype=np.int64)

    # Unwrapped copy of the metrics to check the promised spread
    path_unwrapped = np.zeros(16, dtype=np.int64)
    survivors = np.zeros((steps, 16), dtype=np.int64)

    for n in range(steps):
        step_metrics = metrics[n].reshape(16, 4)
        candidates = (path[_PREDECESSOR] + step_metrics) & METRIC_MASK
        j01 = np.where(metric_less(candidates[:, 1], candidates[:, 0]), 1, 0)
        j23 = np.where(metric_less(candidates[:, 3], candidates[:, 2]), 3, 2)
        best01 = candidates[_ROWS, j01]
        best23 = candidates[_ROWS, j23]
        winner = np.where(metric_less(best23, best01), j23, j01)
        path = candidates[_ROWS, winner]
        survivors[n] = winner

        # The modulo order equals the true order only within half the range
        unwrapped = path_unwrapped[_PREDECESSOR] + step_metrics
        if np.any(unwrapped.max(axis=1) - unwrapped.min(axis=1) >= METRIC_HALF):
            raise InvariantError(f"compared candidates {METRIC_HALF} or more apart at step {n}")
        path_unwrapped = unwrapped[_ROWS, winner]
        spread = int(path_unwrapped.max() - path_unwrapped.min())
        if spread >= METRIC_HALF:
            raise InvariantError(f"path metric spread {spread} at step {n}")

    return survivors, path


def survivor_words(survivors):
    """32-bit survivor word of each step: survivor(n, s) in bits [2s+1:2s]."""
    shifts = 2 * np.arange(16)
    return (survivors.astype(np.int64) << shifts).sum(axis=1)


# Traceback

def traceback(survivors, final_metrics):
    best = 0
    for state in range(1, 16):
        if metric_less(int(final_metrics[state]), int(final_metrics[best])):
            best = state
    decisions = np.zeros(survivors.shape[0], dtype=np.int64)
    state = best
    for n in range(survivors.shape[0] - 1, -1, -1):
        decisions[n] = state >> 2
        state = 4 * (state & 3) + int(survivors[n, state])
    return decisions


# One sub-block through FFE, post-filter and decoder

def decode_subblock(sub_samples, taps, p, with_energy=True):
    z = ffe(sub_samples, taps)
    y = post_filter(z, p)
    metrics = branch_metrics(y, p, with_energy)
    survivors, final_metrics = add_compare_select(metrics)
    decisions = traceback(survivors, final_metrics)
    return {
        "x": np.asarray(sub_samples, dtype=np.int64),
        "z": z,
        "y": y,
        "survivors": survivors,
        "decisions": decisions,
    }


# Adaptation

def error_terms(z, decisions, p):
    """e_z(n) for n = 17..239 and e_y(n) for n = 18..239 (0 elsewhere)."""
    levels = level(np.asarray(decisions, dtype=np.int64))
    e_z = np.zeros(SUB_STEPS, dtype=np.int64)
    e_y = np.zeros(SUB_STEPS, dtype=np.int64)
    steps = np.arange(FIRST_DECIDED + 1, LAST_DECIDED + 1)
    e_z[steps] = z[steps] - 16 * (levels[steps] + levels[steps - 1])
    require_signed_width(e_z, 9, "e_z")
    steps = np.arange(FIRST_DECIDED + 2, LAST_DECIDED + 1)
    e_y[steps] = e_z[steps] + ((p * e_z[steps - 1] + 64) >> 7)
    return e_z, e_y


def gradient_steps(taps_count):
    """Subsampled FFE error steps: 16 + C + 4k up to 239 - C."""
    centre = centre_tap(taps_count)
    return list(range(FIRST_DECIDED + centre, LAST_DECIDED - centre + 1, 4))


def post_filter_steps():
    return list(range(FIRST_DECIDED + 2, LAST_DECIDED + 1))


def ffe_gradient(subblocks, taps_count):
    """G_j over the subsampled steps of both sub-blocks."""
    centre = centre_tap(taps_count)
    gradient = [0] * taps_count
    for sub in subblocks:
        for n in gradient_steps(taps_count):
            error = int(sub["e_z"][n])
            for j in range(taps_count):
                gradient[j] += error * int(sub["x"][n + centre - j])
    return gradient


def ffe_update(gradient, mu_ffe):
    return [saturate(g >> mu_ffe, 12) for g in gradient]


def post_filter_sum(subblocks):
    total = 0
    for sub in subblocks:
        for n in post_filter_steps():
            total += sign(int(sub["e_y"][n])) * sign(int(sub["e_z"][n - 1]))
    return total


def post_filter_update(total, mu_pf):
    return -mu_pf * sign(total)


# Status counters

def status_counters(subblocks, decisions, err_threshold, err_limit, occ_min):
    err_count = 0
    for sub in subblocks:
        steps = np.arange(FIRST_DECIDED + 1, LAST_DECIDED + 1)
        err_count += int(np.sum(np.abs(sub["e_z"][steps]) > err_threshold))
    occupancy = [int(np.sum(np.asarray(decisions) == d)) for d in range(4)]
    require_unsigned_width([err_count] + occupancy, 9, "status counter")
    fail = err_count > err_limit or any(count < occ_min for count in occupancy)
    return {"err_count": err_count, "occupancy": occupancy, "fail": int(fail)}


# Status record

def pack_record(previous, framing_errors):
    """64-bit record of a block; previous is block k-1's summary or None."""
    value = (framing_errors & 0xF) << 14
    if previous is None:
        return value
    value |= (previous["err_count"] & 0x1FF) << 55
    for d, count in enumerate(previous["occupancy"]):
        value |= (count & 0x1FF) << (46 - 9 * d)
    value |= (previous["fail"] & 1) << 18
    value |= (previous["p"] & 0xFF) << 6
    value |= 1 << 5
    return value


def record_words(record):
    """Word w carries bits [63-2w : 62-2w]."""
    return [(record >> (62 - 2 * w)) & 3 for w in range(RECORD_WORDS)]
