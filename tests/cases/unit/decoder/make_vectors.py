#!/usr/bin/env python3
# Decoder group unit vectors

import argparse
import sys
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parents[4]
sys.path.insert(0, str(ROOT / "model"))

import receiver  # noqa: E402
from channel import ChannelSettings, make_frame  # noqa: E402
from receiver import (EXTRINSIC_EIGHTHS, MOST_NEGATIVE_E, Memories, decide, decision_words,  # noqa: E402
                      decode_frame, decoder_pass, extrinsic_word, llr_word, metric_word)
from turbo_code import INFO_BITS, WORDS, output_words, trellis_words  # noqa: E402

GENERATOR = "tests/cases/unit/decoder/make_vectors.py"
DIRECTORY = Path(__file__).resolve().parent
SEED = 7321
LIMIT = 127

# Case flags, bit 0: first iteration (decoder) or last iteration (encoder)
FIRST_ITERATION = 1
KEEP_EXTRINSIC = 2
SCALE_SHIFT = 4
LAST_ITERATION = 1
LONG_STALL = 2


def write_hex(path, values, digits):
    mask = (1 << (4 * digits)) - 1
    with open(path, "w") as stream:
        stream.write(f"// {GENERATOR}, seed {SEED}\n")
        for value in values:
            stream.write(f"{int(value) & mask:0{digits}x}\n")


def write_list(path, names):
    with open(path, "w") as stream:
        stream.write(f"// {GENERATOR}, seed {SEED}\n")
        for name in names:
            stream.write(name + "\n")


def codeword_llr(rng, magnitude=LIMIT):
    """LLR fields (226, 3) of a random codeword, unused fields random, and its information bits."""
    info = rng.integers(0, 2, INFO_BITS)
    words = trellis_words(info)
    llr = magnitude * (1 - 2 * words)
    llr[220:223, 2] = rng.integers(-LIMIT, LIMIT + 1, 3)
    llr[223:226, 1] = rng.integers(-LIMIT, LIMIT + 1, 3)
    return llr, info


def random_decisions(rng):
    return rng.integers(0, 2, (WORDS, 3))


def held_values(decisions):
    """The decoder's held decisions of every trellis word, {field 2, field 1, field 0}.

    Field 0 of an information word is decided in the decision pass, so it is 0 here.
    """
    held = decisions.copy()
    held[:INFO_BITS, 0] = 0
    return held[:, 0] | (held[:, 1] << 1) | (held[:, 2] << 2)


def metric_spread(llr, extrinsic, first_iteration):
    """Largest forward and backward metric spread of one pass, from the unwrapped model."""
    receiver.PEAKS.clear()
    decoder_pass(llr, extrinsic, first_iteration, wrap=False)
    return max(receiver.PEAKS["forward metric spread"], receiver.PEAKS["backward metric spread"])


def spread_search(rng, trials):
    """The saturated pattern of the widest metric spread among random block patterns."""
    best = None
    for _ in range(trials):
        block = int(rng.integers(1, 12))
        signs = np.repeat(rng.choice((-1, 1), (WORDS // block + 1, 3)), block, axis=0)[:WORDS]
        flips = rng.random((WORDS, 3)) < rng.uniform(0.0, 0.3)
        llr = LIMIT * np.where(flips, -signs, signs)
        apriori = LIMIT * rng.choice((-1, 1), (INFO_BITS, 2))
        spread = metric_spread(llr, apriori, False)
        if best is None or spread > best[0]:
            best = (spread, llr, apriori)
    return best


class DecoderCases:
    def __init__(self, rng, output):
        self.rng = rng
        self.output = output
        self.names = []
        self.extrinsic = None

    def add(self, name, llr, extrinsic, flags, scale=0):
        """Write one decoder pass case, with KEEP_EXTRINSIC on the extrinsics of the case before.

        The lines are the flags, the 226 LLR words, the 220 extrinsic words before
        and after the pass, the 446 forward metric words of code 1 and code 2, and
        the held decisions of the 226 trellis words. The extrinsic scale value is in
        bits 5 to 4 of the flags.
        """
        first_iteration = bool(flags & FIRST_ITERATION)
        if flags & KEEP_EXTRINSIC:
            extrinsic = self.extrinsic
        flags |= scale << SCALE_SHIFT
        wrapped = decoder_pass(llr, extrinsic, first_iteration, wrap=True, scale=scale)
        plain = decoder_pass(llr, extrinsic, first_iteration, wrap=False, scale=scale)
        assert np.array_equal(wrapped.extrinsic, plain.extrinsic)
        spread = metric_spread(llr, extrinsic, first_iteration)

        decisions = random_decisions(self.rng)
        values = [flags]
        values += list(llr_word(llr, decisions))
        values += list(extrinsic_word(extrinsic))
        values += list(extrinsic_word(wrapped.extrinsic))
        values += list(metric_word(wrapped.forward[0])) + list(metric_word(wrapped.forward[1]))
        values += list(held_values(decision_words(decide(wrapped.extrinsic), wrapped)))
        write_hex(self.output / f"siso_{name}.hex", values, 16)
        self.names.append(name)
        self.extrinsic = wrapped.extrinsic
        print(f"  siso_{name}: flags {flags}, widest metric spread {spread}", flush=True)
        return wrapped


class EncoderCases:
    def __init__(self, rng, output):
        self.rng = rng
        self.output = output
        self.names = []

    def add(self, name, extrinsic, decisions, flags):
        """Write one decision pass case from the extrinsics and the decision words.

        The lines are the flags, the 220 extrinsic words, the held decisions of the
        226 trellis words, the 226 LLR words before and after the pass, and the 7
        output words.
        """
        decided = decide(extrinsic)
        assert np.array_equal(decisions[:INFO_BITS, 0], decided)
        before = llr_word(self.rng.integers(-LIMIT, LIMIT + 1, (WORDS, 3)), random_decisions(self.rng))
        after = before
        if not flags & LAST_ITERATION:
            after = (before & 0x00FFFFFF) | llr_word(np.zeros((WORDS, 3), dtype=np.int64), decisions)
        words = output_words(decided)
        values = [flags] + list(extrinsic_word(extrinsic)) + list(held_values(decisions))
        values += list(before) + list(after) + words
        write_hex(self.output / f"encoder_{name}.hex", values, 8)
        self.names.append(name)
        print(f"  encoder_{name}: flags {flags}, {int(decided.sum())} ones, "
              f"first word {words[0]:08x}", flush=True)

    def add_pass(self, name, result, flags):
        """A case on the extrinsics and held decisions that a decoder pass leaves."""
        self.add(name, result.extrinsic, decision_words(decide(result.extrinsic), result), flags)

    def add_random_held(self, name, extrinsic, flags):
        """A case on given extrinsics, with random held decisions."""
        decisions = random_decisions(self.rng)
        decisions[:INFO_BITS, 0] = decide(extrinsic)
        decisions[220:223, 2] = 0
        decisions[223:226, 1] = 0
        self.add(name, extrinsic, decisions, flags)


def frame_memories(rng, ebn0_db, iterations):
    """LLR fields and extrinsics before the last decoder pass of a channel frame, after some iterations."""
    info = rng.integers(0, 2, INFO_BITS)
    frame, _ = make_frame(info, ChannelSettings(ebn0_db=ebn0_db), rng)
    memories = Memories.empty()
    trace = []
    decode_frame(frame, memories, trace, iterations=iterations)
    return trace[-1].llr, trace[-2].extrinsic


def scale_cases(rng, output):
    """Decoder pass cases at every extrinsic scale value, each on inputs that give e at both limits.

    The decoder takes the scale in a first iteration, so the clean and random cases are first
    iterations and the noisy case, a later pass, must keep the value that they set.

    The random and noisy cases must give other extrinsics at each other scale value, which the
    saturated codeword need not, and the cases of each value together must saturate e at +127
    and -127 and reach the most negative E.
    """
    decoder = DecoderCases(rng, output)
    llr_clean, info = codeword_llr(rng)
    apriori_clean = LIMIT * (1 - 2 * np.stack([info, info], axis=-1))
    llr_random = rng.integers(-LIMIT, LIMIT + 1, (WORDS, 3))
    apriori_random = rng.integers(-LIMIT, LIMIT + 1, (INFO_BITS, 2))
    llr_noisy, apriori_noisy = frame_memories(rng, 4.6, 3)
    inputs = {"clean": (llr_clean, apriori_clean, FIRST_ITERATION),
              "random": (llr_random, apriori_random, FIRST_ITERATION), "noisy": (llr_noisy, apriori_noisy, 0)}

    for value in range(len(EXTRINSIC_EIGHTHS)):
        counts = dict(steps=0, high=0, low=0, most_negative=0)
        for kind, (llr, apriori, flags) in inputs.items():
            first_iteration = bool(flags & FIRST_ITERATION)
            decoder.add(f"scale{value}_{kind}", llr, apriori, flags, value)

            # Count the saturations of this pass alone
            receiver.SATURATION.clear()
            result = decoder_pass(llr, apriori, first_iteration, scale=value)
            for key in counts:
                counts[key] += receiver.SATURATION[value][key]

            for other in range(len(EXTRINSIC_EIGHTHS)):
                if other != value and kind != "clean":
                    changed = decoder_pass(llr, apriori, first_iteration, scale=other)
                    if np.array_equal(changed.extrinsic, result.extrinsic):
                        sys.exit(f"scale{value}_{kind} gives the same extrinsics at scale {other}")
        print(f"  scale {value} ({EXTRINSIC_EIGHTHS[value]}/8): {counts['steps']} steps, e saturated at +127 on "
              f"{counts['high']} and at -127 on {counts['low']}, E = {MOST_NEGATIVE_E} on {counts['most_negative']}",
              flush=True)
        if not (counts["high"] and counts["low"] and counts["most_negative"]):
            sys.exit(f"the cases of scale {value} do not reach both limits and the most negative E")

    # Change the setting from 1 to 2 one edge before, on and one edge after the edge that loads the
    # decoder's scale, on the random and noisy cases of both values. The value that each frame takes
    # differs from the one that the frame before left in the decoder, so a missed load shows.
    edges = [f"scale_edge {timing} 1 2" for timing in ("same", "before", "after")]
    write_list(output / "siso_scale_cases.txt", decoder.names + edges)


def main():
    parser = argparse.ArgumentParser(
        description="Write the decoder and decision pass vectors from the reference model.")
    parser.add_argument("--output", type=Path, default=DIRECTORY, help="folder of the vectors")
    output = parser.parse_args().output
    output.mkdir(parents=True, exist_ok=True)

    rng = np.random.default_rng(SEED)
    decoder = DecoderCases(rng, output)
    encoder = EncoderCases(rng, output)

    print("decoder pass cases", flush=True)

    # Saturated codeword with saturated, agreeing a priori
    llr, info = codeword_llr(rng)
    agreeing = LIMIT * (1 - 2 * np.stack([info, info], axis=-1))
    decoder.add("clean_saturated", llr, agreeing, 0)

    # Same codeword, first iteration over stale opposite extrinsics
    decoder.add("clean_first", llr, -agreeing, FIRST_ITERATION)

    # Saturated a priori against the channel
    decoder.add("conflicting_apriori", llr, -agreeing, 0)

    # Saturated random signs everywhere
    signs = LIMIT * rng.choice((-1, 1), (WORDS, 3))
    decoder.add("random_saturated", signs, LIMIT * rng.choice((-1, 1), (INFO_BITS, 2)), 0)

    # Widest spread found among saturated block patterns
    spread, llr_spread, apriori_spread = spread_search(rng, 400)
    print(f"  widest spread of the search: {spread}", flush=True)
    decoder.add("widest_spread", llr_spread, apriori_spread, 0)

    # Constant inputs
    decoder.add("all_positive", np.full((WORDS, 3), LIMIT), np.full((INFO_BITS, 2), LIMIT), 0)
    decoder.add("all_negative", np.full((WORDS, 3), -LIMIT), np.full((INFO_BITS, 2), -LIMIT), 0)
    decoder.add("all_zero", np.zeros((WORDS, 3), dtype=np.int64),
                np.zeros((INFO_BITS, 2), dtype=np.int64), 0)

    # Uniform random LLRs
    for index in range(4):
        flags = FIRST_ITERATION if index % 2 == 0 else 0
        decoder.add(f"random_{index}", rng.integers(-LIMIT, LIMIT + 1, (WORDS, 3)),
                    rng.integers(-LIMIT, LIMIT + 1, (INFO_BITS, 2)), flags)

    # Noisy codeword over four passes, each on the extrinsics that the one before left
    llr, _ = codeword_llr(rng, 40)
    llr = np.clip(llr + rng.integers(-90, 91, llr.shape), -LIMIT, LIMIT)
    decoder.add("chain_1", llr, rng.integers(-LIMIT, LIMIT + 1, (INFO_BITS, 2)), FIRST_ITERATION)
    for index in range(2, 5):
        decoder.add(f"chain_{index}", llr, None, KEEP_EXTRINSIC)

    # Channel frames from the model
    llr, before = frame_memories(rng, 40.0, 2)
    clean = decoder.add("frame_clean", llr, before, 0)
    llr, before = frame_memories(rng, 4.6, 4)
    noisy = decoder.add("frame_noisy", llr, before, 0)

    write_list(output / "siso_cases.txt", decoder.names)

    print("decision pass cases", flush=True)
    encoder.add_pass("noisy_inner", noisy, 0)
    encoder.add_pass("noisy_last", noisy, LAST_ITERATION)
    encoder.add_pass("clean_last", clean, LAST_ITERATION | LONG_STALL)
    encoder.add_random_held("random_inner", rng.integers(-LIMIT, LIMIT + 1, (INFO_BITS, 2)), 0)
    encoder.add_random_held("random_last", rng.integers(-LIMIT, LIMIT + 1, (INFO_BITS, 2)), LAST_ITERATION)

    # Sums at the decision threshold and at the ends of the range
    edges = np.array([[0, 0], [0, -1], [-1, 0], [1, -1], [-1, 1], [127, 127], [-127, -127],
                      [127, -127], [-127, 126], [126, -127], [-1, -1], [1, 0]])
    threshold = edges[rng.integers(0, len(edges), INFO_BITS)]
    encoder.add_random_held("threshold_inner", threshold, 0)
    encoder.add_random_held("threshold_last", threshold, LAST_ITERATION)
    encoder.add_random_held("all_ones", np.full((INFO_BITS, 2), -LIMIT), LAST_ITERATION | LONG_STALL)

    write_list(output / "encoder_cases.txt", encoder.names)

    # Extrinsic scale, from a seed of its own so that the cases above stay as they are
    print("decoder pass cases by extrinsic scale", flush=True)
    scale_cases(np.random.default_rng(SEED + 1), output)


if __name__ == "__main__":
    main()
