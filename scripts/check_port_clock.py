#!/usr/bin/env python3
"""Port register clock check"""

import argparse
import os
import sys
import tempfile

# Latest an input port register's clock may arrive after the mean of its
# clock, in ns. A late output register only delays its output, which adds to
# the output's hold and takes from a setup that the port budget times.
LIMIT_NS = 0.030


class TableError(Exception):
    pass


def log(text):
    print(text, flush=True)


def number(text, path, line_number):
    try:
        return float(text)
    except ValueError:
        raise TableError(f"{path}:{line_number}: '{text}' is not a number") from None


def read_table(path):
    if not os.path.isfile(path):
        raise TableError(f"{path} is missing")
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines:
        raise TableError(f"{path} is empty")
    table = {"corner": None, "clocks": {}, "registers": []}
    ended = False
    for line_number, line in enumerate(lines, 1):
        fields = line.split("\t")
        kind = fields[0]
        if ended:
            raise TableError(f"{path}:{line_number}: line after the end")
        if kind == "corner" and line_number == 1 and len(fields) == 4:
            table["corner"] = fields[1]
        elif kind == "clock" and len(fields) == 6:
            count = number(fields[2], path, line_number)
            earliest, mean, latest = (number(value, path, line_number) for value in fields[3:6])
            if count < 1 or not earliest <= mean <= latest:
                raise TableError(f"{path}:{line_number}: clock {fields[1]} has no registers or a mean outside its spread")
            table["clocks"][fields[1]] = {"count": int(count), "min": earliest, "mean": mean, "max": latest}
        elif kind == "register" and len(fields) == 6:
            clock, direction, bus, name = fields[1:5]
            if direction not in ("in", "out"):
                raise TableError(f"{path}:{line_number}: direction '{direction}' is neither in nor out")
            table["registers"].append({"clock": clock, "direction": direction, "bus": bus, "name": name,
                                       "arrival": number(fields[5], path, line_number)})
        elif kind == "end" and len(fields) == 2:
            if number(fields[1], path, line_number) != line_number:
                raise TableError(f"{path}: the end line counts {fields[1]} lines, the table has {line_number}")
            ended = True
        else:
            raise TableError(f"{path}:{line_number}: cannot read '{line}'")
    if table["corner"] is None:
        raise TableError(f"{path} does not begin with its corner")
    if not ended:
        raise TableError(f"{path} is cut short before its end line")
    if not table["registers"]:
        raise TableError(f"{path} lists no port registers")
    for register in table["registers"]:
        if register["clock"] not in table["clocks"]:
            raise TableError(f"{path}: {register['name']} is on clock {register['clock']}, which has no mean")
    return table


def judge(table, limit, directions=("in",)):
    groups = {}
    late = []
    for register in table["registers"]:
        lateness = register["arrival"] - table["clocks"][register["clock"]]["mean"]
        key = (register["clock"], register["direction"], register["bus"])
        group = groups.setdefault(key, {"count": 0, "worst": None, "name": ""})
        group["count"] += 1
        if group["worst"] is None or lateness > group["worst"]:
            group["worst"] = lateness
            group["name"] = register["name"]
        # Compare in whole tenths of a picosecond, the table's resolution
        if register["direction"] in directions and round(lateness * 1e4) > round(limit * 1e4):
            late.append((lateness, register))
    return groups, sorted(late, key=lambda item: -item[0])


def check(path, limit):
    try:
        table = read_table(path)
    except TableError as error:
        log(f"port clock: FAIL {error}")
        return False
    corner = table["corner"]
    groups, late = judge(table, limit)
    for clock, spread in sorted(table["clocks"].items()):
        log(f"port clock: {corner} corner, {clock}: {spread['count']} registers, "
            f"{spread['min']:.3f} to {spread['max']:.3f} ns, mean {spread['mean']:.3f}")
    log(f"  {'clock':<8} {'port':<16} {'regs':>4} {'latest (ps)':>11} {'margin (ps)':>11}  latest register")
    for (clock, direction, bus), group in sorted(groups.items()):
        log(f"  {clock:<8} {direction + ' ' + bus:<16} {group['count']:>4} {group['worst'] * 1e3:>+11.1f} "
            f"{(limit - group['worst']) * 1e3:>+11.1f}  {group['name']}")
    for lateness, register in late:
        log(f"port clock: {register['name']} ({register['direction']} {register['bus']}, {register['clock']}) "
            f"arrives {lateness * 1e3:.1f} ps after the mean at the {corner} corner, over the {limit * 1e3:.0f} ps limit")
    passed = not late
    log(f"port clock: {'PASS' if passed else 'FAIL'} {path}, {len(table['registers'])} registers by port, "
        f"{len(late)} late")
    return passed


# Release 1.2's case at the fast corner: west_data[50]'s register 68 ps after the mean
CASE_LINES = [
    "corner\tfast\tself-test\tself-test",
    "clock\tclk\t7101\t1.0210\t1.0720\t1.1400",
    "clock\treg_clk\t123\t0.1480\t0.1540\t0.1610",
    "register\tclk\tin\twest_data\tu_input.beat_data[49]$_DFF_P_\t1.0610",
    "register\tclk\tin\twest_data\tu_input.beat_data[50]$_DFF_P_\t1.1400",
    "register\tclk\tout\teast_data\tu_output.east_data[0]$_DFFE_PP0P_\t1.0650",
    "register\treg_clk\tin\treg_wdata\tu_register_port.access_write_data[0]$_DFFE_PP_\t0.1590",
]


def case_table(directory, name, lines):
    path = os.path.join(directory, name)
    with open(path, "w") as handle:
        handle.write("\n".join(lines + [f"end\t{len(lines) + 1}"]) + "\n")
    return path


def self_test(limit):
    results = []
    with tempfile.TemporaryDirectory() as directory:
        sound = [line.replace("\t1.1400", "\t1.0900") if "beat_data[50]" in line else line for line in CASE_LINES]
        cut = os.path.join(directory, "cut_short.tsv")
        with open(cut, "w") as handle:
            handle.write("\n".join(CASE_LINES) + "\n")
        garbled = [line.replace("1.1400", "1.14O0") if "beat_data[50]" in line else line for line in CASE_LINES]
        cases = [
            ("the same table with the register 18 ps late", case_table(directory, "sound.tsv", sound), True),
            ("one port register 68 ps late", case_table(directory, "late.tsv", CASE_LINES), False),
            ("an output register 68 ps late, which the rule leaves free",
             case_table(directory, "output_late.tsv", [line.replace("\t1.0650", "\t1.1400") for line in sound]), True),
            ("a missing table", os.path.join(directory, "missing.tsv"), False),
            ("a table cut short", cut, False),
            ("an arrival that is no number", case_table(directory, "garbled.tsv", garbled), False),
        ]
        for label, path, expected in cases:
            log(f"port clock: self-test, {label}")
            outcome = check(path, limit)
            right = outcome == expected
            log(f"port clock: self-test, {label}: {'passes' if outcome else 'fails'}, "
                f"{'as it must' if right else 'WRONGLY'}")
            results.append(right)
    return all(results)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("tables", nargs="*", help="port register tables, one for each corner")
    parser.add_argument("--limit", type=float, default=LIMIT_NS, help="latest arrival after the mean, in ns")
    parser.add_argument("--self-test", action="store_true", help="first show that bad tables fail")
    args = parser.parse_args()
    if not args.tables and not args.self_test:
        parser.error("no table given")

    passed = True
    if args.self_test:
        tested = self_test(args.limit)
        log(f"port clock: self-test {'PASS' if tested else 'FAIL'}")
        passed = passed and tested
    for path in args.tables:
        passed = check(path, args.limit) and passed
    log(f"port clock: {'PASS' if passed else 'FAIL'}")
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
