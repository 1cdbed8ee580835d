#!/usr/bin/env python3
# Scan shift simulation

import argparse
import json
import os
import re
import shlex
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
FLAVOURS = ("_ASAP7_75t_SRAM", "_ASAP7_75t_SL", "_ASAP7_75t_L", "_ASAP7_75t_R")
MODEL_FILES = (
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "empty.v",
)
BENCH_SIGNALS = ("clk", "reg_clk", "scan_en", "test_mode", "scan_in", "scan_out")
TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<directive>`[^\n]*)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>.)
""", re.VERBOSE | re.DOTALL)


class CheckError(Exception):
    pass


def say(text):
    print(text, flush=True)


def tokens(text):
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind in ("space", "comment", "directive"):
            continue
        value = match.group()
        if kind == "escaped":
            yield ("name", value[1:])
        else:
            yield (kind, value)


def base_cell(master):
    for suffix in FLAVOURS:
        if master.endswith(suffix):
            return master[: -len(suffix)] + "_ASAP7_75t_R"
    return master


def constant_bits(text):
    match = re.fullmatch(r"(\d*)'[sS]?([bBoOdDhH])([0-9a-fA-FxXzZ_?]+)", text)
    if not match:
        width = 32
        value = format(int(text), "b")
    else:
        width = int(match.group(1)) if match.group(1) else 32
        radix = match.group(2).lower()
        digits = match.group(3).replace("_", "").lower()
        step = {"b": 1, "o": 3, "h": 4}.get(radix)
        if step is None:
            value = format(int(digits), "b")
        else:
            value = "".join(
                c * step if c in "xz?" else format(int(c, 16), "0%db" % step) for c in digits)
    value = value.rjust(width, "0")[-width:]
    return ["'" + bit for bit in value]


# Parse the output pins of the cell and macro models
def model_outputs(paths):
    outputs = {}
    for path in paths:
        with open(path) as handle:
            stream = list(tokens(handle.read()))
        module = None
        direction = None
        for kind, value in stream:
            if kind == "name" and value in ("module", "primitive"):
                module = "next"
                continue
            if module == "next":
                module = value
                outputs.setdefault(module, set())
                direction = None
                continue
            if value in ("endmodule", "endprimitive"):
                module = None
                continue
            if module is None:
                continue
            if value in ("input", "output", "inout"):
                direction = value
            elif value in (";", ")"):
                direction = None
            elif direction == "output" and kind == "name" and value not in ("wire", "reg", "logic", "signed"):
                outputs[module].add(value)
    return outputs


def module_names(path):
    with open(path) as handle:
        stream = tokens(handle.read())
    names = []
    for kind, value in stream:
        if names and names[-1] is None:
            names[-1] = value
        elif kind == "name" and value == "module":
            names.append(None)
    return names


class Netlist:
    def __init__(self, path, top):
        with open(path) as handle:
            self.stream = list(tokens(handle.read()))
        self.position = 0
        self.widths = {}
        self.ports = {}
        self.instances = {}
        self.assigns = {}
        self.parse(top)

    def peek(self):
        return self.stream[self.position][1] if self.position < len(self.stream) else None

    def take(self, expected=None):
        if self.position >= len(self.stream):
            raise CheckError("netlist ends early")
        value = self.stream[self.position][1]
        if expected is not None and value != expected:
            raise CheckError("netlist: expected '%s', found '%s'" % (expected, value))
        self.position += 1
        return value

    def skip_to(self, symbol):
        while self.take() != symbol:
            pass

    def range_bits(self):
        self.take("[")
        high = int(self.take())
        self.take(":")
        low = int(self.take())
        self.take("]")
        step = 1 if low >= high else -1
        return list(range(high, low + step, step))

    def bits(self):
        value = self.peek()
        if value == "{":
            self.take("{")
            result = []
            while True:
                result += self.bits()
                if self.take() == "}":
                    return result
        if value == ")":
            return []
        kind = self.stream[self.position][0]
        self.take()
        if kind == "number":
            return constant_bits(value)
        if self.peek() == "[":
            self.take("[")
            high = int(self.take())
            if self.peek() == ":":
                self.take(":")
                low = int(self.take())
                self.take("]")
                step = 1 if low >= high else -1
                return ["%s[%d]" % (value, bit) for bit in range(high, low + step, step)]
            self.take("]")
            return ["%s[%d]" % (value, high)]
        if value in self.widths and self.widths[value] is not None:
            return ["%s[%d]" % (value, bit) for bit in self.widths[value]]
        return [value]

    def parse(self, top):
        while self.position < len(self.stream):
            if self.take() != "module":
                continue
            name = self.take()
            if name == top:
                break
            self.skip_to_end()
        else:
            raise CheckError("netlist has no module %s" % top)
        self.skip_to(";")
        while True:
            word = self.take()
            if word == "endmodule":
                return
            if word in ("input", "output", "inout", "wire", "supply0", "supply1", "tri"):
                range_bits = self.range_bits() if self.peek() == "[" else None
                while True:
                    net = self.take()
                    self.widths[net] = range_bits
                    if word in ("input", "output", "inout"):
                        self.ports[net] = (word, range_bits)
                    if self.take() == ";":
                        break
            elif word == "assign":
                left = self.bits()
                self.take("=")
                right = self.bits()
                self.take(";")
                for target, source in zip(reversed(left), reversed(right)):
                    self.assigns[target] = source
            else:
                self.instance(word)

    def skip_to_end(self):
        while self.take() != "endmodule":
            pass

    def instance(self, master):
        if self.peek() == "#":
            self.take("#")
            self.take("(")
            depth = 1
            while depth:
                value = self.take()
                depth += {"(": 1, ")": -1}.get(value, 0)
        name = self.take()
        self.take("(")
        pins = {}
        while self.peek() != ")":
            self.take(".")
            pin = self.take()
            self.take("(")
            pins[pin] = self.bits()
            self.take(")")
            if self.peek() == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        self.instances[name] = (master, pins)


class Design:
    def __init__(self, netlist, outputs):
        self.netlist = netlist
        self.drivers = {}
        self.inputs = {}
        for name, (master, pins) in netlist.instances.items():
            out_pins = outputs.get(base_cell(master))
            if out_pins is None:
                raise CheckError("no model for cell %s (instance %s)" % (master, name))
            for pin, bits in pins.items():
                if pin in out_pins:
                    for index, bit in enumerate(reversed(bits)):
                        self.drivers[bit] = (name, pin, index)
        for port, (direction, range_bits) in netlist.ports.items():
            if direction == "input":
                for bit in (["%s[%d]" % (port, b) for b in range_bits] if range_bits else [port]):
                    self.inputs[bit] = port

    def master(self, name):
        return self.netlist.instances[name][0]

    def pin(self, name, pin):
        bits = self.netlist.instances[name][1].get(pin, [])
        return bits[0] if len(bits) == 1 else None

    def bit(self, name, pin, index):
        bits = self.netlist.instances[name][1].get(pin, [])
        return bits[len(bits) - 1 - index] if index < len(bits) else None

    def pin_label(self, name, pin, index):
        return "%s[%d]" % (pin, index) if len(self.netlist.instances[name][1].get(pin, [])) > 1 else pin

    # Follow a net back through aliases, buffers and inverters to its source
    def source(self, net, gates=False):
        inverted = 0
        seen = set()
        while True:
            if net is None:
                return ("open", None, inverted)
            if net in seen:
                return ("loop", net, inverted)
            seen.add(net)
            if net.startswith("'"):
                return ("constant", net[1:], inverted)
            if net in self.netlist.assigns:
                net = self.netlist.assigns[net]
                continue
            if net in self.inputs:
                return ("port", net, inverted)
            driver = self.drivers.get(net)
            if driver is None:
                return ("open", net, inverted)
            name, pin, index = driver
            master = self.master(name)
            if re.match(r"(BUF|HB)", master):
                net = self.pin(name, "A")
            elif re.match(r"(INV|CKINV)", master):
                inverted ^= 1
                net = self.pin(name, "A")
            elif gates and master.startswith("ICG"):
                net = self.pin(name, "CLK")
            else:
                return ("cell", (name, pin, index), inverted)

    def is_scan_flop(self, name):
        return self.master(name).startswith("SDF")

    def clock_of(self, name):
        return self.clock_at(self.pin(name, "CLK"))

    def clock_at(self, net):
        kind, where, _ = self.source(net, gates=True)
        return re.sub(r"\[\d+\]$", "", where) if kind == "port" else "%s %s" % (kind, where)

    # Carry a clock port of a block instance back to the top
    def block_clock(self, name, clock):
        if " " in clock or self.pin(name, clock) is None:
            return "%s/%s" % (name, clock)
        return self.clock_at(self.pin(name, clock))


class Block:
    def __init__(self, path, module, outputs):
        self.path = path
        self.module = module
        self.netlist = Netlist(path, module)
        self.design = Design(self.netlist, outputs)
        ports = self.netlist.ports
        if "scan_in" not in ports or "scan_out" not in ports:
            raise CheckError("block %s has no scan_in or scan_out port" % module)
        self.outputs = {port for port, (direction, _) in ports.items() if direction == "output"}
        self.chains = trace_chains(self.design, len(ports["scan_out"][1] or [0]))
        self.scan_flops = [name for name in self.netlist.instances if self.design.is_scan_flop(name)]
        self.plain_flops = [name for name, (master, _) in self.netlist.instances.items() if master.startswith("DFF")]


# Derive every chain from its scan_out bit back to its scan_in bit
def trace_chains(design, count, blocks=None):
    blocks = blocks or {}
    chains = []
    for chain in range(count):
        members = []
        seen = set()
        visits = []
        latches = []
        clocks = set()
        own = 0
        inverted = 0
        problem = None
        kind, where, parity = design.source("scan_out[%d]" % chain)
        inverted ^= parity
        while True:
            if kind == "port":
                if where != "scan_in[%d]" % chain:
                    problem = "starts at %s" % where
                break
            if kind != "cell":
                problem = "reaches %s %s" % (kind, where)
                break
            name, pin, index = where
            master = design.master(name)

            # Step through the block's own chain
            if master in blocks:
                parts = blocks[master].chains
                part = parts[index] if pin == "scan_out" and index < len(parts) else None
                if part is None:
                    problem = "reaches %s of %s (%s)" % (design.pin_label(name, pin, index), name, master)
                    break
                if (name, index) in visits:
                    problem = "loops at chain %d of %s" % (index, name)
                    break
                if part["problem"]:
                    problem = "chain %d of %s %s" % (index, name, part["problem"])
                    break
                visits.append((name, index))
                members += ["%s/%s" % (name, member) for member in reversed(part["members"])]
                latches += ["%s/%s" % (name, latch) for latch in part["latches"]]
                clocks.update(design.block_clock(name, clock) for clock in part["clocks"])
                inverted ^= part["inverted"]
                kind, where, parity = design.source(design.bit(name, "scan_in", index))
                inverted ^= parity
                continue

            # Pass a lockup latch, which adds no shift cycle
            if re.match(r"D[HL]L", master) and pin == "Q":
                latches.append(name)
                kind, where, parity = design.source(design.pin(name, "D"))
                inverted ^= parity
                continue

            if not design.is_scan_flop(name):
                problem = "reaches %s of %s (%s)" % (pin, name, master)
                break
            if name in seen:
                problem = "loops at %s" % name
                break
            members.append(name)
            seen.add(name)
            own += 1
            clocks.add(design.clock_of(name))
            if pin == "QN":
                inverted ^= 1
            kind, where, parity = design.source(design.pin(name, "SI"))
            inverted ^= parity
        members.reverse()
        visits.reverse()
        chains.append({
            "chain": chain,
            "length": len(members),
            "own": own,
            "inverted": inverted,
            "clocks": sorted(clocks),
            "first": members[0] if members else "",
            "last": members[-1] if members else "",
            "members": members,
            "blocks": visits,
            "latches": latches,
            "problem": problem,
        })
    return chains


def rtl_parameter(path, name):
    with open(path) as handle:
        match = re.search(r"parameter\s+(?:integer\s+)?%s\s*=\s*(\d+)" % name, handle.read())
    if not match:
        raise CheckError("no parameter %s in %s" % (name, path))
    return int(match.group(1))


def write_map(path, chains, extra):
    lengths = ", ".join(str(chain["length"]) for chain in chains)
    inversions = ", ".join(str(chain["inverted"]) for chain in chains)
    longest = max([chain["length"] for chain in chains] + [1])
    with open(path, "w") as handle:
        handle.write("// Scan chains traced from the netlist\n\n")
        handle.write("package scan_chain_map;\n")
        handle.write("  localparam int CHAINS = %d;\n" % len(chains))
        handle.write("  localparam int LONGEST = %d;\n" % longest)
        handle.write("  localparam int CYCLES = %d;\n" % (longest + extra))
        handle.write("  localparam int LENGTH [CHAINS] = '{%s};\n" % lengths)
        handle.write("  localparam bit INVERTED [CHAINS] = '{%s};\n" % inversions)
        handle.write("endpackage\n")


# Put the top in place of the testbench's own DUT, with every other input idle
def write_bench(path, template, top, ports):
    with open(template) as handle:
        text = handle.read()
    match = re.search(r"^( *)(\w+) dut \(\n.*?\n *\);\n", text, re.M | re.S)
    if not match:
        raise CheckError("no dut instance in %s" % template)
    if match.group(2) == top:
        return template
    indent = match.group(1)
    width = max(len(port) for port in ports)
    connections = []
    for port, (direction, _) in ports.items():
        if port in BENCH_SIGNALS:
            value = port
        elif direction != "input":
            value = ""
        elif port.endswith("rst_n"):
            value = "1'b1"
        else:
            value = "'0"
        connections.append("%s  .%-*s (%s)" % (indent, width, port, value))
    instance = "%s%s dut (\n%s\n%s);\n" % (indent, top, ",\n".join(connections), indent)
    with open(path, "w") as handle:
        handle.write(text[:match.start()] + instance + text[match.end():])
    return path


def run_simulation(files, work, log_path):
    build = os.environ.get("SIM_BUILD", "").strip()
    run = os.environ.get("SIM_RUN", "").strip()
    if not build or not run:
        raise CheckError("SIM_BUILD and SIM_RUN must name the simulator commands")
    file_list = os.path.join(work, "files.f")
    with open(file_list, "w") as handle:
        handle.write("\n".join(files) + "\n")
    say("building the bench from %s" % file_list)
    with open(os.path.join(work, "build.log"), "w") as handle:
        status = subprocess.call(shlex.split(build) + [file_list, work], stdout=handle,
                                 stderr=subprocess.STDOUT, cwd=ROOT)
    if status:
        raise CheckError("bench build failed (exit %d), see %s/build.log" % (status, work))
    say("shifting")
    with open(log_path, "w") as handle:
        status = subprocess.call(shlex.split(run) + [file_list, work], stdout=handle,
                                 stderr=subprocess.STDOUT, cwd=ROOT)
    with open(log_path) as handle:
        return status, handle.read()


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a stitched netlist")
    parser.add_argument("--netlist", default="build/flow/galingale_det.8_chains.v")
    parser.add_argument("--top", default="galingale_det")
    parser.add_argument("--rtl", default="rtl/galingale_det.v", help="source of the SCAN_CHAINS parameter")
    parser.add_argument("--work", default="build/checks/scan")
    parser.add_argument("--blocks", nargs="+", default=[], metavar="NETLIST",
                        help="netlists of hardened blocks that the top instantiates, traced and simulated flat")
    parser.add_argument("--max-length", type=int, default=300, help="longest chain allowed, 0 for no limit")
    parser.add_argument("--extra-cycles", type=int, default=256, help="cycles compared beyond the longest chain")
    parser.add_argument("--cell-models", default=None, help="folder of the ASAP7 cell models")
    args = parser.parse_args()
    os.chdir(ROOT)

    failures = []
    try:
        # Read the netlist and the models
        model_dir = args.cell_models or os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                      "platforms/asap7/verilog/stdcell")
        cell_models = [os.path.join(model_dir, name) for name in MODEL_FILES]
        macro_models = sorted(os.path.join("sim", name) for name in os.listdir("sim")
                              if name.endswith(".v") and name != "icg_cell.v")
        for path in [args.netlist] + args.blocks + cell_models + macro_models:
            if not os.path.isfile(path):
                raise CheckError("missing file %s" % path)
        say("reading %s" % args.netlist)
        netlist = Netlist(args.netlist, args.top)
        outputs = model_outputs(cell_models + macro_models)

        # Read each block that the top instantiates
        masters = {master for master, _ in netlist.instances.values()}
        blocks = {}
        for path in args.blocks:
            modules = [name for name in module_names(path) if name in masters]
            if not modules:
                raise CheckError("%s holds no module that %s instantiates" % (path, args.top))
            for module in modules:
                say("reading block %s from %s" % (module, path))
                block = Block(path, module, outputs)
                blocks[module] = block
                outputs[module] = block.outputs
                say("block %s: %d instances, %d scan flip-flops, chains %s" % (
                    module, len(block.netlist.instances), len(block.scan_flops),
                    " ".join(str(chain["length"]) for chain in block.chains)))
        design = Design(netlist, outputs)
        block_instances = sorted((name for name, (master, _) in netlist.instances.items() if master in blocks),
                                 key=lambda name: [int(part) if part.isdigit() else part
                                                   for part in re.split(r"(\d+)", name)])
        say("instances: %d%s" % (len(netlist.instances),
                                 ", blocks %s" % " ".join(block_instances) if block_instances else ""))

        # Count the chains
        expected = rtl_parameter(args.rtl, "SCAN_CHAINS")
        ports = netlist.ports
        if "scan_in" not in ports or "scan_out" not in ports:
            raise CheckError("the netlist has no scan_in or scan_out port")
        count = len(ports["scan_out"][1] or [0])
        say("scan chains: %d in the netlist, SCAN_CHAINS = %d in %s" % (count, expected, args.rtl))
        if count != expected or len(ports["scan_in"][1] or [0]) != count:
            failures.append("the netlist has %d scan_in and %d scan_out bits, SCAN_CHAINS is %d"
                            % (len(ports["scan_in"][1] or [0]), count, expected))

        # Trace the chains
        chains = trace_chains(design, count, blocks)
        chained = {name for chain in chains for name in chain["members"]}
        scan_flops = [name for name in netlist.instances if design.is_scan_flop(name)]
        plain_flops = [name for name, (master, _) in netlist.instances.items() if master.startswith("DFF")]
        for instance in block_instances:
            block = blocks[design.master(instance)]
            scan_flops += ["%s/%s" % (instance, name) for name in block.scan_flops]
            plain_flops += ["%s/%s" % (instance, name) for name in block.plain_flops]
        off_chain = [name for name in scan_flops if name not in chained]
        say("scan flip-flops: %d, %d of them on chains; plain flip-flops: %d"
            % (len(scan_flops), len(chained), len(plain_flops)))
        if off_chain:
            failures.append("%d scan flip-flops are on no chain, such as %s" % (len(off_chain), off_chain[0]))
        shared = sum(chain["length"] for chain in chains) - len(chained)
        if shared:
            failures.append("%d scan flip-flops are on more than one chain" % shared)
        work = os.path.abspath(args.work)
        os.makedirs(work, exist_ok=True)
        with open(os.path.join(work, "chains.json"), "w") as handle:
            json.dump([{key: chain[key] for key in ("chain", "length", "own", "clocks", "inverted", "blocks",
                                                    "latches", "members")}
                       for chain in chains], handle, indent=1)
        say("chain map written to %s" % os.path.join(args.work, "chains.json"))

        # Map every flavour onto the RVT models, which hold the same functions
        copies = []
        sources = [(args.netlist, "netlist.v")] + [(block.path, block.module + ".v") for block in blocks.values()]
        for path, name in sources:
            copy = os.path.join(work, name)
            with open(path) as source, open(copy, "w") as target:
                target.write(re.sub(r"_ASAP7_75t_(SL|L|SRAM)\b", "_ASAP7_75t_R", source.read()))
            copies.append(copy)
        map_file = os.path.join(work, "scan_chain_map.sv")
        write_map(map_file, chains, args.extra_cycles)
        bench = write_bench(os.path.join(work, "scan_shift_tb.sv"), os.path.join(ROOT, "tests/scan/scan_shift_tb.sv"),
                            args.top, netlist.ports)
        files = [os.path.abspath(path) for path in cell_models + macro_models] + copies + [map_file, bench]

        # Simulate
        log_path = os.path.join(work, "shift.log")
        status, log = run_simulation(files, work, log_path)
        results = {}
        for line in log.splitlines():
            match = re.match(r"chain (\d+): (\d+) bits compared, (\d+) mismatches(.*)", line)
            if match:
                results[int(match.group(1))] = (int(match.group(2)), int(match.group(3)), match.group(4).strip(" ,"))
        if "scan shift finished" not in log:
            failures.append("the simulation did not finish (exit %d), see %s" % (status, log_path))
        elif status and all(result[1] == 0 for result in results.values()):
            failures.append("the simulator exited with %d, see %s" % (status, log_path))

        # Report each chain
        say("")
        row = "%5s  %6s  %5s  %-8s  %-8s  %s" if blocks else "%5s  %6s  %-8s  %-8s  %s"
        say(row % tuple(["chain", "length"] + (["own"] if blocks else []) + ["clock", "output", "result"]))
        for chain in chains:
            notes = []
            if chain["problem"]:
                notes.append(chain["problem"])
            if len(chain["clocks"]) != 1:
                notes.append("mixes clocks %s" % ", ".join(chain["clocks"]))
            if args.max_length and chain["length"] > args.max_length:
                notes.append("longer than %d" % args.max_length)
            if chain["length"] == 0:
                notes.append("empty")

            # Expect chain i of every block, in the order of the instance names
            passed = [name for name, _ in chain["blocks"]]
            if block_instances and not chain["problem"] and passed != block_instances:
                notes.append("passes %s instead of %s" % (" ".join(passed) or "no block", " ".join(block_instances)))
            strays = ["chain %d of %s" % (index, name) for name, index in chain["blocks"] if index != chain["chain"]]
            if strays:
                notes.append("takes %s" % ", ".join(strays))
            result = results.get(chain["chain"])
            if result is None:
                notes.append("no simulation result")
            elif result[1]:
                notes.append("%d of %d bits wrong%s" % (result[1], result[0], ", " + result[2] if result[2] else ""))
            say(row % tuple([chain["chain"], chain["length"]] + ([chain["own"]] if blocks else []) + [
                ",".join(chain["clocks"]) or "-", "inverted" if chain["inverted"] else "true",
                "FAIL " + "; ".join(notes) if notes else "pass"]))
            if notes:
                failures.append("chain %d: %s" % (chain["chain"], "; ".join(notes)))
        say("")
        say("longest chain: %d flip-flops" % max([chain["length"] for chain in chains] + [0]))
    except (CheckError, OSError) as error:
        failures.append(str(error))

    for failure in failures:
        say("error: %s" % failure)
    if failures:
        say("FAIL  scan shift: %d problem%s" % (len(failures), "" if len(failures) == 1 else "s"))
        return 1
    say("PASS  scan shift: %d chains shift exactly their length" % len(chains))
    return 0


if __name__ == "__main__":
    sys.exit(main())
