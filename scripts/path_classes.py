#!/usr/bin/env python3
"""Path classes by unit"""
import argparse
import collections
import csv
import sys

CLASSES = ("eco_change", "macro_access", "port_budget", "clock_gate_enable", "reset_release",
           "wire_length", "logic_depth")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("table", help="paths.tsv from flow/report_classes.tcl")
    args = parser.parse_args()

    # Read every row, and stop on one that does not parse
    with open(args.table) as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    for number, row in enumerate(rows, start=2):
        if row.get("class") not in CLASSES or row.get("slack_ns") in (None, ""):
            print(f"path-classes: line {number} of {args.table} cannot be read", file=sys.stderr)
            return 1
        row["slack"] = float(row["slack_ns"])
    print(f"path-classes: {len(rows)} endpoints in {args.table}")

    # Count, worst and total slack by class, then by unit
    for key, title in (("class", "class"), ("unit", "unit")):
        groups = collections.defaultdict(list)
        for row in rows:
            groups[row[key]].append(row)
        print(f"\n{title:<44} {'paths':>6} {'worst ns':>9} {'total ns':>9}  worst end point")
        for name, members in sorted(groups.items(), key=lambda item: min(r["slack"] for r in item[1])):
            worst = min(members, key=lambda r: r["slack"])
            total = sum(r["slack"] for r in members if r["slack"] < 0)
            print(f"{name:<44} {len(members):>6} {worst['slack']:>9.3f} {total:>9.3f}  {worst['endpoint']}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
