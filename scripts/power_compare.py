#!/usr/bin/env python3
"""Power of two runs side by side, by gate group and by unit."""

import argparse
import csv
import re
import sys

# Register groups of the plan section Clock gating, by register name
GATE_GROUPS = [
    ("bank write data", r"u_chip_bank\.request_write_data$"),
    ("macro read data, banks", r"u_chip_bank\.u_sram\.read_data$"),
    ("macro read data, others", r"^u_(estimates|metrics|llrs|extrinsics)\.(a_|b_)?read_data$"),
    ("input write", r"^u_input\.(bank_write_address|bank_write_data|estimate_load_address|estimate_load_write_data)$"),
    ("spare word", r"^u_output\.spare_(data|last)$"),
    ("sequencer status", r"^u_sequencer\.(access_read_data|frame_count|error_count|last_latency|loading_stamp|"
                         r"decoding_stamp|control_enable|west_error)$"),
    ("estimator symbol", r"^u_estimator\.(estimate_write_data|estimate_previous|estimate_middle|weight_i|weight_q|"
                         r"held_i|held_q|decided_bits|decided_index|decided_sign)$"),
    ("finger words", r"u_finger\.(combiner_word|estimator_word|estimator_flip)$"),
    ("finger symbol", r"u_finger\.(decided_next_index|decided_next_sign|weight_next_i|weight_next_q|"
                      r"weight_current_i|weight_current_q|decided_current_index|decided_current_sign)$"),
]


def parse_arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", nargs=2, required=True, metavar=("GROUPS", "UNITS"))
    parser.add_argument("--after", nargs=2, required=True, metavar=("GROUPS", "UNITS"))
    parser.add_argument("--out", required=True)
    return parser.parse_args()


def read_rows(path):
    with open(path) as handle:
        rows = list(csv.DictReader(handle))
    if not rows:
        sys.exit(f"error: {path} has no rows")
    return rows


def gate_group(name):
    for label, pattern in GATE_GROUPS:
        if re.search(pattern, name):
            return label
    return "other flops"


def sum_groups(rows):
    totals = {}
    for row in rows:
        entry = totals.setdefault(gate_group(row["group"]), [0, 0.0, 0.0, 0.0])
        entry[0] += int(row["flops"])
        entry[1] += float(row["flop_mw"])
        entry[2] += float(row["clock_pin_mw"])
        entry[3] += float(row["tree_mw"])
    return totals


def main():
    arguments = parse_arguments()
    before = sum_groups(read_rows(arguments.before[0]))
    after = sum_groups(read_rows(arguments.after[0]))
    lines = ["Flop and clock tree power by gate group, before and after (mW, typical corner, workload)", "",
             f"{'group':<26} {'flops':>11}  {'flops mW':>13}  {'clock pins mW':>13}  {'tree mW':>13}  {'saving':>7}"]
    total_saving = 0.0
    for label in [label for label, _ in GATE_GROUPS] + ["other flops"]:
        old = before.get(label, [0, 0.0, 0.0, 0.0])
        new = after.get(label, [0, 0.0, 0.0, 0.0])
        saving = old[1] + old[3] - new[1] - new[3]
        total_saving += saving
        lines.append(f"{label:<26} {old[0]:>5}/{new[0]:<5}  {old[1]:>6.2f}/{new[1]:<6.2f}  {old[2]:>6.2f}/{new[2]:<6.2f}"
                     f"  {old[3]:>6.2f}/{new[3]:<6.2f}  {saving:>7.2f}")
    lines.append(f"{'flops and tree below them':<26} {'':>11}  {'':>13}  {'':>13}  {'':>13}  {total_saving:>7.2f}")
    lines += ["", "Power by unit, before and after (mW)", "",
              f"{'unit':<26} {'flops':>11}  {'flops mW':>13}  {'tree mW':>13}  {'macros mW':>13}"]
    units_before = {row["unit"]: row for row in read_rows(arguments.before[1])}
    units_after = {row["unit"]: row for row in read_rows(arguments.after[1])}
    for unit in units_before:
        old = units_before[unit]
        new = units_after.get(unit)
        if new is None:
            sys.exit(f"error: unit {unit} is missing after")
        lines.append(f"{unit:<26} {old['flops']:>5}/{new['flops']:<5}  "
                     f"{float(old['flop_mw']):>6.2f}/{float(new['flop_mw']):<6.2f}  "
                     f"{float(old['tree_mw']):>6.2f}/{float(new['tree_mw']):<6.2f}  "
                     f"{float(old['macro_mw']):>6.2f}/{float(new['macro_mw']):<6.2f}")
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
