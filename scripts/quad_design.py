#!/usr/bin/env python3
"""Design description of the four-detector cluster, written from release 3.1's."""

import argparse
import json

CLUSTER_FILES = ["rtl/quad/quad_slice.v", "rtl/quad/quad_reg_port.v", "rtl/quad/galingale_quad.v"]
BENCH_FILES = ["tb/galingale_quad_tb.sv"]
BENCH_RUNS = ["+test=workload", "+test=stalls +seed=1", "+test=stalls +seed=2", "+test=extreme", "+test=staging",
              "+test=registers", "+test=resets"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("block", help="design description of release 3.1's patched copy")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    with open(args.block) as handle:
        design = json.load(handle)

    # Keep release 3.1's sources and cases, and add the cluster's own
    cases = design["bench"]["data"][0]
    design["top"] = "galingale_quad"
    design["files"] = design["files"] + CLUSTER_FILES
    design["bench"] = {
        "top": "galingale_quad_tb",
        "files": BENCH_FILES,
        "inc": [],
        "data": [cases],
        "seconds": 40,
        "timescale": "1ns/1ps",
        "plusargs": [f"{run} +cases={cases}" for run in BENCH_RUNS],
    }
    design["model"] = "model/galingale_quad.py"
    design["macros"] = design["macros"] + ["galingale_det"]
    design["flow"]["sdc"] = ["constraints/galingale_quad.func.sdc"]

    with open(args.output, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    print(f"wrote {args.output}: {len(design['files'])} sources, {len(BENCH_RUNS)} bench runs")


if __name__ == "__main__":
    main()
