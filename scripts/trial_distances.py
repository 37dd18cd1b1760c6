#!/usr/bin/env python3
"""Spare distances of an ECO map by kind"""

import argparse
import re
import statistics
import sys


def percentile(values, share):
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, int(share * len(ordered)))]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--used", required=True, help="spares_used.tsv of the ECO's edit or trial map")
    parser.add_argument("--edit", required=True, help="edit.txt of the same run")
    args = parser.parse_args()

    # Read the spares that the map took, by kind
    try:
        with open(args.used) as handle:
            rows = [line.rstrip("\n").split("\t") for line in handle]
        with open(args.edit) as handle:
            edit = handle.read()
    except OSError as error:
        print(f"trial-distances: FAIL {error}")
        return 1
    if not rows or rows[0] != ["spare", "cell", "x", "y", "distance"]:
        print(f"trial-distances: FAIL {args.used} has no spare table")
        return 1
    by_kind = {}
    for row in rows[1:]:
        by_kind.setdefault(re.sub(r"_\d+$", "", row[1]), []).append(float(row[4]))
    mapped = re.search(r"map: (\d+) patch cells on dead cells of the replaced logic, (\d+) on spares", edit)
    if not mapped:
        print(f"trial-distances: FAIL {args.edit} has no map summary")
        return 1

    # Print each kind's distances from the middle of its pins, and the cells left without a cell
    print(f"trial-distances: {mapped.group(1)} patch cells on dead cells, {mapped.group(2)} on spares")
    print("kind\tspares\tmedian_um\tp90_um\tfarthest_um")
    every = []
    for kind, distances in sorted(by_kind.items()):
        every += distances
        print(f"{kind}\t{len(distances)}\t{statistics.median(distances):.0f}\t{percentile(distances, 0.9):.0f}"
              f"\t{max(distances):.0f}")
    if every:
        print(f"all\t{len(every)}\t{statistics.median(every):.0f}\t{percentile(every, 0.9):.0f}\t{max(every):.0f}")
    lacking = re.search(r"map: neither dead cells nor spares lie within reach for (\d+) patch cells: (.*)", edit)
    if lacking:
        counts = {}
        for kind in lacking.group(2).split():
            counts[kind] = counts.get(kind, 0) + 1
        print(f"trial-distances: {lacking.group(1)} patch cells without a cell within reach: "
              + ", ".join(f"{kind} {count}" for kind, count in sorted(counts.items())))
    else:
        print("trial-distances: every patch cell has a cell within reach")
    return 0


if __name__ == "__main__":
    sys.exit(main())
