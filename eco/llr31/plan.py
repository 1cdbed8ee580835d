#!/usr/bin/env python3
"""LLR clamp on the spare cells"""

import argparse
import gzip
import re
import sys

import numpy as np

LANES = 4
INPUTS = 19
PATTERNS = 1 << INPUTS


# Liberty and netlist
def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        starts = [match for match in re.finditer(r'\n\s*cell\s*\(\s*"?([\w]+)"?\s*\)\s*\{', text)]
        for index, match in enumerate(starts):
            end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
            body = text[match.end():end]
            pins = {}
            for pin in re.finditer(r'\bpin\s*\(\s*"?(\w+)"?\s*\)\s*\{', body):
                block = body[pin.end():pin.end() + 400]
                direction = re.search(r'direction\s*:\s*"?(\w+)', block)
                function = re.search(r'function\s*:\s*"([^"]*)"', block)
                pins[pin.group(1)] = (direction.group(1) if direction else None,
                                      function.group(1) if function else None)
            cells[match.group(1)] = pins
    return cells


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    instances = {}
    for match in re.finditer(r'^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);', text, re.S | re.M):
        master, name, body = match.groups()
        if master in ("module", "input", "output", "wire", "assign", "inout"):
            continue
        pins = {pin: net.strip() for pin, net in re.findall(r'\.(\w+)\(([^()]*)\)', body)}
        instances[name.lstrip("\\")] = (master, pins)
    return instances


class Netlist:
    def __init__(self, instances, library):
        self.instances = instances
        self.library = library
        self.driver = {}
        for name, (master, pins) in instances.items():
            for pin, net in pins.items():
                if self.direction(master, pin) == "output":
                    self.driver[net] = (name, pin)

    def direction(self, master, pin):
        return self.library.get(master, {}).get(pin, (None, None))[0]

    def inputs(self, name):
        master, pins = self.instances[name]
        return {pin: net for pin, net in pins.items() if self.direction(master, pin) == "input"}

    def is_register(self, name):
        return re.match(r'(SDF|DFF|ICG|DHL|DLL|fake)', self.instances[name][0]) is not None

    # Gates between the named registers and the nets, and the registers at their edge
    def cone(self, nets):
        gates, leaves, stack = {}, {}, list(nets)
        while stack:
            net = stack.pop()
            if net in gates or net in leaves:
                continue
            if net not in self.driver:
                raise SystemExit(f"FAIL net {net} has no driver in the netlist")
            name, pin = self.driver[net]
            if self.is_register(name):
                leaves[net] = (name, pin)
                continue
            gates[net] = (name, pin)
            stack.extend(self.inputs(name).values())
        return gates, leaves


# Exhaustive patterns: llr[11:0], prior_llr[5:0], final_pass
index = np.arange(PATTERNS, dtype=np.int64)
bit = [((index >> position) & 1).astype(bool) for position in range(INPUTS)]
llr_bits, prior_bits, final_pass = bit[0:12], bit[12:18], bit[18]


def signed(bits):
    value = np.zeros(PATTERNS, dtype=np.int64)
    for position, value_bit in enumerate(bits):
        value |= value_bit.astype(np.int64) << position
    width = len(bits)
    return np.where(value >= 1 << (width - 1), value - (1 << width), value)


# The LLR unit's output stage, as in the RTL of each release
llr = signed(llr_bits)
prior = signed(prior_bits)
small = signed(llr_bits[:7])
in_scale = (llr >= -64) & (llr <= 63)
scaled = (3 * small + np.where(small < 0, 3, 0)) >> 2
posterior = small + prior
chosen = np.where(final_pass, posterior, scaled)
over_high = np.where(in_scale, chosen > 31, llr >= 0)
over_low = np.where(in_scale, chosen < -32, llr < 0)
release_10 = np.where(over_high, 31, np.where(over_low, -32, chosen)) & 63
posterior_low = np.where(in_scale, posterior <= -32, llr < 0)
release_11 = release_10 | (final_pass & posterior_low).astype(np.int64)


def expected(release, position):
    return ((release >> position) & 1).astype(bool)


def evaluate(netlist, gates, leaves, values):
    def value_of(net):
        if net in values:
            return values[net]
        name, pin = gates[net]
        master, _ = netlist.instances[name]
        function = netlist.library[master][pin][1]
        if function is None:
            raise SystemExit(f"FAIL {master}/{pin} has no function in Liberty")
        env = {input_pin: value_of(input_net) for input_pin, input_net in netlist.inputs(name).items()}
        expression = function.replace("!", " ~").replace("+", "|").replace("*", "&")
        values[net] = eval(expression, {}, env)
        return values[net]

    for net in gates:
        value_of(net)
    return values


def leaf_values(leaves, lane):
    prefix = f"g_lane[{lane}].u_lane.u_llr."
    values = {}
    for net, (name, pin) in leaves.items():
        match = re.fullmatch(re.escape(prefix) + r'(llr|prior_llr)\[(\d+)\]\$_DFF_P_', name)
        if match:
            value = (llr_bits if match.group(1) == "llr" else prior_bits)[int(match.group(2))]
        elif name.startswith("u_sequencer.final_pass"):
            value = final_pass
        else:
            raise SystemExit(f"FAIL lane {lane}: unexpected register {name} in the output stage's cone")
        values[net] = ~value if pin == "QN" else value
    return values


def lane_cone(netlist, lane):
    registers = [f"g_lane[{lane}].u_lane.u_llr.ext_value[{position}]$_DFF_P_" for position in range(6)]
    for register in registers:
        if register not in netlist.instances:
            raise SystemExit(f"FAIL no register {register}")
    d_nets = [netlist.instances[register][1]["D"] for register in registers]
    gates, leaves = netlist.cone(d_nets)
    values = evaluate(netlist, gates, leaves, leaf_values(leaves, lane))
    return registers, d_nets, gates, leaves, values


# Nets of a wanted function in each polarity; with an upper bound, any function
# between the two serves
def find_net(values, wanted, upper=None):
    found = {}
    for net in sorted(values):
        for polarity, candidate in ((1, values[net]), (0, ~values[net])):
            if polarity in found:
                continue
            if upper is None:
                match = np.array_equal(candidate, wanted)
            else:
                match = not np.any(wanted & ~candidate) and not np.any(candidate & ~upper)
            if match:
                found[polarity] = net
    return found


GATES = {
    "inv": lambda p: ~p["A"],
    "nor2": lambda p: ~(p["A"] | p["B"]),
    "nand2": lambda p: ~(p["A"] & p["B"]),
    "aoi21": lambda p: ~((p["A1"] & p["A2"]) | p["B"]),
    "oai21": lambda p: ~((p["A1"] | p["A2"]) & p["B"]),
    "oai22": lambda p: ~((p["A1"] | p["A2"]) & (p["B1"] | p["B2"])),
}


def plan_lane(netlist, lane):
    registers, d_nets, gates, leaves, values = lane_cone(netlist, lane)
    print(f"lane {lane}: {len(gates)} gates and {len(leaves)} registers ahead of ext_value")

    # Check the netlist against release 1.0, and show that it differs from 1.1
    for position, net in enumerate(d_nets):
        if not np.array_equal(values[net], expected(release_10, position)):
            raise SystemExit(f"FAIL lane {lane}: ext_value[{position}] of the netlist is not release 1.0's")
    differ = int(np.sum(values[d_nets[0]] != expected(release_11, 0)))
    print(f"lane {lane}: the netlist is release 1.0 on all {PATTERNS} patterns, and differs from 1.1 on {differ}")

    # Literals of the clamp, read ahead of the select. Out of scale, a positive LLR
    # saturates high and sets bit 0 anyway, so the low test may also fire there.
    literals = {}
    early = {net: value for net, value in values.items()
             if np.array_equal(value[final_pass], value[~final_pass])}
    for position in range(0, 8):
        literals[f"p{position}"] = find_net(early, expected(posterior & 255, position))
    literals["out_low"] = find_net(early, ~in_scale & (llr < 0), upper=~in_scale)
    finals = sorted(net for net in gates if np.array_equal(values[net], final_pass))
    if not finals:
        raise SystemExit(f"FAIL lane {lane}: no buffered final_pass net")
    for literal, found in literals.items():
        if not found:
            raise SystemExit(f"FAIL lane {lane}: no net for {literal}")

    # Bit 0 leaves the lane as A1 & A2 & A3 | B1 & B2 & B3 | C, where the first
    # term is the posterior's bit on A2 and A3 gated by a final pass without low
    # saturation on A1, and C is high saturation
    join_name, _ = netlist.driver[d_nets[0]]
    join_master, join_pins = netlist.instances[join_name]
    if not join_master.startswith("AO331"):
        raise SystemExit(f"FAIL lane {lane}: {join_name} is {join_master}, not an AO331")
    if join_pins["A2"] != join_pins["A3"] or join_pins["A2"] not in literals["p0"].values():
        raise SystemExit(f"FAIL lane {lane}: {join_name} does not take the posterior's bit 0 on A2 and A3")

    plan = []
    nets = {}

    def literal(name, polarity=1):
        if polarity in literals[name]:
            return literals[name][polarity]
        key = f"{name}_inverted"
        if key not in nets:
            nets[key] = f"eco_llr31_lane{lane}_{name}_n"
            plan.append(("inv", {"A": literals[name][1 - polarity]}, nets[key]))
        return nets[key]

    def gate(kind, pins, name):
        nets[name] = f"eco_llr31_lane{lane}_{name}"
        plan.append((kind, pins, nets[name]))
        return nets[name]

    # Zero test of posterior bits 4 to 1
    upper_zero = gate("nor2", {"A": literal("p4"), "B": literal("p3")}, "p43_zero")
    lower_zero = gate("nor2", {"A": literal("p2"), "B": literal("p1")}, "p21_zero")

    # Bit 0 of the final pass, the posterior's bit or the low test, in the
    # polarity of bit 7 that the adder gives
    if 1 in literals["p7"]:
        upper_ones = gate("aoi21", {"A1": upper_zero, "A2": lower_zero, "B": literal("p6", 0)}, "p6_nonzero")
        above = gate("nand2", {"A": upper_ones, "B": literal("p5")}, "above_low")
        not_low = gate("aoi21", {"A1": literal("p7"), "A2": above, "B": literal("out_low")}, "not_low")
        bit_0 = gate("nand2", {"A": literal("p0", 0), "B": not_low}, "bit0")
    else:
        upper_ones = gate("nand2", {"A": literal("p6"), "B": literal("p5")}, "p65_not_ones")
        band = gate("aoi21", {"A1": upper_zero, "A2": lower_zero, "B": upper_ones}, "upper_band")
        even = gate("nor2", {"A": literal("p0"), "B": literal("out_low")}, "p0_low")
        bit_0 = gate("oai21", {"A1": literal("p7", 0), "A2": band, "B": even}, "bit0")

    # The first term takes the new bit on A2 and A3, and a plain final pass on A1:
    # low saturation now sets bit 0 there, and high saturation still comes on C
    rewires = [(join_name, "A1", join_pins["A1"], finals[0]),
               (join_name, "A2", join_pins["A2"], bit_0),
               (join_name, "A3", join_pins["A3"], bit_0)]

    # Prove the patched stage against release 1.1 on every pattern
    patched = {net: value for net, value in values.items() if net not in gates}
    for kind, pins, output in plan:
        patched[output] = GATES[kind]({pin: patched.get(net, values.get(net)) for pin, net in pins.items()})
    rewired = dict(netlist.instances)
    for name, pin, _, net in rewires:
        master, pins = rewired[name]
        rewired[name] = (master, dict(pins, **{pin: net}))
    patched_netlist = Netlist(rewired, netlist.library)
    patched = evaluate(patched_netlist, gates, leaves, patched)
    for position, net in enumerate(d_nets):
        if not np.array_equal(patched[net], expected(release_11, position)):
            count = int(np.sum(patched[net] != expected(release_11, position)))
            raise SystemExit(f"FAIL lane {lane}: the patched ext_value[{position}] differs from release 1.1 on "
                             f"{count} patterns")
    print(f"lane {lane}: the patched output stage is release 1.1 on all {PATTERNS} patterns, "
          f"with {len(plan)} spare gates into {join_name}")

    # Hand out the spare cells to the latest stages first. A stand-in ties pins
    # in pairs, so the gate whose tied pin is later goes first. Inverters have
    # the most stand-ins and go last among equals.
    lateness = {net: 1 + position // 2 for position in range(0, 8)
                for net in literals[f"p{position}"].values()}
    for kind, pins, output in plan:
        lateness[output] = max(lateness.get(net, 0) for net in pins.values())

    def rank(item):
        kind, pins, output = item
        tied = [pins["B"]] if kind in ("aoi21", "oai21") else list(pins.values())
        return (-lateness[output], kind == "inv", -max(lateness.get(net, 0) for net in tied))

    order = sorted(plan[::-1], key=rank)
    return {"lane": lane, "rewires": rewires, "gates": order, "register": registers[0], "finals": finals}


def check_lane(netlist, lane):
    registers, d_nets, gates, leaves, values = lane_cone(netlist, lane)
    for position, net in enumerate(d_nets):
        if not np.array_equal(values[net], expected(release_11, position)):
            count = int(np.sum(values[net] != expected(release_11, position)))
            print(f"FAIL lane {lane}: ext_value[{position}] differs from release 1.1 on {count} of {PATTERNS} patterns")
            return False
    print(f"PASS lane {lane}: ext_value[5:0] is release 1.1 on all {PATTERNS} patterns ({len(gates)} gates)")
    return True


def tcl_word(text):
    return "{" + text + "}"


def write_plan(plans, path):
    with open(path, "w") as handle:
        handle.write("# Generated by eco/llr31/plan.py from release 1.0's final netlist; do not edit\n")
        for plan in plans:
            lane = plan["lane"]
            handle.write(f"dict set clamp {lane} register {tcl_word(plan['register'])}\n")
            rewires = " ".join("{" + " ".join([tcl_word(name), pin, tcl_word(old), tcl_word(new)]) + "}"
                               for name, pin, old, new in plan["rewires"])
            handle.write(f"dict set clamp {lane} rewires {{{rewires}}}\n")
            finals = " ".join(tcl_word(net) for net in plan["finals"])
            handle.write(f"dict set clamp {lane} finals {{{finals}}}\n")
            gates = " ".join("{" + " ".join([kind, tcl_word(output), "{" + " ".join(
                f"{pin} {tcl_word(net)}" for pin, net in pins.items()) + "}"]) + "}"
                for kind, pins, output in plan["gates"])
            handle.write(f"dict set clamp {lane} gates {{{gates}}}\n")
    print(f"wrote {path}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--plan", help="write the connection plan here")
    parser.add_argument("--check", action="store_true", help="prove the netlist's output stages against release 1.1")
    args = parser.parse_args()

    netlist = Netlist(read_netlist(args.netlist), read_liberty(args.liberty))
    print(f"read {len(netlist.instances)} instances from {args.netlist}")

    if args.check:
        results = [check_lane(netlist, lane) for lane in range(LANES)]
        if not all(results):
            sys.exit(1)
        print("PASS release 1.1 output stage in every lane")
        return

    plans = [plan_lane(netlist, lane) for lane in range(LANES)]
    for plan in plans:
        for kind, pins, output in plan["gates"]:
            print(f"lane {plan['lane']}: {kind:6s} {output} <- " + ", ".join(f"{pin} {net}" for pin, net in pins.items()))
    if args.plan:
        write_plan(plans, args.plan)


if __name__ == "__main__":
    main()
