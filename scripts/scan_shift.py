#!/usr/bin/env python3
"""Scan shift simulation"""

import argparse
import os
import re
import shlex
import subprocess
import sys

BENCH = "tb/scan/scan_shift_tb.sv"
TOP = "scan_shift_tb"
MODELS = "tb/kit_models.f"
CHAINS = 8
TIMEOUT_S = 900
SCAN_FLOP = re.compile(r"^\s*(sg13g2_sdf\w+)\s+(\\\S+|[\w$]+)\s*\(", re.M)


def log(text):
    print(text, flush=True)


def read_chains(path):
    chains = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields:
                continue
            if len(fields) != 2 or not fields[0].isdigit():
                raise SystemExit(f"scan: {path}:{number}: unreadable line")
            chains.setdefault(int(fields[0]), []).append(fields[1].replace("\\", ""))
    if sorted(chains) != list(range(CHAINS)):
        raise SystemExit(f"scan: {path} holds chains {sorted(chains)}, not 0 to {CHAINS - 1}")
    return chains


def instance_blocks(text):
    blocks = {}
    for match in SCAN_FLOP.finditer(text):
        name = match.group(2).lstrip("\\")
        end = text.index(";", match.end())
        blocks[name] = (match.start(2), end)
    return blocks


def check_members(chains, blocks, label):
    members = [name for chain in chains.values() for name in chain]
    missing = [name for name in members if name not in blocks]
    if missing:
        log(f"scan: {label}: {len(missing)} chain members are no scan flop of the netlist, first {missing[0]}")
        return False
    if len(set(members)) != len(members):
        log(f"scan: {label}: a flop stands in the chain file twice")
        return False
    return True


def simulate(simulator, netlist, chains, log_path, seed):
    lengths = [f"+length{chain}={len(chains[chain])}" for chain in range(CHAINS)]
    command = shlex.split(simulator) + ["-f", MODELS, netlist, BENCH, "--top", TOP] + lengths + [f"+seed={seed}"]
    lines = []
    with open(log_path, "w") as log_file:
        log_file.write(" ".join(command) + "\n")
        try:
            process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        except OSError as error:
            log(f"scan: cannot start the simulator: {error}")
            return 1, lines
        for line in process.stdout:
            log_file.write(line)
            lines.append(line.rstrip("\n"))
            if line.startswith("scan:"):
                log("  " + line.rstrip("\n"))
        try:
            code = process.wait(timeout=TIMEOUT_S)
        except subprocess.TimeoutExpired:
            process.kill()
            log(f"scan: simulation ran past {TIMEOUT_S} s")
            return 1, lines
    return code, lines


def passed(code, lines):
    return code == 0 and "SCAN PASS" in lines and not any("SCAN FAIL" in line for line in lines)


def cut_link(text, blocks, name):
    start, end = blocks[name]
    block, count = re.subn(r"\.SCD\([^)]*\)", ".SCD()", text[start:end])
    if count != 1:
        raise SystemExit(f"scan: no scan input on {name}")
    return text[:start] + block + text[end:]


def skip_flop(text, blocks, skipped, following):
    start, end = blocks[skipped]
    source = re.search(r"\.SCD\(([^)]*)\)", text[start:end])
    if not source:
        raise SystemExit(f"scan: no scan input on {skipped}")
    start, end = blocks[following]
    block, count = re.subn(r"\.SCD\([^)]*\)", lambda _: f".SCD({source.group(1)})", text[start:end])
    if count != 1:
        raise SystemExit(f"scan: no scan input on {following}")
    return text[:start] + block + text[end:]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlists", nargs="+", help="scan-stitched netlists")
    parser.add_argument("--chains", required=True, help="chain order written by layout")
    parser.add_argument("--simulator", default=os.environ.get("SIMULATE_NETLIST", ""),
                        help="gate-level simulator command, without files")
    parser.add_argument("--work", default="build/scan_sim")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--self-test", action="store_true",
                        help="also require damaged copies of the first netlist to fail")
    args = parser.parse_args()

    if not args.simulator.strip():
        log("scan: no simulator command (set SIMULATE_NETLIST, which the tools' make include defines)")
        return 1
    os.makedirs(args.work, exist_ok=True)
    chains = read_chains(args.chains)
    log("scan: chains " + ", ".join(f"{chain}: {len(chains[chain])}" for chain in range(CHAINS)))
    results = []

    # Shift through every chain of each netlist
    for netlist in args.netlists:
        label = os.path.basename(os.path.dirname(os.path.abspath(netlist)))
        log(f"scan: {label}: {netlist}")
        with open(netlist) as handle:
            text = handle.read()
        blocks = instance_blocks(text)
        if not check_members(chains, blocks, label):
            results.append((label, False))
            continue
        code, lines = simulate(args.simulator, netlist, chains, os.path.join(args.work, f"{label}.log"), args.seed)
        results.append((label, passed(code, lines)))

    # Cut one link and skip one flop in copies of the first netlist
    if args.self_test:
        netlist = args.netlists[0]
        with open(netlist) as handle:
            text = handle.read()
        blocks = instance_blocks(text)
        cut_chain = 3
        cut_name = chains[cut_chain][len(chains[cut_chain]) // 2]
        skip_chain = 7
        skip_index = len(chains[skip_chain]) // 2
        damages = [
            ("cut", cut_chain, f"scan input of {cut_name} left open",
             cut_link(text, blocks, cut_name)),
            ("skip", skip_chain, f"{chains[skip_chain][skip_index]} left out of its chain",
             skip_flop(text, blocks, chains[skip_chain][skip_index], chains[skip_chain][skip_index + 1])),
        ]
        for name, chain, change, damaged in damages:
            log(f"scan: self-test {name}: chain {chain}, {change}")
            copy = os.path.join(args.work, f"damaged_{name}.v")
            with open(copy, "w") as handle:
                handle.write(damaged)
            code, lines = simulate(args.simulator, copy, chains, os.path.join(args.work, f"damaged_{name}.log"),
                                   args.seed)
            named = any(line.startswith(f"scan: chain {chain} ") and "first bit out" not in line for line in lines)
            caught = code != 0 and not passed(code, lines) and named
            results.append((f"self-test {name}", caught))
            log(f"scan: self-test {name}: {'fails on chain ' + str(chain) + ' as it must' if caught else 'NOT CAUGHT'}")

    # Report
    log("scan: results")
    for label, verdict in results:
        log(f"  {label:<16} {'pass' if verdict else 'FAIL'}")
    if all(verdict for _, verdict in results):
        log("scan: PASS")
        return 0
    log("scan: FAIL")
    return 1


if __name__ == "__main__":
    sys.exit(main())
