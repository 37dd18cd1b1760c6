#!/usr/bin/env python3
# Test case generator

import argparse
import copy
import shutil
import sys
from dataclasses import asdict, replace
from pathlib import Path
from unittest import mock

import numpy as np

import receiver
from channel import FINGERS, ChannelSettings, frame_beats, beats_frame, make_frame, quantize
from receiver import (EXTRINSIC_EIGHTHS, ITERATIONS, MOST_NEGATIVE_E, PEAKS, SATURATION, Memories, decode_frame,
                      decided_symbols, estimate_word, extrinsic_word, llr_word, metric_word, stored_estimate)
from turbo_code import CHIPS, INFO_BITS, SYMBOL_FIELD, SYMBOL_WORD, SYMBOLS, WALSH, output_words

GENERATOR = "model/make_cases.py"
CASES_DIRECTORY = Path(__file__).resolve().parent.parent / "tests" / "cases"

# Case name, seed, frames, Eb/N0 in dB, and the lock pattern of the finger-lock cases
CASES = {
    "workload": dict(seed=1101, frames=4, ebn0_db=6.0),
    "clean": dict(seed=2202, frames=1, ebn0_db=40.0),
    "opposite": dict(seed=3303, frames=2, ebn0_db=6.0),
    "noisy": dict(seed=4427, frames=1, ebn0_db=4.6),
    "marginal": dict(seed=5530, frames=2, ebn0_db=4.2,
                     channel=dict(estimate_phase_error=0.9, estimate_amplitude_error=0.4)),
    "dominant": dict(seed=6606, frames=3, ebn0_db=6.0, channel=dict(finger_power=(0.8, 0.1, 0.1)), rotate=True,
                     with_trace=False),
    "lock_dr15": dict(seed=383, frames=1, ebn0_db=4.0, lock="dr15"),
    "lock_edges": dict(seed=70, frames=1, ebn0_db=4.3, lock="edges"),
    "lock_finger": dict(seed=14, frames=1, ebn0_db=6.5, lock="finger"),
    "lock_symbol": dict(seed=60, frames=1, ebn0_db=4.3, lock="symbol"),
    "lock_random": dict(seed=23, frames=3, ebn0_db=4.8, lock="random"),
    "scale_values": dict(seed=7107, frames=4, ebn0_db=3.0, scale=(0, 1, 2, 3), with_trace=False),
    "scale_clean": dict(seed=7202, frames=4, ebn0_db=40.0, scale=(3, 2, 1, 0), with_trace=False),
    "scale_limits": dict(seed=7404, frames=4, ebn0_db=6.0, scale=(1, 3, 0, 2), with_trace=False),
    "scale_write": dict(seed=7101, frames=3, ebn0_db=3.0, scale=(2, 1, 3), with_trace=False),
}

# Scale cases whose frames must be decoded differently at every other scale value. The others
# must bring e to both saturation limits at their scale, scale_clean also E to its most negative
# value, and in scale_limits the words must change when e wraps at either limit instead of
# saturating.
SCALE_DISTINCT = ("scale_values", "scale_write")
SCALE_WRAPPED = ("scale_limits",)

# Lock patterns
DR15_FINGER = 1
DR15_SYMBOL = 41
DR15_SUMS = {39: 160, 40: 160, 41: -1024, 42: 160, 43: 160}
DR15_RAW = (20, 20, -127, 20, 20)
DR15_ATTEMPTS = 8
EDGE_CLEAR = ((0, 0), (1, 0), (1, 95), (2, 95))
UNLOCKED_FINGER = 0
UNLOCKED_SYMBOL = 57
RANDOM_CLEAR = 0.15
LOCK_PATTERNS = ("dr15", "edges", "finger", "symbol", "random")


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


def lock_bits(pattern, rng):
    """Lock bits (3, 96) of one frame, 0 for unlocked."""
    lock = np.ones((FINGERS, SYMBOLS), dtype=np.int64)
    if pattern == "dr15":
        lock[DR15_FINGER, DR15_SYMBOL] = 0
    elif pattern == "edges":
        for finger, symbol in EDGE_CLEAR:
            lock[finger, symbol] = 0
    elif pattern == "finger":
        lock[UNLOCKED_FINGER] = 0
    elif pattern == "symbol":
        lock[:, UNLOCKED_SYMBOL] = 0
    elif pattern == "random":
        clear = rng.choice(FINGERS * SYMBOLS, round(RANDOM_CLEAR * FINGERS * SYMBOLS), replace=False)
        lock.reshape(-1)[clear] = 0
    return lock


def lose_lock(frame, settings, rng):
    """Replace the chips of every unlocked finger and symbol by noise at the AGC level."""
    unlocked = frame.lock == 0
    shape = (int(unlocked.sum()), CHIPS)
    frame.chips_i[unlocked] = quantize(settings.agc_rms * rng.standard_normal(shape))
    frame.chips_q[unlocked] = quantize(settings.agc_rms * rng.standard_normal(shape))


def force_sum(chips, reference, target):
    """Chips (64) moved along reference, so that their correlation with it is target."""
    shift = target - int((chips * reference).sum())
    step = np.full(CHIPS, shift // CHIPS)
    step[:shift % CHIPS] += 1
    return chips + step * reference


def set_dr15_sums(frame):
    """Give finger 1 the correlations of the DR-15 pattern around its unlocked symbol, on I and Q.

    Iteration 2 correlates with the symbols that iteration 1 decides, and these
    depend on the chips set here, so the chips are set again until the decided
    symbols stay the same.
    """
    for _ in range(DR15_ATTEMPTS):
        trace = []
        decode_frame(frame, trace=trace, iterations=1, finger_lock=True)
        index, sign = decided_symbols(trace[0].decisions)
        settled = True
        for symbol, target in DR15_SUMS.items():
            reference = sign[symbol] * WALSH[index[symbol]]
            for chips in (frame.chips_i, frame.chips_q):
                if int((chips[DR15_FINGER, symbol] * reference).sum()) != target:
                    chips[DR15_FINGER, symbol] = force_sum(chips[DR15_FINGER, symbol], reference, target)
                    settled = False
        if settled:
            return
    sys.exit(f"the decided symbols around symbol {DR15_SYMBOL} do not settle")


def case_frame(info, settings, pattern, rng):
    """One frame of a case, with its lock bits and the chips that go with them."""
    frame, _ = make_frame(info, settings, rng)
    if pattern is None:
        return frame
    frame.lock = lock_bits(pattern, rng)
    lose_lock(frame, settings, rng)
    if pattern == "dr15":
        set_dr15_sums(frame)
    return frame


def flawed_estimates(estimates, lock):
    """Flawed lock rule, which leaves the unlocked raw correlation in the smoothing of its neighbours."""
    return estimates


def decode_flawed(frame):
    """Decided bits of the finger-lock revision under the flawed rule."""
    with mock.patch.object(receiver, "held_estimates", flawed_estimates):
        return decode_frame(frame, Memories.empty(), finger_lock=True)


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


def lock_report(index, lock):
    """info.txt lines that list the clear lock bits of one frame."""
    lines = []
    for finger in range(FINGERS):
        clear = np.flatnonzero(lock[finger] == 0)
        listed = " ".join(map(str, clear)) if clear.size else "none"
        lines.append(f"frame {index} finger {finger} lock bit clear on symbols: {listed}")
    return lines


def lock_purpose_fault(pattern, records):
    """Why the frames of a finger-lock case do not serve it, or None."""
    first = records[0]
    clear = [tuple(position) for position in np.argwhere(first["lock"] == 0).tolist()]

    if pattern == "dr15":
        if clear != [(DR15_FINGER, DR15_SYMBOL)]:
            return f"lock bits clear at {clear}"
        step = first["trace"][1]
        held = DR15_RAW[1]
        around = slice(DR15_SYMBOL - 1, DR15_SYMBOL + 2)
        for sums, stored, weight in ((step.sums_i, step.estimate_i, step.weight_i),
                                     (step.sums_q, step.estimate_q, step.weight_q)):
            raw = stored_estimate(sums[DR15_FINGER, list(DR15_SUMS)])
            if raw.tolist() != list(DR15_RAW):
                return f"finger {DR15_FINGER} correlates to {raw.tolist()} in iteration 2"
            if stored[DR15_FINGER, DR15_SYMBOL] != held or weight[DR15_FINGER, around].tolist() != [held, 0, held]:
                return (f"iteration 2 stores {stored[DR15_FINGER, DR15_SYMBOL]} and weights "
                        f"{weight[DR15_FINGER, around].tolist()}")
        if np.array_equal(first["flawed"], first["finger_lock"]):
            return "smoothing the unlocked correlation does not change the output"

    elif pattern == "edges":
        if sorted(clear) != sorted(EDGE_CLEAR):
            return f"lock bits clear at {clear}"

        # Check that every held value differs from the raw correlation once
        for finger, symbol in EDGE_CLEAR:
            shown = False
            for step in first["trace"][1:]:
                for sums, stored in ((step.sums_i, step.estimate_i), (step.sums_q, step.estimate_q)):
                    held = 0 if symbol == 0 else stored[finger, symbol - 1]
                    shown |= bool(stored_estimate(sums[finger, symbol]) != held)
            if not shown:
                return f"the held value of finger {finger} on symbol {symbol} equals its correlation"

    elif pattern == "finger":
        if not (first["lock"][UNLOCKED_FINGER] == 0).all() or len(clear) != SYMBOLS:
            return f"lock bits clear at {clear}"
        for step in first["trace"][1:]:
            if step.estimate_i[UNLOCKED_FINGER].any() or step.estimate_q[UNLOCKED_FINGER].any():
                return f"finger {UNLOCKED_FINGER} stores an estimate"

    elif pattern == "symbol":
        if clear != [(finger, UNLOCKED_SYMBOL) for finger in range(FINGERS)]:
            return f"lock bits clear at {clear}"
        for record in records:
            for step in record["trace"]:
                if step.llr[SYMBOL_WORD[UNLOCKED_SYMBOL], SYMBOL_FIELD[UNLOCKED_SYMBOL]].any():
                    return f"symbol {UNLOCKED_SYMBOL} has channel LLRs"

    elif pattern == "random":
        if len(records) < 3:
            return "fewer than three frames"
        for index, record in enumerate(records):
            share = (record["lock"] == 0).mean()
            changes = np.count_nonzero(np.diff(record["lock"], axis=-1), axis=-1)
            if not 0.10 <= share <= 0.20 or changes.min() < 10:
                return f"frame {index} has {share:.1%} of its lock bits clear and {changes.tolist()} changes"

    # Check the weights of the unlocked fingers
    for record in records:
        unlocked = record["lock"] == 0
        for step in record["trace"]:
            if step.weight_i[unlocked].any() or step.weight_q[unlocked].any():
                return "an unlocked finger has a weight"

    if not any((record["base"] != record["finger_lock"]).any() for record in records):
        return "the base and the finger-lock revision send the same words"
    return None


def wrapped_extrinsic(end):
    """Flawed scaling that wraps e to 8 bits past one limit (high or low) instead of saturating."""
    def scale_extrinsic(difference, scale=0):
        scaled = (np.asarray(EXTRINSIC_EIGHTHS)[np.asarray(scale)] * difference) >> 3
        wrapped = ((scaled + 128) & 255) - 128
        past = scaled > 127 if end == "high" else scaled < -127
        return np.where(past, wrapped, np.clip(scaled, -127, 127))
    return scale_extrinsic


def scale_fault(name, frame, memories, value, decided, others, counts):
    """Why a frame of a scale case does not serve it, or None."""
    if name in SCALE_DISTINCT:
        same = [other for other, words in others.items() if np.array_equal(words, decided)]
        if same:
            return f"scale values {same} give the same words"
        return None
    if not (counts["high"] and counts["low"]):
        return f"e saturates {counts['high']} times high and {counts['low']} times low"
    if name not in SCALE_WRAPPED:
        if not counts["most_negative"]:
            return f"E never reaches {MOST_NEGATIVE_E}"
        return None
    for end in ("high", "low"):
        with mock.patch.object(receiver, "scale_extrinsic", wrapped_extrinsic(end)):
            wrapped = decode_frame(frame, copy.deepcopy(memories), scale=value)[-1]
        if np.array_equal(wrapped, decided):
            return f"e wrapped at the {end} limit gives the same words"
    return None


def saturation_report(label, value, counts):
    return (f"{label} scale {value} ({EXTRINSIC_EIGHTHS[value]}/8): {counts['steps']} extrinsic steps, e "
            f"saturated at +127 on {counts['high']} and at -127 on {counts['low']}, E = {MOST_NEGATIVE_E} on "
            f"{counts['most_negative']}")


def reader_fault(frame, finger, info):
    """Bit errors when one finger's combiner reads the chips of the symbol three earlier, as a
    reader that keeps its first row would for most symbols."""
    chips_i = frame.chips_i.copy()
    chips_q = frame.chips_q.copy()
    chips_i[finger] = np.roll(frame.chips_i[finger], 3, axis=0)
    chips_q[finger] = np.roll(frame.chips_q[finger], 3, axis=0)
    scrambled = replace(frame, chips_i=chips_i, chips_q=chips_q)
    decided = receiver.decode_frame(scrambled, Memories.empty())
    return int((decided[-1] != info).sum())


def make_case(name, seed, frames, ebn0_db, channel=None, lock=None, rotate=False, with_trace=True, scale=None,
              output=CASES_DIRECTORY):
    directory = output / name
    print(f"{name}: {frames} frame(s) at Eb/N0 {ebn0_db} dB, seed {seed}", flush=True)
    if directory.exists():
        shutil.rmtree(directory)
    directory.mkdir(parents=True)

    rng = np.random.default_rng(seed)
    settings = ChannelSettings(ebn0_db=ebn0_db, **(channel or {}))
    info = case_information(rng, name, frames)
    memories = Memories.empty()
    lock_memories = Memories.empty()
    scale_memories = Memories.empty()
    scale_counts = {}
    beats = []
    expected = []
    expected_lock = []
    expected_scale = []
    report = []
    records = []
    for index in range(frames):
        # Give each frame in turn the strongest finger
        if rotate:
            frame_settings = replace(settings, finger_power=tuple(np.roll(settings.finger_power, index)))
        else:
            frame_settings = settings
        frame = case_frame(info[index], frame_settings, lock, rng)
        frame_values = frame_beats(frame)

        # Decode what the testbench sends, not the arrays behind it
        frame = beats_frame(frame_values)
        trace = []
        decided = decode_frame(frame, memories, trace)
        errors = (decided != info[index]).sum(axis=-1)
        print(f"  frame {index}: bit errors by iteration {' '.join(map(str, errors))}", flush=True)
        if lock is None and scale is None:
            fault = purpose_fault(name, errors)
            if fault is not None:
                sys.exit(f"{name} frame {index} does not serve its case: {fault}")
        elif lock is not None:
            report += lock_report(index, frame.lock)
        if rotate:
            strongest = int(np.argmax(frame_settings.finger_power))
            reader_errors = reader_fault(frame, strongest, info[index])
            print(f"  frame {index}: finger {strongest} strongest, {reader_errors} bit errors if its combiner "
                  f"reads the wrong row", flush=True)
            if reader_errors == 0:
                sys.exit(f"{name} frame {index} does not serve its case: a wrong row of finger {strongest} "
                         f"leaves no bit error")
            report.append(f"frame {index} strongest finger {strongest}, finger power "
                          f"{' '.join(f'{p:.1f}' for p in frame_settings.finger_power)}, {reader_errors} bit "
                          f"errors if its combiner reads the chips of the symbol three earlier")

        beats.extend(frame_values)
        expected.extend(output_words(decided[-1]))
        report.append(f"frame {index} bit errors by iteration: {' '.join(map(str, errors))}")

        # Decode the finger-lock revision
        if lock is not None:
            lock_trace = []
            lock_decided = decode_frame(frame, lock_memories, lock_trace, finger_lock=True)
            lock_errors = (lock_decided != info[index]).sum(axis=-1)
            print(f"  frame {index}: bit errors by iteration with finger lock {' '.join(map(str, lock_errors))}",
                  flush=True)
            expected_lock.extend(output_words(lock_decided[-1]))
            report.append(f"frame {index} bit errors by iteration with finger lock: "
                          f"{' '.join(map(str, lock_errors))}")
            record = dict(lock=frame.lock, base=decided[-1], finger_lock=lock_decided[-1], trace=lock_trace)
            if lock == "dr15":
                flawed = decode_flawed(frame)
                flawed_errors = (flawed != info[index]).sum(axis=-1)
                print(f"  frame {index}: bit errors by iteration with the flawed rule "
                      f"{' '.join(map(str, flawed_errors))}", flush=True)
                report.append(f"frame {index} bit errors by iteration with finger lock, if the unlocked "
                              f"correlation were smoothed: {' '.join(map(str, flawed_errors))}")
                record["flawed"] = flawed[-1]
            records.append(record)

        # Decode the scale revision at the frame's value, and at the others for comparison
        if scale is not None:
            value = scale[index]
            before = copy.deepcopy(scale_memories)
            others = {}
            for other in range(len(EXTRINSIC_EIGHTHS)):
                if other != value and name in SCALE_DISTINCT:
                    others[other] = decode_frame(frame, copy.deepcopy(scale_memories), scale=other)[-1]
            SATURATION.clear()
            scale_decided = decode_frame(frame, scale_memories, scale=value)
            counts = SATURATION[value]
            total = scale_counts.setdefault(value, dict.fromkeys(counts, 0))
            for key in counts:
                total[key] += counts[key]
            scale_errors = (scale_decided != info[index]).sum(axis=-1)
            print(f"  frame {index}: bit errors by iteration at scale {value} {' '.join(map(str, scale_errors))}",
                  flush=True)
            print("  " + saturation_report(f"frame {index}", value, counts), flush=True)
            fault = scale_fault(name, frame, before, value, scale_decided[-1], others, counts)
            if fault is not None:
                sys.exit(f"{name} frame {index} does not serve its case: {fault}")
            expected_scale.extend(output_words(scale_decided[-1]))
            report.append(f"frame {index} bit errors by iteration at scale {value}: "
                          f"{' '.join(map(str, scale_errors))}")
            report.append(saturation_report(f"frame {index}", value, counts))

        report.append(f"frame {index} sent words: "
                      + " ".join(f"{word:08x}" for word in output_words(info[index])))

        # Trace the base revision, or the first frame of the finger-lock revision
        if with_trace and lock is None:
            write_trace(directory / "trace" / f"frame{index}", seed, trace)
        elif with_trace and index == 0:
            write_trace(directory / "trace" / f"frame{index}", seed, lock_trace)

    if lock is not None:
        fault = lock_purpose_fault(lock, records)
        if fault is not None:
            sys.exit(f"{name} does not serve its case: {fault}")

    write_hex(directory / "beats.hex", seed, beats, 17)
    write_hex(directory / "expected.hex", seed, expected, 8)
    lines = [f"case {name}", f"frames {frames}", f"seed {seed}", f"iterations {ITERATIONS}"]
    if scale is not None:
        write_hex(directory / "expected_scale.hex", seed, expected_scale, 8)
        write_hex(directory / "scale.hex", seed, scale, 1)
        lines += ["expected.hex extrinsic scale 0 on every frame, expected_scale.hex the scale of each frame",
                  f"extrinsic scale by frame {' '.join(map(str, scale))}"]
        print(f"  {name} by scale:", flush=True)
        for value, total in sorted(scale_counts.items()):
            print("    " + saturation_report("case", value, total), flush=True)
            lines.append(saturation_report("case", value, total))
    if lock is None:
        lines.append("lock bits 1 for every finger")
    else:
        write_hex(directory / "expected_lock.hex", seed, expected_lock, 8)
        lines += [f"lock pattern {lock}", "expected.hex base revision, expected_lock.hex finger-lock revision",
                  "trace of the finger-lock revision, frame 0"]
    lines += [f"{key} {value}" for key, value in asdict(settings).items()]
    write_lines(directory / "info.txt", seed, lines + report)
    return report


def main():
    parser = argparse.ArgumentParser(description="Write the test cases from the reference model.")
    parser.add_argument("names", nargs="*", default=list(CASES), help="cases to write")
    parser.add_argument("--no-trace", action="store_true", help="skip the trace files")
    parser.add_argument("--output", type=Path, default=CASES_DIRECTORY, help="folder of the case folders")
    parser.add_argument("--seed", type=int, help="seed in place of the listed one, for a single case")
    parser.add_argument("--lock", choices=LOCK_PATTERNS,
                        help="lock pattern in place of the listed one, for a single case, which also writes the"
                             " finger-lock revision's expected words")
    arguments = parser.parse_args()
    if (arguments.seed is not None or arguments.lock is not None) and len(arguments.names) != 1:
        sys.exit("--seed and --lock need exactly one case name")
    for name in arguments.names:
        if name not in CASES:
            sys.exit(f"unknown case {name}")
        settings = dict(CASES[name])
        if arguments.seed is not None:
            settings["seed"] = arguments.seed
        if arguments.lock is not None:
            settings["lock"] = arguments.lock
        with_trace = settings.pop("with_trace", True) and not arguments.no_trace
        make_case(name, **settings, with_trace=with_trace, output=arguments.output)

    # Check that the scale cases together reach the most negative E at every scale value
    scale_names = [name for name in arguments.names if "scale" in CASES[name]]
    if len(scale_names) == len([name for name in CASES if "scale" in CASES[name]]):
        reached = set()
        for name in scale_names:
            info = (arguments.output / name / "info.txt").read_text().splitlines()
            reached |= {int(line.split()[2]) for line in info
                        if line.startswith("case scale ") and not line.endswith(f"E = {MOST_NEGATIVE_E} on 0")}
        if reached != set(range(len(EXTRINSIC_EIGHTHS))):
            sys.exit(f"the scale cases reach E = {MOST_NEGATIVE_E} at scale values {sorted(reached)} only")
        print(f"E = {MOST_NEGATIVE_E} reached at every scale value", flush=True)

    print("largest magnitudes seen:", flush=True)
    for quantity, peak in sorted(PEAKS.items()):
        print(f"  {quantity:28s} {peak}")


if __name__ == "__main__":
    main()
