#!/usr/bin/env python3
# Supply pins of two abstracts

import sys

TOLERANCE = 0.0005
LISTED = 10


class LefError(Exception):
    pass


def read_abstract(path):
    macros = []
    size = None
    pins = {}
    pin = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split("#")[0].replace(";", " ; ").split()
            if not words:
                continue
            try:
                if pin is not None:
                    if words == ["END", pin[0]]:
                        if pin[1] in ("POWER", "GROUND"):
                            if pin[0] in pins:
                                raise LefError(f"pin {pin[0]} given twice")
                            pins[pin[0]] = read_pin(*pin)
                        pin = None
                    else:
                        pin[2].append((number, words))
                        if words[0] == "USE":
                            pin[1] = words[1]
                elif words[0] == "MACRO":
                    macros.append(words[1])
                elif words[0] == "SIZE":
                    size = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = [words[1], None, []]
            except (IndexError, ValueError):
                raise LefError(f"line {number}: cannot parse: {line.strip()}")
    if pin is not None:
        raise LefError(f"pin {pin[0]} has no END")
    if len(macros) != 1 or size is None:
        raise LefError(f"expected one macro with a SIZE, found {len(macros)} macros")
    return macros[0], size, pins


def read_pin(name, use, lines):
    shapes = []
    layer = None
    for number, words in lines:
        keyword = words[0]
        if keyword == "LAYER":
            layer = words[1]
        elif keyword == "RECT":
            # Skip a multiple-patterning mask number
            values = words[3:] if words[1] == "MASK" else words[1:]
            if layer is None or len(values) != 5 or values[4] != ";":
                raise LefError(f"pin {name}, line {number}: cannot parse RECT")
            x0, y0, x1, y1 = (float(value) for value in values[:4])
            shapes.append((layer, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
        elif keyword not in ("DIRECTION", "USE", "SHAPE", "PORT", "END", "CLASS"):
            raise LefError(f"pin {name}, line {number}: cannot parse {keyword}")
    if not shapes:
        raise LefError(f"pin {name} has no RECT")
    return use, shapes


def same(first, second):
    return first[0] == second[0] and all(abs(a - b) <= TOLERANCE for a, b in zip(first[1:], second[1:]))


def unmatched(shapes, others):
    left = list(others)
    alone = []
    for shape in shapes:
        match = next((other for other in left if same(shape, other)), None)
        if match is None:
            alone.append(shape)
        else:
            left.remove(match)
    return alone


def describe(shape):
    return f"{shape[0]} {shape[1]:.3f} {shape[2]:.3f} {shape[3]:.3f} {shape[4]:.3f}"


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


def main():
    if len(sys.argv) != 3:
        fail("usage: supply_pins.py REFERENCE.lef CANDIDATE.lef")

    # Read both abstracts
    abstracts = []
    for role, path in zip(("reference", "candidate"), sys.argv[1:]):
        try:
            macro, size, pins = read_abstract(path)
        except (OSError, UnicodeDecodeError, LefError) as error:
            fail(f"{role} {path}: {error}")
        print(f"{role}: {path}")
        print(f"  macro {macro}, size {size[0]} by {size[1]} um")
        if not pins:
            fail(f"{role} {path}: no PIN with USE POWER or GROUND")
        for name, (use, shapes) in sorted(pins.items()):
            layers = sorted({shape[0] for shape in shapes})
            counts = ", ".join(f"{sum(shape[0] == layer for shape in shapes)} on {layer}" for layer in layers)
            print(f"  pin {name} (USE {use}): {counts}")
        abstracts.append((size, pins))
    (reference_size, reference), (candidate_size, candidate) = abstracts

    # Compare the outline and the set of supply pins
    faults = []
    if any(abs(a - b) > TOLERANCE for a, b in zip(reference_size, candidate_size)):
        faults.append(f"macro size {reference_size[0]} by {reference_size[1]} in the reference, "
                      f"{candidate_size[0]} by {candidate_size[1]} in the candidate")
    for name in sorted(set(reference) ^ set(candidate)):
        faults.append(f"pin {name} only in the {'reference' if name in reference else 'candidate'}")

    # Compare the shapes of each pin
    for name in sorted(set(reference) & set(candidate)):
        (reference_use, reference_shapes), (candidate_use, candidate_shapes) = reference[name], candidate[name]
        if reference_use != candidate_use:
            faults.append(f"pin {name}: USE {reference_use} in the reference, {candidate_use} in the candidate")
        only_reference = unmatched(reference_shapes, candidate_shapes)
        only_candidate = unmatched(candidate_shapes, reference_shapes)
        if not only_reference and not only_candidate:
            print(f"pin {name}: {len(reference_shapes)} shapes equal")
            continue
        # List the two sides together so that a moved shape shows as a pair of lines
        lines = sorted([(shape[:3], 0, shape, "only in the reference") for shape in only_reference]
                       + [(shape[:3], 1, shape, "only in the candidate") for shape in only_candidate])
        print(f"pin {name}:")
        for _, _, shape, side in lines[:LISTED]:
            print(f"  {side}: {describe(shape)}")
        if len(lines) > LISTED:
            print(f"  ... {len(lines) - LISTED} more")
        faults.append(f"pin {name}: {len(only_reference)} shapes only in the reference, "
                      f"{len(only_candidate)} only in the candidate")

    for fault in faults:
        print(f"difference: {fault}")
    if faults:
        fail(f"supply pins differ in {len(faults)} {'place' if len(faults) == 1 else 'places'}")
    print(f"PASS: supply pins equal ({', '.join(sorted(reference))})")


if __name__ == "__main__":
    main()
