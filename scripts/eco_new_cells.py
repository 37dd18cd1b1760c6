#!/usr/bin/env python3
"""New cells of a revision and their distance from their pins"""

import argparse
import re
import statistics
import sys

OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "L_HI", "L_LO"}
WIDE_NET = 24


def read_def(path):
    """Components with master and place, and nets with their component pins"""
    components = {}
    nets = {}
    section = None
    current = None
    connections = False
    with open(path) as text:
        for line in text:
            if line.startswith("COMPONENTS "):
                section = "components"
                continue
            if line.startswith("NETS "):
                section = "nets"
                continue
            if line.startswith("END COMPONENTS") or line.startswith("END NETS"):
                section = None
                continue
            if section == "components":
                match = re.match(r"\s*- (\S+) (\S+)", line)
                if match:
                    current = match.group(1)
                    components[current] = [match.group(2), None]
                place = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", line)
                if place and current:
                    components[current][1] = (int(place.group(1)), int(place.group(2)))
            elif section == "nets":
                match = re.match(r"\s*- (\S+)", line)
                if match:
                    current = match.group(1)
                    nets[current] = []
                    connections = True
                head, plus, _ = line.partition("+ ")
                if current and connections:
                    for component, pin in re.findall(r"\( (\S+) (\S+) \)", head):
                        if component != "PIN":
                            nets[current].append((component, pin))
                if plus:
                    connections = False
    return components, nets


def kind(master):
    return re.sub(r"_\d+$", "", master)


def main():
    parser = argparse.ArgumentParser(description="Count a revision's new cells by kind, with their distance from the middle of the cells on their nets.")
    parser.add_argument("--start", required=True, help="DEF that the revision started from")
    parser.add_argument("--revision", required=True, help="the revision's final DEF")
    parser.add_argument("--units", type=int, default=1000, help="database units per micron")
    parser.add_argument("--self-test", action="store_true")
    parser.add_argument("--list", help="write the new cells' names here, and beside them an area of 600 by 400 um about their median")
    args = parser.parse_args()
    start, _ = read_def(args.start)
    final, nets = read_def(args.revision)
    if not start or not final or not nets:
        print("new-cells: FAIL a DEF holds no components or nets")
        return 1
    new = [name for name, (master, _) in final.items() if name not in start and "fill" not in master]
    fill_removed = sum(1 for name, (master, _) in start.items() if name not in final and "fill" in master)
    other_removed = sum(1 for name, (master, _) in start.items() if name not in final and "fill" not in master)
    nets_of = {}
    for net, pins in nets.items():
        for component, pin in pins:
            nets_of.setdefault(component, []).append((net, pin))

    def distance(name):
        xs, ys = [], []
        for net, pin in nets_of.get(name, []):
            pins = nets[net]
            if pin not in OUTPUT_PINS and len(pins) > WIDE_NET:
                continue
            for other, _ in pins:
                if other != name and final.get(other, [None, None])[1] is not None:
                    xs.append(final[other][1][0])
                    ys.append(final[other][1][1])
        if not xs:
            return None
        x, y = final[name][1]
        return (abs(x - sum(xs) / len(xs)) + abs(y - sum(ys) / len(ys))) / args.units

    if args.self_test:
        probe = next(name for name in new if distance(name) is not None)
        saved = final[probe][1]
        readings = []
        for step in (500, -500):
            final[probe][1] = (saved[0] + step * args.units, saved[1])
            readings.append(distance(probe))
        final[probe][1] = saved
        moved = max(readings)
        if moved is None or moved < 499:
            print("new-cells: FAIL a cell moved by 500 um was not seen")
            return 1
        print(f"new-cells: self-test, {probe} moved by 500 um reads {moved:.1f} um from its pins")
    by_kind = {}
    for name in new:
        value = distance(name)
        if value is None:
            print(f"new-cells: FAIL {name} has no placed neighbour")
            return 1
        by_kind.setdefault(kind(final[name][0]), []).append(value)
    if args.list:
        x = statistics.median(final[name][1][0] / args.units for name in new)
        y = statistics.median(final[name][1][1] / args.units for name in new)
        with open(args.list, "w") as listing:
            listing.write("\n".join(new) + "\n")
        with open(args.list + ".area", "w") as area:
            area.write(f"{x - 300:.0f} {y - 200:.0f} {x + 300:.0f} {y + 200:.0f}\n")
    print(f"new-cells: {len(new)} new cells, {fill_removed} fill cells removed, {other_removed} other start cells removed")
    print(f"{'kind':20s} {'cells':>5s} {'median um':>10s} {'90% um':>8s} {'farthest um':>12s}")
    rows = sorted(by_kind.items(), key=lambda item: (-len(item[1]), item[0]))
    rows.append(("all", [value for values in by_kind.values() for value in values]))
    for name, values in rows:
        values = sorted(values)
        ninety = values[min(len(values) - 1, int(0.9 * len(values)))]
        print(f"{name:20s} {len(values):5d} {statistics.median(values):10.1f} {ninety:8.1f} {values[-1]:12.1f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
