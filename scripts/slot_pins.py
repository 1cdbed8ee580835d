#!/usr/bin/env python3
# Signal pins of a layout against its slot

import argparse
import re
import sys
from fractions import Fraction

EDGES = ("west", "north", "east", "south")
SUPPLY_USES = ("POWER", "GROUND")
LISTED = 6


class DefError(Exception):
    pass


def tokens_of(text):
    return text.replace("(", " ( ").replace(")", " ) ").replace(";", " ; ").split()


def read_point(words, index):
    if words[index] != "(" or words[index + 3] != ")":
        raise ValueError("point")
    return int(words[index + 1]), int(words[index + 2])


def orient(x, y, orientation):
    # FE and FW are refused because no pin here uses them and a wrong guess would move the shape
    turns = {"N": (x, y), "S": (-x, -y), "W": (-y, x), "E": (y, -x), "FN": (-x, y), "FS": (x, -y)}
    if orientation not in turns:
        raise ValueError(f"orientation {orientation}")
    return turns[orientation]


def read_entry(entry):
    words = tokens_of(entry)
    if len(words) < 3 or words[0] != "-" or words[-1] != ";":
        raise ValueError("entry")
    name = words[1].replace("\\", "")
    use = "SIGNAL"
    ports = [[]]
    index = 2

    # Walk the entry's options
    while index < len(words) - 1:
        if words[index] != "+":
            raise ValueError(f"word {words[index]}")
        keyword = words[index + 1]
        index += 2
        if keyword in ("NET", "DIRECTION", "NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY"):
            index += 1
        elif keyword == "SPECIAL":
            pass
        elif keyword == "USE":
            use = words[index]
            index += 1
        elif keyword == "PORT":
            if ports[-1]:
                ports.append([])
        elif keyword == "LAYER":
            layer = words[index]
            index += 1
            while words[index] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                index += 2
            first, second = read_point(words, index), read_point(words, index + 4)
            index += 8
            ports[-1].append(["layer", layer, first, second])
        elif keyword in ("PLACED", "FIXED", "COVER"):
            ports[-1].append(["place", read_point(words, index), words[index + 4]])
            index += 5
        else:
            raise ValueError(f"option {keyword}")

    # Place each port's rectangles
    shapes = []
    for port in ports:
        places = [item for item in port if item[0] == "place"]
        rectangles = [item for item in port if item[0] == "layer"]
        if len(places) != 1 or not rectangles:
            raise ValueError("port without exactly one placement and a rectangle")
        (x, y), orientation = places[0][1], places[0][2]
        for _, layer, first, second in rectangles:
            corners = [orient(*first, orientation), orient(*second, orientation)]
            xs, ys = [x + corner[0] for corner in corners], [y + corner[1] for corner in corners]
            shapes.append((layer, min(xs), min(ys), max(xs), max(ys)))
    return name, use, tuple(sorted(shapes))


def read_def(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except (OSError, UnicodeDecodeError) as error:
        raise DefError(f"cannot read: {error}")

    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA ((?:\( -?\d+ -?\d+ \) ?)+);", text, re.M)
    section = re.search(r"^PINS (\d+) ;\n(.*?)^END PINS", text, re.M | re.S)
    if not units or not die or not section:
        raise DefError("no UNITS, DIEAREA or PINS section")
    dbu = int(units.group(1))
    outline = [(Fraction(int(x), dbu), Fraction(int(y), dbu))
               for x, y in re.findall(r"\( (-?\d+) (-?\d+) \)", die.group(1))]

    # Split the section at each entry's dash and read every entry
    entries = re.split(r"^\s*(?=- )", section.group(2), flags=re.M)
    if entries[0].strip():
        raise DefError(f"text before the first pin: {entries[0].strip()[:80]}")
    entries = entries[1:]
    if len(entries) != int(section.group(1)):
        raise DefError(f"PINS gives {section.group(1)} pins, the section holds {len(entries)}")
    pins = {}
    supplies = 0
    for entry in entries:
        try:
            name, use, shapes = read_entry(entry)
        except (ValueError, IndexError) as error:
            raise DefError(f"pin entry not read ({error}): {' '.join(entry.split())[:160]}")
        if use in SUPPLY_USES:
            supplies += 1
            continue
        if name in pins:
            raise DefError(f"pin {name} given twice")
        pins[name] = tuple((layer,) + tuple(Fraction(value, dbu) for value in box)
                           for layer, *box in shapes)
    return outline, pins, supplies


def um(value):
    return f"{float(value):.3f}"


def centre(shapes):
    return (min(shape[1] for shape in shapes) + max(shape[3] for shape in shapes)) / 2, \
           (min(shape[2] for shape in shapes) + max(shape[4] for shape in shapes)) / 2


def edge_of(shapes, outline):
    x, y = centre(shapes)
    xs, ys = [point[0] for point in outline], [point[1] for point in outline]
    gaps = {"west": x - min(xs), "north": max(ys) - y, "east": max(xs) - x, "south": y - min(ys)}
    return min(gaps, key=gaps.get)


def describe(shapes, outline):
    x, y = centre(shapes)
    layers = "/".join(sorted({shape[0] for shape in shapes}))
    return f"{layers} at ({um(x)}, {um(y)}) on the {edge_of(shapes, outline)} edge"


def edge_order(pins, outline, names):
    order = {edge: [] for edge in EDGES}
    for name in names:
        x, y = centre(pins[name])
        edge = edge_of(pins[name], outline)
        order[edge].append((y if edge in ("west", "east") else x, name))
    return {edge: [name for _, name in sorted(items)] for edge, items in order.items()}


def compare_pin(name, reference, candidate):
    faults = []
    reference_layers = [shape[0] for shape in reference]
    candidate_layers = [shape[0] for shape in candidate]
    if reference_layers != candidate_layers:
        faults.append(f"pin {name}: layer {'/'.join(reference_layers)} in the reference, "
                      f"{'/'.join(candidate_layers)} in the candidate")
    sizes = [[(shape[3] - shape[1], shape[4] - shape[2]) for shape in shapes] for shapes in (reference, candidate)]
    if sizes[0] != sizes[1]:
        text = [", ".join(f"{um(width)} x {um(height)}" for width, height in side) for side in sizes]
        faults.append(f"pin {name}: shape {text[0]} um in the reference, {text[1]} um in the candidate")
    places = [[((shape[1] + shape[3]) / 2, (shape[2] + shape[4]) / 2) for shape in shapes]
              for shapes in (reference, candidate)]
    if places[0] != places[1]:
        (x0, y0), (x1, y1) = centre(reference), centre(candidate)
        faults.append(f"pin {name}: centre ({um(x0)}, {um(y0)}) in the reference, ({um(x1)}, {um(y1)}) "
                      f"in the candidate, moved by ({um(x1 - x0)}, {um(y1 - y0)}) um")
    return faults


def compare_order(edge, reference, candidate):
    if reference == candidate:
        return []
    if sorted(reference) != sorted(candidate):
        only_reference = sorted(set(reference) - set(candidate))
        only_candidate = sorted(set(candidate) - set(reference))
        return [f"{edge} edge: {len(reference)} pins in the reference, {len(candidate)} in the candidate "
                f"(only in the reference: {', '.join(only_reference[:LISTED]) or 'none'}; "
                f"only in the candidate: {', '.join(only_candidate[:LISTED]) or 'none'})"]
    first = next(index for index, pair in enumerate(zip(reference, candidate)) if pair[0] != pair[1])
    window = slice(max(first - 1, 0), first + LISTED - 1)
    return [f"{edge} edge: order differs from position {first + 1} of {len(reference)}: "
            f"reference {', '.join(reference[window])}; candidate {', '.join(candidate[window])}"]


def main():
    parser = argparse.ArgumentParser(description="Compare the signal pins and die area of two DEFs")
    parser.add_argument("reference", help="DEF of the slot's layout")
    parser.add_argument("candidate", help="DEF of the layout to fit the slot")
    parser.add_argument("--except", dest="excepted", action="extend", nargs="+", default=[], metavar="PIN",
                        help="pin left out of every comparison (repeat or list several)")
    args = parser.parse_args()
    excepted = sorted(set(args.excepted))

    # Read both layouts
    layouts = []
    for role, path in (("reference", args.reference), ("candidate", args.candidate)):
        print(f"reading the {role} {path}", flush=True)
        try:
            outline, pins, supplies = read_def(path)
        except DefError as error:
            print(f"FAIL  slot pins: {role} {path}: {error}")
            return 2
        print(f"  {len(pins)} signal pins, {supplies} supply pins left to the abstracts' check")
        layouts.append((outline, pins))
    (reference_outline, reference), (candidate_outline, candidate) = layouts

    # Report the excepted pins on both sides
    unknown = [name for name in excepted if name not in reference and name not in candidate]
    if unknown:
        print(f"FAIL  slot pins: excepted pin {', '.join(unknown)} in neither layout")
        return 2
    for name in excepted:
        sides = [describe(pins[name], outline) if name in pins else "absent"
                 for outline, pins in layouts]
        print(f"INFO  excepted pin {name}: reference {sides[0]}; candidate {sides[1]}")

    faults = []

    # Compare the die area
    if reference_outline != candidate_outline:
        faults.append("die area " + " ".join(f"({um(x)}, {um(y)})" for x, y in reference_outline)
                      + " in the reference, " + " ".join(f"({um(x)}, {um(y)})" for x, y in candidate_outline)
                      + " in the candidate")

    # Compare the set of pins and each common pin
    kept = [name for name in sorted(set(reference) | set(candidate)) if name not in excepted]
    common = [name for name in kept if name in reference and name in candidate]
    for name in kept:
        if name not in common:
            faults.append(f"pin {name}: only in the {'reference' if name in reference else 'candidate'}")
    for name in common:
        faults.extend(compare_pin(name, reference[name], candidate[name]))

    # Compare each edge's order of the common pins
    reference_order = edge_order(reference, reference_outline, common)
    candidate_order = edge_order(candidate, candidate_outline, common)
    for edge in EDGES:
        faults.extend(compare_order(edge, reference_order[edge], candidate_order[edge]))
    counts = ", ".join(f"{len(reference_order[edge])} {edge}" for edge in EDGES)

    for fault in faults:
        print(f"difference: {fault}")
    width = max(x for x, _ in reference_outline) - min(x for x, _ in reference_outline)
    height = max(y for _, y in reference_outline) - min(y for _, y in reference_outline)
    summary = (f"{len(common)} signal pins ({counts}), die {um(width)} x {um(height)} um, "
               f"excepted {', '.join(excepted) or 'none'}")
    if faults:
        print(f"FAIL  slot pins: {len(faults)} difference{'s' if len(faults) > 1 else ''} in {summary}")
        return 1
    print(f"PASS  slot pins: same layer, shape, place and edge order of {summary}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
