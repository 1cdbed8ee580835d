#!/usr/bin/env python3
# DRC window coverage of sign-off runs

import argparse
import json
import math
import re
import sys
from pathlib import Path

import klayout.db as db
import numpy as np

NOTE = re.compile(r"ran on (\d+) of the die's (\d+) windows")
WINDOW = re.compile(r"window(\d+)\.gds")
SEED = re.compile(r"--seed[= ](\S+)")
NOMINAL_UM = 10
CENTRE_UM = 0.05
TOUCH_UM = 0.005
CLUSTER_GAP_UM = 1.0
SMALL_UM = 1.0
TAP_UM = 0.5


class Failure(Exception):
    pass


def say(text):
    print(text, flush=True)


def cell_name(cell):
    return f"({cell[0]},{cell[1]})"


# Report of one run

def read_report(folder, cut_only):
    if not folder.is_dir():
        raise Failure(f"{folder}: no such folder")
    if cut_only:
        return {"report": None, "drc": "not run", "verdict": "none", "drawn": None, "total": None,
                "gds": None, "seed": None}

    path = folder / "report.json"
    if not path.is_file():
        raise Failure(f"{path}: missing, so the run has no verdict (use --cut-only for a run stopped after cutting)")
    try:
        report = json.loads(path.read_text())
    except (OSError, ValueError) as error:
        raise Failure(f"{path}: unreadable ({error})")

    drc = report.get("checks", {}).get("drc")
    if drc is None:
        raise Failure(f"{path}: holds no drc check")
    found = [NOTE.search(note) for note in drc.get("notes", [])]
    found = [match for match in found if match]
    if not found:
        raise Failure(f"{path}: the drc check has no note on how many windows the deck ran")
    drawn, total = map(int, found[0].groups())

    # Name the GDS by its digest to catch runs on different layouts
    gds = sorted(digest for name, digest in report.get("inputs", {}).items() if name.endswith(".gds"))

    # Take the seed only where the report holds it
    seed = report.get("seed")
    if seed is None and isinstance(report.get("command"), str):
        match = SEED.search(report["command"])
        seed = match.group(1) if match else None

    return {"report": path, "drc": drc.get("status", "unknown"), "verdict": report.get("verdict", "unknown"),
            "drawn": drawn, "total": total, "gds": " ".join(gds) or None,
            "seed": None if seed is None else str(seed)}


# Shapes of one cut window

def read_window(path):
    layout = db.Layout()
    try:
        layout.read(str(path))
    except RuntimeError as error:
        raise Failure(f"{path}: unreadable ({error})")
    tops = layout.top_cells()
    if len(tops) != 1:
        raise Failure(f"{path}: {len(tops)} top cells, expected one")
    top = tops[0]

    boxes = []
    for index in layout.layer_indexes():
        for found in top.begin_shapes_rec(index).each():
            box = found.shape().bbox().transformed(found.trans())
            boxes.append((box.left, box.bottom, box.right, box.top))
    if not boxes:
        raise Failure(f"{path}: holds no shapes")
    boxes = np.array(boxes, dtype=np.int64)

    # Drop the die's outline, which touches every window
    bound = top.bbox()
    outline = np.all(boxes == (bound.left, bound.bottom, bound.right, bound.top), axis=1)
    if not outline.any():
        raise Failure(f"{path}: no shape spans the whole clip, so the die's outline is unknown")
    shapes = boxes[~outline] * layout.dbu
    if len(shapes) == 0:
        raise Failure(f"{path}: holds nothing but the die's outline")

    return {"path": path, "outline": tuple(np.array(boxes[outline][0]) * layout.dbu),
            "shapes": shapes, "inner": inner_box(shapes)}


def main_group(values, mask):
    chosen = np.sort(values[mask])
    if len(chosen) == 0:
        return mask
    breaks = np.flatnonzero(np.diff(chosen) > CLUSTER_GAP_UM)
    starts = np.concatenate(([0], breaks + 1))
    ends = np.concatenate((breaks, [len(chosen) - 1]))
    widest = np.argmax(ends - starts)
    return mask & (values >= chosen[starts[widest]]) & (values <= chosen[ends[widest]])


def inner_box(shapes):
    # Every shape touches the cut zone, so the zone holds the box from the
    # lowest right edge to the highest left edge. The tap cell copied into
    # each cut can lie well outside the zone, so small shapes apart from the
    # main group are left out here.
    left, bottom, right, top = shapes.T
    small = (right - left < SMALL_UM) & (top - bottom < SMALL_UM)
    keep = ~small | (main_group((left + right) / 2, small) & main_group((bottom + top) / 2, small))
    kept = shapes[keep]
    return (kept[:, 2].min(), kept[:, 3].min(), kept[:, 0].max(), kept[:, 1].max())


# Grid of the die

def even_split(centres, origin, size, span):
    for count in range(max(1, math.ceil(size / span)), 100000):
        pitch = size / count
        offsets = (centres - origin) / pitch - 0.5
        if np.all(np.abs(offsets - np.round(offsets)) * pitch < CENTRE_UM):
            return count
    raise Failure("no even split of the die puts a window centre on every clip")


def infer_grid(windows):
    outlines = {tuple(round(value, 4) for value in window["outline"]) for window in windows}
    if len(outlines) != 1:
        raise Failure(f"the windows disagree on the die's outline: {sorted(outlines)}")
    left, bottom, right, top = outlines.pop()
    width, height = right - left, top - bottom

    inner = np.array([window["inner"] for window in windows])
    spans = inner[:, 2:] - inner[:, :2]
    span = np.median(spans, axis=0)

    # Fit the split on windows whose clip is filled edge to edge
    full = np.abs(spans - span) < CENTRE_UM
    centres = (inner[:, :2] + inner[:, 2:]) / 2
    columns = even_split(centres[full[:, 0], 0], left, width, span[0])
    rows = even_split(centres[full[:, 1], 1], bottom, height, span[1])

    pitch = (width / columns, height / rows)
    margin = ((span[0] - pitch[0]) / 2, (span[1] - pitch[1]) / 2)
    if min(margin) < -CENTRE_UM:
        raise Failure(f"the clips ({span[0]:.3f} x {span[1]:.3f} um) are smaller than the pitch, so the windows do not tile the die")

    # Grow the zone to the widest filled clip, since shapes that end inside a
    # clip's edge make the median span a few nm short of the clip
    widest = (spans[full[:, 0], 0].max(), spans[full[:, 1], 1].max())
    margin = max(0.0, *margin, (widest[0] - pitch[0]) / 2, (widest[1] - pitch[1]) / 2)
    margin = math.ceil(margin * 100 - 1e-6) / 100

    return {"origin": (left, bottom), "die": (width, height), "columns": columns, "rows": rows,
            "pitch": pitch, "margin": margin, "span": tuple(span)}


def tile(grid, cell):
    (left, bottom), (pitch_x, pitch_y) = grid["origin"], grid["pitch"]
    return (left + cell[0] * pitch_x, bottom + cell[1] * pitch_y,
            left + (cell[0] + 1) * pitch_x, bottom + (cell[1] + 1) * pitch_y)


def locate(window, grid):
    # Try each cell whose cut zone overlaps the clip's inner box
    inner, margin = window["inner"], grid["margin"]
    (left, bottom), (pitch_x, pitch_y) = grid["origin"], grid["pitch"]
    first = (max(0, math.floor((min(inner[0], inner[2]) - margin - left) / pitch_x) - 1),
             max(0, math.floor((min(inner[1], inner[3]) - margin - bottom) / pitch_y) - 1))
    last = (min(grid["columns"] - 1, math.floor((max(inner[0], inner[2]) + margin - left) / pitch_x) + 1),
            min(grid["rows"] - 1, math.floor((max(inner[1], inner[3]) + margin - bottom) / pitch_y) + 1))

    shapes = window["shapes"]
    fits = []
    for column in range(first[0], last[0] + 1):
        for row in range(first[1], last[1] + 1):
            zone = np.array(tile(grid, (column, row))) + (-margin, -margin, margin, margin)
            touching = ((shapes[:, 2] >= zone[0] - TOUCH_UM) & (shapes[:, 0] <= zone[2] + TOUCH_UM)
                        & (shapes[:, 3] >= zone[1] - TOUCH_UM) & (shapes[:, 1] <= zone[3] + TOUCH_UM))
            apart = shapes[~touching]

            # Allow one tap-sized group off the zone for the copied tap cell
            if len(apart):
                if apart[:, 2].max() - apart[:, 0].min() > TAP_UM or apart[:, 3].max() - apart[:, 1].min() > TAP_UM:
                    continue
            fits.append((len(apart), (column, row)))

    if not fits:
        raise Failure(f"{window['path']}: maps to no grid cell (shapes span {inner[0]:.3f} {inner[1]:.3f} {inner[2]:.3f} {inner[3]:.3f} um)")
    fits.sort()
    if len(fits) > 1 and fits[0][0] == fits[1][0]:
        raise Failure(f"{window['path']}: fits the cells {cell_name(fits[0][1])} and {cell_name(fits[1][1])} equally")
    return fits[0][1]


# Runs and their windows

def read_run(folder, seed, cut_only):
    run = read_report(folder, cut_only)
    run["folder"] = folder

    if seed is not None and run["seed"] is not None and seed != run["seed"]:
        raise Failure(f"{folder}: --seed {seed} given, but the report records seed {run['seed']}")
    run["seed"] = run["seed"] or seed

    # List the cut windows and check them against the report
    found = sorted(int(match.group(1)) for path in (folder / "drc").glob("window*.gds")
                   if (match := WINDOW.fullmatch(path.name)))
    expected = run["drawn"] if run["drawn"] is not None else len(found)
    if expected == 0:
        raise Failure(f"{folder}/drc: holds no windowK.gds")
    if found != list(range(expected)):
        missing = sorted(set(range(expected)) - set(found))
        extra = sorted(set(found) - set(range(expected)))
        raise Failure(f"{folder}/drc: windows {missing} missing and {extra} unexpected for {expected} drawn")

    run["windows"] = []
    for index in found:
        run["windows"].append(read_window(folder / "drc" / f"window{index}.gds"))
    say(f"read {folder}: {len(found)} windows, drc {run['drc']}, verdict {run['verdict']}")
    return run


# Nets whose routing differs between two DEF files of the same die

POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")


def read_def_section(path, section):
    # The distance units of a DEF and the lines of one of its sections
    units, lines, inside = None, [], False
    try:
        handle = open(path)
    except OSError as error:
        raise Failure(f"{path}: unreadable ({error})")
    with handle:
        for line in handle:
            if units is None and line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            if line.startswith(section + " "):
                inside = True
            elif line.startswith("END " + section):
                break
            elif inside:
                lines.append(line.strip())
    if units is None or not lines:
        raise Failure(f"{path}: no UNITS or no {section} section")
    return units, lines


def read_def_nets(path):
    units, lines = read_def_section(path, "NETS")
    nets, name, text = {}, None, []
    for stripped in lines:
        if stripped.startswith("- "):
            name, text = stripped.split()[1], []
        text.append(stripped)
        if stripped.endswith(";") and name is not None:
            nets[name] = " ".join(text)
            name = None
    return units, nets


def route_paths(text, units):
    # Paths of the routing statements, each a list of points in um; a '*'
    # repeats the previous coordinate of the same path
    if "+ ROUTED" not in text:
        return []
    routed = re.split(r"\+ (?:ROUTED|FIXED|COVER|SHIELD)\b", text, maxsplit=1)[1]
    paths = []
    for statement in re.split(r"\bNEW\b", routed):
        points, last = [], (0, 0)
        for match in POINT.finditer(statement):
            x = last[0] if match.group(1) == "*" else int(match.group(1))
            y = last[1] if match.group(2) == "*" else int(match.group(2))
            last = (x, y)
            points.append((x / units, y / units))
        if points:
            paths.append(points)
    return paths


def changed_cells(old_path, new_path, grid):
    old_units, old = read_def_nets(old_path)
    new_units, new = read_def_nets(new_path)
    names = sorted(name for name in set(old) | set(new) if old.get(name) != new.get(name))
    (left, bottom), (pitch_x, pitch_y) = grid["origin"], grid["pitch"]
    def cell_of(x, y):
        return (min(grid["columns"] - 1, max(0, math.floor((x - left) / pitch_x))),
                min(grid["rows"] - 1, max(0, math.floor((y - bottom) / pitch_y))))

    # Every window that a segment of the old or the new route passes through
    cells = {}
    for name in names:
        for units, nets in ((old_units, old), (new_units, new)):
            for path in route_paths(nets.get(name, ""), units):
                for start, end in zip(path, path[1:] + [path[-1]]):
                    first, last = cell_of(*start), cell_of(*end)
                    for column in range(min(first[0], last[0]), max(first[0], last[0]) + 1):
                        for row in range(min(first[1], last[1]), max(first[1], last[1]) + 1):
                            cells.setdefault((column, row), set()).add(name)
    return names, cells


# Standard cells of each window in a DEF, taps, fill and decap cells aside

COMPONENT = re.compile(r"^- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)")
PHYSICAL = ("FILL", "TAP", "DECAP")


def cells_per_window(path, grid):
    units, lines = read_def_section(path, "COMPONENTS")
    counts = np.zeros((grid["columns"], grid["rows"]), dtype=int)
    (left, bottom), (pitch_x, pitch_y) = grid["origin"], grid["pitch"]
    for line in lines:
        match = COMPONENT.match(line)
        if match and not any(word in match.group(2) for word in PHYSICAL):
            column = min(grid["columns"] - 1, max(0, math.floor((int(match.group(3)) / units - left) / pitch_x)))
            row = min(grid["rows"] - 1, max(0, math.floor((int(match.group(4)) / units - bottom) / pitch_y)))
            counts[column, row] += 1
    if not counts.any():
        raise Failure(f"{path}: no placed standard cell")
    return counts


# Placed macros of a DEF, sized from their LEF

LEF_MACRO = re.compile(r"^MACRO\s+(\S+)")
LEF_SIZE = re.compile(r"^SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;")
LEF_CLASS = re.compile(r"^CLASS\s+(\S+)")
PLACED = re.compile(r"^- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)")
TURNED = ("E", "W", "FE", "FW")


def read_lef_sizes(path):
    try:
        handle = open(path)
    except OSError as error:
        raise Failure(f"{path}: unreadable ({error})")
    # Keep hard blocks only, since standard cells would list every placed cell
    sizes, name, kind, size = {}, None, None, None
    with handle:
        for line in handle:
            stripped = line.strip()
            if match := LEF_MACRO.match(stripped):
                name, kind, size = match.group(1), None, None
            elif name is None:
                continue
            elif match := LEF_CLASS.match(stripped):
                kind = match.group(1).rstrip(";")
            elif match := LEF_SIZE.match(stripped):
                size = (float(match.group(1)), float(match.group(2)))
            elif stripped == f"END {name}":
                if kind == "BLOCK" and size is not None:
                    sizes[name] = size
                name = None
    if not sizes:
        raise Failure(f"{path}: no MACRO of CLASS BLOCK with a SIZE")
    return sizes


def read_macros(def_path, lef_path):
    sizes = read_lef_sizes(lef_path)
    units, lines = read_def_section(def_path, "COMPONENTS")

    # Join each component onto one line
    statements, text = [], []
    for stripped in lines:
        if stripped.startswith("- ") and text:
            statements.append(" ".join(text))
            text = []
        text.append(stripped)
    if text:
        statements.append(" ".join(text))

    macros = []
    for statement in statements:
        words = statement.split()
        if len(words) < 3 or words[2] not in sizes:
            continue
        match = PLACED.match(statement)
        if not match:
            raise Failure(f"{def_path}: {words[1]} ({words[2]}) is not placed")
        name, master, x, y, orient = match.groups()
        width, height = sizes[master]
        if orient in TURNED:
            width, height = height, width
        left, bottom = int(x) / units, int(y) / units
        macros.append({"name": name.replace("\\", ""), "master": master,
                       "box": (left, bottom, left + width, bottom + height)})
    if not macros:
        raise Failure(f"{def_path}: places none of the macros of {lef_path} ({', '.join(sorted(sizes))})")
    return macros


def cells_inside(grid, box):
    # Windows that lie wholly inside the box, to the nearest nanometre
    return [(column, row) for column in range(grid["columns"]) for row in range(grid["rows"])
            if all(inner >= outer - 0.0005 for inner, outer in zip(tile(grid, (column, row))[:2], box[:2]))
            and all(inner <= outer + 0.0005 for inner, outer in zip(tile(grid, (column, row))[2:], box[2:]))]


def print_map(grid, counts):
    say(f"  coverage map, row {grid['rows'] - 1} on top (digit: runs that checked the window, .: none)")
    for row in reversed(range(grid["rows"])):
        marks = "".join("." if counts[column, row] == 0 else str(min(9, counts[column, row]))
                        for column in range(grid["columns"]))
        say(f"  {row:3d}  {marks}")
    say("       " + "".join(str(column % 10) for column in range(grid["columns"])))


def main():
    parser = argparse.ArgumentParser(
        description="Which windows of the die the DRC deck ran on in one or more sign-off runs. "
                    "Cells are (column, row) from the die's lower left.")
    parser.add_argument("folders", nargs="+", type=Path, help="output folders of sign-off runs (--out)")
    parser.add_argument("--seed", action="append", default=[],
                        help="the seed of each folder in the same order, where the report does not record it")
    parser.add_argument("--cut-only", action="store_true",
                        help="read runs stopped after their windows were cut (no report, no verdict)")
    parser.add_argument("--total", type=int, help="windows in the die, needed with --cut-only")
    parser.add_argument("--boxes", action="store_true", help="print each window's box")
    parser.add_argument("--complete", action="store_true", help="fail unless every window is checked")
    parser.add_argument("--json", type=Path, help="also write the result to this file")
    parser.add_argument("--changed", nargs=2, type=Path, metavar=("OLD_DEF", "NEW_DEF"),
                        help="also list the windows in which the routing of some net differs between two DEF files")
    parser.add_argument("--macros", nargs=2, type=Path, metavar=("DEF", "LEF"),
                        help="also list the windows wholly over a macro of the LEF placed in the DEF, "
                             "and the union over those and over the rest")
    args = parser.parse_args()

    try:
        if args.seed and len(args.seed) != len(args.folders):
            raise Failure(f"{len(args.seed)} --seed values for {len(args.folders)} folders")
        if args.cut_only and args.total is None:
            raise Failure("--cut-only needs --total, since there is no report to give it")
        seeds = args.seed or [None] * len(args.folders)

        # Read every run
        runs = [read_run(folder, seed, args.cut_only) for folder, seed in zip(args.folders, seeds)]
        totals = {run["total"] for run in runs if run["total"] is not None} | ({args.total} - {None})
        if len(totals) != 1:
            raise Failure(f"the runs disagree on the number of windows: {sorted(totals)}")
        total = totals.pop()
        digests = {run["gds"] for run in runs if run["gds"]}
        if len(digests) > 1:
            listed = ", ".join(f"{run['folder']} {run['gds'][:12]}" for run in runs if run["gds"])
            raise Failure(f"the runs judged different GDS files ({listed})")

        # Work out the grid from every clip
        grid = infer_grid([window for run in runs for window in run["windows"]])
        width, height = grid["die"]
        say(f"die {width:.3f} x {height:.3f} um: {grid['columns']} columns of {grid['pitch'][0]:.4f} um "
            f"x {grid['rows']} rows of {grid['pitch'][1]:.4f} um = {grid['columns'] * grid['rows']} windows")
        if (grid["columns"], grid["rows"]) == (math.ceil(width / NOMINAL_UM), math.ceil(height / NOMINAL_UM)):
            say(f"  that is ceil({width:.3f} / {NOMINAL_UM}) x ceil({height:.3f} / {NOMINAL_UM}): "
                f"the die is split evenly into windows of at most {NOMINAL_UM} um")
        say(f"  each clip holds its window grown by {grid['margin']:.2f} um "
            f"(clips measure {grid['span'][0]:.3f} x {grid['span'][1]:.3f} um); "
            "markers count only where they touch the window itself")
        if grid["columns"] * grid["rows"] != total:
            raise Failure(f"the grid has {grid['columns'] * grid['rows']} windows, but the report says {total}")

        # Map each run's windows to cells
        counts = np.zeros((grid["columns"], grid["rows"]), dtype=int)
        for run in runs:
            run["cells"] = [locate(window, grid) for window in run["windows"]]
            seen = {}
            for index, cell in enumerate(run["cells"]):
                if cell in seen:
                    raise Failure(f"{run['folder']}: windows {seen[cell]} and {index} both map to {cell_name(cell)}")
                seen[cell] = index
                counts[cell] += 1

            say("")
            seed = run["seed"] if run["seed"] is not None else "not recorded"
            say(f"run {run['folder']}: seed {seed}, drc {run['drc']} (verdict {run['verdict']}), "
                f"{len(run['cells'])} windows")
            if args.boxes:
                say("  window  cell     box (um)")
                for index, cell in enumerate(run["cells"]):
                    box = " ".join(f"{value:8.3f}" for value in tile(grid, cell))
                    say(f"  {index:6d}  {cell_name(cell):7s}  {box}")
            else:
                listed = [f"{index}:{cell_name(cell)}" for index, cell in enumerate(run["cells"])]
                for start in range(0, len(listed), 10):
                    say("  " + " ".join(listed[start:start + 10]))

        # Union of all runs
        covered = int((counts > 0).sum())
        unchecked = [(column, row) for row in range(grid["rows"]) for column in range(grid["columns"])
                     if counts[column, row] == 0]
        say("")
        say(f"union of {len(runs)} runs: {covered} of {total} windows checked, {len(unchecked)} unchecked")
        print_map(grid, counts)
        if unchecked:
            say("unchecked cells:")
            listed = [cell_name(cell) for cell in unchecked]
            for start in range(0, len(listed), 12):
                say("  " + " ".join(listed[start:start + 12]))

        changed = None
        if args.changed:
            names, cells = changed_cells(*args.changed, grid)
            unchecked_changed = sorted(cell for cell in cells if counts[cell] == 0)
            changed = {"nets": len(names), "cells": sorted(list(cell) for cell in cells),
                       "unchecked": [list(cell) for cell in unchecked_changed]}
            say("")
            say(f"{len(names)} nets routed differently between {args.changed[0]} and {args.changed[1]}, "
                f"in {len(cells)} windows, {len(cells) - len(unchecked_changed)} of them checked")
            for cell in sorted(cells):
                say(f"  {cell_name(cell):8s} checked by {counts[cell]} runs, {len(cells[cell])} changed nets")
            if not names:
                raise Failure("the two DEF files route every net alike, so they name no change")

            # Which windows stay unchecked, by the standard cells they hold
            cells = cells_per_window(args.changed[1], grid)
            say("")
            say("windows by standard cells held (taps, fill and decap aside), in the new DEF")
            for low, high in ((0, 0), (1, 99), (100, None)):
                chosen = (cells >= low) & (cells <= high if high is not None else True)
                label = f"{low} to {high}" if high not in (None, low) else (f"{low}" if high == low else f"{low} or more")
                say(f"  {label:12s} {int(chosen.sum()):4d} windows, {int((chosen & (counts > 0)).sum()):4d} checked")

        macros = None
        if args.macros:
            placed = read_macros(*args.macros)
            over = np.zeros((grid["columns"], grid["rows"]), dtype=bool)
            say("")
            say(f"{len(placed)} macros placed in {args.macros[0]}, sized from {args.macros[1]}")
            listed = []
            for macro in placed:
                inside = cells_inside(grid, macro["box"])
                for cell in inside:
                    over[cell] = True
                checked = sum(1 for cell in inside if counts[cell] > 0)
                box = " ".join(f"{value:.3f}" for value in macro["box"])
                say(f"  {macro['name']:12s} {macro['master']}  box {box} um: "
                    f"{len(inside)} windows wholly inside, {checked} checked")
                listed.append({"name": macro["name"], "master": macro["master"], "box_um": list(macro["box"]),
                               "cells": [list(cell) for cell in inside]})
            if not over.any():
                raise Failure("no window lies wholly inside a macro, so the grid and the macros disagree")

            # Windows that reach the space between and around the macros
            rest = ~over
            outside = [cell for cell in unchecked if rest[cell]]
            say(f"windows wholly over a macro: {int(over.sum())}, {int((over & (counts > 0)).sum())} checked")
            say(f"windows reaching past the macros: {int(rest.sum())}, {int((rest & (counts > 0)).sum())} checked, "
                f"{len(outside)} unchecked")
            if outside:
                say("unchecked cells reaching past the macros:")
                names = [cell_name(cell) for cell in outside]
                for start in range(0, len(names), 12):
                    say("  " + " ".join(names[start:start + 12]))
            macros = {"placed": listed, "over": int(over.sum()), "over_checked": int((over & (counts > 0)).sum()),
                      "rest": int(rest.sum()), "rest_checked": int((rest & (counts > 0)).sum()),
                      "rest_unchecked": [list(cell) for cell in outside]}

        if args.json:
            result = {
                "total": total, "covered": covered,
                "grid": {"columns": grid["columns"], "rows": grid["rows"], "pitch_um": list(grid["pitch"]),
                         "margin_um": grid["margin"], "die_um": list(grid["die"])},
                "runs": [{"folder": str(run["folder"]), "seed": run["seed"], "drc": run["drc"],
                          "verdict": run["verdict"], "gds": run["gds"],
                          "windows": [{"index": index, "cell": list(cell), "box_um": list(tile(grid, cell))}
                                      for index, cell in enumerate(run["cells"])]} for run in runs],
                "unchecked": [list(cell) for cell in unchecked],
                "changed": changed,
            }
            if macros is not None:
                result["macros"] = macros
            args.json.write_text(json.dumps(result, indent=1) + "\n")
            say(f"wrote {args.json}")

        if args.complete and unchecked:
            raise Failure(f"{len(unchecked)} of {total} windows are unchecked")
    except Failure as failure:
        print(f"drc_windows: error: {failure}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
