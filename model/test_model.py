#!/usr/bin/env python3
# Reference model self-checks

import os
import sys
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import galingale_model as model  # noqa: E402
import gen_cases  # noqa: E402

import numpy as np  # noqa: E402

DOWN_TRACK = model.DEFAULT_DOWN_TRACK
CROSS_TRACK = model.DEFAULT_CROSS_TRACK


def noiseless(bits, taps, axis):
    symbols = np.moveaxis(2 * np.asarray(bits) - 1, axis, -1)
    padded = np.concatenate([-np.ones(symbols.shape[:-1] + (2,), np.int64), symbols], axis=-1)
    length = symbols.shape[-1]
    levels = sum(tap * padded[..., 2 - delay:2 - delay + length] for delay, tap in enumerate(taps))
    return np.moveaxis(levels, -1, axis)


class BranchMetricTest(unittest.TestCase):

    def test_branch_metric(self):
        for error, metric in [(0, 0), (-5, 1), (3, 0), (4, 1), (15, 14), (31, 60), (-31, 60),
                              (32, 63), (-32, 63), (200, 63)]:
            self.assertEqual(model.branch_metric(error), metric, f"e = {error}")

    def test_ideal_sample(self):
        self.assertEqual(model.ideal_sample(DOWN_TRACK, 0, 0), -96)
        self.assertEqual(model.ideal_sample(DOWN_TRACK, 3, 3), 96)
        self.assertEqual(model.ideal_sample(DOWN_TRACK, 1, 2), 32 - 48 + 16)
        self.assertEqual(model.ideal_sample(DOWN_TRACK, 2, 1), -32 + 48 - 16)
        with self.assertRaises(ValueError):
            model.ideal_sample(DOWN_TRACK, 3, 2)

    def test_prior_sign(self):
        # A positive prior favours bit 0, so it is charged to bit-1 branches
        self.assertEqual(model.branch_cost(0, 10, DOWN_TRACK, 1, 2), 0 + 10)
        self.assertEqual(model.branch_cost(0, 10, DOWN_TRACK, 2, 1), 0)
        self.assertEqual(model.branch_cost(0, -7, DOWN_TRACK, 2, 1), 7)
        self.assertEqual(model.branch_cost(-96, -32, DOWN_TRACK, 0, 0), 32)
        self.assertEqual(model.branch_cost(0, 31, DOWN_TRACK, 3, 3), 63 + 31)


class ExtrinsicTest(unittest.TestCase):

    def test_rounding_toward_zero(self):
        for difference, value in [(-5, -3), (5, 3), (-1, 0), (1, 0), (-2, -1), (2, 1),
                                  (-4, -3), (4, 3), (0, 0)]:
            self.assertEqual(model.extrinsic(difference, 0), value, f"E = {difference}")

    def test_prior_removed(self):
        self.assertEqual(model.extrinsic(10, 15), -3)
        self.assertEqual(model.extrinsic(-20, -25), 3)

    def test_saturation(self):
        for difference, value in [(-42, -31), (-43, -32), (-44, -32), (-300, -32),
                                  (41, 30), (42, 31), (43, 31), (300, 31)]:
            self.assertEqual(model.extrinsic(difference, 0), value, f"E = {difference}")
        self.assertEqual(model.output_llr(40), 31)
        self.assertEqual(model.output_llr(-40), -32)
        self.assertEqual(model.output_llr(-7), -7)


class TrellisTest(unittest.TestCase):

    def test_two_step_hand_case(self):
        # Work two steps by hand: taps (20, 10, 0), y = (30, -10), La = (0, 4)
        taps = (20, 10, 0)
        samples = np.array([[30, -10]])
        priors = np.array([[0, 4]])
        gamma = model.branch_costs(samples, priors, taps)
        forward, modular = model.run_forward(gamma)
        self.assertEqual(forward[0, 1].tolist(), [63, 63, 25, 0])
        self.assertEqual(forward[0, 2].tolist(), [88, 0, 92, 67])
        self.assertEqual(modular[0, 2].tolist(), [88, 0, 92, 67])
        backward, _ = model.run_backward(gamma)
        self.assertEqual(backward[0, 1].tolist(), [25, 25, 0, 0])
        self.assertEqual(backward[0, 0].tolist(), [25, 25, 0, 0])

        result = model.bcjr(samples, priors, taps)
        self.assertEqual(result.llr[0].tolist(), [-88, 67])
        self.assertEqual(result.values[0].tolist(), [-32, 31])

    def test_modulo_metrics_wrap(self):
        # Run long enough for the 9-bit metrics to wrap many times
        random = np.random.RandomState(5)
        samples = random.randint(-128, 128, (1, 512))
        gamma = model.branch_costs(samples, np.zeros_like(samples), (127, -128, 127))
        exact, modular = model.run_forward(gamma)
        self.assertGreater(exact[0, -1].min(), 20 * 512)
        self.assertTrue((modular == exact % 512).all())

    def test_range_check_fires(self):
        # Feed branch costs beyond 95 so that two candidates differ by 260
        gamma = np.zeros((1, 3, 4, 2), np.int64)
        gamma[0, 0, 2, :] = 250
        gamma[0, 1, 1, 0] = 10
        with self.assertRaisesRegex(AssertionError, "candidate difference"):
            model.run_forward(gamma)

    def test_store_word(self):
        word = model.store_word(-1, -128, [1, 2, 3, 511])
        self.assertEqual(word, 0x3F << 44 | 0x80 << 36 | 511 << 27 | 3 << 18 | 2 << 9 | 1)


class NoiselessTest(unittest.TestCase):

    def setUp(self):
        self.bits = np.random.RandomState(11).randint(0, 2, (model.TRACKS, model.COLUMNS))
        self.signs = np.where(self.bits == 0, 1, -1)

    def test_row_track(self):
        samples = noiseless(self.bits[3], DOWN_TRACK, 0)
        result = model.row_track(samples, np.zeros(model.COLUMNS, np.int64), DOWN_TRACK)
        self.assertTrue((np.sign(result.llr) == self.signs[3]).all())

    def test_column(self):
        samples = noiseless(self.bits[:, 17], CROSS_TRACK, 0)
        result = model.column(samples, np.zeros(model.TRACKS, np.int64), CROSS_TRACK, True)
        self.assertTrue((np.sign(result.llr) == self.signs[:, 17]).all())

    def test_segment(self):
        samples = noiseless(self.bits, CROSS_TRACK, 0)
        llrs = model.detect_segment(samples, DOWN_TRACK, CROSS_TRACK, 2)
        self.assertTrue((np.sign(llrs) == self.signs).all())


class CaseFileTest(unittest.TestCase):

    def test_settings_word(self):
        self.assertEqual(model.format_settings([gen_cases.SETTING_D]), "0003203010301008\n")

    def test_cases_reproduced(self):
        for name in gen_cases.CASES:
            print(f"\n  checking {name}", file=sys.stderr, flush=True)
            path = os.path.join(gen_cases.CASE_DIRECTORY, name)
            segments = model.read_samples(f"{path}.smp.hex")
            settings = model.read_settings(f"{path}.cfg.hex")
            expected = model.read_llrs(f"{path}.llr.hex")
            self.assertEqual(len(segments), len(gen_cases.CASES[name]))
            self.assertEqual(len(settings), len(segments))
            for index, (samples, (iterations, down_track, cross_track)) in enumerate(
                    zip(segments, settings)):
                llrs = model.detect_segment(samples, down_track, cross_track, iterations)
                wrong = int((llrs != expected[index]).sum())
                self.assertEqual(wrong, 0, f"{name} segment {index}: {wrong} LLRs differ")

    def test_generator_reproduced(self):
        files = gen_cases.case_files(gen_cases.generate(progress=False))
        for name, text in files.items():
            with open(os.path.join(gen_cases.CASE_DIRECTORY, name), newline="") as handle:
                self.assertEqual(handle.read(), text, f"{name} differs from the generator")


if __name__ == "__main__":
    unittest.main(verbosity=2)
