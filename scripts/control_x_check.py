#!/usr/bin/env python3
"""Control outputs after reset, in four states"""

import argparse
import os
import shlex
import subprocess
import sys

BENCH = "tb/xcheck/control_x_tb.sv"
TOP = "control_x_tb"
MODELS = "tb/kit_models.f"
TIMEOUT_S = 900
BROKEN_FILE = "output_unit.sv"
BROKEN_LINE = "      east_valid <= 1'b0;\n"


def log(text):
    print(text, flush=True)


def simulate(simulator, sources, log_path, plusargs):
    command = shlex.split(simulator) + ["-f", MODELS] + sources + [BENCH, "--top", TOP] + plusargs
    lines = []
    with open(log_path, "w") as log_file:
        log_file.write(" ".join(command) + "\n")
        try:
            process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        except OSError as error:
            log(f"xcheck: cannot start the simulator: {error}")
            return 1, lines
        for line in process.stdout:
            log_file.write(line)
            lines.append(line.rstrip("\n"))
            if line.startswith("xcheck:"):
                log("  " + line.rstrip("\n"))
        try:
            code = process.wait(timeout=TIMEOUT_S)
        except subprocess.TimeoutExpired:
            process.kill()
            log(f"xcheck: simulation ran past {TIMEOUT_S} s")
            return 1, lines
    return code, lines


def passed(code, lines):
    return code == 0 and "X CHECK PASS" in lines and not any("X CHECK FAIL" in line for line in lines)


def read_list(path):
    with open(path) as handle:
        return [line.strip() for line in handle if line.strip() and not line.startswith(("//", "#"))]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlists", nargs="*", help="synthesized or laid-out netlists")
    parser.add_argument("--rtl", default="rtl/rtl.f", help="RTL file list")
    parser.add_argument("--simulator", default=os.environ.get("SIMULATE", ""),
                        help="four-state simulator command for RTL, without files")
    parser.add_argument("--netlist-simulator", default=os.environ.get("SIMULATE_NETLIST", ""),
                        help="the same for netlists with the kit's cell models")
    parser.add_argument("--work", default="build/x_check")
    parser.add_argument("--case", default="clean")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--self-test", action="store_true",
                        help="also require an RTL copy without the reset of east_valid to fail")
    args = parser.parse_args()

    if not args.simulator.strip() or (args.netlists and not args.netlist_simulator.strip()):
        log("xcheck: no simulator command (set SIMULATE and SIMULATE_NETLIST, which the tools' make include defines)")
        return 1
    os.makedirs(args.work, exist_ok=True)
    plusargs = [f"+case={args.case}", f"+seed={args.seed}"]
    rtl_files = read_list(args.rtl)
    runs = [("rtl", args.simulator, ["-f", args.rtl])]
    for netlist in args.netlists:
        label = os.path.basename(os.path.dirname(os.path.abspath(netlist)))
        runs.append((label, args.netlist_simulator, [netlist]))
    results = []

    # Reset, serve registers and decode a frame from unknown memories
    for label, simulator, sources in runs:
        log(f"xcheck: {label}: {' '.join(sources)}")
        code, lines = simulate(simulator, sources, os.path.join(args.work, f"{label}.log"), plusargs)
        results.append((label, passed(code, lines)))

    # Take the reset from east_valid in a copy of the RTL
    if args.self_test:
        broken_dir = os.path.join(args.work, "broken_rtl")
        os.makedirs(broken_dir, exist_ok=True)
        broken_files = []
        removed = 0
        for path in rtl_files:
            with open(path) as handle:
                text = handle.read()
            if os.path.basename(path) == BROKEN_FILE:
                removed = text.count(BROKEN_LINE)
                text = text.replace(BROKEN_LINE, "", 1)
            copy = os.path.join(broken_dir, os.path.basename(path))
            with open(copy, "w") as handle:
                handle.write(text)
            broken_files.append(copy)
        if removed == 0:
            log(f"xcheck: self-test: the reset of east_valid is not in {BROKEN_FILE}")
            results.append(("self-test", False))
        else:
            log(f"xcheck: self-test: {BROKEN_FILE} without the reset of east_valid")
            code, lines = simulate(args.simulator, broken_files, os.path.join(args.work, "broken_rtl.log"),
                                   plusargs)
            caught = not passed(code, lines) and any(line.startswith("xcheck: east_valid") for line in lines)
            results.append(("self-test", caught))
            log(f"xcheck: self-test: {'fails on east_valid as it must' if caught else 'NOT CAUGHT'}")

    # Report
    log("xcheck: results")
    for label, verdict in results:
        log(f"  {label:<12} {'pass' if verdict else 'FAIL'}")
    if all(verdict for _, verdict in results):
        log("xcheck: PASS")
        return 0
    log("xcheck: FAIL")
    return 1


if __name__ == "__main__":
    sys.exit(main())
