#!/usr/bin/env python3
"""Congestion map from route guides"""

import argparse
import re
import struct
import sys
import zlib
from types import SimpleNamespace

import numpy as np

try:
    import klayout.db as kdb
except ImportError:
    sys.exit("congestion_map: the klayout Python module, which draws the labels, does not import")

# Routing layers: direction and track pitch in um
LAYERS = {"M2": ("H", 0.039), "M3": ("V", 0.036), "M4": ("H", 0.048),
          "M5": ("V", 0.048), "M6": ("H", 0.064), "M7": ("V", 0.064)}
NAMES = list(LAYERS)
HORIZONTAL = [NAMES.index(name) for name in NAMES if LAYERS[name][0] == "H"]
VERTICAL = [NAMES.index(name) for name in NAMES if LAYERS[name][0] == "V"]
WINDOW = 4
WORST = 10
NUMBER = r"-?\d+(?:\.\d+)?"


def fail(message):
    sys.exit(f"congestion_map: {message}")


def open_input(path, what):
    try:
        return open(path)
    except OSError as error:
        fail(f"cannot read the {what}: {error}")


def read_guides(path):
    """Rectangles of each net as (layer, x0, y0, x1, y1) in dbu"""
    nets = []
    rectangles = None
    name = None
    with open_input(path, "guides") as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if rectangles is None and len(words) == 1 and words[0] not in "()":
                if name is not None:
                    fail(f"{path}:{number}: net {words[0]} follows net {name} without its guides")
                name = words[0]
            elif words == ["("] and name is not None and rectangles is None:
                rectangles = []
            elif words == [")"] and rectangles is not None:
                nets.append((name, rectangles))
                name, rectangles = None, None
            elif len(words) == 5 and rectangles is not None and re.fullmatch(r"M\d+", words[4]):
                try:
                    x0, y0, x1, y1 = (int(word) for word in words[:4])
                except ValueError:
                    fail(f"{path}:{number}: unparsed rectangle: {line.strip()}")
                if x1 <= x0 or y1 <= y0:
                    fail(f"{path}:{number}: empty rectangle: {line.strip()}")
                rectangles.append((words[4], x0, y0, x1, y1))
            else:
                fail(f"{path}:{number}: unparsed line: {line.strip()}")
    if name is not None or rectangles is not None:
        fail(f"{path}: ends inside the guides of net {name}")
    if not nets:
        fail(f"{path}: no guides")
    return nets


def read_def(path):
    units = None
    die = None
    components = []
    straps = []
    steps = set()
    section = None
    statement = ""
    seen = set()
    with open_input(path, "DEF") as handle:
        for line in handle:
            if section is None:
                match = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
                if match:
                    units = int(match.group(1))
                elif line.startswith("DIEAREA"):
                    points = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)]
                    if len(points) < 2:
                        fail(f"{path}: unparsed DIEAREA: {line.strip()}")
                    xs, ys = zip(*points)
                    die = (min(xs), min(ys), max(xs), max(ys))
                elif line.startswith("GCELLGRID"):
                    match = re.match(r"GCELLGRID [XY] -?\d+ DO (\d+) STEP (\d+)", line)
                    if not match:
                        fail(f"{path}: unparsed GCELLGRID: {line.strip()}")
                    if int(match.group(1)) > 1:
                        steps.add(int(match.group(2)))
                elif re.match(r"(COMPONENTS|SPECIALNETS) \d+", line):
                    section = line.split()[0]
                    seen.add(section)
                continue
            if line.startswith("END " + section):
                section = None
                continue
            statement += line
            if not line.rstrip().endswith(";"):
                continue
            if section == "COMPONENTS":
                match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|COVER)\s+"
                                 r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", statement, re.S)
                if match:
                    name, master, x, y, orient = match.groups()
                    components.append((name, master, int(x), int(y), orient))
            else:
                straps.extend(strap_segments(path, statement))
            statement = ""
    for what, value in (("UNITS", units), ("DIEAREA", die)):
        if value is None:
            fail(f"{path}: no {what}")
    if "COMPONENTS" not in seen:
        fail(f"{path}: no COMPONENTS section")
    return SimpleNamespace(units=units, die=die, components=components, straps=straps,
                           has_straps="SPECIALNETS" in seen, gcell_steps=steps)


def strap_segments(path, statement):
    """Wires of one special net as (layer, width, x0, y0, x1, y1)"""
    if re.search(r"\+\s+(RECT|POLYGON)\b", statement):
        fail(f"{path}: special net shapes given as RECT or POLYGON are not read")
    segments = []
    for part in re.split(r"\+\s+(?:ROUTED|FIXED|COVER)\b|\bNEW\b", statement)[1:]:
        match = re.match(r"\s*(\S+)\s+(\d+)", part)
        if not match:
            fail(f"{path}: unparsed special wire: {part.strip()[:80]}")
        layer, width = match.group(1), int(match.group(2))
        points = []
        for x, y in re.findall(r"\(\s*(\*|-?\d+)\s+(\*|-?\d+)(?:\s+-?\d+)?\s*\)", part):
            last = points[-1] if points else (None, None)
            points.append((last[0] if x == "*" else int(x), last[1] if y == "*" else int(y)))
        for (x0, y0), (x1, y1) in zip(points, points[1:]):
            segments.append((layer, width, x0, y0, x1, y1))
    return segments


def read_lef(path):
    """Size, origin and obstructions of each macro, in um"""
    macros = {}
    macro = None
    in_obs = False
    in_properties = False
    layer = None
    with open_input(path, "LEF") as handle:
        for number, line in enumerate(handle, 1):
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "PROPERTYDEFINITIONS" or words[:2] == ["END", "PROPERTYDEFINITIONS"]:
                in_properties = words[0] != "END"
            elif in_properties:
                continue
            elif words[0] == "MACRO":
                macro = {"size": None, "origin": (0.0, 0.0), "obs": []}
                macros[words[1]] = macro
            elif macro is None:
                continue
            elif words[0] == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "ORIGIN":
                macro["origin"] = (float(words[1]), float(words[2]))
            elif words[0] == "OBS":
                in_obs = True
            elif in_obs and words[0] == "END":
                in_obs = False
            elif in_obs and words[0] == "LAYER":
                layer = words[1]
            elif in_obs and words[0] == "RECT":
                values = re.findall(NUMBER, " ".join(words[1:]))
                if len(values) < 4:
                    fail(f"{path}:{number}: unparsed RECT: {line.strip()}")
                macro["obs"].append((layer, *(float(value) for value in values[-4:])))
            elif in_obs and words[0] == "POLYGON":
                fail(f"{path}:{number}: obstructions given as POLYGON are not read")
    for name, macro in macros.items():
        if macro["size"] is None:
            fail(f"{path}: macro {name} has no SIZE")
    if not macros:
        fail(f"{path}: no MACRO")
    return macros


def place_rectangle(rectangle, size, x, y, orient):
    x0, y0, x1, y1 = rectangle
    width, height = size
    transforms = {
        "N": lambda u, v: (u, v),
        "S": lambda u, v: (width - u, height - v),
        "FN": lambda u, v: (width - u, v),
        "FS": lambda u, v: (u, height - v),
        "W": lambda u, v: (height - v, u),
        "E": lambda u, v: (v, width - u),
        "FW": lambda u, v: (height - v, width - u),
        "FE": lambda u, v: (v, u),
    }
    if orient not in transforms:
        fail(f"unknown orientation {orient}")
    corners = [transforms[orient](u, v) for u in (x0, x1) for v in (y0, y1)]
    us, vs = zip(*corners)
    return (x + min(us), y + min(vs), x + max(us), y + max(vs))


class Grid:
    """Gcells; the last column and row run to the die's edge"""

    def __init__(self, die, size):
        self.x0, self.y0, self.x1, self.y1 = die
        self.size = size
        self.columns = max(1, (self.x1 - self.x0) // size)
        self.rows = max(1, (self.y1 - self.y0) // size)
        self.x_edges = np.append(self.x0 + size * np.arange(self.columns), self.x1)
        self.y_edges = np.append(self.y0 + size * np.arange(self.rows), self.y1)

    def span(self, low, high, origin, count):
        first = min(count - 1, (low - origin) // self.size)
        last = min(count - 1, -(-(high - origin) // self.size) - 1)
        return max(0, first), max(0, last)

    def columns_of(self, x0, x1):
        return self.span(x0, x1, self.x0, self.columns)

    def rows_of(self, y0, y1):
        return self.span(y0, y1, self.y0, self.rows)

    def overlap(self, x0, y0, x1, y1):
        widths = np.clip(np.minimum(self.x_edges[1:], x1) - np.maximum(self.x_edges[:-1], x0), 0, None)
        heights = np.clip(np.minimum(self.y_edges[1:], y1) - np.maximum(self.y_edges[:-1], y0), 0, None)
        return np.outer(heights.astype(float), widths.astype(float))

    def areas(self):
        return np.outer(np.diff(self.y_edges).astype(float), np.diff(self.x_edges).astype(float))


def gcell_size(nets):
    widths, counts = np.unique([rectangle[3] - rectangle[1] for _, rectangles in nets
                                for rectangle in rectangles], return_counts=True)
    return int(widths[np.argmax(counts)])


def count_demand(nets, grid, path):
    """Nets using each gcell on each layer, each net once"""
    cells = grid.rows * grid.columns
    indices = []
    for name, rectangles in nets:
        used = set()
        for layer, x0, y0, x1, y1 in rectangles:
            if layer == "M1":
                continue
            if layer not in LAYERS:
                fail(f"{path}: net {name} has a guide on {layer}, outside M1 to M7")
            if x0 < grid.x0 or y0 < grid.y0 or x1 > grid.x1 or y1 > grid.y1:
                fail(f"{path}: net {name} has a guide outside the DEF's die: {x0} {y0} {x1} {y1}")
            if (x0 - grid.x0) % grid.size or (y0 - grid.y0) % grid.size:
                fail(f"{path}: net {name} has a guide off the {grid.size} dbu gcell grid: {x0} {y0}")
            first_column, last_column = grid.columns_of(x0, x1)
            first_row, last_row = grid.rows_of(y0, y1)
            base = NAMES.index(layer) * cells
            for row in range(first_row, last_row + 1):
                start = base + row * grid.columns
                used.update(range(start + first_column, start + last_column + 1))
        indices.extend(used)
    demand = np.bincount(np.array(indices, dtype=np.int64), minlength=len(NAMES) * cells)
    return demand.reshape(len(NAMES), grid.rows, grid.columns).astype(float)


def blocked_share(grid, blockages):
    areas = grid.areas()
    share = np.zeros((len(NAMES), grid.rows, grid.columns))
    for index, name in enumerate(NAMES):
        for box in blockages.get(name, []):
            share[index] += grid.overlap(*box)
        share[index] = np.clip(share[index] / areas, 0.0, 1.0)
    return share


def count_tracks(grid, units):
    heights = np.diff(grid.y_edges).astype(float)[:, None] * np.ones((1, grid.columns))
    widths = np.ones((grid.rows, 1)) * np.diff(grid.x_edges).astype(float)[None, :]
    tracks = np.zeros((len(NAMES), grid.rows, grid.columns))
    for index, name in enumerate(NAMES):
        direction, pitch = LAYERS[name]
        tracks[index] = (heights if direction == "H" else widths) / (pitch * units)
    return tracks


def macro_blockages(components, macros, units):
    """Obstructions per layer and outlines of the placed macros, in dbu"""
    blockages = {}
    outlines = []
    for name, master, x, y, orient in components:
        if master not in macros:
            continue
        macro = macros[master]
        width, height = macro["size"]
        outline = place_rectangle((0.0, 0.0, width, height), macro["size"], x / units, y / units, orient)
        outlines.append((master, tuple(round(value * units) for value in outline)))
        origin_x, origin_y = macro["origin"]
        for layer, x0, y0, x1, y1 in macro["obs"]:
            box = place_rectangle((x0 + origin_x, y0 + origin_y, x1 + origin_x, y1 + origin_y),
                                  macro["size"], x / units, y / units, orient)
            blockages.setdefault(layer, []).append(tuple(round(value * units) for value in box))
    return blockages, outlines


def strap_blockages(straps, units):
    blockages = {}
    for layer, width, x0, y0, x1, y1 in straps:
        if layer not in LAYERS or width == 0:
            continue
        direction, pitch = LAYERS[layer]
        along = (y0 == y1) if direction == "H" else (x0 == x1)
        # Widen a strap along the tracks to whole tracks, since any track it
        # touches is lost; a strap across the tracks only takes its width
        half = width / 2
        if along:
            half = np.ceil(width / (pitch * units)) * pitch * units / 2
        if y0 == y1:
            box = (min(x0, x1), y0 - half, max(x0, x1), y0 + half)
        elif x0 == x1:
            box = (x0 - half, min(y0, y1), x0 + half, max(y0, y1))
        else:
            fail(f"diagonal strap on {layer}: ({x0} {y0}) ({x1} {y1})")
        blockages.setdefault(layer, []).append(box)
    return blockages


def ratio(demand, capacity):
    """Demand over capacity, infinite where used without capacity"""
    result = np.zeros(np.broadcast(demand, capacity).shape)
    np.divide(demand, capacity, out=result, where=capacity > 0)
    result[(capacity <= 0) & (demand > 0)] = np.inf
    return result


def window_sums(values, size):
    padded = np.pad(values.cumsum(0).cumsum(1), ((1, 0), (1, 0)))
    return padded[size:, size:] - padded[:-size, size:] - padded[size:, :-size] + padded[:-size, :-size]


def worst_windows(demand_h, capacity_h, demand_v, capacity_v, count):
    """Worst windows, none overlapping, as (row, column, figure, H, V)"""
    horizontal = ratio(window_sums(demand_h, WINDOW), window_sums(capacity_h, WINDOW))
    vertical = ratio(window_sums(demand_v, WINDOW), window_sums(capacity_v, WINDOW))
    figure = np.maximum(horizontal, vertical)
    order = np.argsort(-figure, axis=None, kind="stable")
    chosen = []
    for flat in order:
        row, column = divmod(int(flat), figure.shape[1])
        if any(abs(row - other[0]) < WINDOW and abs(column - other[1]) < WINDOW for other in chosen):
            continue
        chosen.append((row, column, figure[row, column], horizontal[row, column], vertical[row, column]))
        if len(chosen) == count:
            break
    return chosen


def percent(value):
    return "inf" if np.isinf(value) else f"{100 * value:.0f}%"


# Colours from 0 to 150%, turning from yellow to red at 100%
COLOUR_TOP = 1.5
COLOUR_STOPS = [(0.0, (30, 20, 70)), (0.35, (40, 110, 200)), (0.7, (50, 190, 120)),
                (0.999, (250, 220, 50)), (1.0, (245, 120, 30)), (1.25, (215, 40, 25)), (1.5, (110, 0, 0))]


def colours(values):
    stops = np.array([stop for stop, _ in COLOUR_STOPS])
    clipped = np.clip(np.nan_to_num(values, posinf=COLOUR_TOP), 0.0, COLOUR_TOP)
    channels = [np.interp(clipped, stops, [colour[channel] for _, colour in COLOUR_STOPS]) for channel in range(3)]
    return np.stack(channels, axis=-1).astype(np.uint8)


def text_mask(text, height):
    region = kdb.TextGenerator.default_generator().text(text, 0.001)
    box = region.bbox()
    pixel = max(1, 700 // height)
    columns = box.width() // pixel + 2
    rows = box.height() // pixel + 2
    areas = region.rasterize(kdb.Point(box.left - pixel, box.bottom - pixel), kdb.Vector(pixel, pixel), columns, rows)
    return np.array(areas)[::-1] > 0.35 * pixel * pixel


def draw_text(canvas, text, x, y, height, colour=(0, 0, 0), anchor="left"):
    mask = text_mask(text, height)
    rows, columns = mask.shape
    if anchor == "centre":
        x -= columns // 2
    elif anchor == "right":
        x -= columns
    y -= rows // 2
    y0, x0 = max(0, y), max(0, x)
    y1, x1 = min(canvas.shape[0], y + rows), min(canvas.shape[1], x + columns)
    if y1 > y0 and x1 > x0:
        view = canvas[y0:y1, x0:x1]
        view[mask[y0 - y:y1 - y, x0 - x:x1 - x]] = colour


def draw_box(canvas, x0, y0, x1, y1, colour, thickness=1, dash=0):
    for offset in range(thickness):
        top, bottom = sorted((y0 + offset, y1 - offset))
        left, right = sorted((x0 + offset, x1 - offset))
        xs = np.arange(left, right + 1)
        ys = np.arange(top, bottom + 1)
        if dash:
            xs = xs[(xs // dash) % 2 == 0]
            ys = ys[(ys // dash) % 2 == 0]
        for row in (top, bottom):
            if 0 <= row < canvas.shape[0]:
                canvas[row, xs.clip(0, canvas.shape[1] - 1)] = colour
        for column in (left, right):
            if 0 <= column < canvas.shape[1]:
                canvas[ys.clip(0, canvas.shape[0] - 1), column] = colour


def write_png(path, canvas):
    height, width, _ = canvas.shape
    raw = np.concatenate([np.zeros((height, 1), np.uint8), canvas.reshape(height, width * 3)], axis=1).tobytes()

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

    try:
        with open(path, "wb") as handle:
            handle.write(b"\x89PNG\r\n\x1a\n")
            handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
            handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
            handle.write(chunk(b"IEND", b""))
    except OSError as error:
        fail(f"cannot write the map: {error}")


def draw_map(path, title, grid, figure, units, outlines, worst, region):
    map_width = 720
    left, top, right, bottom = 50, 64, 130, 44
    scale = map_width / (grid.x1 - grid.x0)
    map_height = round((grid.y1 - grid.y0) * scale)
    canvas = np.full((top + map_height + bottom, left + map_width + right, 3), 255, np.uint8)

    def pixel_x(x):
        return left + round((x - grid.x0) * scale)

    def pixel_y(y):
        return top + map_height - 1 - round((y - grid.y0) * scale)

    # Paint the gcells, north up
    xs = grid.x0 + (np.arange(map_width) + 0.5) / scale
    ys = grid.y1 - (np.arange(map_height) + 0.5) / scale
    columns = np.clip(np.searchsorted(grid.x_edges, xs, side="right") - 1, 0, grid.columns - 1)
    rows = np.clip(np.searchsorted(grid.y_edges, ys, side="right") - 1, 0, grid.rows - 1)
    canvas[top:top + map_height, left:left + map_width] = colours(figure[np.ix_(rows, columns)])
    draw_box(canvas, left - 1, top - 1, left + map_width, top + map_height, (0, 0, 0))

    # Outline the macros, the region and the worst windows
    for _, (x0, y0, x1, y1) in outlines:
        draw_box(canvas, pixel_x(x0), pixel_y(y1), pixel_x(x1), pixel_y(y0), (255, 255, 255), 2)
    if region:
        x0, y0, x1, y1 = (round(value * units) for value in region)
        draw_box(canvas, pixel_x(x0), pixel_y(y1), pixel_x(x1), pixel_y(y0), (255, 0, 255), 2, dash=6)
    for rank, (row, column, *_) in enumerate(worst, 1):
        x0, x1 = grid.x_edges[column], grid.x_edges[column + WINDOW]
        y0, y1 = grid.y_edges[row], grid.y_edges[row + WINDOW]
        draw_box(canvas, pixel_x(x0), pixel_y(y1), pixel_x(x1), pixel_y(y0), (0, 0, 0), 2)
        draw_text(canvas, str(rank), pixel_x(x1) + 3, pixel_y(y1), 10)

    # Label the axes every 20 um
    for value in range(0, int((grid.x1 - grid.x0) / units) + 1, 20):
        x = pixel_x(grid.x0 + value * units)
        canvas[top + map_height:top + map_height + 5, x] = 0
        draw_text(canvas, str(value), x, top + map_height + 14, 10, anchor="centre")
    for value in range(0, int((grid.y1 - grid.y0) / units) + 1, 20):
        y = pixel_y(grid.y0 + value * units)
        canvas[y, left - 5:left] = 0
        draw_text(canvas, str(value), left - 8, y, 10, anchor="right")
    draw_text(canvas, "UM", left + map_width // 2, top + map_height + 32, 10, anchor="centre")

    # Draw the colour bar with its ticks in percent
    bar_left, bar_width = left + map_width + 24, 18
    levels = COLOUR_TOP * (1 - (np.arange(map_height) + 0.5) / map_height)
    canvas[top:top + map_height, bar_left:bar_left + bar_width] = colours(levels)[:, None, :]
    draw_box(canvas, bar_left - 1, top - 1, bar_left + bar_width, top + map_height, (0, 0, 0))
    for tick in (0, 50, 80, 100, 150):
        y = top + min(map_height - 1, round((1 - tick / 100 / COLOUR_TOP) * map_height))
        canvas[y, bar_left + bar_width:bar_left + bar_width + 5] = 0
        draw_text(canvas, str(tick), bar_left + bar_width + 8, y, 10)
    draw_text(canvas, "PERCENT", bar_left + bar_width // 2, top - 10, 10, anchor="centre")

    # Title it with the input and the measure
    draw_text(canvas, title, left + map_width // 2, 18, 14, anchor="centre")
    draw_text(canvas, "GUIDE DEMAND OVER TRACK CAPACITY, LARGER OF H AND V - NOT THE MEASURE OF THE ROUTER",
              left + map_width // 2, 42, 9, anchor="centre")
    write_png(path, canvas)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("guides", help="route guides of the stage")
    parser.add_argument("def_file", help="DEF of the same stage")
    parser.add_argument("png", help="heat map to write")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files of the macros")
    parser.add_argument("--region", nargs=4, type=float, metavar=("X0", "Y0", "X1", "Y1"),
                        help="also report the figure inside this box, in um")
    args = parser.parse_args()
    sys.stdout.reconfigure(line_buffering=True)

    # Read the inputs
    print(f"measure: guide demand (nets per gcell and layer) over track capacity, "
          f"not the router's own measure")
    nets = read_guides(args.guides)
    print(f"guides: {args.guides}: {len(nets)} nets, {sum(len(r) for _, r in nets)} rectangles")
    design = read_def(args.def_file)
    units = design.units
    print(f"def: {args.def_file}: die {design.die[2] / units:.2f} x {design.die[3] / units:.2f} um, "
          f"{len(design.components)} components, {units} units per um")
    macros = {}
    for path in args.lef:
        macros.update(read_lef(path))

    # Set up the gcell grid from the guides
    size = gcell_size(nets)
    if design.gcell_steps and design.gcell_steps != {size}:
        fail(f"the guides' gcells of {size} dbu differ from the DEF's GCELLGRID steps {sorted(design.gcell_steps)}")
    grid = Grid(design.die, size)
    print(f"grid: gcells of {size} x {size} dbu, {grid.columns} columns by {grid.rows} rows")

    # Take off the macros' obstructions and the straps
    macro_boxes, outlines = macro_blockages(design.components, macros, units)
    if not outlines:
        fail(f"{args.def_file}: no component uses a macro of {' '.join(args.lef)}")
    masters = sorted({master for master, _ in outlines})
    print(f"macros: {len(outlines)} placed ({', '.join(masters)}), obstructing "
          f"{' '.join(sorted(layer for layer in macro_boxes if layer in LAYERS))}")
    if not design.has_straps:
        print("straps: none, the DEF has no SPECIALNETS section")
    strap_boxes = strap_blockages(design.straps, units)
    print("straps: " + (", ".join(f"{len(boxes)} wires on {layer}" for layer, boxes in sorted(strap_boxes.items()))
                        or "none on M2 to M7"))
    boxes = {layer: macro_boxes.get(layer, []) + strap_boxes.get(layer, []) for layer in LAYERS}
    capacity = count_tracks(grid, units) * (1.0 - blocked_share(grid, boxes))

    # Count demand, less the pin access over the macros
    demand = count_demand(nets, grid, args.guides)
    # Guides that reach a macro's pins end on a gcell that the macro's
    # obstructions mostly cover; they take no track, so leave them out, or the
    # macro's edge shows up as the worst place
    over_macros = blocked_share(grid, macro_boxes) >= 0.5
    print(f"pin access: {demand[over_macros].sum():.0f} uses of gcells that macros obstruct "
          f"on the layer, not counted")
    demand[over_macros] = 0
    for index, name in enumerate(NAMES):
        print(f"layer {name} {LAYERS[name][0]}: demand {demand[index].sum():.0f}, "
              f"capacity {capacity[index].sum():.0f} tracks, usage {100 * demand[index].sum() / capacity[index].sum():.1f}%")

    # Rate each gcell
    demand_h = demand[HORIZONTAL].sum(0)
    capacity_h = capacity[HORIZONTAL].sum(0)
    demand_v = demand[VERTICAL].sum(0)
    capacity_v = capacity[VERTICAL].sum(0)
    figure = np.maximum(ratio(demand_h, capacity_h), ratio(demand_v, capacity_v))
    cells = figure.size
    for level in (0.8, 1.0):
        above = int((figure > level).sum())
        print(f"share above {100 * level:.0f}%: {100 * above / cells:.2f}% of the die ({above} of {cells} gcells)")
    print(f"highest gcell: {percent(figure.max())}")

    # Find the worst windows
    worst = worst_windows(demand_h, capacity_h, demand_v, capacity_v, WORST)
    for rank, (row, column, value, horizontal, vertical) in enumerate(worst, 1):
        x = (grid.x_edges[column] + grid.x_edges[column + WINDOW]) / 2 / units
        y = (grid.y_edges[row] + grid.y_edges[row + WINDOW]) / 2 / units
        print(f"worst {rank}: window of {WINDOW} x {WINDOW} gcells at ({x:.1f}, {y:.1f}) um: "
              f"{percent(value)} (H {percent(horizontal)}, V {percent(vertical)})")

    # Rate the region
    if args.region:
        x0, y0, x1, y1 = args.region
        centres_x = (grid.x_edges[:-1] + grid.x_edges[1:]) / 2 / units
        centres_y = (grid.y_edges[:-1] + grid.y_edges[1:]) / 2 / units
        inside = np.outer((centres_y >= y0) & (centres_y <= y1), (centres_x >= x0) & (centres_x <= x1))
        if not inside.any():
            fail(f"region {x0} {y0} {x1} {y1} um holds no gcell")
        values = figure[inside]
        finite = values[np.isfinite(values)]
        row, column = np.unravel_index(np.argmax(np.where(inside, figure, -1.0)), figure.shape)
        print(f"region {x0:g} {y0:g} {x1:g} {y1:g} um: mean {percent(finite.mean())}, "
              f"highest {percent(figure[row, column])} at ({centres_x[column]:.1f}, {centres_y[row]:.1f}) um, "
              f"{100 * (values > 1.0).mean():.2f}% above 100%, over {values.size} gcells"
              + ("" if finite.size == values.size else f", {values.size - finite.size} without capacity"))

    # Draw the map
    draw_map(args.png, args.guides, grid, figure, units, outlines, worst, args.region)
    print(f"image: {args.png}")


if __name__ == "__main__":
    main()
