#!/usr/bin/env python3
"""Floorplan and scan check"""

import argparse
import os
import re
import sys
from collections import defaultdict, deque

PLATFORM_LEF = "platforms/ihp-sg13g2/lef"
SRAM_LEF = "ihp-sg13g2/libs.ref/sg13g2_sram/lef"
BANK = "RM_IHPSG13_1P_512x64_c2_bm_bist"
WIDE = "RM_IHPSG13_1P_256x64_c2_bm_bist"
LLRS = "RM_IHPSG13_1P_256x32_c2_bm_bist"
EXTRINSICS = "RM_IHPSG13_2P_256x16_c2_bm_bist"
MACRO_COUNTS = {BANK: 9, WIDE: 2, LLRS: 1, EXTRINSICS: 1}
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
REPEATERS = {"sg13g2_buf_": "X", "sg13g2_dlygate": "X", "sg13g2_inv_": "Y"}
TOLERANCE = 1.0
CORE_RATIO = 1.6
START_UTILIZATION = 50.0


def log(text):
    print(text, flush=True)


def read_settings(flow_dir):
    settings = {}
    for name in ("config.mk", "floorplan.mk", "place.mk"):
        with open(os.path.join(flow_dir, name)) as handle:
            for line in handle:
                match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
                if match:
                    settings[match.group(1)] = match.group(2)
    return settings


def read_lefs(paths):
    macros = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            name, body = match.groups()
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            pins = {}
            supplies = []
            for pin in re.finditer(r"PIN (\S+)(.*?)END \1", body, re.S):
                direction = re.search(r"DIRECTION (\w+)", pin.group(2))
                pins[pin.group(1)] = direction.group(1) if direction else "INPUT"
                if re.search(r"USE (POWER|GROUND)", pin.group(2)):
                    supplies.append(pin.group(1))
            macros[name] = {
                "width": float(size.group(1)),
                "height": float(size.group(2)),
                "block": "CLASS BLOCK" in body,
                "pins": pins,
                "supplies": supplies,
            }
    return macros


def read_def(text):
    design = {}
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / scale for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    design["die"] = die

    rows = re.findall(r"^ROW \S+ \S+ (\S+) (\S+) \S+ DO (\d+) BY (\d+) STEP (\S+) (\S+)", text, re.M)
    design["rows"] = [(float(x) / scale, float(y) / scale, int(nx) * float(sx) / scale) for x, y, nx, ny, sx, sy in rows]

    components = {}
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    for match in re.finditer(r"^\s*- (\S+) (\S+)(.*?);", section, re.M | re.S):
        name, master, rest = match.groups()
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (\S+) (\S+) \) (\S+)", rest)
        if place:
            components[name] = (master, place.group(1), float(place.group(2)) / scale,
                                float(place.group(3)) / scale, place.group(4))
        else:
            components[name] = (master, "UNPLACED", 0.0, 0.0, "N")
    design["components"] = components

    pins = {}
    section = text[text.index("\nPINS"):text.index("END PINS")]
    for match in re.finditer(r"^\s*- (\S+) \+ NET (\S+)(.*?);", section, re.M | re.S):
        name, net, rest = match.groups()
        layers = re.findall(r"\+ LAYER (\S+) \( (\S+) (\S+) \) \( (\S+) (\S+) \)", rest)
        place = re.search(r"\+ (PLACED|FIXED) \( (\S+) (\S+) \)", rest)
        use = re.search(r"\+ USE (\w+)", rest)
        pins[name] = {
            "net": net,
            "use": use.group(1) if use else "SIGNAL",
            "layers": [layer[0] for layer in layers],
            "place": (float(place.group(2)) / scale, float(place.group(3)) / scale) if place else None,
            "direction": re.search(r"DIRECTION (\w+)", rest).group(1),
        }
    design["pins"] = pins

    blockages = []
    if "\nBLOCKAGES" in text:
        section = text[text.index("\nBLOCKAGES"):text.index("END BLOCKAGES")]
        for match in re.finditer(r"- PLACEMENT( \+ (?:SOFT|PARTIAL))?.*?RECT \( (\S+) (\S+) \) \( (\S+) (\S+) \)", section):
            if not match.group(1):
                blockages.append([float(v) / scale for v in match.groups()[1:]])
    design["blockages"] = blockages

    wires = []
    supplied = set()
    section = text[text.index("\nSPECIALNETS"):text.index("END SPECIALNETS")]
    for net in re.finditer(r"^\s*- (\S+)(.*?);", section, re.M | re.S):
        supplied.update(re.findall(r"\( (\S+) (\S+) \)", net.group(2).split("+")[0]))
        pattern = r"(?:ROUTED|NEW) (\S+) \d+(?: \+ SHAPE (\S+))? ((?:\( \S+ \S+(?: \S+)? \) ?)+)"
        for layer, shape, points in re.findall(pattern, net.group(2)):
            coords = re.findall(r"\( (\S+) (\S+)", points)
            if len(coords) == 2 and shape in ("STRIPE", "FOLLOWPIN", ""):
                (x1, y1), (x2, y2) = coords
                x2 = x1 if x2 == "*" else x2
                y2 = y1 if y2 == "*" else y2
                wires.append((net.group(1), layer, float(x1) / scale, float(y1) / scale,
                              float(x2) / scale, float(y2) / scale))
    design["wires"] = wires
    design["supplied"] = supplied

    nets = {}
    section = text[text.index("\nNETS"):text.index("END NETS")]
    for match in re.finditer(r"^\s*- (\S+)(.*?);", section, re.M | re.S):
        nets[match.group(1)] = re.findall(r"\( (\S+) (\S+) \)", match.group(2).split("+")[0])
    design["nets"] = nets
    return design


class Check:
    def __init__(self, design, settings, cells, netlist_area):
        self.design = design
        self.settings = settings
        self.cells = cells
        self.netlist_area = netlist_area
        rows = design["rows"]
        row_height = 3.78
        self.core = (min(r[0] for r in rows), min(r[1] for r in rows),
                     max(r[0] + r[2] for r in rows), max(r[1] for r in rows) + row_height)
        self.macros = {}
        for name, (master, status, x, y, orient) in design["components"].items():
            if master in cells and cells[master]["block"]:
                width, height = cells[master]["width"], cells[master]["height"]
                self.macros[name] = (master, x, y, x + width, y + height, orient, status)
        self.halo = float(settings["MACRO_HALO"])
        self.side_halo = float(settings["MACRO_SIDE_HALO"])

    def outline(self):
        llx, lly, urx, ury = self.core
        width, height = urx - llx, ury - lly
        ratio = width / height
        frozen = [float(value) for value in self.settings["CORE_AREA"].split()]
        ok = all(abs(have - want) < 0.01 for have, want in zip(self.core, frozen))
        ok = ok and abs(ratio - CORE_RATIO) < 0.02
        return ok, (f"core {llx:.2f} {lly:.2f} {urx:.2f} {ury:.2f} um, {width:.2f} x {height:.2f} um, "
                    f"width {ratio:.3f} times the height (frozen {' '.join(f'{v:.2f}' for v in frozen)}, "
                    f"ratio {CORE_RATIO})")

    def utilization(self):
        llx, lly, urx, ury = self.core
        core_area = (urx - llx) * (ury - lly)
        macro_area = sum((m[3] - m[1]) * (m[4] - m[2]) for m in self.macros.values())
        start = 100 * (self.netlist_area + macro_area) / core_area
        placed_area = 0.0
        for master, status, x, y, orient in self.design["components"].values():
            cell = self.cells.get(master)
            if cell and not cell["block"] and not master.startswith(("sg13g2_fill", "sg13g2_decap")):
                placed_area += cell["width"] * cell["height"]
        placed = 100 * (placed_area + macro_area) / core_area
        ok = abs(start - START_UTILIZATION) < 1.5
        return ok, (f"synthesized cells and macros fill {start:.1f} % of the core (wanted {START_UTILIZATION:.0f} %), "
                    f"placed ones {placed:.1f} %")

    def placed(self):
        unplaced = [n for n, c in self.design["components"].items() if c[1] == "UNPLACED"]
        loose = [n for n, m in self.macros.items() if m[6] not in ("FIXED", "COVER")]
        ok = not unplaced and not loose
        return ok, f"{len(unplaced)} cells unplaced, {len(loose)} macros not fixed"

    def macro_rows(self):
        faults = []
        counts = defaultdict(int)
        for master, *rest in self.macros.values():
            counts[master] += 1
        if dict(counts) != MACRO_COUNTS:
            faults.append(f"macro counts {dict(counts)}")
        llx, lly, urx, ury = self.core
        row_m = sorted((m for m in self.macros.items() if abs(m[1][2] - lly) < TOLERANCE), key=lambda m: m[1][1])
        banks = [m for m in self.macros.items() if m[1][0] == BANK]
        order = [m[1][0] for m in row_m]
        wanted = [WIDE, LLRS, EXTRINSICS, WIDE]
        if order != wanted or "estimate" not in row_m[0][0] or "metric" not in row_m[-1][0]:
            faults.append("row M is not estimates, channel LLRs, extrinsics, forward metrics from west to east")
        for name, m in row_m:
            if m[5] != "FS":
                faults.append(f"{name} in row M is turned {m[5]}, wanted FS (MX, pins north)")

        # Rows of banks by height, from north to south: F0, F1, F2
        heights = sorted({round(m[1][2], 1) for m in banks}, reverse=True)
        if len(heights) != 3:
            return False, "; ".join(faults + [f"banks lie in {len(heights)} rows, wanted 3"])
        wanted_orient = {0: "N", 1: "FS", 2: "N"}
        for finger, height in enumerate(heights):
            row = sorted((m for m in banks if abs(m[1][2] - height) < TOLERANCE), key=lambda m: m[1][1])
            for bank, (name, m) in enumerate(row):
                numbers = [int(v) for v in re.findall(r"\d+", name)]
                if numbers[:2] != [finger, bank]:
                    faults.append(f"{name} lies in row F{finger} as bank {bank}")
                if m[5] != wanted_orient[finger]:
                    faults.append(f"{name} in row F{finger} is turned {m[5]}, wanted {wanted_orient[finger]}")
            gaps = [row[i + 1][1][1] - row[i][1][3] for i in range(len(row) - 1)]
            if any(abs(g - float(self.settings["BANK_GAP"])) > TOLERANCE for g in gaps):
                faults.append(f"row F{finger} has gaps {gaps}")
            if urx - row[-1][1][3] > TOLERANCE:
                faults.append(f"row F{finger} ends {urx - row[-1][1][3]:.2f} um short of the east edge")
        f0_top = max(m[1][4] for m in banks)
        if abs(f0_top - ury) > TOLERANCE:
            faults.append("row F0 does not touch the north edge")
        f1_bottom = min(m[1][2] for m in banks if abs(m[1][2] - heights[1]) < TOLERANCE)
        f2_top = max(m[1][4] for m in banks if abs(m[1][2] - heights[2]) < TOLERANCE)
        row_gap = float(self.settings["BANK_ROW_GAP"])
        if abs(f1_bottom - f2_top - row_gap) > TOLERANCE:
            faults.append(f"rows F1 and F2 lie {f1_bottom - f2_top:.2f} um apart, wanted {row_gap} um")
        corridor = min(m[1][1] for m in banks) - llx
        if corridor < float(self.settings["CORRIDOR_MIN"]):
            faults.append(f"corridor of {corridor:.1f} um")
        return not faults, "; ".join(faults) or f"13 macros in rows M, F2, F1, F0, corridor {corridor:.1f} um"

    def supplies(self):
        missing = []
        for name, (master, status, x, y, orient) in self.design["components"].items():
            for pin in self.cells.get(master, {}).get("supplies", []):
                if (name, pin) not in self.design["supplied"] and ("*", pin) not in self.design["supplied"]:
                    missing.append(f"{name}/{pin}")
        ok = not missing
        return ok, f"{len(missing)} supply pins off the grid's nets" + (f", such as {missing[0]}" if missing else "")

    def pin_edges(self):
        faults = []
        llx, lly, urx, ury = self.core
        reach = 2 * self.halo
        for name, (master, x1, y1, x2, y2, orient, status) in self.macros.items():
            if orient == "N":
                strip = (x1, y1 - reach, x2, y1)
            elif orient == "FS":
                strip = (x1, y2, x2, y2 + reach)
            else:
                faults.append(f"{name} is turned {orient}, so its pins face no row")
                continue
            if strip[1] < lly - TOLERANCE or strip[3] > ury + TOLERANCE:
                faults.append(f"{name} faces the core edge")
                continue
            for other, m in self.macros.items():
                if other != name and overlap(strip, m[1:5]) > 1.0:
                    faults.append(f"{name} faces {other}")
        return not faults, "; ".join(faults) or "every macro's pin edge faces a channel"

    def keep_outs(self):
        faults = []
        blockages = self.design["blockages"]
        llx, lly, urx, ury = self.core
        for name, (master, x1, y1, x2, y2, orient, status) in self.macros.items():
            south = self.halo if orient == "N" else self.side_halo
            north = self.halo if orient == "FS" else self.side_halo
            ring = (max(x1 - self.side_halo, llx), max(y1 - south, lly),
                    min(x2 + self.side_halo, urx), min(y2 + north, ury))
            for px, py in sample_ring(ring, (x1, y1, x2, y2)):
                if not any(b[0] - 0.01 <= px <= b[2] + 0.01 and b[1] - 0.01 <= py <= b[3] + 0.01 for b in blockages):
                    faults.append(f"halo of {name} is open at ({px:.1f}, {py:.1f})")
                    break
        halos = [(m[1] - self.side_halo + TOLERANCE, m[2] - self.side_halo + TOLERANCE,
                  m[3] + self.side_halo - TOLERANCE, m[4] + self.side_halo - TOLERANCE) for m in self.macros.values()]
        intruders = 0
        for name, (master, status, x, y, orient) in self.design["components"].items():
            cell = self.cells.get(master)
            if not cell or cell["block"]:
                continue
            box = (x, y, x + cell["width"], y + cell["height"])
            if any(overlap(box, halo) > 0 for halo in halos):
                intruders += 1
        if intruders:
            faults.append(f"{intruders} cells inside macro halos")
        return not faults, "; ".join(faults) or f"{len(blockages)} keep-outs close every halo, no cell inside one"

    def pin_sides(self):
        faults = []
        die = self.design["die"]
        corridor_east = min(m[1] for m in self.macros.values() if m[0] == BANK)
        placed = 0
        for name, pin in self.design["pins"].items():
            if pin["use"] in ("POWER", "GROUND"):
                continue
            if pin["place"] is None:
                faults.append(f"{name} is not placed")
                continue
            placed += 1
            x, y = pin["place"]
            side = ("west" if abs(x - die[0]) < 1 else "east" if abs(x - die[2]) < 1
                    else "south" if abs(y - die[1]) < 1 else "north" if abs(y - die[3]) < 1 else "inside")
            if name.startswith("east_"):
                wanted = "east"
            elif name.startswith("reg_"):
                wanted = "north"
                if side == wanted and x > corridor_east:
                    faults.append(f"{name} lies east of the corridor")
            else:
                wanted = "west"
            if side != wanted:
                faults.append(f"{name} is on the {side} edge, wanted {wanted}")
            for layer in pin["layers"]:
                if layer not in SIGNAL_LAYERS[1:]:
                    faults.append(f"{name} is on {layer}")
        return not faults, "; ".join(faults[:6]) or f"{placed} pins on their interface's edge"

    def layers(self):
        faults = []
        if self.settings.get("MIN_ROUTING_LAYER") != "Metal2" or self.settings.get("MAX_ROUTING_LAYER") != "Metal5":
            faults.append("signal layers are not Metal2 to Metal5")
        for name, pin in self.design["pins"].items():
            if pin["use"] in ("POWER", "GROUND") and set(pin["layers"]) != {"TopMetal2"}:
                faults.append(f"supply pin {name} on {sorted(set(pin['layers']))}")
        boxes = [m[1:5] for m in self.macros.values()]
        counts = defaultdict(int)
        for net, layer, x1, y1, x2, y2 in self.design["wires"]:
            counts[layer] += 1
            if layer == "Metal5" and not any(b[0] - 1 <= min(x1, x2) and max(x1, x2) <= b[2] + 1
                                             and b[1] - 1 <= y1 <= b[3] + 1 for b in boxes):
                faults.append(f"{net} has a Metal5 strap outside the macros at ({x1:.1f}, {y1:.1f})")
            elif layer == "TopMetal1" and abs(x1 - x2) > 0.01:
                faults.append(f"{net} has a TopMetal1 strap that runs east to west")
            elif layer == "TopMetal2" and abs(y1 - y2) > 0.01:
                faults.append(f"{net} has a TopMetal2 strap that runs north to south")
            elif layer not in ("Metal1", "Metal5", "TopMetal1", "TopMetal2"):
                faults.append(f"{net} has a strap on {layer}")
        for layer in ("Metal1", "Metal5", "TopMetal1", "TopMetal2"):
            if not counts[layer]:
                faults.append(f"no grid on {layer}")
        summary = ", ".join(f"{layer} {counts[layer]}" for layer in sorted(counts))
        return not faults, "; ".join(faults[:6]) or f"signals Metal2 to Metal5, grid straps {summary}"

    def scan_chains(self):
        faults = []
        design = self.design
        components = design["components"]
        pin_net = {}
        loads = defaultdict(list)
        for net, terms in design["nets"].items():
            for inst, pin in terms:
                pin_net[(inst, pin)] = net
                loads[net].append((inst, pin))
        port_net = {name: pin["net"] for name, pin in design["pins"].items()}

        def reach(net, wanted_pin):
            found, ports, seen = [], [], set()
            queue = deque([net])
            while queue:
                net = queue.popleft()
                if net in seen:
                    continue
                seen.add(net)
                for inst, pin in loads[net]:
                    if inst == "PIN":
                        if pin.startswith("scan_out"):
                            ports.append(pin)
                        continue
                    output = repeater_output(components[inst][0])
                    if output and pin == "A":
                        queue.append(pin_net.get((inst, output)))
                    elif pin == wanted_pin:
                        found.append(inst)
            return found, ports

        def clock_port(inst):
            net = pin_net.get((inst, "CLK"))
            for _ in range(100):
                driver = None
                for load_inst, pin in loads.get(net, []):
                    if load_inst == "PIN":
                        if design["pins"][pin]["direction"] == "INPUT":
                            return pin
                        continue
                    master = components[load_inst][0]
                    if self.cells[master]["pins"].get(pin) == "OUTPUT":
                        driver = (load_inst, master)
                if driver is None:
                    return None
                inputs = [p for p, d in self.cells[driver[1]]["pins"].items()
                          if d == "INPUT" and (driver[0], p) in pin_net]
                source = "CLK" if "CLK" in inputs else inputs[0]
                net = pin_net[(driver[0], source)]
            return None

        # Spare flops stand outside the chains until a metal-only change uses one
        scan_flops = {n for n, c in components.items()
                      if c[0].startswith("sg13g2_sdf") and not n.startswith("spare_")}
        chain_count = int(self.settings["SCAN_CHAINS"])
        seen_flops = set()
        lengths = []
        for chain in range(chain_count):
            net = port_net.get(f"scan_in[{chain}]")
            order = []
            while True:
                flops, ports = reach(net, "SCD")
                if len(flops) + len(ports) != 1:
                    faults.append(f"chain {chain} forks or stops after {len(order)} flops")
                    break
                if ports:
                    if ports[0] != f"scan_out[{chain}]":
                        faults.append(f"chain {chain} ends on {ports[0]}")
                    break
                flop = flops[0]
                if flop in seen_flops:
                    faults.append(f"chain {chain} meets {flop} twice")
                    break
                seen_flops.add(flop)
                order.append(flop)
                net = pin_net.get((flop, "Q"))
            lengths.append(len(order))
            if not order:
                continue
            wanted_clock = "reg_clk" if chain == chain_count - 1 else "clk"
            strays = [f for f in order if clock_port(f) != wanted_clock]
            if strays:
                faults.append(f"chain {chain} holds {len(strays)} flops off {wanted_clock}, such as {strays[0]}")
            if "first_stage" in order[-1]:
                faults.append(f"chain {chain} ends on the synchronizer stage {order[-1]}")
        missing = scan_flops - seen_flops
        if missing:
            faults.append(f"{len(missing)} scan flops are in no chain")
        core = lengths[:-1]
        if core and max(core) - min(core) > 1:
            faults.append(f"clk chains are not balanced: {core}")
        enabled, ports = reach(port_net.get("scan_en"), "SCE")
        if scan_flops - set(enabled):
            faults.append(f"{len(scan_flops - set(enabled))} scan flops miss scan_en")
        return not faults, "; ".join(faults[:6]) or f"{chain_count} chains of {lengths} flops"


def repeater_output(master):
    for prefix, output in REPEATERS.items():
        if master.startswith(prefix):
            return output
    return None


def overlap(a, b):
    width = min(a[2], b[2]) - max(a[0], b[0])
    height = min(a[3], b[3]) - max(a[1], b[1])
    return width * height if width > 0 and height > 0 else 0.0


def sample_ring(ring, inner):
    points = []
    steps = 20
    for i in range(steps + 1):
        x = ring[0] + (ring[2] - ring[0]) * i / steps
        y = ring[1] + (ring[3] - ring[1]) * i / steps
        points += [(x, (ring[1] + inner[1]) / 2), (x, (inner[3] + ring[3]) / 2),
                   ((ring[0] + inner[0]) / 2, y), ((inner[2] + ring[2]) / 2, y)]
    return [p for p in points if not (inner[0] < p[0] < inner[2] and inner[1] < p[1] < inner[3])
            and ring[0] < p[0] < ring[2] and ring[1] < p[1] < ring[3]]


def netlist_area(path, cells):
    area = 0.0
    with open(path) as handle:
        for match in re.finditer(r"^\s*(sg13g2_\w+)\s+\S+\s*\(", handle.read(), re.M):
            cell = cells[match.group(1)]
            area += cell["width"] * cell["height"]
    return area


CHECKS = ["outline", "utilization", "placed", "supplies", "macro_rows", "pin_edges", "keep_outs", "pin_sides", "layers",
          "scan_chains"]


def run_checks(text, settings, cells, area, quiet=False):
    design = read_def(text)
    check = Check(design, settings, cells, area)
    results = {}
    for name in CHECKS:
        ok, message = getattr(check, name)()
        results[name] = ok
        if not quiet:
            log(f"check {name}: {'PASS' if ok else 'FAIL'}, {message}")
    return results


def grow_core(text):
    bottom = min(int(y) for y in re.findall(r"^ROW \S+ \S+ \S+ (\d+)", text, re.M))
    return re.sub(rf"^(ROW \S+ \S+ \S+ ){bottom} ", rf"\g<1>{bottom - 3780} ", text, flags=re.M)


def turn_macro(text):
    return re.sub(rf"(- \S+ {BANK} \+ FIXED \( \S+ \S+ \) )N ;", r"\1FS ;", text, count=1)


def move_pin(text):
    die_x = re.search(r"DIEAREA \( \S+ \S+ \) \( (\S+) ", text).group(1)
    return re.sub(r"(- west_valid \+ NET west_valid.*?\+ (?:PLACED|FIXED) \( )\S+", rf"\g<1>{die_x}", text, count=1, flags=re.S)


def open_halo(text):
    return re.sub(r"^\s*- PLACEMENT RECT .*?;\n", "", text, count=1, flags=re.M)


def break_chain(text):
    return re.sub(r" \( (\S+) SCD \)", " ", text, count=1)


MUTANTS = [
    ("a core one row taller", grow_core, "outline"),
    ("a bank turned", turn_macro, "macro_rows"),
    ("west_valid on the east edge", move_pin, "pin_sides"),
    ("one keep-out removed", open_halo, "keep_outs"),
    ("one chain cut", break_chain, "scan_chains"),
]


def main():
    parser = argparse.ArgumentParser(description="Hold a placed DEF to the floorplan and scan targets.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--netlist", required=True, help="synthesized netlist, for the starting utilization")
    parser.add_argument("--flow", default="flow", help="folder of the layout settings")
    parser.add_argument("--self-test", action="store_true", help="also show that damaged copies fail")
    args = parser.parse_args()

    settings = read_settings(args.flow)
    flow_home = os.environ["FLOW_HOME"]
    pdk_root = os.environ["PDK_ROOT"]
    lefs = [os.path.join(flow_home, PLATFORM_LEF, "sg13g2_stdcell.lef")]
    lefs += [os.path.join(pdk_root, SRAM_LEF, f"{name}.lef") for name in MACRO_COUNTS]
    log(f"reading {len(lefs)} LEF files")
    cells = read_lefs(lefs)
    log(f"reading {args.netlist}")
    area = netlist_area(args.netlist, cells)
    log(f"reading {args.def_file}")
    with open(args.def_file) as handle:
        text = handle.read()

    results = run_checks(text, settings, cells, area)
    failed = [name for name, ok in results.items() if not ok]
    if args.self_test:
        for label, damage, expected in MUTANTS:
            damaged = damage(text)
            if damaged == text:
                log(f"self-test: could not make a copy with {label}")
                failed.append(f"self-test {label}")
                continue
            result = run_checks(damaged, settings, cells, area, quiet=True)
            caught = not result[expected]
            log(f"self-test: a copy with {label} {'fails' if caught else 'PASSES'} {expected}")
            if not caught:
                failed.append(f"self-test {label}")
    log(f"floorplan check: {'FAIL ' + ', '.join(failed) if failed else 'PASS'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
