#!/usr/bin/env python3
"""SRAM power and access duty on the workload, from a sign-off run's power reports."""

import argparse
import csv
import json
import os
import re
import sys

CLASSES = [
    ("clock", "clock_power_mw"),
    ("sequential", "sequential_power_mw"),
    ("combinational", "combinational_power_mw"),
    ("macro", "macro_power_mw"),
    ("leakage", "leakage_power_mw"),
    ("total", "power_mw"),
]

# Access duty of each kind of SRAM in the workload's steady state, as planned
PLANNED_DUTY = {
    "fakeram_256x64": {"ce_in": 0.28},
    "fakeregfile_128x64": {"ren_in": 0.21, "wen_in": 0.16},
    "fakeram7_64x256": {"ce_in": 0.87},
}
CLOCK_PINS = {
    "fakeram_256x64": ["clk"],
    "fakeregfile_128x64": ["rclk", "wclk"],
    "fakeram7_64x256": ["clk"],
}

# Cells of the memory gates' clock branch, by instance name
BRANCH = re.compile(r"(_clock_buffer$|_memory_branch$|u_sram\.u_(clock|read|write)_gate\.)")


def fail(text):
    print(f"FAIL  sram power: {text}")
    sys.exit(1)


def read_run(folder):
    paths = {
        "report": os.path.join(folder, "report.json"),
        "instances": os.path.join(folder, "power", "instances.tsv"),
        "activity": os.path.join(folder, "activity", "activity.tcl"),
    }
    for path in paths.values():
        if not os.path.isfile(path):
            fail(f"no {path}")
    print(f"reading {folder}")

    with open(paths["report"]) as handle:
        report = json.load(handle)
    try:
        figures = report["checks"]["power"]["figures"]
        classes = {name: figures[key]["value"] for name, key in CLASSES}
    except KeyError as missing:
        fail(f"{paths['report']} has no power figure {missing}")

    instances = {}
    with open(paths["instances"]) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            instances[row["instance"]] = (row["cell"], float(row["total_w"]) * 1e3)

    activity = {}
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    with open(paths["activity"]) as handle:
        for line in handle:
            match = pattern.match(line.strip())
            if match:
                activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
    if "clk" not in activity:
        fail("no activity on the clk port")
    return classes, instances, activity


def srams(instances):
    return sorted((name, cell) for name, (cell, _) in instances.items() if cell in PLANNED_DUTY)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run", help="output folder of a sign-off run with the power check")
    parser.add_argument("--reference", help="output folder of the reference release's run")
    args = parser.parse_args()

    classes, instances, activity = read_run(args.run)
    reference = read_run(args.reference) if args.reference else None
    clock_toggles = activity["clk"][0]

    # Power by class
    print(f"{'class':16s} {'mW':>9s}" + (f" {'reference':>10s} {'change':>8s}" if reference else ""))
    rows = classes.items()
    for name, value in rows:
        line = f"{name:16s} {value:9.2f}"
        if reference:
            line += f" {reference[0][name]:10.2f} {value - reference[0][name]:+8.2f}"
        print(line)
    standard = classes["total"] - classes["macro"]
    line = f"{'standard cells':16s} {standard:9.2f}"
    if reference:
        before = reference[0]["total"] - reference[0]["macro"]
        line += f" {before:10.2f} {standard - before:+8.2f}"
    print(line)

    # Memory gates' clock branch
    branch = [(name, power) for name, (cell, power) in instances.items() if BRANCH.search(name)]
    print(f"SRAM clock cells {sum(power for _, power in branch):9.3f} mW in {len(branch)} cells")

    # Each SRAM
    found = srams(instances)
    if len(found) != 10:
        fail(f"{len(found)} SRAMs in the power report, 10 expected")
    print(f"{'sram':40s} {'pin':7s} {'duty':>6s} {'plan':>5s} {'edges':>6s} {'mW':>7s}" + (f" {'ref mW':>7s}" if reference else ""))
    for name, cell in found:
        power = instances[name][1]
        duties = []
        for (pin, planned), clock in zip(PLANNED_DUTY[cell].items(), CLOCK_PINS[cell]):
            enable = activity.get(f"{name}.{pin}")
            edges = activity.get(f"{name}.{clock}")
            if enable is None or edges is None:
                fail(f"no activity on {name}.{pin} or {name}.{clock}")
            duties.append((pin, enable[1], planned, edges[0] / clock_toggles))
        for index, (pin, duty, planned, edges) in enumerate(duties):
            line = f"{name if index == 0 else '':40s} {pin:7s} {duty:6.1%} {planned:5.0%} {edges:6.1%}"
            if index == 0:
                line += f" {power:7.3f}"
                if reference:
                    if name not in reference[1]:
                        fail(f"{name} is not in the reference run")
                    line += f" {reference[1][name][1]:7.3f}"
            print(line)
    total = sum(instances[name][1] for name, _ in found)
    line = f"{'all SRAMs':40s} {'':7s} {'':>6s} {'':>5s} {'':>6s} {total:7.3f}"
    if reference:
        line += f" {sum(reference[1][name][1] for name, _ in found):7.3f}"
    print(line)


if __name__ == "__main__":
    main()
