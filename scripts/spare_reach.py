#!/usr/bin/env python3
"""Spare pool reach"""

import argparse
import re
import sys

import numpy

MACROS = ("RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_1P_256x64_c2_bm_bist",
          "RM_IHPSG13_1P_256x32_c2_bm_bist", "RM_IHPSG13_2P_256x16_c2_bm_bist")


def macro_size(name, lef_dir):
    with open(f"{lef_dir}/{name}.lef") as handle:
        match = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", handle.read())
    return float(match.group(1)), float(match.group(2))


def read_used(paths):
    used = set()
    for path in paths:
        with open(path) as handle:
            rows = [line.split("\t") for line in handle.read().splitlines()]
        if not rows or rows[0][0] != "spare":
            raise ValueError(f"{path} has no spare column")
        used |= {row[0] for row in rows[1:]}
    return used


def read_def(path, lef_dir, used):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / units for value in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    spares = []
    macros = []
    for match in re.finditer(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", section):
        name, master, x, y, _ = match.groups()
        x, y = int(x) / units, int(y) / units
        if master in MACROS:
            width, height = macro_size(master, lef_dir)
            macros.append((x, y, x + width, y + height))
        elif name.startswith("spare_") and "_tie" not in name and name not in used:
            spares.append((re.sub(r"_\d+$", "", master), x, y))
    if not spares:
        raise ValueError(f"no spare cells in {path}")
    return die, macros, spares


def main():
    parser = argparse.ArgumentParser(description="Distance from every free point of the core to the nearest spare of each kind.")
    parser.add_argument("def_file")
    parser.add_argument("--lef-dir", default="/opt/pdk/ihp-sg13g2/libs.ref/sg13g2_sram/lef")
    parser.add_argument("--pitch", type=float, default=20.0)
    parser.add_argument("--halo", type=float, default=20.0, help="keep-out round a macro, left out of the points")
    parser.add_argument("--used", action="append", default=[],
                        help="spares that a revision took (its spares_used.tsv), left out of the pool; "
                             "give it once for each revision")
    parser.add_argument("--out", help="table to write")
    args = parser.parse_args()
    try:
        used = read_used(args.used)
        die, macros, spares = read_def(args.def_file, args.lef_dir, used)
    except (ValueError, OSError) as error:
        print(f"spare-reach: FAIL {error}")
        return 1

    # Points of the core outside the macros and their keep-outs
    xs = numpy.arange(die[0] + args.halo, die[2] - args.halo, args.pitch)
    ys = numpy.arange(die[1] + args.halo, die[3] - args.halo, args.pitch)
    grid_x, grid_y = numpy.meshgrid(xs, ys)
    free = numpy.ones(grid_x.shape, dtype=bool)
    for x0, y0, x1, y1 in macros:
        free &= ~((grid_x > x0 - args.halo) & (grid_x < x1 + args.halo) & (grid_y > y0 - args.halo) & (grid_y < y1 + args.halo))
    points_x = grid_x[free]
    points_y = grid_y[free]
    print(f"spare-reach: {len(spares)} free spare cells ({len(used)} taken by the revisions), {len(macros)} macros, {len(points_x)} points on a {args.pitch:g} um grid")

    # Manhattan distance to the nearest spare of each kind
    kinds = sorted({kind for kind, _, _ in spares})
    lines = ["kind\tcells\tmedian_um\tp90_um\tfarthest_um"]
    for kind in kinds:
        cells = numpy.array([(x, y) for name, x, y in spares if name == kind])
        nearest = numpy.full(points_x.shape, numpy.inf)
        for x, y in cells:
            nearest = numpy.minimum(nearest, numpy.abs(points_x - x) + numpy.abs(points_y - y))
        lines.append(f"{kind}\t{len(cells)}\t{numpy.median(nearest):.0f}\t{numpy.percentile(nearest, 90):.0f}\t{nearest.max():.0f}")
    if args.out:
        with open(args.out, "w") as handle:
            handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
