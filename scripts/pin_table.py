#!/usr/bin/env python3
"""Pin positions of a layout beside another's"""

import argparse
import csv
import re
import sys


def read_pins(path):
    """Die size and signal pins (name: layer, centre x, centre y) of a DEF, in um"""
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+) ;", text)
    die = re.search(r"\nDIEAREA \( 0 0 \) \( (\d+) (\d+) \) ;", text)
    section = re.search(r"\nPINS (\d+) ;(.*?)\nEND PINS", text, re.S)
    if not units or not die or not section:
        sys.exit(f"{path}: no units, die area from the origin or PINS section")
    dbu = int(units.group(1))
    pins = {}
    for entry in re.findall(r"\n    - [^;]+;", section.group(2)):
        if "+ USE SIGNAL" not in entry:
            continue
        match = re.search(r"- (\S+) .*\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s+"
                          r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) N ;", entry, re.S)
        if not match:
            sys.exit(f"{path}: pin entry not read: {entry.strip()}")
        name, layer = match.group(1), match.group(2)
        x0, y0, x1, y1, x, y = (int(value) for value in match.groups()[2:])
        pins[name.replace("\\", "")] = (layer, (x + (x0 + x1) / 2) / dbu, (y + (y0 + y1) / 2) / dbu)
    return int(die.group(1)) / dbu, int(die.group(2)) / dbu, pins


def edge_of(x, y, width, height):
    gaps = {"west": x, "east": width - x, "south": y, "north": height - y}
    return min(gaps, key=gaps.get)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="DEF of the layout")
    parser.add_argument("--reference", required=True, help="DEF of the layout whose pin order is kept")
    parser.add_argument("--output", required=True, help="CSV file to write")
    args = parser.parse_args()

    width, height, pins = read_pins(args.def_file)
    reference_width, reference_height, reference = read_pins(args.reference)
    missing = sorted(set(pins) - set(reference))
    if missing:
        sys.exit(f"the reference has no pin {missing[0]} ({len(missing)} missing)")
    print(f"read {len(pins)} signal pins of a {width:.3f} x {height:.3f} um die "
          f"and of a {reference_width:.3f} x {reference_height:.3f} um reference")

    # List each edge's pins along it, west to east and south to north, beside
    # the reference's position along the same edge
    rows = []
    for name, (layer, x, y) in pins.items():
        edge = edge_of(x, y, width, height)
        along = y if edge in ("west", "east") else x
        _, reference_x, reference_y = reference[name]
        reference_along = reference_y if edge in ("west", "east") else reference_x
        rows.append((edge, along, name, layer, x, y, reference_along))
    order = {"west": 0, "north": 1, "east": 2, "south": 3}
    rows.sort(key=lambda row: (order[row[0]], row[1]))

    with open(args.output, "w", newline="") as handle:
        handle.write(f"# Written by scripts/pin_table.py from {args.def_file}, beside {args.reference}\n")
        writer = csv.writer(handle, lineterminator="\n")
        writer.writerow(["edge", "pin", "layer", "x_um", "y_um", "along_edge_um", "reference_along_edge_um"])
        for edge, along, name, layer, x, y, reference_along in rows:
            writer.writerow([edge, name, layer, f"{x:.3f}", f"{y:.3f}", f"{along:.3f}", f"{reference_along:.3f}"])
    print(f"wrote {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
