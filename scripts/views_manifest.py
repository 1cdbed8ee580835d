#!/usr/bin/env python3
# Manifest of the hand-off views

import argparse
import hashlib
import os
import sys


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def main():
    parser = argparse.ArgumentParser(description="List the size and SHA-256 sum of every view in a folder.")
    parser.add_argument("folder", help="views folder")
    parser.add_argument("views", nargs="+", help="files that must be present and not empty")
    parser.add_argument("--output", required=True, help="manifest file, written only if every view is present")
    options = parser.parse_args()

    # Check the required views
    faults = []
    for name in options.views:
        path = os.path.join(options.folder, name)
        if not os.path.isfile(path):
            faults.append(f"missing: {name}")
        elif os.path.getsize(path) == 0:
            faults.append(f"empty: {name}")
    for fault in faults:
        print(f"FAIL  views {fault}", file=sys.stderr)
    if faults:
        return 1

    # List every file of the folder, the manifest aside
    manifest = os.path.abspath(options.output)
    lines = []
    total = 0
    for name in sorted(os.listdir(options.folder)):
        path = os.path.join(options.folder, name)
        if not os.path.isfile(path) or os.path.abspath(path) == manifest:
            continue
        size = os.path.getsize(path)
        total += size
        lines.append(f"{digest(path)}  {size:>11}  {name}\n")
        print(f"summed {name}", file=sys.stderr)
    extra = sorted(set(line.split()[2] for line in lines) - set(options.views))
    if extra:
        print(f"note: files beyond the required views: {', '.join(extra)}", file=sys.stderr)

    with open(options.output, "w") as handle:
        handle.writelines(lines)
    print(f"PASS  views: {len(lines)} files, {total} bytes, in {options.output}", file=sys.stderr)
    return 0


if __name__ == "__main__":
    sys.exit(main())
