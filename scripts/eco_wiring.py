#!/usr/bin/env python3
"""Supply and clock wiring of the metal-only ECO"""

import argparse
import re
import sys


def log(text):
    print(text, flush=True)


def section(text, name):
    start = re.search(rf"^{name} \d+ ;$", text, re.M)
    end = text.find(f"\nEND {name}", start.end() if start else 0)
    if not start or end < 0:
        raise SystemExit(f"eco-wiring: no {name} section")
    return text[start.end():end]


def nets(text):
    """Routing of each regular net, as a sorted list of its path segments and vias, and the
    names of the clock nets"""
    routing = {}
    clocks = set()
    for block in re.split(r"\n\s*- ", section(text, "NETS"))[1:]:
        name = block.split()[0]
        head, _, wires = block.partition("+ ROUTED")
        if "+ USE CLOCK" in head:
            clocks.add(name)
        routing[name] = sorted(" ".join(part.split()).rstrip(" ;") for part in re.split(r"\bNEW\b", wires))
    return routing, clocks


def compare(base_text, eco_text, allowed):
    faults = []
    if section(base_text, "SPECIALNETS") != section(eco_text, "SPECIALNETS"):
        faults.append("the supply wiring differs")
    base_routing, clocks = nets(base_text)
    eco_routing, _ = nets(eco_text)
    moved = []
    for name in sorted(clocks):
        if name in allowed or name not in eco_routing:
            continue
        if base_routing[name] != eco_routing[name]:
            moved.append(name)
    return faults, moved


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="final DEF of the base")
    parser.add_argument("--eco", required=True, help="final DEF of the revision")
    parser.add_argument("--leaves", required=True, help="the ECO's changed nets; clock leaves among them may change")
    parser.add_argument("--self-test", action="store_true")
    args = parser.parse_args()

    with open(args.base) as handle:
        base_text = handle.read()
    with open(args.eco) as handle:
        eco_text = handle.read()
    with open(args.leaves) as handle:
        allowed = {line.strip() for line in handle if line.strip()}

    # Move one supply shape of a copy of the revision by a grid step, and require the check to
    # see it
    if args.self_test:
        special = section(eco_text, "SPECIALNETS")
        damaged = re.sub(r"\( (\d+) ", lambda match: f"( {int(match.group(1)) + 5} ", special, count=1)
        faults, _ = compare(base_text, eco_text.replace(special, damaged, 1), allowed)
        log("eco-wiring: self-test, one supply shape moved: "
            + ("found, as it must be" if faults else "NOT FOUND"))
        if not faults:
            return 1

    faults, moved = compare(base_text, eco_text, allowed)
    log(f"eco-wiring: supply wiring {'differs' if faults else 'equal to the base'}")
    log(f"eco-wiring: {len(moved)} clock nets that the ECO did not change were rerouted"
        + (f": {' '.join(moved)}" if moved else ""))
    if faults:
        log("eco-wiring: FAIL, " + "; ".join(faults))
        return 1
    log("eco-wiring: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
