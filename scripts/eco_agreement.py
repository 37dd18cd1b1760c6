#!/usr/bin/env python3
"""ECO stage timing against sign-off"""

import argparse
import sys
from pathlib import Path


def log(text):
    print(text, flush=True)


def stage_paths(path):
    """Worst path into each endpoint through the changed nets, by check, as the stage lists them"""
    rows = {"setup": [], "hold": []}
    lines = Path(path).read_text().splitlines()
    if not lines or lines[0].split("\t") != ["check", "startpoint", "endpoint", "slack"]:
        raise SystemExit(f"eco-agreement: {path} has no path table")
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 4 or fields[0] not in rows:
            raise SystemExit(f"eco-agreement: {path}:{number} cannot be read: {line}")
        rows[fields[0]].append((fields[1], fields[2], float(fields[3])))
    return rows


def signoff_slacks(folder, mode, corner, side):
    """Sign-off's worst slack and startpoint at each endpoint of one mode and corner"""
    table = Path(folder) / "timing" / mode / corner / "sta.tsv"
    if not table.is_file():
        raise SystemExit(f"eco-agreement: {table} is missing")
    slacks = {}
    for line in table.read_text().splitlines():
        fields = line.split("\t")
        if fields[0] != "slack" or fields[1] != side:
            continue
        if len(fields) < 7:
            raise SystemExit(f"eco-agreement: {table} has a slack row that cannot be read: {line}")
        endpoint, slack, startpoint = fields[5], float(fields[4]), fields[6]
        if endpoint not in slacks or slack < slacks[endpoint][0]:
            slacks[endpoint] = (slack, startpoint)
    if not slacks:
        raise SystemExit(f"eco-agreement: {table} holds no {side} slack")
    return slacks


def compare(stage, signoff, count, tolerance):
    """Rows of the table and the number of paths that differ by more than the tolerance or that
    sign-off times by another startpoint"""
    rows = []
    faults = 0
    for check, side in (("setup", "max"), ("hold", "min")):
        paths = stage[check][:count[check]]
        if len(paths) < count[check]:
            raise SystemExit(f"eco-agreement: the stage lists {len(paths)} {check} paths, {count[check]} wanted")
        for startpoint, endpoint, slack in paths:
            found = signoff[side].get(endpoint)
            if found is None:
                rows.append((check, startpoint, endpoint, slack, None, None, "not timed by sign-off"))
                faults += 1
                continue
            difference = slack - found[0]
            note = ""
            if found[1] != startpoint:
                note = f"sign-off's worst from {found[1]}"
                faults += 1
            elif abs(difference) > tolerance:
                note = "over the tolerance"
                faults += 1
            rows.append((check, startpoint, endpoint, slack, found[0], difference, note))
    return rows, faults


def short(pin):
    return pin.replace("$_DFF_PP0_", "").replace("$_DFFE_PP_", "").replace("$_DFF_P_", "")


def table(rows):
    header = ("check", "startpoint", "endpoint", "stage (ns)", "sign-off (ns)", "difference (ns)")
    cells = [header]
    for check, startpoint, endpoint, slack, signed, difference, note in rows:
        cells.append((check, short(startpoint), short(endpoint) + (f" ({note})" if note else ""), f"{slack:+.4f}",
                      "" if signed is None else f"{signed:+.4f}",
                      "" if difference is None else f"{difference:+.4f}"))
    widths = [max(len(row[column]) for row in cells) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    for row in cells[1:]:
        lines.append("  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def self_test(stage, signoff, count, tolerance):
    """The comparison must fail where one stage slack is moved past the tolerance"""
    moved = {check: list(paths) for check, paths in stage.items()}
    startpoint, endpoint, slack = moved["setup"][0]
    moved["setup"][0] = (startpoint, endpoint, slack + 2 * tolerance)
    _, faults = compare(moved, signoff, count, tolerance)
    if faults == 0:
        raise SystemExit("eco-agreement: self-test FAIL, a slack moved by twice the tolerance passed")
    log(f"eco-agreement: self-test passed, a setup slack moved by {2 * tolerance:.3f} ns was found")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--stage", required=True, help="path table of the stage's timing report")
    parser.add_argument("--signoff", required=True, help="sign-off output folder of the same layout")
    parser.add_argument("--mode", default="func")
    parser.add_argument("--slow", default="slow_1p08V_125C")
    parser.add_argument("--fast", default="fast_1p32V_m40C")
    parser.add_argument("--setup", type=int, default=20, help="setup paths to compare, the worst first")
    parser.add_argument("--hold", type=int, default=5, help="hold paths to compare, the worst first")
    parser.add_argument("--tolerance", type=float, default=0.05, help="largest difference, ns")
    parser.add_argument("--out", help="file for the table")
    parser.add_argument("--self-test", action="store_true")
    args = parser.parse_args()

    stage = stage_paths(args.stage)
    log(f"eco-agreement: {len(stage['setup'])} setup and {len(stage['hold'])} hold paths from {args.stage}")
    signoff = {"max": signoff_slacks(args.signoff, args.mode, args.slow, "max"),
               "min": signoff_slacks(args.signoff, args.mode, args.fast, "min")}
    log(f"eco-agreement: {len(signoff['max'])} setup and {len(signoff['min'])} hold endpoints from {args.signoff}")
    count = {"setup": args.setup, "hold": args.hold}
    if args.self_test:
        self_test(stage, signoff, count, args.tolerance)
    rows, faults = compare(stage, signoff, count, args.tolerance)
    text = table(rows)
    print(text)
    if args.out:
        Path(args.out).write_text(text + "\n")
    worst = max(abs(row[5]) for row in rows if row[5] is not None)
    log(f"eco-agreement: {len(rows)} paths, the largest difference {worst:.4f} ns, {faults} apart")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
