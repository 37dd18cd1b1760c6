#!/usr/bin/env python3
"""Layers that differ between two GDS files"""

import argparse
import re
import sys

import klayout.db as db


def layer_names(path):
    """Names of the kit's layers by number and datatype, from its layer properties"""
    names = {}
    text = open(path).read()
    for match in re.finditer(r"<name>\s*([^<]+?)\s*</name>\s*<source>\s*(\d+)/(\d+)", text):
        names.setdefault((int(match.group(2)), int(match.group(3))), match.group(1))
    return names


def read(path):
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise ValueError(f"{path} has {len(tops)} top cells")
    return layout, tops[0]


def main():
    parser = argparse.ArgumentParser(description="Count the polygons by which each layer of a revision's GDS differs from the base's, flattened.")
    parser.add_argument("base")
    parser.add_argument("revision")
    parser.add_argument("--names", required=True, help="the kit's layer properties file")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--self-test", action="store_true", help="first show that a changed shape is found")
    args = parser.parse_args()
    names = layer_names(args.names)
    try:
        base, base_top = read(args.base)
        revision, revision_top = read(args.revision)
    except (ValueError, RuntimeError, OSError) as error:
        print(f"gds-layers: FAIL {error}")
        return 1
    print(f"gds-layers: {args.base} against {args.revision}", flush=True)
    store = db.DeepShapeStore()
    store.threads = args.threads
    keys = sorted({(info.layer, info.datatype) for info in base.layer_infos()}
                  | {(info.layer, info.datatype) for info in revision.layer_infos()})

    def region(layout, top, key):
        index = layout.find_layer(db.LayerInfo(*key))
        if index is None:
            return db.Region()
        return db.Region(top.begin_shapes_rec(index), store)

    if args.self_test:
        probe = region(base, base_top, keys[0]).dup()
        probe.insert(db.Box(0, 0, 10, 10))
        found = (probe ^ region(base, base_top, keys[0])).count()
        print(f"gds-layers: self-test: one box added to {keys[0]} gives {found} differing polygons")
        if found == 0:
            print("gds-layers: FAIL the comparison missed a changed shape")
            return 1
    changed = []
    for key in keys:
        difference = (region(base, base_top, key) ^ region(revision, revision_top, key)).count()
        name = names.get(key, "unnamed")
        print(f"gds-layers: {key[0]:3d}/{key[1]:<3d} {name:24s} {difference:8d} differing polygons", flush=True)
        if difference:
            changed.append(f"{name} ({key[0]}/{key[1]})")
    print("gds-layers: changed " + (", ".join(changed) or "nothing"))
    return 0


if __name__ == "__main__":
    sys.exit(main())
