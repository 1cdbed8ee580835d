#!/usr/bin/env python3
"""Cluster slack by path class, block views against flat timing"""

import argparse
import re
import sys
from pathlib import Path

MODES = ("func", "shift")
CORNERS = ("SS", "FF")
SIDES = ("setup", "hold")
CLASSES = {
    "func": ("slice_to_block", "block_to_slice", "register_port"),
    "shift": ("slice_to_block", "block_to_slice", "register_port", "scan_links"),
}
# Timed flat only, for reference
FLAT_ONLY = ("inside_blocks",)
LIMIT = 10.0

LINE = re.compile(r"^(part )?(flat|view) (\w+) (\w+) ([\w.\[\]]+) (setup|hold) (-?\d+(?:\.\d+)?)$")
# The blocks' crossings, flat only, each against its bound of one clk period
CROSSINGS = ("reg_clk_to_clk", "clk_to_reg_clk")
CROSSING = re.compile(r"^crossing flat (\w+) (\w+) (\w+) setup (-?\d+(?:\.\d+)?), bound (\d+(?:\.\d+)?) ps$")


def read_log(path, kind, mode, corner):
    """Slack by class and by part, from one log of a timing script."""
    if not path.is_file():
        raise ValueError(f"{path}: missing")
    classes = {}
    parts = {}
    finished = False
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if line.startswith(f"{kind} {mode} {corner} run time"):
            finished = True
            continue
        if line.startswith("crossing "):
            found = CROSSING.match(line)
            if kind != "flat" or not found:
                raise ValueError(f"{path}:{number}: unparsed line '{line}'")
            line_mode, line_corner, name, slack, bound = found.groups()
            if (line_mode, line_corner) != (mode, corner) or name not in CROSSINGS:
                raise ValueError(f"{path}:{number}: crossing of {line_mode} {line_corner} {name}")
            classes["crossing " + name, "setup"] = (float(slack), float(bound))
            continue
        if not line.startswith((f"{kind} ", f"part {kind} ")):
            continue
        if line.startswith(f"{kind} timing") or line.startswith(f"{kind} {mode} {corner} all "):
            continue
        found = LINE.match(line)
        if not found:
            raise ValueError(f"{path}:{number}: unparsed line '{line}'")
        part, line_kind, line_mode, line_corner, name, side, slack = found.groups()
        if (line_kind, line_mode, line_corner) != (kind, mode, corner):
            raise ValueError(f"{path}:{number}: line of {line_kind} {line_mode} {line_corner}")
        target = parts if part else classes
        if (name, side) in target:
            raise ValueError(f"{path}:{number}: {name} {side} given twice")
        target[name, side] = float(slack)
    if not finished:
        raise ValueError(f"{path}: no run time line, the run did not finish")
    return classes, parts


def cell(value):
    return "-" if value is None else f"{value:.1f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--logs", default="build/quad_timing", type=Path,
                        help="folder of flat_MODE_CORNER.log and view_MODE_CORNER.log")
    parser.add_argument("--limit", default=LIMIT, type=float, help="largest difference in ps that passes")
    args = parser.parse_args()

    errors = []
    rows = []
    part_rows = []
    crossing_rows = []
    for mode in MODES:
        for corner in CORNERS:
            logs = {}
            for kind in ("flat", "view"):
                path = args.logs / f"{kind}_{mode}_{corner}.log"
                print(f"reading {path}")
                try:
                    logs[kind] = read_log(path, kind, mode, corner)
                except ValueError as error:
                    errors.append(str(error))
            if len(logs) < 2:
                continue
            (flat, flat_parts), (view, view_parts) = logs["flat"], logs["view"]
            for name in CLASSES[mode] + FLAT_ONLY:
                for side in SIDES:
                    flat_slack = flat.get((name, side))
                    view_slack = None if name in FLAT_ONLY else view.get((name, side))
                    if flat_slack is None:
                        errors.append(f"flat {mode} {corner}: no {name} {side} line")
                    if view_slack is None and name not in FLAT_ONLY:
                        errors.append(f"view {mode} {corner}: no {name} {side} line")
                    rows.append((mode, corner, name, side, view_slack, flat_slack))
            for name, side in sorted(set(flat_parts) & set(view_parts)):
                part_rows.append((mode, corner, name, side, view_parts[name, side], flat_parts[name, side]))
            for name in CROSSINGS:
                found = flat.pop(("crossing " + name, "setup"), None)
                if found is None:
                    errors.append(f"flat {mode} {corner}: no crossing {name} line")
                    continue
                slack, bound = found
                crossing_rows.append((mode, corner, name, slack, bound))
                if slack < 0:
                    errors.append(f"flat {mode} {corner}: crossing {name} misses its bound of {bound:.1f} ps "
                                  f"by {-slack:.1f} ps")

    header = f"{'mode':<6} {'corner':<6} {'class':<28} {'side':<6} {'view':>9} {'flat':>9} {'view-flat':>10}"
    marked = 0
    for title, table in (("By class", rows), ("By part of a class", part_rows)):
        print(f"\n{title} (slack in ps, * where view and flat differ by more than {args.limit:g} ps)")
        print(header)
        for mode, corner, name, side, view_slack, flat_slack in table:
            difference = None
            mark = ""
            if view_slack is not None and flat_slack is not None:
                difference = view_slack - flat_slack
                if abs(difference) > args.limit:
                    mark = " *"
                    if table is rows:
                        marked += 1
            print(f"{mode:<6} {corner:<6} {name:<28} {side:<6} {cell(view_slack):>9} {cell(flat_slack):>9} "
                  f"{cell(difference):>10}{mark}")

    print("\nCrossings inside the blocks, flat, against one clk period (slack in ps)")
    print(f"{'mode':<6} {'corner':<6} {'crossing':<28} {'bound':>9} {'slack':>9}")
    for mode, corner, name, slack, bound in crossing_rows:
        print(f"{mode:<6} {corner:<6} {name:<28} {bound:>9.1f} {slack:>9.1f}")

    print(f"\n{marked} class results differ by more than {args.limit:g} ps")
    if errors:
        for error in errors:
            print(f"ERROR {error}", file=sys.stderr)
        print(f"FAIL: {len(errors)} missing, unparsed or failing results")
        return 1
    print("PASS: every class and crossing read for every mode and corner, every crossing within its bound")
    return 0


if __name__ == "__main__":
    sys.exit(main())
