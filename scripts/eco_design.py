#!/usr/bin/env python3
"""Design description of an ECO's patched copy, with paths from the project root."""

import argparse
import json
import os


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("tree", help="root of the patched copy")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    with open(os.path.join(args.tree, "design.json")) as handle:
        design = json.load(handle)

    # Point every source at the copy
    def moved(path):
        return os.path.join(args.tree, path)

    design["files"] = [moved(path) for path in design["files"]]
    design["inc"] = [moved(path) for path in design["inc"]]
    bench = design["bench"]
    bench["files"] = [moved(path) for path in bench["files"]]
    bench["inc"] = [moved(path) for path in bench["inc"]]
    bench["data"] = [moved(path) for path in bench["data"]]
    design["spec"] = moved(design["spec"]) if os.path.exists(moved(design["spec"])) else design["spec"]
    design["model"] = moved(design["model"])

    # The bench reads its cases from the copy
    cases = moved("tests/cases")
    bench["plusargs"] = [f"{args_line} +cases={cases}" for args_line in bench["plusargs"]]

    with open(args.output, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    print(f"wrote {args.output}: {len(design['files'])} sources, {len(bench['plusargs'])} bench runs")


if __name__ == "__main__":
    main()
