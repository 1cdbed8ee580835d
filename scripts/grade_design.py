#!/usr/bin/env python3
"""Design description of a speed grade."""

import argparse
import json
import os
import subprocess


def grade_settings(grade, names):
    """Values of flow settings as the grade's overlay leaves them."""
    script = "source flow/settings.tcl\n" + "".join(f"puts [set {name}]\n" for name in names)
    environment = dict(os.environ, GRADE=grade)
    environment.pop("BUILD_DIR", None)
    result = subprocess.run(["tclsh"], input=script, text=True, capture_output=True, env=environment)
    if result.returncode != 0:
        raise SystemExit(f"grade {grade}: settings could not be read: {result.stderr.strip()}")
    values = result.stdout.splitlines()
    if len(values) != len(names):
        raise SystemExit(f"grade {grade}: expected {len(names)} settings, read {len(values)}")
    return dict(zip(names, values))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source", help="design description of the sources that the grade builds")
    parser.add_argument("--grade", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    settings = grade_settings(args.grade, ["clk_period", "bench_clk_period", "sdc_func"])
    period_ns = float(settings["clk_period"]) / 1000.0
    bench_ns = float(settings["bench_clk_period"]) / 1000.0

    # The bench period lies within sign-off's 1% of the target
    if not 0.99 * period_ns <= bench_ns <= period_ns:
        raise SystemExit(f"bench period {bench_ns} ns is not within 1% below the target {period_ns} ns")

    with open(args.source) as handle:
        design = json.load(handle)

    # Set the core clock's target and the period that the bench applies
    clocks = [clock for clock in design["clocks"] if clock["port"] == "clk"]
    if len(clocks) != 1:
        raise SystemExit(f"{args.source} has {len(clocks)} entries for clk")
    clocks[0]["period_ns"] = round(bench_ns, 6)
    clocks[0]["target_ns"] = round(period_ns, 6)

    # Check that the register clock's edges move against clk's
    for clock in design["clocks"]:
        if clock["port"] == "clk" or not clock.get("period_ns"):
            continue
        ratio = clock["period_ns"] / bench_ns
        if abs(ratio - round(ratio)) < 1e-6:
            raise SystemExit(f"{clock['port']} is exactly {round(ratio)} bench periods of clk")

    design["flow"]["sdc"] = [settings["sdc_func"]]

    os.makedirs(os.path.dirname(args.output), exist_ok=True)
    with open(args.output, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    print(f"wrote {args.output}: clk target {period_ns} ns, bench period {bench_ns} ns")


if __name__ == "__main__":
    main()
