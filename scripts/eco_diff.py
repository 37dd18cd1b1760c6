#!/usr/bin/env python3
"""ECO netlist difference"""

import argparse
import hashlib
import itertools
import json
import os
import random
import re
import sys

KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
LIBERTY = [
    f"{KIT}/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib",
    f"{KIT}/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib",
    f"{KIT}/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib",
    f"{KIT}/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib",
    f"{KIT}/sg13g2_sram/lib/RM_IHPSG13_2P_256x16_c2_bm_bist_slow_1p08V_125C.lib",
]
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?|\d+'[bhd][0-9a-fA-FxXzZ]+|\d+|[(),;.{}\[\]:]|\S")


def log(text):
    print(text, flush=True)


class Cell:
    """Pins, directions and functions of a library cell"""

    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}
        self.buses = {}
        self.register = None
        self.gate = False
        self.sequential = False


def read_liberty(paths):
    cells = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
            cell = Cell(match.group(1))
            body = group_body(text, match.end() - 1)
            buses = {}
            for bus in re.finditer(r"\bbus\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                bus_body = group_body(body, bus.end() - 1)
                width = re.search(r"bus_type\s*:\s*\"?(\w+)\"?", bus_body).group(1)
                size = re.search(r"type\s*\(\s*\"?" + width + r"\"?\s*\)\s*\{[^}]*bit_width\s*:\s*(\d+)", text)
                direction = re.search(r"direction\s*:\s*\"?(\w+)\"?", bus_body).group(1)
                buses[bus.group(1)] = (int(size.group(1)) if size else 1, direction)
            cell.buses = {name: width for name, (width, _) in buses.items()}
            for name, (width, direction) in buses.items():
                for bit in range(width):
                    pin = f"{name}[{bit}]"
                    if direction == "output":
                        cell.outputs[pin] = None
                    else:
                        cell.inputs.append(pin)
            for pin in re.finditer(r"\bpin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)\s*\{", body):
                pin_body = group_body(body, pin.end() - 1)
                direction = re.search(r"direction\s*:\s*\"?(\w+)\"?", pin_body)
                if not direction or direction.group(1) == "internal":
                    continue
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_body)
                if direction.group(1) == "output":
                    cell.outputs[pin.group(1)] = function.group(1) if function else None
                elif pin.group(1) not in cell.inputs:
                    cell.inputs.append(pin.group(1))
            flop = re.search(r"\bff\s*\([^)]*\)\s*\{", body)
            if flop:
                flop_body = group_body(body, flop.end() - 1)
                cell.register = tuple(re.findall(r"(\w+)\s*:\s*\"([^\"]*)\"", flop_body))
            cell.gate = "clock_gating_integrated_cell" in body
            cell.sequential = bool(flop) or "latch" in body or cell.gate \
                or "statetable" in body or not cell.outputs or any(f is None for f in cell.outputs.values())
            cells[cell.name] = cell
    return cells


def group_body(text, brace):
    depth = 0
    for index in range(brace, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[brace + 1:index]
    raise SystemExit("eco-diff: unbalanced Liberty group")


def db_name(token):
    """Name as the layout database keeps it: escaped names have their brackets escaped"""
    if token.startswith("\\"):
        return token[1:].replace("[", "\\[").replace("]", "\\]")
    return token


class Netlist:
    """Flat gate-level netlist: instances with their pin connections"""

    def __init__(self, path, cells):
        self.path = path
        self.ports = {}
        self.instances = {}
        self.drivers = {}
        self.loads = {}
        with open(path) as handle:
            text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", handle.read(), flags=re.S)
        tokens = TOKEN.findall(text)
        position = tokens.index("module")
        position = tokens.index(";", position) + 1
        while tokens[position] != "endmodule":
            end = tokens.index(";", position)
            statement = tokens[position:end]
            position = end + 1
            keyword = statement[0]
            if keyword in ("input", "output", "inout"):
                self.declare(statement)
            elif keyword in ("wire", "reg", "assign", "supply0", "supply1"):
                if keyword == "assign":
                    raise SystemExit(f"eco-diff: {path} holds an assign statement, which is not handled")
            else:
                self.instance(statement, cells)

    def declare(self, statement):
        direction = statement[0]
        rest = statement[1:]
        if rest and rest[0] == "wire":
            rest = rest[1:]
        width = None
        if rest[0] == "[":
            width = (int(rest[1]), int(rest[3]))
            rest = rest[5:]
        for name in [token for token in rest if token != ","]:
            if width:
                low, high = min(width), max(width)
                for bit in range(low, high + 1):
                    self.ports[f"{name}[{bit}]"] = direction
            else:
                self.ports[db_name(name)] = direction

    def instance(self, statement, cells):
        master, name = statement[0], db_name(statement[1])
        if master not in cells:
            raise SystemExit(f"eco-diff: {self.path}: no Liberty cell {master}")
        cell = cells[master]
        pins = {}
        index = statement.index("(") + 1
        while index < len(statement) - 1:
            if statement[index] != ".":
                index += 1
                continue
            pin = statement[index + 1]
            close = index + 3
            depth = 1
            while depth:
                if statement[close] == "(":
                    depth += 1
                elif statement[close] == ")":
                    depth -= 1
                close += 1
            nets = [token for token in statement[index + 3:close - 1] if token not in ("{", "}", ",")]
            if pin in cell.buses:
                width = cell.buses[pin]
                if len(nets) != width:
                    raise SystemExit(f"eco-diff: {name}.{pin} has {len(nets)} bits, not {width}")
                for offset, net in enumerate(nets):
                    pins[f"{pin}[{width - 1 - offset}]"] = db_name(net)
            elif len(nets) == 1:
                pins[pin] = db_name(nets[0])
            elif nets:
                raise SystemExit(f"eco-diff: {name}.{pin} joins several nets")
            index = close
        self.instances[name] = (master, pins)
        for pin, net in pins.items():
            if pin in cell.outputs:
                self.drivers[net] = (name, pin)
            else:
                self.loads.setdefault(net, []).append((name, pin))


class Simulator:
    """Random simulation on shared leaves: ports, register and macro outputs, each drawn from its
    own name, so that any set of netlists sees the same values. Nets are compared by a digest of
    their values over all patterns, and by that of the inverse."""

    CHUNK_BITS = 16384
    ONES_SHARE = (0.5, 0.5, 0.25, 0.75, 0.5, 0.125, 0.875, 0.5)

    def __init__(self, cells, seed):
        self.cells = cells
        self.seed = seed
        self.compiled = {}
        self.digests = {}
        self.ones = {}
        self.patterns = self.CHUNK_BITS * len(self.ONES_SHARE)

    def function(self, master, pin):
        key = (master, pin)
        if key not in self.compiled:
            cell = self.cells[master]
            expression = cell.outputs[pin].replace("!", "~").replace("*", "&").replace("+", "|")
            self.compiled[key] = eval(f"lambda {', '.join(cell.inputs)}: {expression}", {"__builtins__": {}})
        return self.compiled[key]

    def leaf(self, chunk, key):
        generator = random.Random(f"{self.seed}:{chunk}:{key}")
        share = self.ONES_SHARE[chunk]
        bits = self.CHUNK_BITS
        draws = 1 if share == 0.5 else 2 if share in (0.25, 0.75) else 3
        value = (1 << bits) - 1
        for _ in range(draws):
            value &= generator.getrandbits(bits)
        if share > 0.5:
            value ^= (1 << bits) - 1
        return value

    def run(self, netlists):
        chunk_mask = (1 << self.CHUNK_BITS) - 1
        sys.setrecursionlimit(200000)
        hashes = {}
        for chunk in range(len(self.ONES_SHARE)):
            leaves = {}
            for tag, netlist in netlists.items():
                values = {}

                def leaf(key):
                    if key not in leaves:
                        leaves[key] = self.leaf(chunk, key)
                    return leaves[key]

                def value(net):
                    if net in values:
                        if values[net] is None:
                            values[net] = leaf(("loop", tag, net))
                        return values[net]
                    values[net] = None
                    if netlist.ports.get(net) == "input":
                        result = leaf(("port", net))
                    elif net not in netlist.drivers:
                        result = leaf(("open", tag, net))
                    else:
                        name, pin = netlist.drivers[net]
                        master, pins = netlist.instances[name]
                        cell = self.cells[master]
                        if cell.sequential or cell.outputs[pin] is None:
                            result = leaf(("out", name, pin))
                        else:
                            result = self.function(master, pin)(*[value(pins[p]) if p in pins else 0
                                                                  for p in cell.inputs]) & chunk_mask
                    values[net] = result
                    return result

                for net in dict.fromkeys([*netlist.drivers, *netlist.loads, *netlist.ports]):
                    result = value(net)
                    key = (tag, net)
                    if chunk == 0:
                        hashes[key] = (hashlib.blake2b(digest_size=16), hashlib.blake2b(digest_size=16))
                        self.ones[key] = 0
                    hashes[key][0].update(result.to_bytes(self.CHUNK_BITS // 8, "little"))
                    hashes[key][1].update((result ^ chunk_mask).to_bytes(self.CHUNK_BITS // 8, "little"))
                    self.ones[key] += result.bit_count()
        for key, (plain, inverted) in hashes.items():
            self.digests[key] = (plain.digest(), inverted.digest())

    def digest(self, tag, net):
        return self.digests[(tag, net)][0]

    def inverse(self, tag, net):
        return self.digests[(tag, net)][1]

    def rich(self, tag, net, least):
        ones = self.ones[(tag, net)]
        return least <= ones <= self.patterns - least


def peer_order(name, other):
    """Sort key that puts registers of the same word, and the nearest bits, first"""
    stem, index = re.match(r"(.*?)(?:\\\[(\d+)\\\])?(\$.*)?$", name).group(1, 2)
    other_stem, other_index = re.match(r"(.*?)(?:\\\[(\d+)\\\])?(\$.*)?$", other).group(1, 2)
    distance = abs(int(index) - int(other_index)) if index and other_index else 0
    return (stem != other_stem, distance, other)


def registers(netlist, cells):
    """Flops and clock gates, whose inputs are the ends of the logic that an ECO changes"""
    return {name: (master, pins) for name, (master, pins) in netlist.instances.items()
            if cells[master].register or cells[master].gate}


class Copier:
    """Copies the ECO netlist's logic behind a net into the layout, reusing every net that the
    layout already has: the same function of the same leaves, or its inverse behind a new
    inverter. Matches rest on the simulation; the equivalence check proves the result."""

    def __init__(self, cells, simulator, eco, layout, new_registers, least, prefix):
        self.cells = cells
        self.sim = simulator
        self.eco = eco
        self.layout = layout
        self.new_registers = set(new_registers)
        self.least = least
        self.prefix = prefix
        self.rows = []
        self.made = {}
        self.new_cells = {}
        self.counter = itertools.count()

        # Index the layout's nets by their values, taking the net next to the driver where
        # buffers repeat it. Nets that are nearly constant over the patterns are left out.
        self.layout_net = {}
        self.layout_inverse = {}
        for repeat in (False, True):
            for net in list(layout.ports) + list(layout.drivers):
                if self.buffered(net) != repeat or not simulator.rich("layout", net, least):
                    continue
                self.layout_net.setdefault(simulator.digest("layout", net), net)
                self.layout_inverse.setdefault(simulator.inverse("layout", net), net)

    def buffered(self, net):
        driver = self.layout.drivers.get(net)
        if not driver:
            return False
        cell = self.cells[self.layout.instances[driver[0]][0]]
        return not cell.sequential and cell.outputs[driver[1]] == "A"

    def new_cell(self, master):
        index = next(self.counter)
        name = f"{self.prefix}cell_{index}"
        self.new_cells[name] = master
        self.rows.append(("cell", name, master))
        return name, f"new:{self.prefix}net_{index}"

    def reference(self, net):
        if net in self.made:
            return self.made[net]
        driver = self.eco.drivers.get(net)
        master = self.eco.instances[driver[0]][0] if driver else None
        function = self.cells[master].outputs[driver[1]] if driver else None
        rich = self.sim.rich("eco", net, self.least)
        digest = self.sim.digest("eco", net)
        if function in ("0", "1"):
            ref = f"const:{function}"
        elif rich and digest in self.layout_net:
            ref = f"net:{self.layout_net[digest]}"
        elif rich and digest in self.layout_inverse:
            name, ref = self.new_cell("sg13g2_inv_1")
            self.rows.append(("connect", name, "Y", ref))
            self.rows.append(("connect", name, "A", f"net:{self.layout_inverse[digest]}"))
        elif self.eco.ports.get(net) == "input":
            ref = f"port:{net}"
        elif not driver:
            raise SystemExit(f"eco-diff: the ECO reads the undriven net {net}")
        elif self.cells[master].sequential or function is None:
            name, pin = driver
            if name in self.new_registers:
                ref = f"new:{net}"
            elif name in self.layout.instances:
                ref = f"pin:{name}:{pin}"
            else:
                raise SystemExit(f"eco-diff: the layout has no {name}, which the ECO reads")
        else:
            pins = self.eco.instances[driver[0]][1]
            name, ref = self.new_cell(master)
            self.rows.append(("connect", name, driver[1], ref))
            for pin in self.cells[master].inputs:
                if pin in pins:
                    self.rows.append(("connect", name, pin, self.reference(pins[pin])))
        self.made[net] = ref
        return ref


def patched_netlist(layout, rows, cells):
    """The layout netlist with the patch applied, for the check by simulation"""
    patched = Netlist.__new__(Netlist)
    patched.path = "patched"
    patched.ports = dict(layout.ports)
    patched.instances = {name: (master, dict(pins)) for name, (master, pins) in layout.instances.items()}
    constants = {}
    for row in rows:
        if row[0] == "cell":
            patched.instances[row[1]] = (row[2], {})
        elif row[0] == "register" and row[2] == "new":
            patched.instances[row[1]] = (row[3], {})
    for row in rows:
        if row[0] != "connect":
            continue
        name, pin, ref = row[1], row[2], row[3]
        kind, _, rest = ref.partition(":")
        if kind in ("net", "new", "port"):
            net = rest
        elif kind == "pin":
            instance, _, instance_pin = rest.rpartition(":")
            net = patched.instances[instance][1].get(instance_pin)
            if net is None:
                net = f"{instance}/{instance_pin}"
                patched.instances[instance][1][instance_pin] = net
        else:
            net = f"eco_constant_{rest}"
            if rest not in constants:
                tie = "sg13g2_tiehi" if rest == "1" else "sg13g2_tielo"
                patched.instances[f"eco_tie_{rest}"] = (tie, {"L_HI" if rest == "1" else "L_LO": net})
                constants[rest] = net
        patched.instances[name][1][pin] = net
    patched.drivers = {}
    patched.loads = {}
    for name, (master, pins) in patched.instances.items():
        for pin, net in pins.items():
            if pin in cells[master].outputs:
                if net in patched.drivers and patched.drivers[net][0] != name:
                    raise SystemExit(f"eco-diff: the patch gives {net} a second driver, {name}")
                patched.drivers[net] = (name, pin)
            else:
                patched.loads.setdefault(net, []).append((name, pin))
    return patched


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="synthesized netlist of the base")
    parser.add_argument("--eco", required=True, help="synthesized netlist of the ECO")
    parser.add_argument("--layout", required=True, help="netlist of the routed base layout")
    parser.add_argument("--out", required=True, help="folder for the patch and its summary")
    parser.add_argument("--prefix", default="eco_", help="start of the names of the patch's cells and nets")
    parser.add_argument("--renamed", help="cell listing of an earlier ECO on the layout, whose new flops "
                        "stand on spares of other names: lines of spare, 'flop' and register")
    parser.add_argument("--seed", default="1")
    parser.add_argument("--self-test", action="store_true",
                        help="also require a damaged copy of the patch to fail the check")
    parser.add_argument("--least", type=int, default=64,
                        help="fewest ones and zeros of a net that may be matched by its values alone")
    args = parser.parse_args()

    # Read the three netlists
    cells = read_liberty(LIBERTY)
    netlists = {}
    for tag, path in (("base", args.base), ("eco", args.eco), ("layout", args.layout)):
        netlists[tag] = Netlist(path, cells)
        log(f"eco-diff: {tag}: {len(netlists[tag].instances)} instances in {path}")
    base, eco, layout = netlists["base"], netlists["eco"], netlists["layout"]

    # Give the earlier ECO's new flops their register names, and keep the spares' names for the patch
    spare_of = {}
    if args.renamed:
        with open(args.renamed) as handle:
            for line in handle:
                fields = line.split()
                if len(fields) == 3 and fields[1] == "flop":
                    spare_of[fields[2]] = fields[0]
        for name, spare in spare_of.items():
            if spare not in layout.instances:
                raise SystemExit(f"eco-diff: the layout has no {spare}, which {args.renamed} names for {name}")
            master, pins = layout.instances.pop(spare)
            layout.instances[name] = (master, pins)
            for pin, net in pins.items():
                if layout.drivers.get(net) == (spare, pin):
                    layout.drivers[net] = (name, pin)
                else:
                    layout.loads[net] = [(name, load_pin) if load == spare else (load, load_pin)
                                         for load, load_pin in layout.loads[net]]
        log(f"eco-diff: {len(spare_of)} flops of the earlier ECO named after their registers")

    # Stop where the layout was not built from the base netlist
    base_registers = registers(base, cells)
    missing = sorted(set(base_registers) - set(layout.instances))
    if missing:
        raise SystemExit(f"eco-diff: the layout lacks {len(missing)} registers of the base netlist, such as "
                         f"{missing[0]}, so it is older than the netlist: rebuild the base layout first")

    # Simulate them on the same random leaves
    simulator = Simulator(cells, args.seed)
    simulator.run(netlists)
    log(f"eco-diff: {simulator.patterns} random patterns on every netlist")

    # Compare the inputs of every register between the two syntheses
    eco_registers = registers(eco, cells)
    changed = {}
    new = []
    for name, (master, pins) in sorted(eco_registers.items()):
        if name not in base_registers:
            new.append(name)
            continue
        base_master, base_pins = base_registers[name]
        if cells[master].register != cells[base_master].register:
            raise SystemExit(f"eco-diff: {name} changes its kind of flop ({base_master} to {master})")
        differing = [pin for pin in cells[master].inputs if pin in pins
                     if pin not in base_pins
                     or simulator.digest("eco", pins[pin]) != simulator.digest("base", base_pins[pin])]
        if differing:
            changed[name] = differing
    dropped = sorted(set(base_registers) - set(eco_registers))
    log(f"eco-diff: {len(changed)} registers and clock gates with other inputs, {len(new)} new, "
        f"{len(dropped)} dropped")
    if dropped:
        raise SystemExit(f"eco-diff: the ECO drops registers, such as {dropped[0]}, which is not handled")
    for name, pins in sorted(changed.items()):
        if "CLK" in pins:
            raise SystemExit(f"eco-diff: {name} changes its clock, which the frozen tree cannot follow")
        if name not in layout.instances:
            raise SystemExit(f"eco-diff: the layout has no register {name}")

    # New registers take their output nets from the ECO netlist
    copier = Copier(cells, simulator, eco, layout, new, args.least, args.prefix)
    for name in new:
        master, pins = eco_registers[name]
        copier.rows.append(("register", name, "new", master))
        for pin, net in pins.items():
            if pin == "CLK":
                peers = [load for load, load_pin in eco.loads.get(net, [])
                         if load_pin == "CLK" and load in base_registers and cells[eco.instances[load][0]].register]
                if not peers:
                    raise SystemExit(f"eco-diff: no base register shares the clock of {name}")
                copier.rows.append(("clock", name, min(peers, key=lambda peer: peer_order(name, peer))))
            elif pin in cells[master].outputs:
                if net in layout.drivers or net in layout.loads:
                    raise SystemExit(f"eco-diff: the layout already has a net {net}")
                copier.made[net] = f"new:{net}"
                copier.rows.append(("connect", name, pin, f"new:{net}"))

    # Copy the cones behind the changed and new register pins
    for name in new:
        master, pins = eco_registers[name]
        for pin in cells[master].inputs:
            if pin != "CLK" and pin in pins:
                copier.rows.append(("connect", name, pin, copier.reference(pins[pin])))
    for name, pins in sorted(changed.items()):
        copier.rows.append(("register", name, "changed", eco_registers[name][0]))
        for pin in pins:
            copier.rows.append(("connect", name, pin, copier.reference(eco_registers[name][1][pin])))

    # Check the patched layout against the ECO netlist, every register pin and output
    def differences(rows):
        patched = patched_netlist(layout, rows, cells)
        simulator.run({"eco": eco, "patched": patched})
        wrong = []
        for name, (master, pins) in eco_registers.items():
            for pin, net in pins.items():
                if pin == "CLK" and name in new or pin in cells[master].outputs:
                    continue
                if simulator.digest("eco", net) != simulator.digest("patched", patched.instances[name][1][pin]):
                    wrong.append(f"{name}/{pin}")
        for port, direction in eco.ports.items():
            if direction == "output" and not port.startswith("scan_out"):
                if simulator.digest("eco", port) != simulator.digest("patched", port):
                    wrong.append(port)
        return wrong

    wrong = differences(copier.rows)
    if wrong:
        raise SystemExit(f"eco-diff: the patched layout differs from the ECO netlist at {len(wrong)} pins, "
                         f"such as {wrong[0]}")
    log(f"eco-diff: the patched layout equals the ECO netlist at every register pin and output "
        f"over {simulator.patterns} patterns")

    # Feed one copied gate twice from the same net, and require the check to see it
    if args.self_test:
        damaged = list(copier.rows)
        inputs = {}
        for index, row in enumerate(damaged):
            if row[0] == "connect" and row[1] in copier.new_cells and row[2] in cells[copier.new_cells[row[1]]].inputs:
                inputs.setdefault(row[1], []).append(index)
        for name, indexes in inputs.items():
            if len({damaged[index][3] for index in indexes}) > 1:
                first, second = indexes[0], indexes[1]
                damaged[first] = damaged[first][:3] + (damaged[second][3],)
                break
        caught = differences(damaged)
        log(f"eco-diff: self-test, {name} fed twice from one net: "
            + (f"found at {len(caught)} pins, as it must be" if caught else "NOT FOUND"))
        if not caught:
            return 1

    # Write the patch and its summary, with the layout's names of the earlier ECO's flops
    def layout_name(name):
        return spare_of.get(name, name)

    def layout_reference(ref):
        kind, _, rest = ref.partition(":")
        if kind != "pin":
            return ref
        instance, _, pin = rest.rpartition(":")
        return f"pin:{layout_name(instance)}:{pin}"

    rows = []
    for row in copier.rows:
        if row[0] == "register" and row[2] == "changed":
            row = (row[0], layout_name(row[1])) + tuple(row[2:])
        elif row[0] == "connect":
            row = (row[0], layout_name(row[1]), row[2], layout_reference(row[3]))
        elif row[0] == "clock":
            row = (row[0], row[1], layout_name(row[2]))
        rows.append(row)
    os.makedirs(args.out, exist_ok=True)
    by_master = {}
    for master in copier.new_cells.values():
        by_master[master] = by_master.get(master, 0) + 1
    references = [row[3] for row in copier.rows if row[0] == "connect"]
    summary = {
        "patterns": simulator.patterns,
        "changed_registers": {name: pins for name, pins in sorted(changed.items())},
        "new_registers": new,
        "copied_cells": len(copier.new_cells),
        "copied_by_master": dict(sorted(by_master.items())),
        "layout_nets_read": len({ref for ref in references if ref.startswith(("net:", "pin:", "port:"))}),
        "constant_pins": sum(1 for ref in references if ref.startswith("const:")),
    }
    with open(os.path.join(args.out, "summary.json"), "w") as handle:
        json.dump(summary, handle, indent=2)
        handle.write("\n")
    # The patch last, under a temporary name until it is complete, since the build takes it as
    # the stage's output
    with open(os.path.join(args.out, "patch.tsv.part"), "w") as handle:
        for row in rows:
            handle.write("\t".join(row) + "\n")
    os.replace(os.path.join(args.out, "patch.tsv.part"), os.path.join(args.out, "patch.tsv"))
    for name, pins in sorted(changed.items()):
        log(f"  changed {name} ({' '.join(pins)})")
    for name in new:
        log(f"  new     {name}")
    log(f"eco-diff: {len(copier.new_cells)} cells to copy, {summary['layout_nets_read']} layout nets read, "
        f"{summary['constant_pins']} constant pins; patch written to {args.out}/patch.tsv")
    return 0


if __name__ == "__main__":
    sys.exit(main())
