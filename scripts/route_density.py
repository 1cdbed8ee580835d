#!/usr/bin/env python3
"""Routed wire occupancy of each layer over a grid of windows, from a DEF."""

import argparse
import re
import sys

PITCHES = {"M2": 0.039, "M3": 0.036, "M4": 0.048, "M5": 0.048, "M6": 0.064, "M7": 0.064}
POINT = re.compile(r"\(\s*(\*|-?\d+)\s+(\*|-?\d+)(?:\s+-?\d+)?\s*\)")


def read_wires(path):
    """Segments of the signal and clock nets as (layer, x0, y0, x1, y1) in DEF units."""
    units = None
    in_nets = False
    segments = []
    statement = ""
    with open(path) as handle:
        for line in handle:
            if units is None:
                match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
                if match:
                    units = int(match.group(1))
            if line.startswith("NETS "):
                in_nets = True
                continue
            if line.startswith("END NETS"):
                break
            if not in_nets:
                continue
            statement += line
            if not line.rstrip().endswith(";"):
                continue
            for part in re.split(r"\+ ROUTED|\bNEW\b", statement)[1:]:
                words = part.split()
                if not words or words[0] not in PITCHES:
                    continue
                points = []
                for x, y in POINT.findall(part):
                    last = points[-1] if points else (None, None)
                    points.append((last[0] if x == "*" else int(x), last[1] if y == "*" else int(y)))
                for (x0, y0), (x1, y1) in zip(points, points[1:]):
                    segments.append((words[0], x0, y0, x1, y1))
            statement = ""
    if units is None or not in_nets:
        sys.exit(f"{path}: no units or no NETS section")
    return units, segments


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--window", type=float, default=10.8, help="window size in um")
    parser.add_argument("--region", nargs=4, type=float, metavar=("X0", "Y0", "X1", "Y1"),
                        help="also report the occupancy inside this box, in um")
    args = parser.parse_args()

    units, segments = read_wires(args.def_file)
    if not segments:
        sys.exit(f"{args.def_file}: no routed wires on M2 to M7")
    print(f"{args.def_file}: {len(segments)} routed segments on M2 to M7")
    width = max(max(s[1], s[3]) for s in segments) / units
    height = max(max(s[2], s[4]) for s in segments) / units
    columns = int(width / args.window) + 1
    rows = int(height / args.window) + 1

    # Add each segment's length to the window of its midpoint, per layer
    length = {}
    for layer, x0, y0, x1, y1 in segments:
        column = int((x0 + x1) / 2 / units / args.window)
        row = int((y0 + y1) / 2 / units / args.window)
        key = (layer, column, row)
        length[key] = length.get(key, 0.0) + (abs(x1 - x0) + abs(y1 - y0)) / units

    # Occupancy: wire length over the track length that a window holds
    def occupancy(layer, column, row):
        capacity = args.window * args.window / PITCHES[layer]
        return 100.0 * length.get((layer, column, row), 0.0) / capacity

    print(f"busiest layer's occupancy in windows of {args.window} um, north row first")
    for row in reversed(range(rows)):
        cells = [max(occupancy(layer, column, row) for layer in PITCHES) for column in range(columns)]
        print(" ".join(f"{value:3.0f}" for value in cells))

    if args.region:
        x0, y0, x1, y1 = args.region
        inside = [(c, r) for c in range(columns) for r in range(rows)
                  if x0 <= (c + 0.5) * args.window <= x1 and y0 <= (r + 0.5) * args.window <= y1]
        for layer in PITCHES:
            values = [occupancy(layer, c, r) for c, r in inside]
            print(f"region {layer}: mean {sum(values) / len(values):.1f}%, highest {max(values):.1f}% "
                  f"over {len(values)} windows")


if __name__ == "__main__":
    main()
