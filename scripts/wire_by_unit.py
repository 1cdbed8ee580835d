#!/usr/bin/env python3
"""Wire length by unit and bus"""

import argparse
import re
import sys
import time
from collections import Counter, defaultdict

SEPARATOR = re.compile(r"(?<!\\)[./]")
INDEX = re.compile(r"\\?\[\d+\\?\]")
GENERATED = re.compile(r"^(_\d+_|net\d+|clknet_.*|clkbuf_.*|split\d+|rebuffer\d+|place\d+|hold\d+|.*_low|.*_high)$")
REPEATER = re.compile(r"^(BUF|INV|HB|CKINV|CKBUF)")
REGISTER_SUFFIX = re.compile(r"\$_.*$")
SCAN_PINS = {"SI", "SE"}
SCAN_PORT = re.compile(r"^scan_")
ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
CLASSES = ["clock", "hold", "scan", "data+scan", "data"]
started = time.time()


def fail(message):
    sys.exit(f"wire_by_unit: {message}")


def note(message):
    print(f"[{time.time() - started:6.1f} s] {message}", file=sys.stderr, flush=True)


def display(name):
    return name.replace("\\", "")


# Read each master's size, pin directions, clock use and pin centres
def read_lefs(paths):
    masters = {}
    for path in paths:
        note(f"reading {path}")
        try:
            handle = open(path)
        except OSError as error:
            fail(f"cannot read {path}: {error}")
        master = pin = None
        in_port = False
        with handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                key = words[0]
                if key == "MACRO" and len(words) > 1:
                    master = {"size": (0.0, 0.0), "pins": {}}
                    masters[words[1]] = master
                elif master is None:
                    continue
                elif key == "SIZE" and pin is None and len(words) >= 4:
                    master["size"] = (float(words[1]), float(words[3]))
                elif key == "PIN" and len(words) > 1:
                    pin = {"direction": "INPUT", "use": "SIGNAL", "centre": None}
                    master["pins"][words[1]] = pin
                elif pin is None:
                    continue
                elif key == "DIRECTION":
                    pin["direction"] = words[1]
                elif key == "USE":
                    pin["use"] = words[1]
                elif key == "PORT":
                    in_port = True
                elif key == "RECT" and in_port and pin["centre"] is None:
                    numbers = [float(word) for word in words[1:5]]
                    pin["centre"] = ((numbers[0] + numbers[2]) / 2, (numbers[1] + numbers[3]) / 2)
                elif key == "END" and len(words) == 1:
                    in_port = False
                elif key == "END" and len(words) > 1 and words[1] in master["pins"]:
                    pin = None
    if paths:
        note(f"{len(masters)} masters from {len(paths)} LEF files")
    return masters


# Turn a pin's offset by the orientation of a cell of width w and height h
def orient(x, y, w, h, orientation):
    return {
        "N": (x, y), "S": (w - x, h - y), "FN": (w - x, y), "FS": (x, h - y),
        "W": (h - y, x), "E": (y, w - x), "FW": (h - y, w - x), "FE": (y, x),
    }.get(orientation, (x, y))


class Design:
    def __init__(self, path):
        self.path = path
        self.dbu = None
        self.components = {}
        self.ports = {}
        self.nets = []
        self.routed_nets = 0


# Split a DEF section into statements, each a list of words
def statements(lines, end, path):
    words = []
    for line in lines:
        if line.startswith(end):
            if words:
                fail(f"{path}: unterminated statement before {end}")
            return
        words.extend(line.split())
        if words and words[-1] == ";":
            yield words
            words = []
    fail(f"{path}: no {end}")


def parse_components(design, lines):
    for words in statements(lines, "END COMPONENTS", design.path):
        if words[0] != "-" or len(words) < 3:
            fail(f"{design.path}: bad component statement: {' '.join(words[:6])}")
        location = None
        for position, word in enumerate(words):
            if word in ("PLACED", "FIXED", "FIRM", "COVER") and words[position + 1] == "(":
                location = (int(words[position + 2]), int(words[position + 3]), words[position + 5])
                break
        design.components[words[1]] = (words[2], location)


def parse_pins(design, lines):
    for words in statements(lines, "END PINS", design.path):
        if words[0] != "-":
            fail(f"{design.path}: bad pin statement: {' '.join(words[:6])}")
        net = direction = location = rect = None
        for position, word in enumerate(words):
            following = words[position + 1] if position + 1 < len(words) else ""
            if word == "NET":
                net = following
            elif word == "DIRECTION":
                direction = following
            elif word == "LAYER" and rect is None:
                first = words.index("(", position)
                second = words.index("(", first + 1)
                numbers = [int(words[first + 1]), int(words[first + 2]), int(words[second + 1]), int(words[second + 2])]
                rect = ((numbers[0] + numbers[2]) / 2, (numbers[1] + numbers[3]) / 2)
            elif word in ("PLACED", "FIXED", "COVER") and following == "(" and location is None:
                location = (int(words[position + 2]), int(words[position + 3]), words[position + 5])
        if location is not None and rect is not None:
            dx, dy = rect
            dx, dy = {"N": (dx, dy), "S": (-dx, -dy), "E": (dy, -dx), "W": (-dy, dx)}.get(location[2], (dx, dy))
            location = (location[0] + dx, location[1] + dy)
        design.ports[words[1]] = {"net": net, "direction": direction or "INPUT", "location": location}


# Sum the ROUTED, FIXED and COVER wiring of a net, in DEF units
def route_length(words, start):
    length = 0
    previous = None
    position = start
    count = len(words)
    while position < count:
        word = words[position]
        if word == "+":
            if position + 1 < count and words[position + 1] in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                previous = None
                position += 3
                continue
            break
        if word == "NEW":
            previous = None
            position += 2
        elif word == "(":
            close = words.index(")", position)
            values = words[position + 1:close]
            if len(values) < 2 or previous is None and "*" in values[:2]:
                raise ValueError(f"bad point ( {' '.join(values)} )")
            x = previous[0] if values[0] == "*" else int(values[0])
            y = previous[1] if values[1] == "*" else int(values[1])
            if previous is not None:
                length += abs(x - previous[0]) + abs(y - previous[1])
            previous = (x, y)
            position = close + 1
        elif word == "RECT":
            position = words.index(")", position) + 1
        elif word == "VIRTUAL":
            close = words.index(")", position)
            values = words[position + 2:close]
            x = previous[0] if values[0] == "*" else int(values[0])
            y = previous[1] if values[1] == "*" else int(values[1])
            previous = (x, y)
            position = close + 1
        elif word in ("MASK", "TAPER", "TAPERRULE", "STYLE"):
            position += 1 if word == "TAPER" else 2
        else:
            position += 1
    return length


def parse_nets(design, lines):
    for words in statements(lines, "END NETS", design.path):
        if words[0] != "-" or len(words) < 2:
            fail(f"{design.path}: bad net statement: {' '.join(words[:6])}")
        pins = []
        use = "SIGNAL"
        length = None
        position = 2
        count = len(words)
        while position < count and words[position] == "(":
            close = words.index(")", position)
            if close - position == 3:
                pins.append((words[position + 1], words[position + 2]))
            position = close + 1
        while position < count:
            if words[position] == "+" and position + 1 < count:
                key = words[position + 1]
                if key == "USE":
                    use = words[position + 2]
                elif key in ("ROUTED", "FIXED", "COVER"):
                    try:
                        length = route_length(words, position)
                    except (ValueError, IndexError) as error:
                        fail(f"{design.path}: net {words[1]}: {error}")
                    design.routed_nets += 1
                    break
            position += 1
        design.nets.append({"name": words[1], "pins": pins, "use": use, "routed": length})


def read_def(path):
    note(f"reading {path}")
    design = Design(path)
    try:
        handle = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    seen = set()
    with handle:
        lines = iter(handle)
        try:
            for line in lines:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    design.dbu = int(line.split()[3])
                elif line.startswith("COMPONENTS "):
                    parse_components(design, lines)
                    seen.add("COMPONENTS")
                    note(f"{len(design.components)} components")
                elif line.startswith("PINS "):
                    parse_pins(design, lines)
                    seen.add("PINS")
                elif line.startswith("NETS "):
                    parse_nets(design, lines)
                    seen.add("NETS")
                    note(f"{len(design.nets)} nets, {design.routed_nets} with routing")
        except (ValueError, IndexError) as error:
            fail(f"{path}: cannot parse: {error}")
    if design.dbu is None:
        fail(f"{path}: no UNITS DISTANCE MICRONS")
    for section in ("COMPONENTS", "NETS"):
        if section not in seen:
            fail(f"{path}: no {section} section")
    return design


def hierarchy(name):
    return SEPARATOR.split(name)[:-1]


# Name the top-level unit of an instance. A generate scope (g_*) joins the
# instance below it, so that each lane is a unit of its own.
def unit_of(name, depth):
    parts = hierarchy(name)
    if not parts:
        return None
    taken = []
    for part in parts:
        taken.append(display(part))
        if not part.startswith("g_"):
            depth -= 1
            if depth == 0:
                break
    return ".".join(taken)


def register_bus(name):
    parts = SEPARATOR.split(name)
    leaf = INDEX.sub("", REGISTER_SUFFIX.sub("", parts[-1]))
    return display(INDEX.sub("[*]", ".".join(parts[:-1])) + "." + leaf) if len(parts) > 1 else display(leaf)


def fold(label):
    return re.sub(r"\[\d+\]", "[*]", label)


class Netlist:
    """Connectivity of one DEF, with every instance's unit and every net's group."""

    def __init__(self, design, masters, arguments):
        self.design = design
        self.masters = masters
        self.arguments = arguments
        self.clock_pins = set(arguments.clock_pins.split())
        self.by_instance = defaultdict(list)
        for index, net in enumerate(design.nets):
            for instance, pin in net["pins"]:
                if instance != "PIN":
                    self.by_instance[instance].append((index, pin))
        self.driver = [self.find_driver(net) for net in design.nets]
        self.output_net = {}
        for index, driver in enumerate(self.driver):
            if driver and driver[0] != "PIN":
                self.output_net[driver[0]] = index

    def master_of(self, instance):
        component = self.design.components.get(instance)
        return component[0] if component else None

    def pin_info(self, instance, pin):
        master = self.masters.get(self.master_of(instance))
        return master["pins"].get(pin) if master else None

    def is_macro(self, instance):
        master = self.masters.get(self.master_of(instance))
        if master:
            return master["size"][1] > 1.0
        return (self.master_of(instance) or "").startswith("fake")

    def is_output(self, instance, pin):
        info = self.pin_info(instance, pin)
        if info is not None:
            return info["direction"] == "OUTPUT"
        if self.masters:
            return False
        return pin in ("Y", "Q", "QN", "CON", "SN", "GCLK", "H", "L") or pin.startswith(("rd_out", "r0_rd_out"))

    def find_driver(self, net):
        for instance, pin in net["pins"]:
            if instance == "PIN":
                port = self.design.ports.get(pin)
                if port and port["direction"] == "INPUT":
                    return ("PIN", pin)
            elif self.is_output(instance, pin):
                return (instance, pin)
        return None

    def is_clock_pin(self, instance, pin):
        info = self.pin_info(instance, pin)
        if info is not None and info["use"] == "CLOCK" and info["direction"] != "OUTPUT":
            return True
        return pin in self.clock_pins and (info is None or self.is_macro(instance))

    def is_repeater(self, instance):
        return bool(REPEATER.match(self.master_of(instance) or ""))

    # Sort the nets into clock, hold, scan and data, in that order. A net that
    # feeds both logic and a scan input counts as data+scan.
    def classify(self):
        note("sorting nets into clock, hold, scan and data")
        design = self.design
        clock = [None] * len(design.nets)
        sinks_scan = [None] * len(design.nets)

        def is_clock(index, depth=0):
            if clock[index] is not None:
                return clock[index]
            net = design.nets[index]
            found = net["use"] == "CLOCK"
            for instance, pin in net["pins"]:
                if found or depth > 64:
                    break
                if instance == "PIN" or (instance, pin) == self.driver[index]:
                    continue
                if self.is_clock_pin(instance, pin):
                    found = True
                elif self.is_repeater(instance) and instance in self.output_net:
                    found = is_clock(self.output_net[instance], depth + 1)
            clock[index] = found
            return found

        def scan_kind(index, depth=0):
            if sinks_scan[index] is not None:
                return sinks_scan[index]
            net = design.nets[index]
            kinds = set()
            driver = self.driver[index]
            if driver and driver[0] == "PIN" and SCAN_PORT.match(driver[1]):
                kinds.add("scan")
            for instance, pin in net["pins"]:
                if (instance, pin) == driver:
                    continue
                if instance == "PIN":
                    kinds.add("scan" if SCAN_PORT.match(pin) else "data")
                elif pin in SCAN_PINS:
                    kinds.add("scan")
                elif self.is_repeater(instance) and instance in self.output_net and depth < 64:
                    kinds.add(scan_kind(self.output_net[instance], depth + 1))
                else:
                    kinds.add("data")
            kind = "data+scan" if {"scan", "data"} <= kinds or "data+scan" in kinds else ("scan" if "scan" in kinds else "data")
            sinks_scan[index] = kind
            return kind

        self.net_class = []
        for index, net in enumerate(design.nets):
            if is_clock(index):
                self.net_class.append("clock")
            elif any(instance.startswith("hold") for instance, _ in net["pins"]):
                self.net_class.append("hold")
            else:
                self.net_class.append(scan_kind(index))

    # Spread labels from named instances over the flat ones, nearest first.
    # Synthesis flattened the logic, and only registers and macros keep their
    # hierarchy in their names.
    def propagate(self, seeds, skip):
        design = self.design
        limit = self.arguments.max_pins
        members = []
        for index, net in enumerate(design.nets):
            nodes = [instance for instance, _ in net["pins"] if instance != "PIN" and instance not in skip]
            if self.net_class[index] == "clock" or len(net["pins"]) > limit:
                nodes = []
            if seeds.get(("PIN", index)):
                nodes.append(("PIN", index))
            members.append(nodes)
        neighbours = defaultdict(list)
        for nodes in members:
            if len(nodes) < 2:
                continue
            weight = 1.0 / (len(nodes) - 1)
            for node in nodes:
                neighbours[node].append((nodes, weight))
        labels = dict(seeds)
        frontier = set(labels)
        rounds = 0
        while frontier:
            rounds += 1
            candidates = set()
            for node in frontier:
                for nodes, _ in neighbours[node]:
                    candidates.update(other for other in nodes if other not in labels)
            chosen = {}
            for node in candidates:
                votes = Counter()
                for nodes, weight in neighbours[node]:
                    for other in nodes:
                        if other in labels:
                            votes[labels[other]] += weight
                if votes:
                    chosen[node] = max(sorted(votes), key=votes.get)
            labels.update(chosen)
            frontier = set(chosen)
        return labels, rounds

    def label_units(self):
        note("finding the unit of every instance")
        depth = self.arguments.depth
        seeds = {}
        for instance in self.by_instance:
            unit = unit_of(instance, depth)
            if unit is not None:
                seeds[instance] = fold(unit) if self.arguments.fold else unit
        labels, rounds = self.propagate(seeds, skip=set())
        self.unit = labels
        flat = sum(1 for instance in self.by_instance if instance not in seeds)
        found = sum(1 for instance in self.by_instance if instance not in seeds and instance in labels)
        note(f"{len(seeds)} instances named in a unit, {found} of {flat} flat ones placed by connection in {rounds} rounds")

    def label_buses(self):
        note("finding the bus of every net")
        design = self.design
        macros = {instance for instance in self.by_instance if self.is_macro(instance)}
        seeds = {}
        for instance in self.by_instance:
            if hierarchy(instance) and instance not in macros and "$_" in instance:
                seeds[instance] = register_bus(instance)
        for index, net in enumerate(design.nets):
            for instance, pin in net["pins"]:
                if instance == "PIN":
                    seeds[("PIN", index)] = display(INDEX.sub("", pin))
        labels, _ = self.propagate(seeds, skip=macros)
        self.bus = []
        for index, net in enumerate(design.nets):
            name = net["name"]
            driver = self.driver[index]
            macro_pins = [(instance, pin) for instance, pin in net["pins"] if instance in macros]
            if self.net_class[index] in ("clock", "scan"):
                bus = f"({self.net_class[index]})"
            elif not GENERATED.match(display(name)):
                bus = display(INDEX.sub("", name))
            elif macro_pins:
                instance, pin = driver if driver in macro_pins else macro_pins[0]
                bus = fold(display(".".join(hierarchy(instance)[:2]))) + "/" + display(INDEX.sub("", pin))
            elif driver and driver[0] != "PIN" and driver[0] in labels:
                bus = labels[driver[0]]
            elif driver and driver[0] == "PIN":
                bus = display(INDEX.sub("", driver[1]))
            else:
                found = Counter(labels[instance] for instance, _ in net["pins"] if instance in labels)
                bus = max(sorted(found), key=found.get) if found else "(unknown)"
            self.bus.append(bus)

    def net_unit(self, index):
        driver = self.driver[index]
        if driver and driver[0] == "PIN":
            return "(ports)"
        if driver and driver[0] in self.unit:
            return self.unit[driver[0]]
        found = Counter(self.unit[instance] for instance, _ in self.design.nets[index]["pins"] if instance in self.unit)
        if found:
            return max(sorted(found), key=found.get)
        return "(clock tree)" if self.net_class[index] == "clock" else "(top)"

    # Place a pin at its centre where the LEF gives it, else at its cell's origin
    def position(self, instance, pin):
        design = self.design
        if instance == "PIN":
            port = design.ports.get(pin)
            return port["location"] if port else None
        component = design.components.get(instance)
        if not component or component[1] is None:
            return None
        master_name, (x, y, orientation) = component
        master = self.masters.get(master_name)
        if master:
            info = master["pins"].get(pin)
            if info and info["centre"]:
                width, height = master["size"]
                dx, dy = orient(info["centre"][0], info["centre"][1], width, height, orientation)
                return (x + dx * design.dbu, y + dy * design.dbu)
        return (x, y)

    def lengths(self, measure):
        design = self.design
        result = []
        unplaced = 0
        for net in design.nets:
            if measure == "routed":
                result.append((net["routed"] or 0) / design.dbu)
                continue
            points = [self.position(instance, pin) for instance, pin in net["pins"]]
            points = [point for point in points if point is not None]
            if len(points) < len(net["pins"]):
                unplaced += 1
            if len(points) < 2:
                result.append(0.0)
                continue
            xs = [point[0] for point in points]
            ys = [point[1] for point in points]
            result.append((max(xs) - min(xs) + max(ys) - min(ys)) / design.dbu)
        if unplaced:
            note(f"{unplaced} nets have a pin without a position")
        return result

    # Count each unit's cells and their mean distance from the unit's median point
    def spread(self):
        design = self.design
        points = defaultdict(list)
        for instance, unit in self.unit.items():
            if isinstance(instance, tuple) or self.is_macro(instance):
                continue
            component = design.components.get(instance)
            if component and component[1]:
                points[unit].append((component[1][0] / design.dbu, component[1][1] / design.dbu))
        result = {}
        for unit, cells in points.items():
            xs = sorted(point[0] for point in cells)
            ys = sorted(point[1] for point in cells)
            mx, my = xs[len(xs) // 2], ys[len(ys) // 2]
            mean = sum(abs(x - mx) + abs(y - my) for x, y in cells) / len(cells)
            result[unit] = (len(cells), mean, mx, my)
        return result


def measure_of(design, wanted):
    if wanted != "auto":
        if wanted == "routed" and design.routed_nets == 0:
            fail(f"{design.path}: no routed nets, so the routed length cannot be taken")
        return wanted
    return "routed" if design.routed_nets > len(design.nets) // 2 else "hpwl"


def describe(measure, masters):
    if measure == "routed":
        return "routed length of the ROUTED and NEW segments"
    if masters:
        return "half-perimeter of the pins' positions (placed DEF)"
    return "half-perimeter of the pins' instance origins (placed DEF, no LEF given)"


def summarize(netlist, lengths):
    groups = {"class": defaultdict(lambda: [0.0, 0]), "unit": defaultdict(lambda: [0.0, 0]),
              "bus": defaultdict(lambda: [0.0, 0])}
    for index, length in enumerate(lengths):
        for kind, key in (("class", netlist.net_class[index]), ("unit", netlist.net_unit(index)),
                          ("bus", netlist.bus[index])):
            groups[kind][key][0] += length
            groups[kind][key][1] += 1
    return groups


def table(title, reference, design, keys, width):
    print(f"\n{title}")
    print(f"{'group':<{width}} {'nets':>6} {'reference um':>13} {'nets':>6} {'design um':>11} {'change um':>11} {'change':>8}")
    for key in keys:
        ref_length, ref_nets = reference.get(key, (0.0, 0))
        new_length, new_nets = design.get(key, (0.0, 0))
        change = new_length - ref_length
        share = f"{100.0 * change / ref_length:+7.1f}%" if ref_length else "     new"
        print(f"{key[:width]:<{width}} {ref_nets:>6} {ref_length:>13,.0f} {new_nets:>6} {new_length:>11,.0f} {change:>+11,.0f} {share:>8}")


def main():
    parser = argparse.ArgumentParser(description="Compare the wire length of two DEFs by unit, bus and net class.")
    parser.add_argument("reference", help="reference DEF")
    parser.add_argument("design", help="DEF to compare with the reference")
    parser.add_argument("--lef", nargs="*", default=[], help="technology, cell and macro LEFs, for pin directions and positions")
    parser.add_argument("--measure", choices=("auto", "routed", "hpwl"), default="auto",
                        help="routed length, half-perimeter, or routed where the DEF has routing (default)")
    parser.add_argument("--top", type=int, default=15, help="rows in the unit and bus tables")
    parser.add_argument("--depth", type=int, default=1, help="hierarchy levels in a unit's name")
    parser.add_argument("--fold", action="store_true", help="fold instance indices in unit names (g_lane[*])")
    parser.add_argument("--max-pins", type=int, default=40, help="nets with more pins carry no unit from cell to cell")
    parser.add_argument("--clock-pins", default="CLK clk wclk rclk",
                        help="pins that take a clock: macro pins, and every cell's pins where no LEF is given")
    parser.add_argument("--spread", action="store_true", help="also list each unit's cells and their spread")
    arguments = parser.parse_args()

    masters = read_lefs(arguments.lef)
    results = []
    for path in (arguments.reference, arguments.design):
        design = read_def(path)
        measure = measure_of(design, arguments.measure)
        netlist = Netlist(design, masters, arguments)
        undriven = sum(1 for driver in netlist.driver if driver is None)
        if undriven:
            note(f"{undriven} nets without a driver found")
        netlist.classify()
        netlist.label_units()
        netlist.label_buses()
        note(f"measuring {len(design.nets)} nets: {measure}")
        lengths = netlist.lengths(measure)
        results.append((design, measure, netlist, summarize(netlist, lengths)))

    (reference, ref_measure, ref_netlist, ref_groups), (design, new_measure, new_netlist, new_groups) = results
    print(f"reference: {reference.path}")
    print(f"  measure: {describe(ref_measure, masters)}")
    print(f"design:    {design.path}")
    print(f"  measure: {describe(new_measure, masters)}")
    if ref_measure != new_measure:
        print("  note: the two DEFs are measured differently, so the changes mix measures")

    order = [key for key in CLASSES if key in ref_groups["class"] or key in new_groups["class"]]
    table("By class", ref_groups["class"], new_groups["class"], order, 40)

    for kind, title in (("unit", "By unit (the driver's unit)"), ("bus", "By bus")):
        reference_groups = ref_groups[kind]
        design_groups = new_groups[kind]
        keys = set(reference_groups) | set(design_groups)
        change = {key: design_groups.get(key, (0.0, 0))[0] - reference_groups.get(key, (0.0, 0))[0] for key in keys}
        growing = sorted(keys, key=lambda key: -change[key])[:arguments.top]
        table(f"{title}, the {len(growing)} that grew most of {len(keys)}", reference_groups, design_groups, growing, 40)

    total_reference = sum(value[0] for value in ref_groups["class"].values())
    total_design = sum(value[0] for value in new_groups["class"].values())
    table("Total", {"all nets": (total_reference, len(reference.nets))},
          {"all nets": (total_design, len(design.nets))}, ["all nets"], 40)

    if arguments.spread:
        reference_spread = ref_netlist.spread()
        design_spread = new_netlist.spread()
        print("\nCells by unit: count, mean distance from the unit's median point, and that point (um)")
        print(f"{'unit':<28} {'cells':>6} {'mean':>7} {'median x, y':>15}   {'cells':>6} {'mean':>7} {'median x, y':>15}")
        for unit in sorted(set(reference_spread) | set(design_spread)):
            left = reference_spread.get(unit, (0, 0.0, 0.0, 0.0))
            right = design_spread.get(unit, (0, 0.0, 0.0, 0.0))
            print(f"{unit[:28]:<28} {left[0]:>6} {left[1]:>7.1f} {left[2]:>7.1f},{left[3]:>7.1f}   "
                  f"{right[0]:>6} {right[1]:>7.1f} {right[2]:>7.1f},{right[3]:>7.1f}")
    note("done")


if __name__ == "__main__":
    main()
