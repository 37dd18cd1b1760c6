#!/usr/bin/env python3
"""Run record figures"""

import argparse
import hashlib
import json
import os
import re
import statistics
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_floorplan  # noqa: E402

DRIVER = re.compile(r"^\s*(\d+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+([\^v])\s+(\S+)\s+\((\S+)\)\s*$")
LOAD = re.compile(r"^\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+([\^v])\s+(\S+)\s+\((\S+)\)\s*$")
NOTE = re.compile(r"^\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(?:[\^v]\s+)?([a-z_].*?)\s*$")
SINGLE = re.compile(r"^\s+(-?[\d.]+)\s+(data arrival time|data required time)\s*$")
REPAIR_NAMES = re.compile(r"^(rebuffer|split|load_slew|fanout|wire|max_length|max_cap|input|output)\d+$")
BANDS = ["channel B", "channel A", "west corridor", "west bank gap", "east bank gap", "row M", "rows F2 and F1",
         "row F0"]
MIN_HALF_PERIMETER = 20.0
LONG = 1.5
DETOUR = 2.0


class RecordError(Exception):
    pass


def log(text):
    print(text, flush=True)


def need(path, what):
    if not os.path.isfile(path):
        raise RecordError(f"{what} {path} is missing")
    return path


def short(name):
    return re.sub(r"\$_\w+?_(?=$|/)", "", name.replace("\\", ""))


# Sign-off output

def read_signoff(folder, def_file):
    report = json.load(open(need(os.path.join(folder, "report.json"), "sign-off report")))
    digests = {path: digest for path, digest in report.get("inputs", {}).items() if path.endswith(".def")}
    if not digests:
        raise RecordError(f"{folder}/report.json names no DEF, so its layout cannot be matched")
    with open(need(def_file, "final DEF"), "rb") as handle:
        digest = hashlib.sha256(handle.read()).hexdigest()
    if digest not in digests.values():
        raise RecordError(f"{folder} was run on another layout than {def_file} ({', '.join(digests)})")
    return report


def header(title, args, report):
    return [f"driftwood_demod run record: {title}",
            f"layout: {os.path.dirname(args.def_file)}",
            f"sign-off output: {args.signoff}, verdict {report.get('verdict', 'unknown')}, "
            f"same DEF as signed off", ""]


def write(path, lines):
    with open(path + ".new", "w") as handle:
        handle.write("\n".join(lines) + "\n")
    os.replace(path + ".new", path)
    log(f"record: written to {path}")


# Timing paths

def split_paths(text, path):
    blocks = re.split(r"\n(?=Startpoint: )", text.strip())
    paths = [parse_path(block, path) for block in blocks if block.startswith("Startpoint: ")]
    if not paths:
        raise RecordError(f"{path} holds no path")
    return paths


def parse_path(block, path):
    lines = block.split("\n")
    found = {}
    for key, pattern in (("start", r"^Startpoint: (\S+)"), ("end", r"^Endpoint: (\S+)"),
                         ("group", r"^Path Group: (.+?)\s*$"), ("type", r"^Path Type: (max|min)"),
                         ("slack", r"^\s+(-?[\d.]+)\s+slack \((?:MET|VIOLATED)\)")):
        match = next((re.search(pattern, line) for line in lines if re.search(pattern, line)), None)
        if not match:
            raise RecordError(f"{path}: a path without {key}, near '{lines[0]}'")
        found[key] = match.group(1)
    end_at = next(i for i, line in enumerate(lines) if line.startswith("Endpoint: "))
    described = " ".join(lines[end_at:end_at + 2])
    start_at = next(i for i, line in enumerate(lines) if line.startswith("Startpoint: "))
    start_text = " ".join(lines[start_at:start_at + 2])
    if "recovery check" in described:
        check = "recovery"
    elif "removal check" in described:
        check = "removal"
    elif "gating-check" in described:
        check = "clock gating"
    elif "output port" in described:
        check = "output"
    elif found["group"] == "path delay":
        check = "max delay" if found["type"] == "max" else "min delay"
    else:
        check = "setup" if found["type"] == "max" else "hold"
    table = lines.index(next(line for line in lines if line.startswith("-----"))) + 1
    parts = breakdown(lines[table:], found["start"], "input port" in start_text, path)
    return {"start": found["start"], "end": found["end"], "group": found["group"], "check": check,
            "slack": float(found["slack"]), **parts}


def breakdown(lines, start, from_port, path):
    parts = {"sram": 0.0, "port": 0.0, "wire": 0.0, "logic": 0.0, "hold cells": 0.0}
    levels = repeaters = 0
    port_in = 0.0
    launch_edge = capture_edge = launch = capture = None
    in_data = side = None
    arrival = None
    # Follow the launch clock to the startpoint, then sort each delay of the data
    # path into its part, and read the capture clock behind the arrival
    for line in lines:
        if not line.strip() or line.startswith("-----"):
            continue
        single = SINGLE.match(line)
        if single:
            if single.group(2) == "data arrival time" and arrival is None:
                arrival = float(single.group(1))
                side = "required"
            continue
        driver, load, note = DRIVER.match(line), LOAD.match(line), NOTE.match(line)
        if not (driver or load or note) and "slack" not in line:
            raise RecordError(f"{path}: unparsed line '{line.strip()}'")
        if side == "required":
            if note and re.match(r"clock \S+ \((rise|fall) edge\)", note.group(3)):
                capture_edge = float(note.group(2))
            elif note and note.group(3) == "output external delay":
                parts["port"] += abs(float(note.group(1)))
            elif load and capture_edge is not None:
                capture = float(load.group(3)) - capture_edge
            continue
        if in_data is None:
            if note and re.match(r"clock \S+ \((rise|fall) edge\)", note.group(3)):
                launch_edge = float(note.group(2))
            if from_port and note and note.group(3) == "input external delay":
                port_in = float(note.group(1))
                parts["port"] += port_in
                launch = float(note.group(2)) - float(note.group(1)) - (launch_edge or 0.0)
                in_data = float(note.group(2)) - float(note.group(1))
            elif not from_port and load and load.group(5).startswith(start + "/"):
                launch = float(load.group(3)) - (launch_edge or 0.0)
                in_data = float(load.group(3))
            continue
        if load:
            parts["wire"] += float(load.group(2))
            continue
        if not driver:
            raise RecordError(f"{path}: unexpected line in a data path '{line.strip()}'")
        delay, pin, cell = float(driver.group(4)), driver.group(7), driver.group(8)
        instance = pin.rsplit("/", 1)[0]
        if cell == "in":
            parts["wire"] += delay
        elif instance == start:
            parts["sram" if cell.startswith("RM_") else "logic"] += delay
            levels += 1
        elif re.match(r"^hold\d+$", instance):
            parts["hold cells"] += delay
        elif cell.startswith(("sg13g2_buf_", "sg13g2_dlygate")) or REPAIR_NAMES.match(instance):
            parts["wire"] += delay
            repeaters += 1
        else:
            parts["logic"] += delay
            levels += 1
    if in_data is None or arrival is None:
        raise RecordError(f"{path}: no data path found from {start}")
    # Check that the parts add up to the data path, so that no line went uncounted
    data = arrival - in_data
    inside = parts["sram"] + parts["wire"] + parts["logic"] + parts["hold cells"] + port_in
    if abs(inside - data) > 0.001 + 0.0001 * (levels + repeaters):
        raise RecordError(f"{path}: the parts of the path from {start} add to {inside:.4f} ns, not {data:.4f} ns")
    skew = None if capture is None or launch is None else capture - launch
    return {"parts": parts, "levels": levels, "repeaters": repeaters, "data": data, "skew": skew}


def describe(item):
    parts = item["parts"]
    names = {"sram": "SRAM clock-to-output", "port": "port budget", "wire": "wire", "logic": "logic levels",
             "hold cells": "hold cells"}
    counts = {"wire": f" ({item['repeaters']} repeater{'s' if item['repeaters'] != 1 else ''})",
              "logic": f" ({item['levels']} level{'s' if item['levels'] != 1 else ''})"}
    ranked = sorted((key for key in parts if parts[key] >= 0.0005), key=lambda key: -parts[key])
    if not ranked:
        return "nothing", "no delay on the data path"
    words = [f"{names[key]} {parts[key]:.3f}{counts.get(key, '')}" for key in ranked]
    if item["skew"] is not None:
        words.append(f"capture clock {item['skew']:+.3f} from launch")
    return names[ranked[0]], ", ".join(words)


def corner_folder(mode_dir, prefix):
    names = sorted(name for name in os.listdir(mode_dir) if name.startswith(prefix))
    if not names:
        raise RecordError(f"{mode_dir} has no {prefix} corner")
    return names[0]


def part_timing(args):
    report = read_signoff(args.signoff, args.def_file)
    timing = os.path.join(args.signoff, "timing")
    if not os.path.isdir(timing):
        raise RecordError(f"{timing} is missing, so sign-off has not timed the layout")
    modes = sorted(os.listdir(timing))
    lines = header("worst paths", args, report)
    lines += ["Worst setup paths at the slow corner and hold paths at the fast corner, read from the sign-off",
              "command's reports (five paths a path group, extracted parasitics, 5% OCV). Delays in ns.",
              "Wire counts the repeaters that repair inserted and the last net into the endpoint. A gate's",
              "input wire stays in its gate's delay, because the reports list no input pins.", ""]
    for mode in ("func", "shift"):
        if mode not in modes:
            raise RecordError(f"{timing} has no {mode} mode")
        for kind, prefix, wanted, aside in (("setup", "slow", {"setup", "max delay", "output", "clock gating"},
                                             "recovery"),
                                            ("hold", "fast", {"hold", "min delay", "output", "clock gating"},
                                             "removal")):
            corner = corner_folder(os.path.join(timing, mode), prefix)
            path = need(os.path.join(timing, mode, corner, f"{kind}.rpt"), "timing report")
            log(f"record: reading {path}")
            paths = split_paths(open(path).read(), path)

            # List the three worst checks of the kind, then the worst asynchronous one beside them
            checks = sorted((p for p in paths if p["check"] in wanted), key=lambda p: p["slack"])
            if len(checks) < 3:
                raise RecordError(f"{path} holds {len(checks)} {kind} paths, fewer than three")
            lines.append(f"{mode}, {kind} at {corner} ({os.path.relpath(path, args.signoff)})")
            for rank, item in enumerate(checks[:3], 1):
                dominant, words = describe(item)
                lines.append(f"  {rank}. {item['slack']:+.3f}  {item['check']:<9} {short(item['start'])} -> "
                             f"{short(item['end'])}, {dominant} dominates")
                lines.append(f"     {words}")
            extra = sorted((p for p in paths if p["check"] == aside), key=lambda p: p["slack"])
            if extra:
                item = extra[0]
                dominant, words = describe(item)
                lines.append(f"  worst {aside}: {item['slack']:+.3f}  {short(item['start'])} -> {short(item['end'])}, "
                             f"{dominant} dominates")
                lines.append(f"     {words}")
            lines.append("")
    write(args.out, lines)


# Congestion and detours

def part_congestion(args):
    rows = [line.rstrip("\n").split("\t") for line in open(need(args.table, "route table"))]
    gcells = [row for row in rows if row[0] == "gcells"]
    nets = [row for row in rows if row[0] == "net"]
    if not gcells or (not nets and not args.global_route):
        raise RecordError(f"{args.table} lacks its congestion or its net rows")
    # Sum the tracks of each band and layer
    sums = {}
    layers = []
    for row in gcells:
        if len(row) != 12:
            raise RecordError(f"{args.table}: unparsed row {row}")
        band, layer = row[1], row[2]
        count, capacity, tracks, wires, full, over = (int(value) for value in row[3:9])
        sums[band, layer] = (count, capacity, tracks, wires, full, over)
        if layer not in layers:
            layers.append(layer)
    missing = [band for band in args.bands if (band, layers[0]) not in sums]
    if missing:
        raise RecordError(f"{args.table} has no gcells in {', '.join(missing)}")

    lines = ["driftwood_demod run record: global route congestion and detours",
             f"layout: {args.odb}", "",
             "Wires of the global route over the tracks left to them after blockages and the layers' reserve,",
             "by band and layer. In brackets: gcells that carry wires and have no free track left.", ""]
    lines.append(f"{'band':<16} {'gcells':>6}  " + "  ".join(f"{layer:>12}" for layer in layers))
    for band in args.bands:
        cells = []
        for layer in layers:
            count, capacity, tracks, wires, full, over = sums[band, layer]
            share = f"{100 * wires / tracks:.0f}%" if tracks else "blocked"
            cells.append(f"{share} ({full})".rjust(12))
        lines.append(f"{band:<16} {sums[band, layers[0]][0]:>6}  " + "  ".join(cells))
    over = sum(value[5] for value in sums.values())
    lines += ["", f"Gcells over capacity on any layer: {over}. The bank rows block Metal2 to Metal4, so their",
              "figures on those layers come from the gcells along their edges.", ""]

    if args.global_route:
        lines.append("The database holds the global route only, so detours are not measured.")
        write(args.out, lines)
        return

    # Group the nets by the bands of their pins and count the long ones
    groups = defaultdict(lambda: [0, 0, 0, 0.0, []])
    measured = 0
    for row in nets:
        if len(row) != 7:
            raise RecordError(f"{args.table}: unparsed row {row}")
        name, pins, half, routed, bands, driver = row[1], int(row[2]), float(row[3]), float(row[4]), row[5], row[6]
        if half < MIN_HALF_PERIMETER:
            continue
        measured += 1
        group = " to ".join(bands.split(","))
        ratio = routed / half
        entry = groups[group]
        entry[0] += 1
        if ratio >= LONG:
            entry[1] += 1
        if ratio >= DETOUR:
            entry[2] += 1
            entry[3] += routed - half
            entry[4].append((ratio, name, pins, half, routed, driver))
    lines += [f"Routed length against the half perimeter of the pins, for the {measured} nets whose half",
              f"perimeter is {MIN_HALF_PERIMETER:.0f} um or more, by the bands that their pins lie in.", "",
              f"{'bands':<40} {'nets':>6} {f'>= {LONG:g}x':>8} {f'>= {DETOUR:g}x':>6} {'extra um':>9}"]
    ranked = sorted(groups.items(), key=lambda item: (-item[1][1], -item[1][0]))
    shown = [item for item in ranked if item[1][1] > 0][:8]
    for group, (count, long, detours, extra, examples) in shown:
        lines.append(f"{group:<40} {count:>6} {long:>8} {detours:>6} {extra:>9.0f}")
    rest = [item for item in ranked if item not in shown]
    lines.append(f"{'other bands (' + str(len(rest)) + ' groups)':<40} {sum(item[1][0] for item in rest):>6} "
                 f"{sum(item[1][1] for item in rest):>8} {sum(item[1][2] for item in rest):>6} "
                 f"{sum(item[1][3] for item in rest):>9.0f}")
    worst = sorted((example for item in groups.values() for example in item[4]), reverse=True)[:8]
    lines += ["", "Longest detours:"]
    for ratio, name, pins, half, routed, driver in worst:
        lines.append(f"  {short(name)}, driven by {short(driver)}: {pins} pins {half:.1f} um apart, "
                     f"routed {routed:.1f} um ({ratio:.2f}x)")
    write(args.out, lines)


# Utilization

def part_utilization(args):
    settings = check_floorplan.read_settings(args.flow)
    lefs = [os.path.join(os.environ["FLOW_HOME"], check_floorplan.PLATFORM_LEF, "sg13g2_stdcell.lef")]
    lefs += [os.path.join(os.environ["PDK_ROOT"], check_floorplan.SRAM_LEF, f"{name}.lef")
             for name in check_floorplan.MACRO_COUNTS]
    cells = check_floorplan.read_lefs([need(path, "LEF") for path in lefs])
    area = check_floorplan.netlist_area(need(args.netlist, "synthesized netlist"), cells)
    report = read_signoff(args.signoff, args.def_file)
    lines = header("utilization", args, report)
    lines += ["Utilization as the floorplan check measures it: cells and macros over the core, without fill.", "",
              f"{'stage':<10} {'DEF':<44} {'start':>6} {'placed':>7} {'cells':>7}"]
    for stage, path in (("placement", args.place), ("final", args.def_file)):
        log(f"record: reading {path}")
        with open(need(path, f"{stage} DEF")) as handle:
            text = handle.read()
        try:
            design = check_floorplan.read_def(text)
        except (AttributeError, ValueError) as error:
            raise RecordError(f"{path} cannot be read as a layout: {error}")
        ok, message = check_floorplan.Check(design, settings, cells, area).utilization()
        match = re.search(r"fill ([\d.]+) % of the core .* placed ones ([\d.]+) %", message)
        if not match:
            raise RecordError(f"the floorplan check's utilization reads '{message}'")
        placed = sum(1 for master, *rest in design["components"].values()
                     if master in cells and not cells[master]["block"]
                     and not master.startswith(("sg13g2_fill", "sg13g2_decap")))
        lines.append(f"{stage:<10} {path:<44} {match.group(1) + '%':>6} {match.group(2) + '%':>7} {placed:>7}")
    figures = report.get("figures", {})
    if "utilisation_pct" not in figures or "placed_cells" not in figures:
        raise RecordError(f"{args.signoff}/report.json has no utilisation figure")
    lines += ["", "Start is the synthesized netlist's cells with the macros, placed the cells in the DEF; cells",
              "are placed cells without fill and macros.",
              f"Sign-off's placement check on the final layout: {figures['utilisation_pct']:.1f}%, "
              f"{figures['placed_cells']} placed cells."]
    write(args.out, lines)


def part_bands(args):
    stages = []
    for path in args.tables:
        rows = {}
        for line in open(need(path, "band table")):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4:
                raise RecordError(f"{path}: unparsed row {fields}")
            rows[fields[0]] = (float(fields[1]), float(fields[2]), int(fields[3]))
        if not rows:
            raise RecordError(f"{path} holds no band")
        stages.append((path, rows))
    bands = []
    for _, rows in stages:
        bands += [band for band in rows if band not in bands]
    lines = ["driftwood_demod run record: utilization by band", "",
             "Cell area without fill over the band's free row area (core less macros and hard keep-outs),",
             "with cells counted in the band of their centre, at placement and at the end.", "",
             f"{'band':<20} {'free um2':>10}" + "".join(f" {'cells':>7} {'util':>6}" for _ in stages)]
    for band in bands:
        free = next((rows[band][0] for _, rows in stages if band in rows), 0.0)
        cells = ""
        for _, rows in stages:
            _, used, count = rows.get(band, (0.0, 0.0, 0))
            share = f"{100 * used / free:.1f}%" if free else "-"
            cells += f" {count:>7} {share:>6}"
        lines.append(f"{band:<20} {free:>10.0f}{cells}")
    totals = ""
    for _, rows in stages:
        free = sum(value[0] for value in rows.values())
        used = sum(value[1] for value in rows.values())
        totals += f" {sum(value[2] for value in rows.values()):>7} {100 * used / free:>5.1f}%"
    lines.append(f"{'all':<20} {sum(value[0] for value in stages[0][1].values()):>10.0f}{totals}")
    lines += ["", "Tables: " + ", ".join(path for path, _ in stages)]
    write(args.out, lines)


# Clock arrivals

def signoff_sinks(folder, corner, mode="func"):
    path = need(os.path.join(folder, "timing", mode, corner, "sta.tsv"), "sign-off timing facts")
    arrivals = defaultdict(list)
    with open(path) as handle:
        for line in handle:
            if line.startswith("sink\t"):
                fields = line.rstrip("\n").split("\t")
                arrivals[fields[1]].append(float(fields[3]))
    if not arrivals:
        raise RecordError(f"{path} lists no clock sinks")
    return arrivals


def part_clocks(args):
    report = read_signoff(args.signoff, args.def_file)
    # Read each corner's arrivals by clock and branch
    tables = {}
    for path in args.tables:
        for line in open(need(path, "clock table")):
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "arrival" or len(fields) != 10:
                raise RecordError(f"{path}: unparsed row {fields}")
            corner, clock, branch = fields[1:4]
            tables.setdefault(corner, {})[clock, branch] = (int(fields[4]), *(float(value) for value in fields[5:8]),
                                                            *fields[8:])
    corners = list(tables)
    if len(corners) != 2:
        raise RecordError(f"clock tables of {len(corners)} corners, wanted slow and fast")
    groups = sorted(set(tables[corners[0]]) | set(tables[corners[1]]),
                    key=lambda group: (group[0] != "clk", group[1] != "all registers", group[1] != "SRAM branch",
                                       group[1]))
    for clock in ("clk", "reg_clk"):
        if (clock, "all registers") not in tables[corners[0]]:
            raise RecordError(f"no {clock} registers in the clock tables")
    if ("clk", "SRAM branch") not in tables[corners[0]]:
        raise RecordError("no SRAM branch in the clock tables")

    lines = header("clock tree", args, report)
    lines += ["Clock insertion delay (min, mean, max) and skew (max less min) by clock and branch, in ns, each",
              f"corner in a session of its own with sign-off's parasitics, the {args.mode} mode's constraints and 5% OCV.",
              "Arrivals are midway between early and late, as the port budgets count them.", "",
              f"{'clock, branch':<40} {'sinks':>5}  " + "  ".join(f"{corner + ' min/mean/max, skew':>30}"
                                                                   for corner in corners)]
    for group in groups:
        cells = []
        for corner in corners:
            if group not in tables[corner]:
                cells.append(f"{'-':>30}")
                continue
            count, low, mean, high = tables[corner][group][:4]
            cells.append(f"{low:.3f}/{mean:.3f}/{high:.3f}, {high - low:.3f}".rjust(30))
        count = tables[corners[0]].get(group, tables[corners[1]].get(group))[0]
        lines.append(f"{group[0] + ', ' + group[1]:<40} {count:>5}  " + "  ".join(cells))
    lines.append("")
    for corner in corners:
        lead = tables[corner]["clk", "all registers"][2] - tables[corner]["clk", "SRAM branch"][2]
        lines.append(f"SRAM branch ahead of the clk registers at {corner}: {lead:.3f} ns")
    lines.append("")
    for corner in corners:
        for clock in ("clk", "reg_clk"):
            earliest, latest = tables[corner][clock, "all registers"][4:]
            lines.append(f"{clock} at {corner}: earliest {short(earliest)}, latest {short(latest)}")
    lines.append("")
    # Compare with the sign-off command's own register arrivals
    signoff_corners = sorted(os.listdir(os.path.join(args.signoff, "timing", args.mode)))
    for corner in corners:
        name = next((item for item in signoff_corners if item.startswith(corner)), None)
        if name is None:
            raise RecordError(f"{args.signoff} has no {corner} corner")
        sinks = signoff_sinks(args.signoff, name, args.mode)
        for clock, arrivals in sorted(sinks.items()):
            mine = tables[corner].get((clock, "all registers"))
            if mine is None:
                raise RecordError(f"{clock} is in sign-off's sinks but not in the clock tables")
            lines.append(f"sign-off, {clock} at {name}: {len(arrivals)} sinks, mean {statistics.mean(arrivals):.3f}, "
                         f"skew {max(arrivals) - min(arrivals):.3f} (here {mine[0]}, {mine[2]:.3f}, "
                         f"{mine[3] - mine[1]:.3f})")
    write(args.out, lines)


# Static IR drop

def part_ir(args):
    report = read_signoff(args.signoff, args.def_file)
    ir = report.get("checks", {}).get("ir")
    if not ir or not ir.get("items"):
        raise RecordError(f"{args.signoff}/report.json has no ir section")
    lines = header("static IR drop", args, report)
    # Take each rail's drop from the sign-off report and its solver log
    rails = []
    for item in ir["items"]:
        net = item["name"].split("/")[-1]
        match = re.match(r"([\d.]+) % \(at most ([\d.]+)\), [\d.]+ mV at (\S+) \(([\d.]+), ([\d.]+)\)", item["text"])
        if not match:
            raise RecordError(f"ir item {item['name']} reads '{item['text']}'")
        text = open(need(os.path.join(args.signoff, "ir", f"{net}.log"), "ir log")).read()
        values = {}
        for key in ("Supply voltage", "Worstcase IR drop", "Average IR drop"):
            found = re.search(rf"^{key}\s*:\s*(\S+)", text, re.M)
            if not found:
                raise RecordError(f"{net}.log has no '{key}'")
            values[key] = float(found.group(1))
        rails.append((net, *match.groups(), values))
    missing = {"VDD", "VSS"} - {rail[0] for rail in rails}
    if missing:
        raise RecordError(f"the ir section has no drop of {', '.join(sorted(missing))}")
    supply = max(rail[-1]["Supply voltage"] for rail in rails)
    if supply <= 0:
        raise RecordError("the ir logs give no supply voltage")
    lines += [f"Static IR drop of each rail at the workload's power, fed at the block's TopMetal2 pins, "
              f"supply {supply:.2f} V.", "",
              f"{'rail':<5} {'worst drop':>10} {'of supply':>10} {'of limit':>9} {'left':>7} {'average':>9}  "
              "worst place"]
    for net, percent, limit, place, x, y, values in rails:
        lines.append(f"{net:<5} {1000 * values['Worstcase IR drop']:>7.3f} mV {float(percent):>9.3f}% "
                     f"{100 * float(percent) / float(limit):>8.1f}% {float(limit) - float(percent):>6.3f}% "
                     f"{1000 * values['Average IR drop']:>6.3f} mV  {place} ({x}, {y})")
    lines += ["", f"The limit is {rails[0][2]}% of the supply on each rail. Left is what remains of it for the "
              "chip's grid."]
    lines += ["", *[f"note: {note}" for note in ir.get("notes", [])]]
    write(args.out, lines)


def main():
    parser = argparse.ArgumentParser(description="Write the run record's figures of a layout and its sign-off.")
    parts = parser.add_subparsers(dest="part", required=True)
    for name in ("timing", "utilization", "clocks", "ir"):
        part = parts.add_parser(name)
        part.add_argument("--signoff", required=True, help="sign-off output folder")
        part.add_argument("--def", dest="def_file", required=True, help="final DEF that sign-off read")
        part.add_argument("--out", required=True)
    parts.choices["utilization"].add_argument("--place", required=True, help="placed DEF")
    parts.choices["utilization"].add_argument("--netlist", required=True, help="synthesized netlist")
    parts.choices["utilization"].add_argument("--flow", default="flow")
    parts.choices["clocks"].add_argument("--tables", nargs="+", required=True)
    parts.choices["clocks"].add_argument("--mode", default="func")
    bands = parts.add_parser("bands")
    bands.add_argument("--tables", nargs="+", required=True, help="band tables at placement and at the end")
    bands.add_argument("--out", required=True)
    congestion = parts.add_parser("congestion")
    congestion.add_argument("--table", required=True)
    congestion.add_argument("--odb", required=True, help="database that the table was measured on")
    congestion.add_argument("--out", required=True)
    congestion.add_argument("--bands", nargs="+", default=BANDS, help="bands of the floorplan, in order")
    congestion.add_argument("--global-route", action="store_true", help="a database before detailed routing")
    args = parser.parse_args()

    # Remove an earlier record, so that a failed part leaves none
    if os.path.exists(args.out):
        os.remove(args.out)
    log(f"record: {args.part}")
    parts = {"timing": part_timing, "congestion": part_congestion, "utilization": part_utilization,
             "clocks": part_clocks, "ir": part_ir, "bands": part_bands}
    try:
        parts[args.part](args)
    except (RecordError, OSError, json.JSONDecodeError) as error:
        log(f"record {args.part}: FAIL, {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
