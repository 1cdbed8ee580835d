#!/usr/bin/env python3
# Lane test vectors

import argparse
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "model"))
import galingale_model as model  # noqa: E402

import numpy as np  # noqa: E402

WINDOW = model.WINDOW
COLUMNS = model.COLUMNS
TRACKS = model.TRACKS
IDLE_CYCLES = 16
STORE_BASE = 128


def lane_latencies(path):
    """FWD_LATENCY and BWD_LATENCY as declared in the lane RTL."""
    with open(path) as handle:
        text = handle.read()
    values = []
    for name in ("FWD_LATENCY", "BWD_LATENCY"):
        match = re.search(rf"localparam\s+{name}\s*=\s*(\d+)\s*;", text)
        if match is None:
            raise SystemExit(f"{path}: no localparam {name}")
        values.append(int(match.group(1)))
    return values


class Schedule:
    """Lane inputs per cycle, with the expected store words and extrinsics."""

    def __init__(self, store_latency):
        self.store_latency = store_latency
        self.cycles = {}
        self.forward_steps = []
        self.backward_steps = []
        self.end = 0
        self.changes = []
        self.scenario = 0

    def slot(self, cycle):
        return self.cycles.setdefault(cycle, {})

    def forward(self, cycle, first, sample, prior, address, word):
        fields = self.slot(cycle)
        assert "fwd" not in fields, f"two forward steps in cycle {cycle}"
        fields["fwd"] = (int(first), int(sample), int(prior), len(self.forward_steps))
        self.forward_steps.append((int(address), int(word)))
        self.end = max(self.end, cycle + 1)

    def acquisition(self, cycle, first, last, sample, prior):
        fields = self.slot(cycle)
        assert "acq" not in fields, f"two acquisition steps in cycle {cycle}"
        fields["acq"] = (int(first), int(last), int(sample), int(prior))
        self.end = max(self.end, cycle + 1)

    def backward(self, cycle, first, handoff, address, value):
        fields = self.slot(cycle)
        assert "bwd" not in fields, f"two backward steps in cycle {cycle}"
        fields["bwd"] = (int(first), int(handoff), int(address), len(self.backward_steps))
        self.backward_steps.append(int(value))
        self.end = max(self.end, cycle + 1)

    def begin(self, taps, final_pass):
        """Start a pass after an idle gap in which the settings change."""
        self.scenario += 1
        self.changes.append((self.end + IDLE_CYCLES // 2, taps, final_pass, self.scenario))
        return self.end + IDLE_CYCLES

    def words(self):
        lines = []
        changes = list(self.changes)
        taps, final_pass, scenario = (0, 0, 0), 0, 0
        for cycle in range(self.end + IDLE_CYCLES):
            while changes and changes[0][0] <= cycle:
                _, taps, final_pass, scenario = changes.pop(0)
            fields = self.cycles.get(cycle, {})
            word = 0
            if "fwd" in fields:
                first, sample, prior, index = fields["fwd"]
                word |= 1 | first << 1 | (sample & 0xFF) << 2 | (prior & 0x3F) << 10 | index << 16
            if "acq" in fields:
                first, last, sample, prior = fields["acq"]
                word |= 1 << 32 | first << 33 | last << 34 | (sample & 0xFF) << 35 | (prior & 0x3F) << 43
            if "bwd" in fields:
                first, handoff, address, index = fields["bwd"]
                word |= 1 << 49 | first << 50 | handoff << 51 | address << 52 | index << 62
            word |= final_pass << 78
            for number, tap in enumerate(taps):
                word |= (tap & 0xFF) << (79 + 8 * number)
            word |= scenario << 104
            lines.append(f"{word:032x}\n")
        return lines


# Stimulus sources

def channel_samples(rng, taps, length, deviation):
    bits = rng.integers(0, 2, length + 2)
    symbols = 2 * bits - 1
    levels = taps[0] * symbols[2:] + taps[1] * symbols[1:-1] + taps[2] * symbols[:-2]
    noisy = levels + rng.normal(0.0, deviation, length)
    return np.clip(np.rint(noisy), -128, 127).astype(np.int64)


def uniform_samples(rng, length):
    return rng.integers(-128, 128, length)


def extreme_samples(rng, length):
    return rng.choice(np.array([-128, -127, 127, 126, 0, -1]), length)


def random_priors(rng, length):
    return rng.integers(-32, 32, length)


def extreme_priors(rng, length):
    return rng.choice(np.array([31, -32, 31, -32, 0]), length)


# Row pass

def row_track_chip(schedule, start, tracks, taps, final_pass):
    """Row-pass tracks of one lane in consecutive groups, in the chip's slot timing."""
    delay = schedule.store_latency
    groups = len(tracks)
    for group, (samples, priors) in enumerate(tracks):
        result = model.row_track(samples, priors, taps, final_pass)
        base = start + group * 8 * WINDOW
        for slot in range(9):
            for offset in range(WINDOW):
                cycle = base + slot * WINDOW + offset

                # Forward over window slot, upward
                if slot < 8:
                    column = WINDOW * slot + offset
                    word = model.store_word(priors[column], samples[column], result.forward[column])
                    address = (slot % 2) * WINDOW + offset
                    schedule.forward(cycle, int(column == 0), samples[column], priors[column],
                                     address, word)

                # Acquisition over window slot + 1, downward
                if slot < 7:
                    column = WINDOW * (slot + 2) - 1 - offset
                    schedule.acquisition(cycle, int(offset == 0), int(offset == WINDOW - 1),
                                         samples[column], priors[column])

                # Backward over window slot - 1 at the write offset, data one cycle later
                if slot >= 1:
                    column = WINDOW * (slot - 1) + WINDOW - 1 - offset
                    address = ((slot - 1) % 2) * WINDOW + WINDOW - 1 - offset
                    schedule.backward(cycle + delay + 1, int(offset == 0), int(slot < 8),
                                      address, int(result.values[column]))
    print(f"row pass: {groups} track(s) in chip timing from cycle {start}")


def row_track_gaps(schedule, start, samples, priors, taps, final_pass, rng):
    """One row track with random gaps and the tightest handoff timing the lane allows."""
    delay = schedule.store_latency
    result = model.row_track(samples, priors, taps, final_pass)

    def gaps(count, limit):
        return np.cumsum(1 + rng.integers(0, limit + 1, count) * (rng.random(count) < 0.3))

    # Forward with gaps
    forward_times = start + gaps(COLUMNS, 3) - 1
    for column in range(COLUMNS):
        word = model.store_word(priors[column], samples[column], result.forward[column])
        schedule.forward(int(forward_times[column]), int(column == 0), samples[column],
                         priors[column], STORE_BASE + column, word)
    written = forward_times + delay

    # Acquisition windows 1 to 7 and backward windows 0 to 7
    acquisition_last = {}
    acquisition_time = start + WINDOW * 2

    def acquire(window, begin, packed):
        times = begin + (np.arange(WINDOW) if packed else gaps(WINDOW, 2) - 1)
        for offset in range(WINDOW):
            column = WINDOW * (window + 1) - 1 - offset
            schedule.acquisition(int(times[offset]), int(offset == 0), int(offset == WINDOW - 1),
                                 samples[column], priors[column])
        acquisition_last[window] = int(times[-1])
        return int(times[-1]) + 1

    acquisition_time = acquire(1, acquisition_time, False)
    backward_time = 0
    for window in range(8):
        top = WINDOW * window + WINDOW - 1
        earliest = max(backward_time, int(written[top]) + 2)
        if window < 7:
            earliest = max(earliest, acquisition_last[window + 1] + 1)

        # Alternate the tightest cases: one cycle after acq_last, or with the
        # next window's acq_last in the same cycle as bwd_first
        if window < 6 and window % 2 == 1:
            begin = max(acquisition_time, earliest - WINDOW + 1)
            acquisition_time = acquire(window + 2, begin, True)
            first_time = acquisition_last[window + 2]
        else:
            first_time = earliest
            if window < 6:
                acquisition_time = acquire(window + 2, max(acquisition_time, first_time), False)

        steps = gaps(WINDOW, 3)
        times = first_time + steps - steps[0]
        for offset in range(WINDOW):
            column = top - offset
            cycle = max(int(times[offset]), int(written[column]) + 2)
            times[offset:] = np.maximum(times[offset:], cycle)
            schedule.backward(int(times[offset]), int(offset == 0), int(window < 7),
                              STORE_BASE + column, int(result.values[column]))
        backward_time = int(times[-1]) + 1
    print(f"row pass: 1 track with gaps from cycle {start}")


# Column pass

def column_pass_chip(schedule, start, columns, taps, final_pass):
    """Columns of one lane, one 8-cycle slot each, in the chip's slot timing."""
    delay = schedule.store_latency
    for slot in range(len(columns) + 1):
        for offset in range(TRACKS):
            cycle = start + slot * TRACKS + offset
            if slot < len(columns):
                samples, priors, result = columns[slot]
                word = model.store_word(priors[offset], samples[offset], result.forward[offset])
                schedule.forward(cycle, int(offset == 0), samples[offset], priors[offset],
                                 (slot % 2) * WINDOW + offset, word)
            if slot >= 1:
                samples, priors, result = columns[slot - 1]
                track = TRACKS - 1 - offset
                schedule.backward(cycle + delay + 1, int(offset == 0), 0,
                                  ((slot - 1) % 2) * WINDOW + track, int(result.values[track]))
    print(f"column pass: {len(columns)} columns in chip timing from cycle {start}")


def column_pass_gaps(schedule, start, columns, rng):
    """Columns with random gaps between steps of both streams."""
    delay = schedule.store_latency
    cycle = start
    backward_cycle = start
    for index, (samples, priors, result) in enumerate(columns):
        written = []
        for track in range(TRACKS):
            cycle += 1 + int(rng.integers(0, 4)) * int(rng.random() < 0.4)
            word = model.store_word(priors[track], samples[track], result.forward[track])
            schedule.forward(cycle, int(track == 0), samples[track], priors[track],
                             STORE_BASE + TRACKS * index + track, word)
            written.append(cycle + delay)
        backward_cycle = max(backward_cycle, written[-1] + 2)
        for offset in range(TRACKS):
            track = TRACKS - 1 - offset
            schedule.backward(backward_cycle, int(offset == 0), 0,
                              STORE_BASE + TRACKS * index + track, int(result.values[track]))
            backward_cycle += 1 + int(rng.integers(0, 4)) * int(rng.random() < 0.4)
    print(f"column pass: {len(columns)} columns with gaps from cycle {start}")


def make_columns(rng, count, taps, final_pass, extreme):
    columns = []
    for _ in range(count):
        if extreme:
            samples = extreme_samples(rng, TRACKS)
            priors = extreme_priors(rng, TRACKS)
        else:
            samples = channel_samples(rng, taps, TRACKS, 30.0)
            priors = random_priors(rng, TRACKS)
        result = model.column(samples, priors, taps, final_pass)
        columns.append((samples, priors, result))
    return columns


def main(arguments=None):
    parser = argparse.ArgumentParser(description="Write the lane test's stimulus and expected values.")
    parser.add_argument("--out", required=True, help="folder for the hex files")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--rtl", default=os.path.join(ROOT, "rtl", "det_lane.v"))
    options = parser.parse_args(arguments)

    rng = np.random.default_rng(options.seed)
    store_latency, backward_latency = lane_latencies(options.rtl)
    schedule = Schedule(store_latency)
    print(f"lane latencies: store {store_latency}, extrinsic {backward_latency}")

    # Row passes
    taps = model.DEFAULT_DOWN_TRACK
    tracks = [(channel_samples(rng, taps, COLUMNS, 40.0), random_priors(rng, COLUMNS)),
              (uniform_samples(rng, COLUMNS), random_priors(rng, COLUMNS))]
    row_track_chip(schedule, schedule.begin(taps, 0), tracks, taps, 0)

    taps = (127, -128, 127)
    tracks = [(extreme_samples(rng, COLUMNS), extreme_priors(rng, COLUMNS))]
    row_track_chip(schedule, schedule.begin(taps, 0), tracks, taps, 0)

    taps = (24, 40, -20)
    samples = channel_samples(rng, taps, COLUMNS, 30.0)
    row_track_gaps(schedule, schedule.begin(taps, 1), samples, random_priors(rng, COLUMNS),
                   taps, 1, rng)

    # Column passes
    taps = model.DEFAULT_CROSS_TRACK
    column_pass_chip(schedule, schedule.begin(taps, 0), make_columns(rng, 6, taps, 0, False),
                     taps, 0)

    taps = (-128, 127, -128)
    column_pass_chip(schedule, schedule.begin(taps, 1), make_columns(rng, 6, taps, 1, True),
                     taps, 1)

    taps = (-128, -128, -128)
    column_pass_chip(schedule, schedule.begin(taps, 0), make_columns(rng, 4, taps, 0, True),
                     taps, 0)

    taps = (40, 24, 0)
    column_pass_gaps(schedule, schedule.begin(taps, 0), make_columns(rng, 5, taps, 0, False), rng)

    # Write the files
    os.makedirs(options.out, exist_ok=True)
    stimulus = schedule.words()
    with open(os.path.join(options.out, "lane_stimulus.hex"), "w") as handle:
        handle.writelines(stimulus)
    with open(os.path.join(options.out, "lane_forward.hex"), "w") as handle:
        for address, word in schedule.forward_steps:
            handle.write(f"{address << 50 | word:016x}\n")
    with open(os.path.join(options.out, "lane_backward.hex"), "w") as handle:
        for value in schedule.backward_steps:
            handle.write(f"{value & 0x3F:02x}\n")
    with open(os.path.join(options.out, "lane_settings.hex"), "w") as handle:
        for value in (len(stimulus), len(schedule.forward_steps), len(schedule.backward_steps),
                      store_latency, backward_latency):
            handle.write(f"{value:08x}\n")
    print(f"wrote {len(stimulus)} cycles, {len(schedule.forward_steps)} forward steps, "
          f"{len(schedule.backward_steps)} backward steps to {options.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
