#!/usr/bin/env python3
# Test case generator

import argparse
import shutil
import sys
from dataclasses import asdict
from pathlib import Path

import numpy as np

from channel import ChannelSettings, frame_beats, beats_frame, make_frame
from receiver import (ITERATIONS, PEAKS, Memories, decode_frame, estimate_word, extrinsic_word, llr_word,
                      metric_word)
from turbo_code import INFO_BITS, output_words

GENERATOR = "model/make_cases.py"
CASES_DIRECTORY = Path(__file__).resolve().parent.parent / "tests" / "cases"

# Case name, seed, frames, Eb/N0 in dB
CASES = {
    "workload": dict(seed=1101, frames=4, ebn0_db=6.0),
    "clean": dict(seed=2202, frames=1, ebn0_db=40.0),
    "opposite": dict(seed=3303, frames=2, ebn0_db=6.0),
    "noisy": dict(seed=4427, frames=1, ebn0_db=4.6),
    "marginal": dict(seed=5530, frames=2, ebn0_db=4.2,
                     channel=dict(estimate_phase_error=0.9, estimate_amplitude_error=0.4)),
}


def write_lines(path, seed, lines):
    with open(path, "w") as stream:
        stream.write(f"// {GENERATOR}, seed {seed}\n")
        for line in lines:
            stream.write(line + "\n")


def write_hex(path, seed, values, digits):
    mask = (1 << (4 * digits)) - 1
    write_lines(path, seed, [f"{int(value) & mask:0{digits}x}" for value in values])


def sums_word(sums_i, sums_q):
    """96-bit words of the 15-bit sums, finger f I in bits 32f + 15 to 32f and Q above it."""
    words = []
    for symbol in range(sums_i.shape[-1]):
        word = 0
        for finger in range(3):
            word |= (int(sums_i[finger, symbol]) & 0xFFFF) << (32 * finger)
            word |= (int(sums_q[finger, symbol]) & 0xFFFF) << (32 * finger + 16)
        words.append(word)
    return words


def write_trace(directory, seed, trace):
    for iteration, step in enumerate(trace):
        folder = directory / f"iteration{iteration + 1}"
        folder.mkdir(parents=True, exist_ok=True)
        write_hex(folder / "weights.hex", seed, estimate_word(step.weight_i, step.weight_q), 12)
        if step.sums_i is not None:
            write_hex(folder / "sums.hex", seed, sums_word(step.sums_i, step.sums_q), 24)
            write_hex(folder / "correlations.hex", seed,
                      estimate_word(step.estimate_i, step.estimate_q), 12)
        write_hex(folder / "llr.hex", seed, llr_word(step.llr, step.llr_decisions), 8)
        write_hex(folder / "extrinsic.hex", seed, extrinsic_word(step.extrinsic), 4)
        for code in (0, 1):
            write_hex(folder / f"forward{code + 1}.hex", seed, metric_word(step.forward[code]), 16)
            write_hex(folder / f"backward{code + 1}.hex", seed, metric_word(step.backward[code]), 16)
        if step.decisions is not None:
            decisions = step.decisions[..., 0] | (step.decisions[..., 1] << 1) | (step.decisions[..., 2] << 2)
            write_hex(folder / "decisions.hex", seed, decisions, 1)


def case_information(rng, name, frames):
    """Information bits of every frame of a case."""
    info = rng.integers(0, 2, (frames, INFO_BITS))
    if name == "opposite":
        info[1] = 1 - info[0]
    return info


def purpose_fault(name, errors):
    """Why a frame's bit errors by iteration do not serve its case, or None."""
    # Leave errors in the marginal case, so that a small change of any LLR shows in the output
    if name == "marginal":
        if errors[-1] == 0 or errors[-1] == errors[0]:
            return "the iterations must change the output and leave some errors"
        return None
    if errors[-1] != 0:
        return f"{errors[-1]} bit errors remain after the last iteration"
    if name == "noisy" and errors[0] == 0:
        return "no bit errors after iteration 1 for the later iterations to remove"
    return None


def make_case(name, seed, frames, ebn0_db, channel=None, with_trace=True, output=CASES_DIRECTORY):
    directory = output / name
    print(f"{name}: {frames} frame(s) at Eb/N0 {ebn0_db} dB, seed {seed}", flush=True)
    if directory.exists():
        shutil.rmtree(directory)
    directory.mkdir(parents=True)

    rng = np.random.default_rng(seed)
    settings = ChannelSettings(ebn0_db=ebn0_db, **(channel or {}))
    info = case_information(rng, name, frames)
    memories = Memories.empty()
    beats = []
    expected = []
    report = []
    for index in range(frames):
        frame, _ = make_frame(info[index], settings, rng)
        frame_values = frame_beats(frame)

        # Decode what the testbench sends, not the arrays behind it
        frame = beats_frame(frame_values)
        trace = []
        decided = decode_frame(frame, memories, trace)
        errors = (decided != info[index]).sum(axis=-1)
        print(f"  frame {index}: bit errors by iteration {' '.join(map(str, errors))}", flush=True)
        fault = purpose_fault(name, errors)
        if fault is not None:
            sys.exit(f"{name} frame {index} does not serve its case: {fault}")

        beats.extend(frame_values)
        expected.extend(output_words(decided[-1]))
        report.append(f"frame {index} bit errors by iteration: {' '.join(map(str, errors))}")
        report.append(f"frame {index} sent words: "
                      + " ".join(f"{word:08x}" for word in output_words(info[index])))
        if with_trace:
            write_trace(directory / "trace" / f"frame{index}", seed, trace)

    write_hex(directory / "beats.hex", seed, beats, 17)
    write_hex(directory / "expected.hex", seed, expected, 8)
    lines = [f"case {name}", f"frames {frames}", f"seed {seed}", f"iterations {ITERATIONS}",
             "lock bits 1 for every finger"]
    lines += [f"{key} {value}" for key, value in asdict(settings).items()]
    write_lines(directory / "info.txt", seed, lines + report)
    return report


def main():
    parser = argparse.ArgumentParser(description="Write the test cases from the reference model.")
    parser.add_argument("names", nargs="*", default=list(CASES), help="cases to write")
    parser.add_argument("--no-trace", action="store_true", help="skip the trace files")
    parser.add_argument("--output", type=Path, default=CASES_DIRECTORY, help="folder of the case folders")
    parser.add_argument("--seed", type=int, help="seed in place of the listed one, for a single case")
    arguments = parser.parse_args()
    if arguments.seed is not None and len(arguments.names) != 1:
        sys.exit("--seed needs exactly one case name")
    for name in arguments.names:
        if name not in CASES:
            sys.exit(f"unknown case {name}")
        settings = dict(CASES[name])
        if arguments.seed is not None:
            settings["seed"] = arguments.seed
        make_case(name, **settings, with_trace=not arguments.no_trace, output=arguments.output)

    print("largest magnitudes seen:", flush=True)
    for quantity, peak in sorted(PEAKS.items()):
        print(f"  {quantity:28s} {peak}")


if __name__ == "__main__":
    main()
