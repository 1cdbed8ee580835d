#!/usr/bin/env python3
"""Supply sources of a regular bump grid over a layout, for sign-off's IR analysis.

The generated file is written into the build folder and included by the
cluster's sign-off configuration.
"""

import argparse
import re
import sys


def supply_straps(def_path, layer):
    """Vertical straps of VDD and VSS on one layer as (x0, x1, y0, y1) in um."""
    with open(def_path) as handle:
        text = handle.read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+) ;", text)
    if not units:
        sys.exit(f"{def_path}: no distance units")
    dbu = int(units.group(1))
    start = text.find("\nSPECIALNETS")
    end = text.find("\nEND SPECIALNETS")
    if start < 0 or end < 0:
        sys.exit(f"{def_path}: no SPECIALNETS section")
    straps = {"VDD": [], "VSS": []}
    for entry in re.split(r"\n\s*- ", text[start:end])[1:]:
        net = entry.split()[0]
        if net not in straps:
            continue
        pattern = rf"(?:ROUTED|NEW) {layer} (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)"
        for width, x, y, x_end, y_end in re.findall(pattern, entry):
            if x_end != "*" and x_end != x:
                continue
            half = int(width) / 2 / dbu
            centre = int(x) / dbu
            low, high = sorted([int(y) / dbu, int(y_end) / dbu])
            straps[net].append((centre - half, centre + half, low, high))
    for net, found in straps.items():
        if not found:
            sys.exit(f"{def_path}: no vertical {layer} strap on {net}")
    return straps


def die_size(def_path):
    with open(def_path) as handle:
        text = handle.read()
    dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+) ;", text).group(1))
    match = re.search(r"DIEAREA \( 0 0 \) \( (\d+) (\d+) \) ;", text)
    if not match:
        sys.exit(f"{def_path}: no die area from the origin")
    return int(match.group(1)) / dbu, int(match.group(2)) / dbu


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--pitch", type=float, required=True, help="bump pitch of each rail in um")
    parser.add_argument("--pad", type=float, default=16.0, help="width of a bump pad in um")
    parser.add_argument("--layer", default="M9")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    straps = supply_straps(args.def_file, args.layer)
    width, height = die_size(args.def_file)

    # Place each rail's bumps on a square grid of the pitch, centred on the die, the
    # ground grid shifted by half a pitch in x and y against the power grid
    half = args.pad / 2
    sources = {}
    for net, shift in (("VDD", 0.0), ("VSS", 0.5)):
        columns = max(1, int(width // args.pitch))
        rows = max(1, int(height // args.pitch))
        x_first = (width - (columns - 1) * args.pitch) / 2 + shift * args.pitch
        y_first = (height - (rows - 1) * args.pitch) / 2 + shift * args.pitch
        points = []
        bumps = 0
        for column in range(columns):
            for row in range(rows):
                x = x_first + column * args.pitch
                y = y_first + row * args.pitch
                if x > width or y > height:
                    continue
                # Feed every strap of the rail under the pad at three heights
                fed = [strap for strap in straps[net] if strap[1] > x - half and strap[0] < x + half
                       and strap[2] <= y + half and strap[3] >= y - half]
                if not fed:
                    continue
                bumps += 1
                for x0, x1, y0, y1 in fed:
                    for offset in (-half * 0.75, 0.0, half * 0.75):
                        point_y = min(max(y + offset, y0), y1)
                        points.append((round((x0 + x1) / 2, 3), round(point_y, 3)))
        if not points:
            sys.exit(f"no {net} bump lands on a {args.layer} strap at a pitch of {args.pitch} um")
        sources[net] = sorted(set(points))
        print(f"{net}: {bumps} bumps at a pitch of {args.pitch} um, {len(sources[net])} feed points")

    with open(args.output, "w") as handle:
        handle.write(f"# Bump grid at a pitch of {args.pitch} um on each rail, {args.pad} um pads,\n")
        handle.write(f"# written by scripts/bump_sources.py from {args.def_file}\n")
        handle.write("[power]\n")
        for net, points in sources.items():
            listed = ", ".join(f'["{args.layer}", {x}, {y}]' for x, y in points)
            handle.write(f"sources.{net} = [{listed}]\n")
    print(f"wrote {args.output}")


if __name__ == "__main__":
    main()
