#!/usr/bin/env python3
"""Signal pin order check"""

import argparse
import os
import re
import sys
import tempfile

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from pin_order import EDGES, DefError, read_pins  # noqa: E402

CASE_DEF = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases", "pin_order", "block.def")


class OrderError(Exception):
    pass


def log(text):
    print(text, flush=True)


def read_order(path):
    """Reference order as a list of pin names for each edge."""
    if not os.path.isfile(path):
        raise OrderError(f"{path} is missing")
    order = {edge: [] for edge in EDGES}
    seen = set()
    with open(path) as handle:
        for line_number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if line.startswith("#"):
                continue
            fields = line.split("\t")
            if len(fields) != 3 or fields[0] not in order:
                raise OrderError(f"{path}:{line_number}: cannot read '{line}'")
            try:
                float(fields[2])
            except ValueError:
                raise OrderError(f"{path}:{line_number}: '{fields[2]}' is not a position") from None
            if fields[1] in seen:
                raise OrderError(f"{path}:{line_number}: {fields[1]} is listed twice")
            seen.add(fields[1])
            order[fields[0]].append(fields[1])
    if not seen:
        raise OrderError(f"{path} lists no pins")
    return order


def compare(order, edges):
    """Faults of a DEF's pins, by edge and name, against the reference order."""
    faults = []
    placed = {name: edge for edge in EDGES for _, name in edges[edge]}
    listed = {name: edge for edge in EDGES for name in order[edge]}
    for name in sorted(set(listed) - set(placed)):
        faults.append(f"{name} is missing, it stands on the {listed[name]} edge in the reference")
    for name in sorted(set(placed) - set(listed)):
        faults.append(f"{name} on the {placed[name]} edge is not in the reference")
    for name in sorted(set(placed) & set(listed)):
        if placed[name] != listed[name]:
            faults.append(f"{name} stands on the {placed[name]} edge, the reference has it on the {listed[name]} edge")
    for edge in EDGES:
        along = [name for _, name in edges[edge] if listed.get(name) == edge]
        wanted = [name for name in order[edge] if placed.get(name) == edge]
        for index, (name, expected) in enumerate(zip(along, wanted)):
            if name != expected:
                faults.append(f"{edge} edge, pin {index + 1} of {len(wanted)}: {name} stands where the reference "
                              f"has {expected}")
                break
    return faults


def check(def_path, order_path):
    try:
        order = read_order(order_path)
        with open(def_path) as handle:
            edges = read_pins(handle.read())
    except (OSError, UnicodeDecodeError, DefError, OrderError) as error:
        log(f"pin order: FAIL {def_path}: {error}")
        return False
    faults = compare(order, edges)
    for edge in EDGES:
        if order[edge] or edges[edge]:
            log(f"pin order: {edge} edge, {len(edges[edge])} pins against {len(order[edge])} in the reference")
    for fault in faults:
        log(f"pin order: {fault}")
    passed = not faults
    log(f"pin order: {'PASS' if passed else 'FAIL'} {def_path}, {len(faults)} faults")
    return passed


def swap_pins(text, first, second):
    """The DEF text with the places of two pins exchanged."""
    spans = []
    for name in (first, second):
        match = re.search(r"^\s*- " + re.escape(name) + r" .*?\+ (?:PLACED|FIXED) \( (-?\d+ -?\d+) \)",
                          text, re.M | re.S)
        if not match:
            raise OrderError(f"pin {name} has no place to swap")
        spans.append((match.start(1), match.end(1), match.group(1)))
    (first_start, first_end, first_place), (second_start, second_end, second_place) = spans
    edits = sorted([(first_start, first_end, second_place), (second_start, second_end, first_place)], reverse=True)
    for start, end, place in edits:
        text = text[:start] + place + text[end:]
    return text


def write_order(path, text):
    edges = read_pins(text)
    with open(path, "w") as handle:
        handle.write("# self-test reference\n")
        for edge in EDGES:
            for position, name in edges[edge]:
                handle.write(f"{edge}\t{name}\t{position:.3f}\n")


def self_test(def_path, order_path):
    """Run the check on bad inputs built from the small case, and from the DEF under test."""
    with open(CASE_DEF) as handle:
        case = handle.read()
    extra_pin = ("    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL\n"
                 "      + PORT\n        + LAYER Metal3 ( -360 -100 ) ( 360 100 )\n"
                 "        + PLACED ( 360 60060 ) N ;\n")
    missing = re.sub(r"    - reg_ack .*?N ;\n", "", case, flags=re.S).replace("PINS 9 ;", "PINS 8 ;")
    cases = [
        ("the small case as written", case, True),
        ("west_data[0] and west_data[1] swapped", swap_pins(case, "west_data[0]", "west_data[1]"), False),
        ("clk and rst_n swapped", swap_pins(case, "clk", "rst_n"), False),
        ("east_data[1] moved to the west edge", case.replace("( 119640 31080 )", "( 360 60900 )"), False),
        ("reg_ack missing", missing, False),
        ("an extra pin scan_in[0]", case.replace("END PINS", extra_pin + "END PINS").replace("PINS 9 ;", "PINS 10 ;"),
         False),
        ("no PINS section", re.sub(r"^PINS.*END PINS\n", "", case, flags=re.M | re.S), False),
    ]
    passed = True
    with tempfile.TemporaryDirectory() as directory:
        case_order = os.path.join(directory, "order.tsv")
        write_order(case_order, case)
        runs = [(name, text, case_order, expected) for name, text, expected in cases]
        runs.append(("an unreadable reference", case, os.path.join(directory, "missing.tsv"), False))

        # Swap the two southmost or westmost pins of the reference's longest edge in the DEF under test
        if def_path:
            try:
                order = read_order(order_path)
                with open(def_path) as handle:
                    text = handle.read()
                edge = max(EDGES, key=lambda name: len(order[name]))
                first, second = order[edge][:2]
                runs.append((f"{os.path.basename(def_path)} with {first} and {second} swapped",
                             swap_pins(text, first, second), order_path, False))
            except (OSError, UnicodeDecodeError, OrderError) as error:
                log(f"pin order self-test: FAIL, no swapped copy of {def_path}: {error}")
                passed = False

        for number, (name, text, reference, expected) in enumerate(runs):
            path = os.path.join(directory, f"case_{number}.def")
            with open(path, "w") as handle:
                handle.write(text)
            log(f"pin order self-test: {name}, expecting {'PASS' if expected else 'FAIL'}")
            if check(path, reference) != expected:
                log(f"pin order self-test: FAIL, {name} gave the wrong result")
                passed = False
    log(f"pin order self-test: {'PASS' if passed else 'FAIL'}, {len(runs)} cases")
    return passed


def main():
    parser = argparse.ArgumentParser(description="Check that every signal pin of a DEF stands on the same edge and "
                                                 "in the same order along it as in a reference order.")
    parser.add_argument("def_file", nargs="?", help="DEF to check")
    parser.add_argument("--order", required=True, help="reference order, as scripts/pin_order.py writes it")
    parser.add_argument("--self-test", action="store_true",
                        help="first require failure on bad inputs, among them the DEF with two pins swapped")
    arguments = parser.parse_args()
    if not arguments.def_file and not arguments.self_test:
        parser.error("give a DEF, --self-test, or both")

    passed = True
    if arguments.self_test:
        passed = self_test(arguments.def_file, arguments.order)
    if arguments.def_file:
        passed = check(arguments.def_file, arguments.order) and passed
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
