#!/usr/bin/env python3
# Count of -32 on the LLR port

import argparse
import glob
import os
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "model"))
import galingale_model as model  # noqa: E402

LOW = -32

# The final pass is a column pass, where lane l detects the columns 4*j + l
LANES = 4


def main(arguments=None):
    parser = argparse.ArgumentParser(
        description="Count the output LLRs of -32 in the expected files of the test cases.")
    parser.add_argument("cases", nargs="?", default=os.path.join(ROOT, "tests", "cases"),
                        help="folder of NAME.llr.hex and NAME.cfg.hex (default tests/cases)")
    parser.add_argument("--none", action="store_true",
                        help="exit 1 unless every count is 0")
    options = parser.parse_args(arguments)

    paths = sorted(glob.glob(os.path.join(options.cases, "*.llr.hex")))
    if not paths:
        print(f"FAIL: no .llr.hex file in {options.cases}")
        return 1
    print(f"counting LLRs of {LOW} in {len(paths)} cases of {options.cases}")

    # Count by segment, track and lane
    header = (f"{'case':<10}{'segment':>8}{'iter':>5}"
              + "".join(f"{'t' + str(track):>6}" for track in range(model.TRACKS))
              + "".join(f"{'lane ' + str(lane):>8}" for lane in range(LANES)) + f"{'total':>8}")
    print(header)
    track_total = [0] * model.TRACKS
    lane_total = [0] * LANES
    by_iterations = {count: [0, 0] for count in range(1, 5)}
    for path in paths:
        name = os.path.basename(path)[:-len(".llr.hex")]
        llrs = model.read_llrs(path)
        settings = model.read_settings(os.path.join(options.cases, f"{name}.cfg.hex"))
        if len(settings) != len(llrs):
            print(f"FAIL: {name} has {len(settings)} settings for {len(llrs)} segments")
            return 1
        for index, (segment, (iterations, _, _)) in enumerate(zip(llrs, settings)):
            low = segment == LOW
            tracks = [int(count) for count in low.sum(axis=1)]
            lanes = [int(low[:, lane::LANES].sum()) for lane in range(LANES)]
            total = sum(tracks)
            track_total = [a + b for a, b in zip(track_total, tracks)]
            lane_total = [a + b for a, b in zip(lane_total, lanes)]
            by_iterations[iterations][0] += 1
            by_iterations[iterations][1] += total
            print(f"{name:<10}{index:>8}{iterations:>5}" + "".join(f"{count:>6}" for count in tracks)
                  + "".join(f"{count:>8}" for count in lanes) + f"{total:>8}")
    grand = sum(track_total)
    print(f"{'total':<23}" + "".join(f"{count:>6}" for count in track_total)
          + "".join(f"{count:>8}" for count in lane_total) + f"{grand:>8}")

    # Count by iteration count
    print()
    print(f"{'iterations':<12}{'segments':>9}{'LLRs of ' + str(LOW):>14}")
    for iterations, (segments, count) in by_iterations.items():
        print(f"{iterations:<12}{segments:>9}{count:>14}")

    # Name the lanes and iteration counts that never send one
    silent = [f"lane {lane}" for lane in range(LANES) if lane_total[lane] == 0]
    silent += [f"{count} iterations" for count, (_, low) in by_iterations.items() if low == 0]
    print()
    if grand and silent:
        print(f"no LLR of {LOW} from: {', '.join(silent)}")
    elif grand:
        print(f"every lane and every iteration count sends {LOW}")

    if options.none:
        if grand:
            print(f"FAIL: {grand} LLRs of {LOW} in {options.cases}")
            return 1
        print(f"PASS: no LLR of {LOW} in {options.cases}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
