#!/usr/bin/env python3
"""Picture of a layout region with some cells marked"""

import argparse
import re
import sys

import klayout.db as db
import klayout.lay as lay


def macro_sizes(paths):
    """Width and height of every LEF macro, in microns"""
    sizes = {}
    for path in paths:
        name = None
        for line in open(path):
            match = re.match(r"\s*MACRO (\S+)", line)
            if match:
                name = match.group(1)
            match = re.match(r"\s*SIZE ([\d.]+) BY ([\d.]+)", line)
            if match and name:
                sizes[name] = (float(match.group(1)), float(match.group(2)))
    return sizes


def components(path):
    """Name, master and lower left corner of every placed component"""
    found = []
    inside = False
    current = None
    for line in open(path):
        if line.startswith("COMPONENTS "):
            inside = True
            continue
        if line.startswith("END COMPONENTS"):
            break
        if not inside:
            continue
        match = re.match(r"\s*- (\S+) (\S+)", line)
        if match:
            current = [match.group(1), match.group(2)]
        place = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", line)
        if place and current:
            found.append((current[0], current[1], int(place.group(1)), int(place.group(2)), place.group(3)))
            current = None
    return found


def main():
    parser = argparse.ArgumentParser(description="Draw the cells of a DEF in an area, with the listed cells marked.")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--mark", required=True, help="names of the cells to mark, one a line")
    parser.add_argument("--area", required=True, help="file with x0 y0 x1 y1 in microns")
    parser.add_argument("--units", type=int, default=1000)
    parser.add_argument("--width", type=int, default=1200)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    sizes = macro_sizes(args.lef)
    marked = set(open(args.mark).read().split())
    x0, y0, x1, y1 = (float(value) for value in open(args.area).read().split())
    layout = db.Layout()
    layout.dbu = 1.0 / args.units
    top = layout.create_cell("region")
    layers = {kind: layout.layer(number, 0) for number, kind in enumerate(["cell", "fill", "macro", "new"], 1)}
    drawn = {kind: 0 for kind in layers}
    for name, master, x, y, orient in components(args.def_path):
        if master not in sizes:
            print(f"mark-picture: FAIL no LEF size for {master}")
            return 1
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = db.DBox(x / args.units, y / args.units, x / args.units + width, y / args.units + height)
        if box.right < x0 or box.left > x1 or box.top < y0 or box.bottom > y1:
            continue
        if name in marked:
            kind = "new"
        elif height > 20:
            kind = "macro"
        elif "fill" in master:
            kind = "fill"
        else:
            kind = "cell"
        top.shapes(layers[kind]).insert(box)
        drawn[kind] += 1
    if drawn["new"] == 0:
        print("mark-picture: FAIL no marked cell lies in the area")
        return 1
    view = lay.LayoutView()
    index = view.create_layout(True)
    view.cellview(index).layout().assign(layout)
    view.cellview(index).cell = view.cellview(index).layout().top_cell()
    colors = {"fill": (0xe8e8e8, 0), "cell": (0xa0a0a0, 0), "macro": (0x6080c0, 1), "new": (0xe0202a, 0)}
    for kind in ["fill", "cell", "macro", "new"]:
        properties = lay.LayerPropertiesNode()
        properties.source = f"{list(layers).index(kind) + 1}/0@{index + 1}"
        properties.fill_color, pattern = colors[kind]
        properties.frame_color = colors[kind][0]
        properties.dither_pattern = pattern
        view.insert_layer(view.end_layers(), properties)
    view.set_config("background-color", "#ffffff")
    view.max_hier()
    view.zoom_box(db.DBox(x0, y0, x1, y1))
    height = int(args.width * (y1 - y0) / (x1 - x0))
    view.save_image(args.out, args.width, height)
    print(f"mark-picture: {drawn['new']} marked cells, {drawn['cell']} other cells and {drawn['macro']} macros "
          f"in {x0:.0f} {y0:.0f} {x1:.0f} {y1:.0f} um, written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
