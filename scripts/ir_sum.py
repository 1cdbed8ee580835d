#!/usr/bin/env python3
"""Static drop of the cluster and of its block added rail by rail, against the limit."""

import argparse
import json
import re
import sys


def drops(report_path):
    """Drop in percent of each rail from a sign-off report."""
    try:
        with open(report_path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        sys.exit(f"FAIL  cannot read {report_path}: {error}")
    check = report.get("checks", {}).get("ir")
    if not check or check.get("status") != "pass":
        sys.exit(f"FAIL  {report_path}: the ir check did not pass ({check.get('status') if check else 'missing'})")
    found = {}
    for item in check.get("items", []):
        match = re.match(r"drop/(\w+)$", item.get("name", ""))
        if not match:
            continue
        value = re.match(r"([0-9.]+) %", item.get("text", ""))
        if not value:
            sys.exit(f"FAIL  {report_path}: unread drop item {item}")
        found[match.group(1)] = float(value.group(1))
    if not found:
        sys.exit(f"FAIL  {report_path}: no drop item")
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("cluster", help="report.json of the cluster's sign-off run")
    parser.add_argument("block", help="report.json of the block's sign-off run")
    parser.add_argument("--limit", type=float, default=2.0, help="limit on the sum, percent of the supply")
    args = parser.parse_args()

    cluster = drops(args.cluster)
    block = drops(args.block)
    if set(cluster) != set(block):
        sys.exit(f"FAIL  rails differ: cluster {sorted(cluster)}, block {sorted(block)}")

    # Add the cluster's drop to the block's M9 pins and the block's own drop
    failed = False
    print(f"{'rail':6} {'cluster %':>10} {'block %':>8} {'sum %':>7} {'limit %':>8}")
    for rail in sorted(cluster):
        total = cluster[rail] + block[rail]
        verdict = "PASS" if total <= args.limit else "FAIL"
        failed |= verdict == "FAIL"
        print(f"{rail:6} {cluster[rail]:10.3f} {block[rail]:8.3f} {total:7.3f} {args.limit:8.2f}  {verdict}")
    print("FAIL  a rail's sum is over the limit" if failed else "PASS  every rail's sum is within the limit")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
