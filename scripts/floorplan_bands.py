#!/usr/bin/env python3
"""West-to-east budget of a placed layout"""

import argparse
import re
import sys

# Bands by the macros on their west and east
NAMES = {
    ("fakeram_256x64", "fakeram_256x64"): "sample channel",
    ("fakeram_256x64", "fakeram7_64x256"): "lanes' band",
    ("fakeregfile_128x64", "fakeregfile_128x64"): "extrinsic channel",
    ("fakeram7_64x256", "fakeregfile_128x64"): "back gap",
}


def lef_sizes(paths):
    """Width and height of every macro in the LEF files."""
    sizes = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"\nMACRO (\S+)(.*?)\nEND \1", text, re.S):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", match.group(2))
            if size:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    return sizes


def read_def(path):
    """Units, rows' extent and placed components of a DEF."""
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+) ;", text)
    if not units:
        raise SystemExit(f"{path}: no distance units")
    dbu = int(units.group(1))
    rows = re.findall(r"\nROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text)
    if not rows:
        raise SystemExit(f"{path}: no rows")
    core = [min(int(r[0]) for r in rows) / dbu, min(int(r[1]) for r in rows) / dbu, None, None]
    core[2] = max(int(r[0]) + int(r[2]) * int(r[4]) for r in rows) / dbu
    core[3] = max(int(r[1]) for r in rows) / dbu
    section = re.search(r"\nCOMPONENTS (\d+) ;(.*?)\nEND COMPONENTS", text, re.S)
    if not section:
        raise SystemExit(f"{path}: no COMPONENTS section")
    components = []
    for entry in re.findall(r"\n\s*- [^;]*;", section.group(2)):
        match = re.match(r"\s*- (\S+) (\S+) .*?\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", entry, re.S)
        if not match:
            if "UNPLACED" in entry:
                raise SystemExit(f"{path}: unplaced component: {entry.strip()}")
            raise SystemExit(f"{path}: component not read: {entry.strip()}")
        name, master, _, x, y, orient = match.groups()
        components.append((name, master, int(x) / dbu, int(y) / dbu, orient))
    if len(components) != int(section.group(1)):
        raise SystemExit(f"{path}: read {len(components)} of {section.group(1)} components")
    return dbu, core, components


def free_area(x0, x1, macros, halo, bottom, top, step=0.054):
    """Area of the core between x0 and x1 that no macro or its halo covers"""
    free = 0.0
    slices = max(1, round((x1 - x0) / step))
    width = (x1 - x0) / slices
    for index in range(slices):
        x = x0 + (index + 0.5) * width
        spans = sorted((max(bottom, y0 - halo), min(top, y1 + halo))
                       for _, mx0, y0, mx1, y1 in macros if mx0 - halo <= x < mx1 + halo)
        covered, reach = 0.0, bottom
        for low, high in spans:
            low = max(low, reach)
            if high > low:
                covered += high - low
                reach = high
        free += width * (top - bottom - covered)
    return free


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEF files")
    parser.add_argument("--halo", type=float, default=2.0, help="macro halo in um")
    parser.add_argument("--row-height", type=float, default=0.27)
    args = parser.parse_args()

    sizes = lef_sizes(args.lef)
    _, core, components = read_def(args.def_file)
    core_lx, core_ly, core_ux, core_uy = core
    core_uy += args.row_height
    height = core_uy - core_ly

    macros = []
    cells = []
    for name, master, x, y, orient in components:
        if master not in sizes:
            raise SystemExit(f"{master} of {name} is in no LEF given")
        width, tall = sizes[master]
        if orient in ("R90", "R270", "MXR90", "MYR90"):
            width, tall = tall, width
        if master.startswith("fake"):
            macros.append((master, x, y, x + width, y + tall))
        elif not re.match(r"(TAPCELL|FILLER|DECAP)", master) and not name.startswith("spare_"):
            cells.append((x, width * tall))
    if not macros:
        raise SystemExit("no macros found")

    # Columns: macros whose x spans overlap
    columns = []
    for macro in sorted(macros, key=lambda m: m[1]):
        if columns and macro[1] < columns[-1]["x1"]:
            columns[-1]["x1"] = max(columns[-1]["x1"], macro[3])
            columns[-1]["macros"].append(macro)
        else:
            columns.append({"x0": macro[1], "x1": macro[3], "macros": [macro]})

    # Regions from west to east: edge, column, band, column, ..., edge
    regions = []
    previous_x, previous_master = core_lx, None
    for column in columns:
        master = column["macros"][0][0]
        if column["x0"] > previous_x:
            name = NAMES.get((previous_master, master), "edge" if previous_master is None else "band")
            regions.append((name, previous_x, column["x0"], []))
        regions.append((f"{master} column", column["x0"], column["x1"], column["macros"]))
        previous_x, previous_master = column["x1"], master
    if core_ux > previous_x:
        regions.append(("edge", previous_x, core_ux, []))

    total = sum(area for _, area in cells)
    print(f"core {core_lx:.3f} to {core_ux:.3f} um by {core_ly:.3f} to {core_uy:.3f} um; "
          f"{len(cells)} cells, {total:.1f} um2 (taps, fill and spares apart); halo {args.halo} um")
    print(f"{'region':28s} {'x from':>8s} {'x to':>8s} {'width':>7s} {'cells um2':>10s} {'free um2':>9s} {'fill':>6s}")
    for name, x0, x1, inside in regions:
        area = sum(a for x, a in cells if x0 <= x < x1)
        free = free_area(x0, x1, macros, args.halo, core_ly, core_uy)
        fill = f"{100.0 * area / free:5.1f}%" if free > 1.0 else "  none"
        print(f"{name:28s} {x0:8.3f} {x1:8.3f} {x1 - x0:7.3f} {area:10.1f} {free:9.1f} {fill:>6s}")
    placed = sum(a for x, a in cells if core_lx <= x < core_ux)
    if abs(placed - total) > 1e-6:
        raise SystemExit(f"{total - placed:.1f} um2 of cells lie outside the core's x range")
    return 0


if __name__ == "__main__":
    sys.exit(main())
