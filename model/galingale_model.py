#!/usr/bin/env python3
# Galingale-DET reference model

import argparse
import os
import sys
import time

# Pin math library threads
for _variable in ("OMP_NUM_THREADS", "OPENBLAS_NUM_THREADS", "MKL_NUM_THREADS"):
    os.environ.setdefault(_variable, "1")

import numpy as np

TRACKS = 8
COLUMNS = 512
WINDOW = 64
WINDOWS = COLUMNS // WINDOW

DEFAULT_ITERATIONS = 3
DEFAULT_DOWN_TRACK = (32, 48, 16)
DEFAULT_CROSS_TRACK = (48, 16, 8)

BRANCH_METRIC_MAX = 63
METRIC_BITS = 9
METRIC_MASK = (1 << METRIC_BITS) - 1
LLR_BITS = 12
CANDIDATE_LIMIT = 255
SPREAD_LIMIT = 255
SOFT_MIN = -32
SOFT_MAX = 31

# Trellis tables
# A state is s = 2*b(k) + b(k-1). Branch j of state s comes from the
# predecessor p = 2*(s & 1) + j, so j is b(k-2). From predecessor p, input
# bit b leads to the successor 2*b + (p >> 1) over that state's branch p & 1.
PREDECESSOR = np.array([[2 * (s & 1) + j for j in range(2)] for s in range(4)])
SUCCESSOR = np.array([[2 * b + (p >> 1) for b in range(2)] for p in range(4)])
SUCCESSOR_BRANCH = np.array([[p & 1, p & 1] for p in range(4)])
STATE_BIT = np.arange(4) >> 1
SYMBOLS = np.array([[[2 * (s >> 1) - 1, 2 * (s & 1) - 1, 2 * j - 1]
                     for j in range(2)] for s in range(4)])


def _scalar_or_array(value):
    return int(value) if np.ndim(value) == 0 else value


def wrap(value, bits):
    """Two's complement reading of the low `bits` bits."""
    half = 1 << (bits - 1)
    return ((np.asarray(value, np.int64) + half) & ((1 << bits) - 1)) - half


def saturate(value, low=SOFT_MIN, high=SOFT_MAX):
    return _scalar_or_array(np.clip(np.asarray(value, np.int64), low, high))


# Branch metrics

def ideal_samples(taps):
    """Ideal sample of every branch, indexed [state][branch]."""
    return (SYMBOLS * np.asarray(taps, np.int64)).sum(axis=-1)


def ideal_sample(taps, previous_state, state):
    if previous_state >> 1 != state & 1:
        raise ValueError(f"no branch from state {previous_state} to state {state}")
    return int(ideal_samples(taps)[state, previous_state & 1])


def branch_metric(error):
    square = np.asarray(error, np.int64) ** 2
    return _scalar_or_array(np.minimum(BRANCH_METRIC_MAX, square // 16))


def prior_cost(prior, bit):
    prior = np.asarray(prior, np.int64)
    cost = np.where(np.asarray(bit) == 1, np.maximum(prior, 0), np.maximum(-prior, 0))
    return _scalar_or_array(cost)


def branch_cost(sample, prior, taps, previous_state, state):
    error = sample - ideal_sample(taps, previous_state, state)
    return branch_metric(error) + prior_cost(prior, state >> 1)


def branch_costs(samples, priors, taps):
    """Branch costs gamma of every step, shape (..., 4 states, 2 branches)."""
    samples = np.asarray(samples, np.int64)[..., None, None]
    priors = np.asarray(priors, np.int64)[..., None, None]
    metrics = branch_metric(samples - ideal_samples(taps))
    return metrics + prior_cost(priors, STATE_BIT[:, None])


# Recursion statistics

class MetricStats:
    """Largest candidate difference and metric spread seen per recursion."""

    def __init__(self):
        self.candidate = {}
        self.spread = {}
        self.llr = 0

    def note(self, label, candidate, spread):
        self.candidate[label] = max(self.candidate.get(label, 0), int(candidate))
        self.spread[label] = max(self.spread.get(label, 0), int(spread))

    def merge(self, other):
        for label in other.candidate:
            self.note(label, other.candidate[label], other.spread[label])
        self.llr = max(self.llr, other.llr)

    def largest_candidate(self):
        return max(self.candidate.values(), default=0)

    def largest_spread(self):
        return max(self.spread.values(), default=0)


def _fail(label, what, mask):
    sequence, step = np.argwhere(mask)[0][:2]
    raise AssertionError(f"{label}: {what} at sequence {sequence}, step {step}")


def _check_recursion(label, candidates, exact, modular, branch_difference,
                     difference_bits, stats):
    # Check the range of the precomputed branch difference
    limit = 1 << (difference_bits - 1)
    outside = (branch_difference < -limit) | (branch_difference >= limit)
    if outside.any():
        _fail(label, f"branch difference outside {difference_bits} signed bits", outside)

    # Check every compare against the 9-bit sign range
    difference = candidates[..., 0] - candidates[..., 1]
    outside = np.abs(difference) > CANDIDATE_LIMIT
    if outside.any():
        _fail(label, "candidate difference outside -255..255", outside)

    # Check the spread of every metric set against state 0
    spread = np.abs(exact - exact[..., :1])
    outside = spread > SPREAD_LIMIT
    if outside.any():
        _fail(label, "metric further than 255 from state 0", outside)

    # Check the modulo recursion against the exact one
    mismatch = modular != (exact & METRIC_MASK)
    if mismatch.any():
        _fail(label, "9-bit metric differs from the exact metric", mismatch)

    if stats is not None:
        largest = int(np.abs(difference).max()) if difference.size else 0
        stats.note(label, largest, spread.max() if spread.size else 0)


# Recursions

def run_forward(gamma, stats=None, label="forward"):
    """Forward recursion from a(-1, s) = 0 over gamma of shape (N, K, 4, 2).

    Returns exact and 9-bit metrics of shape (N, K + 1, 4), where index k + 1
    holds a(k, s) and index 0 holds a(-1, s).
    """
    count, steps = gamma.shape[:2]
    exact = np.zeros((count, steps + 1, 4), np.int64)
    modular = np.zeros_like(exact)
    first = PREDECESSOR[:, 0]
    second = PREDECESSOR[:, 1]
    branch_difference = gamma[..., 0] - gamma[..., 1]

    for k in range(steps):
        step = gamma[:, k]

        # Keep the smaller exact candidate
        metrics = exact[:, k]
        exact[:, k + 1] = np.minimum(metrics[:, first] + step[..., 0],
                                     metrics[:, second] + step[..., 1])

        # Select by the sign of the 9-bit difference
        metrics = modular[:, k]
        difference = (metrics[:, first] - metrics[:, second] + branch_difference[:, k]) & METRIC_MASK
        negative = difference >> (METRIC_BITS - 1) == 1
        modular[:, k + 1] = np.where(negative, metrics[:, first] + step[..., 0],
                                     metrics[:, second] + step[..., 1]) & METRIC_MASK

    entering = exact[:, :-1]
    candidates = entering[:, :, PREDECESSOR] + gamma
    _check_recursion(label, candidates, exact, modular, branch_difference, 7, stats)
    return exact, modular


def run_backward(gamma, start_exact=None, start_modular=None, stats=None, label="backward"):
    """Backward recursion over gamma of shape (N, K, 4, 2), from step K - 1 down to 0.

    Starts from B(K - 1, s) given per sequence (zero when omitted). Returns
    exact and 9-bit metrics of shape (N, K + 1, 4), where index k + 1 holds
    B(k, s) and index 0 holds the final metrics B(-1, s).
    """
    count, steps = gamma.shape[:2]
    exact = np.zeros((count, steps + 1, 4), np.int64)
    modular = np.zeros_like(exact)
    if start_exact is not None:
        exact[:, steps] = start_exact
        modular[:, steps] = start_modular
    first = SUCCESSOR[:, 0]
    second = SUCCESSOR[:, 1]
    outgoing = gamma[:, :, SUCCESSOR, SUCCESSOR_BRANCH]
    branch_difference = outgoing[..., 0] - outgoing[..., 1]

    for k in range(steps - 1, -1, -1):
        step = outgoing[:, k]

        # Keep the smaller exact candidate
        metrics = exact[:, k + 1]
        exact[:, k] = np.minimum(step[..., 0] + metrics[:, first],
                                 step[..., 1] + metrics[:, second])

        # Select by the sign of the 9-bit difference
        metrics = modular[:, k + 1]
        difference = (metrics[:, first] - metrics[:, second] + branch_difference[:, k]) & METRIC_MASK
        negative = difference >> (METRIC_BITS - 1) == 1
        modular[:, k] = np.where(negative, step[..., 0] + metrics[:, first],
                                 step[..., 1] + metrics[:, second]) & METRIC_MASK

    entering = exact[:, 1:]
    candidates = outgoing + entering[:, :, SUCCESSOR]
    _check_recursion(label, candidates, exact, modular, branch_difference, 8, stats)
    return exact, modular


# LLR and extrinsic

def llr_values(forward_exact, forward_modular, gamma, backward_exact, backward_modular,
               stats=None, label="llr"):
    """LLR(k) from a(k-1, p), gamma(k, p, s) and B(k, s), each of shape (N, K, ...)."""

    # Compute the exact LLR
    totals = forward_exact[:, :, PREDECESSOR] + gamma + backward_exact[..., None]
    exact = totals[:, :, 2:].min(axis=(2, 3)) - totals[:, :, :2].min(axis=(2, 3))

    # Compute the LLR unit's result from metrics relative to state 0
    forward_relative = wrap(forward_modular - forward_modular[..., :1], METRIC_BITS)
    backward_relative = wrap(backward_modular - backward_modular[..., :1], METRIC_BITS)
    totals = wrap(forward_relative[:, :, PREDECESSOR] + gamma + backward_relative[..., None],
                  LLR_BITS)
    hardware = wrap(totals[:, :, 2:].min(axis=(2, 3)) - totals[:, :, :2].min(axis=(2, 3)),
                    LLR_BITS)

    mismatch = hardware != exact
    if mismatch.any():
        _fail(label, "12-bit LLR differs from the exact LLR", mismatch)
    if stats is not None and exact.size:
        stats.llr = max(stats.llr, int(np.abs(exact).max()))
    return exact


def extrinsic(llr, prior):
    """(LLR - La) * 3/4 rounded toward zero, saturated to 6 bits."""
    scaled = 3 * (np.asarray(llr, np.int64) - np.asarray(prior, np.int64))

    # Add 3 to a negative value before the shift to round toward zero
    rounded = np.where(scaled < 0, scaled + 3, scaled) >> 2
    return saturate(rounded)


def output_llr(llr):
    return saturate(llr)


def soft_values(llr, priors, final_pass):
    return output_llr(llr) if final_pass else extrinsic(llr, priors)


# Detection of one sequence set

class PassResult:
    """Results of one pass over N sequences of K steps.

    forward and backward hold the 9-bit metrics a(k-1, s) and B(k, s) used
    by LLR(k), shape (N, K, 4). handoff holds the acquisition's final metrics
    per window (row pass only), shape (N, WINDOWS - 1, 4).
    """

    def __init__(self, gamma, forward, backward, llr, values, handoff=None):
        self.gamma = gamma
        self.forward = forward
        self.backward = backward
        self.llr = llr
        self.values = values
        self.handoff = handoff


def _check_inputs(samples, priors, taps):
    samples = np.asarray(samples, np.int64)
    priors = np.asarray(priors, np.int64)
    if samples.shape != priors.shape:
        raise ValueError("samples and priors differ in shape")
    if samples.min(initial=0) < -128 or samples.max(initial=0) > 127:
        raise ValueError("sample outside -128..127")
    if priors.min(initial=0) < SOFT_MIN or priors.max(initial=0) > SOFT_MAX:
        raise ValueError("prior outside -32..31")
    if len(taps) != 3 or min(taps) < -128 or max(taps) > 127:
        raise ValueError("a target is three taps within -128..127")
    return samples, priors


def bcjr(samples, priors, taps, final_pass=False, stats=None, label="column"):
    """Full recursions from zero metrics at both ends of each sequence (N, K)."""
    samples, priors = _check_inputs(samples, priors, taps)
    gamma = branch_costs(samples, priors, taps)
    forward_exact, forward_modular = run_forward(gamma, stats, f"{label} forward")
    backward_exact, backward_modular = run_backward(gamma, stats=stats,
                                                    label=f"{label} backward")
    llr = llr_values(forward_exact[:, :-1], forward_modular[:, :-1], gamma,
                     backward_exact[:, 1:], backward_modular[:, 1:], stats, f"{label} llr")
    return PassResult(gamma, forward_modular[:, :-1], backward_modular[:, 1:], llr,
                      soft_values(llr, priors, final_pass))


def row_tracks(samples, priors, taps, final_pass=False, stats=None, label="row"):
    """Row-pass detection of N tracks of 512 columns with windowed backward recursions."""
    samples, priors = _check_inputs(samples, priors, taps)
    count = samples.shape[0]
    if samples.shape[1:] != (COLUMNS,):
        raise ValueError(f"a track has {COLUMNS} columns")
    gamma = branch_costs(samples, priors, taps)

    # Run the forward continuously along each track
    forward_exact, forward_modular = run_forward(gamma, stats, f"{label} forward")

    # Acquire windows 1 to 7 downward from zero metrics
    windows = gamma.reshape(count, WINDOWS, WINDOW, 4, 2)
    acquisition = windows[:, 1:].reshape(count * (WINDOWS - 1), WINDOW, 4, 2)
    acquired_exact, acquired_modular = run_backward(acquisition, stats=stats,
                                                    label=f"{label} acquisition")
    handoff_exact = acquired_exact[:, 0].reshape(count, WINDOWS - 1, 4)
    handoff_modular = acquired_modular[:, 0].reshape(count, WINDOWS - 1, 4)

    # Start window w from the handoff of window w + 1, the last window from zero
    start_exact = np.zeros((count, WINDOWS, 4), np.int64)
    start_modular = np.zeros_like(start_exact)
    start_exact[:, :-1] = handoff_exact
    start_modular[:, :-1] = handoff_modular
    backward_exact, backward_modular = run_backward(
        windows.reshape(count * WINDOWS, WINDOW, 4, 2),
        start_exact.reshape(-1, 4), start_modular.reshape(-1, 4), stats, f"{label} backward")

    # Gather B(k, s) of every column
    def columns(metrics):
        return metrics[:, 1:].reshape(count, COLUMNS, 4)

    backward_exact = columns(backward_exact)
    backward_modular = columns(backward_modular)
    llr = llr_values(forward_exact[:, :-1], forward_modular[:, :-1], gamma,
                     backward_exact, backward_modular, stats, f"{label} llr")
    return PassResult(gamma, forward_modular[:, :-1], backward_modular, llr,
                      soft_values(llr, priors, final_pass), handoff_modular)


def _single(result):
    return PassResult(result.gamma[0], result.forward[0], result.backward[0], result.llr[0],
                      result.values[0], None if result.handoff is None else result.handoff[0])


def row_track(samples, priors, taps, final_pass=False, stats=None):
    """One track of a row pass: 512 samples and priors. values holds ext_value per column."""
    return _single(row_tracks(np.asarray(samples)[None], np.asarray(priors)[None], taps,
                              final_pass, stats))


def column(samples, priors, taps, final_pass=False, stats=None):
    """One column of a column pass: 8 samples and priors, tracks 0 to 7."""
    return _single(bcjr(np.asarray(samples)[None], np.asarray(priors)[None], taps,
                        final_pass, stats))


def store_word(prior, sample, metrics):
    """Window-store word {La, y, a(k-1, 3), a(k-1, 2), a(k-1, 1), a(k-1, 0)}."""
    word = (int(prior) & 0x3F) << 44 | (int(sample) & 0xFF) << 36
    for state in range(4):
        word |= (int(metrics[state]) & METRIC_MASK) << (9 * state)
    return word


# Segment

def row_pass(samples, priors, taps, stats=None):
    return row_tracks(samples, priors, taps, False, stats).values


def column_pass(samples, priors, taps, final_pass, stats=None):
    samples = np.asarray(samples).T
    priors = np.asarray(priors).T
    return bcjr(samples, priors, taps, final_pass, stats).values.T


def detect_segment(samples, down_track=DEFAULT_DOWN_TRACK, cross_track=DEFAULT_CROSS_TRACK,
                   iterations=DEFAULT_ITERATIONS, stats=None, passes=None):
    """Detect one segment of samples [track][column]; returns the output LLRs [track][column].

    When passes is a list, the values written by every pass are appended to it
    as (name, array) pairs.
    """
    samples = np.asarray(samples, np.int64)
    if samples.shape != (TRACKS, COLUMNS):
        raise ValueError(f"a segment is {TRACKS} x {COLUMNS} samples")
    if not 1 <= iterations <= 4:
        raise ValueError("iteration count outside 1..4")

    # Start the first row pass from zero priors
    priors = np.zeros_like(samples)
    for iteration in range(1, iterations + 1):
        priors = row_pass(samples, priors, down_track, stats)
        if passes is not None:
            passes.append((f"row {iteration}", priors))
        priors = column_pass(samples, priors, cross_track, iteration == iterations, stats)
        if passes is not None:
            passes.append((f"column {iteration}", priors))
    return priors


# Case files

def _read_words(path, digits):
    words = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text:
                continue
            if len(text) != digits:
                raise ValueError(f"{path}:{number}: expected {digits} hex digits")
            try:
                words.append(int(text, 16))
            except ValueError:
                raise ValueError(f"{path}:{number}: not a hex word") from None
    return words


def _segments(words, path):
    if not words or len(words) % COLUMNS:
        raise ValueError(f"{path}: {len(words)} lines is not a whole number of segments")
    return len(words) // COLUMNS


def read_samples(path):
    """Samples of a .smp.hex file, shape (segments, 8, 512)."""
    words = _read_words(path, 16)
    segments = _segments(words, path)
    fields = [[(word >> (8 * track)) & 0xFF for track in range(TRACKS)] for word in words]
    array = wrap(np.array(fields, np.int64), 8)
    return array.reshape(segments, COLUMNS, TRACKS).transpose(0, 2, 1)


def read_llrs(path):
    """LLRs of a .llr.hex file, shape (segments, 8, 512)."""
    words = _read_words(path, 12)
    segments = _segments(words, path)
    fields = [[(word >> (6 * track)) & 0x3F for track in range(TRACKS)] for word in words]
    array = wrap(np.array(fields, np.int64), 6)
    return array.reshape(segments, COLUMNS, TRACKS).transpose(0, 2, 1)


def read_settings(path):
    """Settings of a .cfg.hex file as (iterations, down_track, cross_track) per segment."""
    settings = []
    for number, word in enumerate(_read_words(path, 16), 1):
        if word >> 56:
            raise ValueError(f"{path}:{number}: bits [63:56] are not zero")
        iterations = (word >> 48) & 0xFF
        if not 1 <= iterations <= 4:
            raise ValueError(f"{path}:{number}: iteration count {iterations}")
        taps = [int(wrap((word >> shift) & 0xFF, 8)) for shift in range(40, -8, -8)]
        settings.append((iterations, tuple(taps[:3]), tuple(taps[3:])))
    return settings


def format_samples(segments):
    lines = []
    for segment in segments:
        for column_samples in np.asarray(segment, np.int64).T:
            word = 0
            for track, sample in enumerate(column_samples):
                word |= (int(sample) & 0xFF) << (8 * track)
            lines.append(f"{word:016x}\n")
    return "".join(lines)


def format_llrs(segments):
    lines = []
    for segment in segments:
        for column_llrs in np.asarray(segment, np.int64).T:
            word = 0
            for track, value in enumerate(column_llrs):
                word |= (int(value) & 0x3F) << (6 * track)
            lines.append(f"{word:012x}\n")
    return "".join(lines)


def format_settings(settings):
    lines = []
    for iterations, down_track, cross_track in settings:
        word = iterations << 48
        for shift, tap in zip(range(40, -8, -8), tuple(down_track) + tuple(cross_track)):
            word |= (tap & 0xFF) << shift
        lines.append(f"{word:016x}\n")
    return "".join(lines)


# Command line

def _taps(text):
    values = tuple(int(value, 0) for value in text.split(","))
    if len(values) != 3:
        raise argparse.ArgumentTypeError("give three taps, for example 32,48,16")
    return values


def main(arguments=None):
    parser = argparse.ArgumentParser(
        description="Detect the segments of a .smp.hex file and print or compare their LLRs.")
    parser.add_argument("samples", help=".smp.hex file, 512 column words per segment")
    parser.add_argument("--cfg", help=".cfg.hex file with the settings of every segment")
    parser.add_argument("--iterations", type=int, default=DEFAULT_ITERATIONS,
                        help="iteration count without --cfg (default %(default)s)")
    parser.add_argument("--down-track", type=_taps, default=DEFAULT_DOWN_TRACK,
                        metavar="H0,H1,H2", help="down-track taps without --cfg (default 32,48,16)")
    parser.add_argument("--cross-track", type=_taps, default=DEFAULT_CROSS_TRACK,
                        metavar="G0,G1,G2", help="cross-track taps without --cfg (default 48,16,8)")
    parser.add_argument("--expect", metavar="LLR_HEX",
                        help="compare with this .llr.hex file and exit 1 on any difference")
    parser.add_argument("--output", metavar="LLR_HEX",
                        help="write the LLRs here (default: standard output unless --expect)")
    options = parser.parse_args(arguments)

    # Load samples and settings
    segments = read_samples(options.samples)
    if options.cfg:
        settings = read_settings(options.cfg)
        if len(settings) != len(segments):
            parser.error(f"{len(settings)} settings for {len(segments)} segments")
    else:
        settings = [(options.iterations, options.down_track, options.cross_track)] * len(segments)
    expected = read_llrs(options.expect) if options.expect else None
    if expected is not None and expected.shape != segments.shape:
        parser.error(f"{options.expect} holds {len(expected)} segments, not {len(segments)}")

    # Detect and compare each segment
    results = []
    failures = 0
    stats = MetricStats()
    for index, (segment, (iterations, down_track, cross_track)) in enumerate(zip(segments, settings)):
        started = time.perf_counter()
        llrs = detect_segment(segment, down_track, cross_track, iterations, stats)
        results.append(llrs)
        line = (f"segment {index}: iterations {iterations}, h {down_track}, g {cross_track}, "
                f"{time.perf_counter() - started:.2f} s")
        if expected is not None:
            wrong = int((llrs != expected[index]).sum())
            failures += wrong
            line += f", {wrong} LLRs differ" if wrong else ", match"
        print(line, file=sys.stderr)
    print(f"largest candidate difference {stats.largest_candidate()}, "
          f"largest metric spread {stats.largest_spread()}", file=sys.stderr)

    # Write the LLRs
    text = format_llrs(results)
    if options.output:
        with open(options.output, "w") as handle:
            handle.write(text)
    elif expected is None:
        sys.stdout.write(text)

    if failures:
        print(f"FAIL: {failures} LLRs differ from {options.expect}", file=sys.stderr)
        return 1
    if expected is not None:
        print(f"PASS: every LLR matches {options.expect}", file=sys.stderr)
    return 0


if __name__ == "__main__":
    sys.exit(main())
