#!/usr/bin/env python3
"""Design description of the four-detector cluster, written from the block's."""

import argparse
import json
import os

CLUSTER_FILES = ["rtl/quad/quad_slice.v", "rtl/quad/quad_reg_port.v", "rtl/quad/galingale_quad.v"]
BENCH_FILES = ["tb/galingale_quad_tb.sv"]
# The mended copy adds the LLR slice that holds a segment's last beat, and the bench
# runs that read STATUS while the decoder holds it
TREE_CLUSTER_FILES = ["rtl/quad/quad_slice.v", "rtl/quad/quad_llr_slice.v", "rtl/quad/quad_reg_port.v",
                      "rtl/quad/galingale_quad.v"]
TREE_BENCH_RUNS = ["+test=last_beat_hold", "+test=decoder_holds +seed=1"]
BENCH_RUNS = ["+test=workload", "+test=stalls +seed=1", "+test=stalls +seed=2", "+test=extreme", "+test=staging",
              "+test=registers", "+test=resets"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("block", help="design description of the block's patched copy")
    parser.add_argument("--tree", help="patched copy that holds the cluster's sources and bench")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    with open(args.block) as handle:
        design = json.load(handle)

    # Keep release 3.1's sources and cases, and add the cluster's own
    cases = design["bench"]["data"][0]
    cluster_files = CLUSTER_FILES
    bench_files = BENCH_FILES
    bench_runs = BENCH_RUNS
    if args.tree:
        cluster_files = [os.path.join(args.tree, path) for path in TREE_CLUSTER_FILES]
        bench_files = [os.path.join(args.tree, path) for path in BENCH_FILES]
        bench_runs = BENCH_RUNS + TREE_BENCH_RUNS
    design["top"] = "galingale_quad"
    design["files"] = design["files"] + cluster_files
    design["bench"] = {
        "top": "galingale_quad_tb",
        "files": bench_files,
        "inc": [],
        "data": [cases],
        "seconds": 40,
        "timescale": "1ns/1ps",
        "plusargs": [f"{run} +cases={cases}" for run in bench_runs],
    }
    design["model"] = "model/galingale_quad.py"
    design["macros"] = design["macros"] + ["galingale_det"]
    design["flow"]["sdc"] = ["constraints/galingale_quad.func.sdc"]

    with open(args.output, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    print(f"wrote {args.output}: {len(design['files'])} sources, {len(bench_runs)} bench runs")


if __name__ == "__main__":
    main()
