#!/usr/bin/env python3
"""Clock-gate monitor on every bench run."""

import argparse
import json
import os
import re
import shlex
import subprocess
import sys

SUMMARY = re.compile(r"clock_gate_monitor: (\d+) of (\d+) gates checked, (\d+) mismatches")
GATE_LINE = re.compile(r"clock_gate_monitor: (\S+) open (\d+) of (\d+) clk cycles")


def parse_arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--simulator", required=True, help="command that compiles and runs a bench")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--files", nargs="+", required=True, help="file lists of the design and the bench")
    parser.add_argument("--out", required=True, help="folder for the logs")
    parser.add_argument("--gates", type=int, required=True, help="clock gates that the design holds")
    parser.add_argument("--shares", help="write the workload run's open share of each gate here")
    return parser.parse_args()


def main():
    arguments = parse_arguments()
    description = json.load(open(arguments.design))
    bench = description["bench"]
    period = description["clocks"][0]["period_ns"]
    os.makedirs(arguments.out, exist_ok=True)
    failures = []
    for plusargs in bench["plusargs"]:
        name = re.sub(r"[^A-Za-z0-9=,]+", "_", plusargs.replace("+", "").strip()).strip("_")
        log_path = os.path.join(arguments.out, f"{name}.log")
        command = shlex.split(arguments.simulator)
        for file_list in arguments.files:
            command += ["-f", file_list]
        command += ["--top", bench["top"], *shlex.split(plusargs), f"+period_ns={period}"]
        print(f"gate-monitor: {plusargs}", flush=True)
        with open(log_path, "w") as log:
            status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode
        text = open(log_path).read()
        summary = SUMMARY.findall(text)
        problems = []
        if status != 0:
            problems.append(f"exit {status}")
        if "BENCH PASS" not in text or "BENCH FAIL" in text:
            problems.append("no BENCH PASS")
        if len(summary) != 1:
            problems.append(f"{len(summary)} monitor summaries")
        else:
            checked, expected, mismatches = (int(value) for value in summary[0])
            if checked != arguments.gates or expected != arguments.gates:
                problems.append(f"{checked} of {expected} gates checked, the design has {arguments.gates}")
            if mismatches:
                problems.append(f"{mismatches} mismatches")
        for line in re.findall(r"^.*(?:ERROR|%Error).*$", text, re.M)[:5]:
            problems.append(line.strip())
        if problems:
            failures.append(plusargs)
            print(f"gate-monitor: {plusargs} FAIL: " + "; ".join(problems), flush=True)
        else:
            print(f"gate-monitor: {plusargs} pass, {summary[0][0]} gates, 0 mismatches", flush=True)
        if arguments.shares and "test=workload" in plusargs:
            rows = GATE_LINE.findall(text)
            if len(rows) != arguments.gates:
                failures.append(f"{plusargs} shares")
                print(f"gate-monitor: {len(rows)} gate lines in the workload run", flush=True)
            with open(arguments.shares, "w") as table:
                table.write("gate\topen_cycles\tclk_cycles\topen_pct\n")
                for gate, opened, cycles in rows:
                    table.write(f"{gate}\t{opened}\t{cycles}\t{100 * int(opened) / int(cycles):.2f}\n")
    if failures:
        print(f"gate-monitor: FAIL, {len(failures)} of {len(bench['plusargs'])} runs", flush=True)
        sys.exit(1)
    print(f"gate-monitor: PASS, {len(bench['plusargs'])} runs", flush=True)


if __name__ == "__main__":
    main()
