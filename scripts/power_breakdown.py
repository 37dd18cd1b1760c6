#!/usr/bin/env python3
"""Power by unit and register group from a sign-off power run."""

import argparse
import collections
import csv
import re
import sys

FLOP = re.compile(r"sg13g2_s?dfrbpq?_\d")
CLOCK_CELL = re.compile(r"sg13g2_(buf|inv|slgcp|lgcp|dlygate)")
INSTANCE = re.compile(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")


def parse_arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--instances", required=True, help="instances.tsv of the power check")
    parser.add_argument("--activity", required=True, help="activity.tcl of the activity check")
    parser.add_argument("--clock-mhz", type=float, default=115.0)
    parser.add_argument("--groups", help="write the table of register groups here (CSV)")
    parser.add_argument("--units", help="write the table of units here (CSV)")
    return parser.parse_args()


def clean(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.strip()


def solve_least_squares(rows, values):
    size = len(rows[0])
    normal = [[sum(row[i] * row[j] for row in rows) for j in range(size)] for i in range(size)]
    right = [sum(row[i] * value for row, value in zip(rows, values)) for i in range(size)]
    for column in range(size):
        pivot = max(range(column, size), key=lambda r: abs(normal[r][column]))
        normal[column], normal[pivot] = normal[pivot], normal[column]
        right[column], right[pivot] = right[pivot], right[column]
        for row in range(size):
            if row != column and normal[column][column]:
                factor = normal[row][column] / normal[column][column]
                normal[row] = [a - factor * b for a, b in zip(normal[row], normal[column])]
                right[row] -= factor * right[column]
    return [right[i] / normal[i][i] for i in range(size)]


def read_netlist(path):
    text = open(path).read()
    cells = {}
    for match in INSTANCE.finditer(text):
        master, name, body = match.groups()
        pins = {pin: clean(net) for pin, net in PIN.findall(body)}
        cells[clean(name)] = (master, pins)
    if not cells:
        sys.exit(f"error: no instance read from {path}")
    return cells


def read_power(path):
    power = {}
    with open(path) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            power[row["instance"]] = float(row["total_w"])
    if not power:
        sys.exit(f"error: no instance power in {path}")
    return power


def read_activity(path):
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}')
    activity = {}
    lines = open(path).read().splitlines()
    for line in lines:
        # Stop at the annotation loop after the values
        if line.startswith("foreach {objects setter}"):
            break
        match = pattern.match(line)
        if not match:
            sys.exit(f"error: unparsed activity line: {line.strip()[:80]}")
        activity[match.group(1).replace("\\", "")] = float(match.group(2))
    if not activity:
        sys.exit(f"error: no activity in {path}")
    return activity


def unit_of(name):
    parts = name.split(".")
    if parts[0].startswith("g_finger"):
        if len(parts) > 1 and parts[1].startswith("g_bank"):
            return parts[0] + " chip banks"
        return parts[0]
    return parts[0]


def group_of(name):
    name = re.sub(r"\$_.*$", "", name)
    name = re.sub(r"\[\d+\]$", "", name)
    while re.search(r"\[\d+\]$", name):
        name = re.sub(r"\[\d+\]$", "", name)
    return name


def main():
    arguments = parse_arguments()
    cells = read_netlist(arguments.netlist)
    power = read_power(arguments.instances)
    activity = read_activity(arguments.activity)
    cycles_per_second = arguments.clock_mhz * 1e6
    print(f"power_breakdown: {len(cells)} instances, {len(power)} with power, {len(activity)} nets with activity")

    # Trace the clock tree
    driver = {}
    for name, (master, pins) in cells.items():
        for pin in ("X", "Y", "GCLK"):
            if pin in pins and CLOCK_CELL.match(master):
                driver[pins[pin]] = name
    clock_parent = {}
    for name, (master, pins) in cells.items():
        if CLOCK_CELL.match(master):
            source = pins.get("A", pins.get("CLK"))
            if source in driver:
                clock_parent[name] = driver[source]

    def tree_of(net):
        path = []
        cell = driver.get(net)
        while cell is not None:
            path.append(cell)
            cell = clock_parent.get(cell)
        return path

    # Share each clock cell among the sinks below it
    sinks_below = collections.Counter()
    sink_path = {}
    for name, (master, pins) in cells.items():
        clock_pin = pins.get("CLK") if FLOP.match(master) else None
        if master.startswith("RM_"):
            clock_pin = pins.get("A_CLK") or pins.get("CLK")
        if clock_pin is None:
            continue
        path = tree_of(clock_pin)
        sink_path[name] = path
        for cell in path:
            sinks_below[cell] += 1
    tree_power = collections.Counter()
    for name, path in sink_path.items():
        for cell in path:
            tree_power[name] += power.get(cell, 0.0) / sinks_below[cell]

    # Fit the flop power against its clock, output and input activity
    flops = [name for name, (master, _) in cells.items() if FLOP.match(master)]

    def activity_of(name):
        clock_open = activity.get(name + ".CLK", 0.0) / (2 * cycles_per_second)
        changes = activity.get(name + ".Q", 0.0) / cycles_per_second
        inputs = activity.get(name + ".D", 0.0) / cycles_per_second
        return clock_open, changes, inputs

    rows = [(*activity_of(name), 1.0) for name in flops]
    values = [power.get(name, 0.0) for name in flops]
    coefficients = solve_least_squares(rows, values)
    clock_pin_power = coefficients[0]
    print(f"power_breakdown: {len(flops)} flops, {clock_pin_power * 1e6:.3f} uW a flop with its clock running, "
          f"{coefficients[1] * 1e6:.3f} uW per output change and {coefficients[2] * 1e6:.3f} uW per input change a cycle")

    # Gate each flop's branch
    def gate_of(name):
        for cell in sink_path.get(name, []):
            if "slgcp" in cells[cell][0] or "lgcp" in cells[cell][0]:
                return cell.replace(".u_cell", "")
        return "clk (free)"

    groups = {}
    for name in flops:
        key = group_of(name)
        entry = groups.setdefault(key, {"unit": unit_of(name), "flops": 0, "power": 0.0, "tree": 0.0,
                                        "rates": [], "gate": gate_of(name),
                                        "clock_rate": 0.0})
        entry["flops"] += 1
        entry["power"] += power.get(name, 0.0)
        entry["tree"] += tree_power.get(name, 0.0)
        clock_open, changes, _ = activity_of(name)
        entry["rates"].append(changes)
        entry["clock_rate"] = clock_open

    units = collections.OrderedDict()
    for name, (master, _) in cells.items():
        unit = unit_of(name) if "." in name else "top"
        entry = units.setdefault(unit, {"cells": 0, "flops": 0, "flop_power": 0.0, "clock_pin": 0.0, "tree": 0.0,
                                        "macro": 0.0, "other": 0.0})
        entry["cells"] += 1
        if FLOP.match(master):
            entry["flops"] += 1
            entry["flop_power"] += power.get(name, 0.0)
            entry["clock_pin"] += activity_of(name)[0] * clock_pin_power
            entry["tree"] += tree_power.get(name, 0.0)
        elif master.startswith("RM_"):
            entry["macro"] += power.get(name, 0.0)
            entry["tree"] += tree_power.get(name, 0.0)
        elif name in sinks_below:
            pass
        else:
            entry["other"] += power.get(name, 0.0)

    total = sum(power.values())
    tree_total = sum(power.get(cell, 0.0) for cell in sinks_below)
    print(f"power_breakdown: total {total * 1e3:.3f} mW, clock tree and gates {tree_total * 1e3:.3f} mW")

    # Write the tables
    rows = []
    for key, entry in sorted(groups.items(), key=lambda item: -(item[1]["power"] + item[1]["tree"])):
        rates = entry["rates"]
        rows.append({
            "group": key, "unit": entry["unit"], "clock": entry["gate"], "flops": entry["flops"],
            "clock_open_pct": round(100 * entry["clock_rate"], 1),
            "largest_bit_change_pct": round(100 * max(rates), 2),
            "mean_bit_change_pct": round(100 * sum(rates) / len(rates), 2),
            "flop_mw": round(entry["power"] * 1e3, 4),
            "clock_pin_mw": round(entry["flops"] * entry["clock_rate"] * clock_pin_power * 1e3, 4),
            "tree_mw": round(entry["tree"] * 1e3, 4),
        })
    if arguments.groups:
        with open(arguments.groups, "w", newline="") as handle:
            writer = csv.DictWriter(handle, fieldnames=list(rows[0]))
            writer.writeheader()
            writer.writerows(rows)
    unit_rows = []
    for unit, entry in sorted(units.items(), key=lambda item: -sum(v for k, v in item[1].items()
                                                                   if k.endswith(("power", "tree", "macro", "other")))):
        unit_rows.append({
            "unit": unit, "cells": entry["cells"], "flops": entry["flops"],
            "flop_mw": round(entry["flop_power"] * 1e3, 3),
            "clock_pin_mw": round(entry["clock_pin"] * 1e3, 3),
            "tree_mw": round(entry["tree"] * 1e3, 3), "macro_mw": round(entry["macro"] * 1e3, 3),
            "logic_mw": round(entry["other"] * 1e3, 3),
        })
    if arguments.units:
        with open(arguments.units, "w", newline="") as handle:
            writer = csv.DictWriter(handle, fieldnames=list(unit_rows[0]))
            writer.writeheader()
            writer.writerows(unit_rows)
    for row in unit_rows:
        print("unit", *(f"{key}={value}" for key, value in row.items()))


if __name__ == "__main__":
    main()
