#!/usr/bin/env python3
# Transform unit vectors

import argparse
import pathlib
import sys

import numpy as np

HERE = pathlib.Path(__file__).resolve().parent
sys.path.insert(0, str(HERE.parents[3] / "model"))

from channel import ChannelSettings, make_frame  # noqa: E402
from receiver import combine, decode_frame, demap, transform  # noqa: E402
from turbo_code import INFO_BITS, SYMBOL_FIELD, SYMBOL_WORD, SYMBOLS, WALSH  # noqa: E402

GENERATOR = "tests/cases/unit/transform/generate.py"
FINGERS = 3
CHIPS = 64
VALUE_MIN = -(1 << 17)
VALUE_MAX = (1 << 17) - 1

# Chip sums at the edges of the 12-bit saturation and of the shift
SUM_EDGES = (65504, 65535, 65536, 65567, -65504, -65505, -65536, -65537,
             -1, -32, -33, 0, 31, 32, 80000, -80000)


def model_frame(seed, ebn0_db):
    """Chips of one frame and the weights of its second iteration."""
    rng = np.random.default_rng(seed)
    info = rng.integers(0, 2, INFO_BITS)
    frame, _ = make_frame(info, ChannelSettings(ebn0_db=ebn0_db), rng)
    trace = []
    decode_frame(frame, trace=trace, iterations=2)
    return frame.chips_i, frame.chips_q, trace[1].weight_i, trace[1].weight_q


def exact_sum_chips(target):
    """Chip values (I and Q of three fingers) whose products sum to target.

    The weights are (127, 127), (127, 127) and (127, 1), so the sum is
    127 times five samples plus the last Q sample.
    """
    coarse = int(round(target / 127))
    fine = target - 127 * coarse
    if fine > 127:
        coarse += 1
        fine -= 127
    if fine < -128:
        coarse -= 1
        fine += 127
    samples = []
    for _ in range(5):
        part = max(-128, min(127, coarse))
        samples.append(part)
        coarse -= part
    assert coarse == 0
    return samples + [fine]


def extreme_symbol(rng, n):
    """Weights (3, 2) and chips (3, 2, 64) of one full-scale or tied symbol."""
    kind = n % 8
    weights = np.zeros((FINGERS, 2), dtype=np.int64)
    chips = np.zeros((FINGERS, 2, CHIPS), dtype=np.int64)
    if kind in (0, 1):
        weights[:] = -127 if kind == 0 else 127
        chips[:] = -128
    elif kind == 2:
        pattern = rng.choice((1, -1)) * WALSH[rng.integers(64)]
        weights[:] = -127
        chips[:] = np.where(pattern > 0, -128, 127)
    elif kind == 3:
        weights[:] = rng.integers(-127, 128, (FINGERS, 2))
    elif kind == 4:
        # make two transform outputs of equal magnitude
        first, second = rng.choice(64, 2, replace=False)
        amplitude = int(rng.integers(1, 64))
        pattern = amplitude * (WALSH[first] + rng.choice((1, -1)) * WALSH[second])
        weights[:, 0] = 32
        chips[:, 0] = pattern
    elif kind == 5:
        weights[:] = 127
        weights[2, 1] = 1
        for c in range(CHIPS):
            samples = exact_sum_chips(int(rng.choice(SUM_EDGES)))
            chips[0, :, c] = samples[0:2]
            chips[1, :, c] = samples[2:4]
            chips[2, :, c] = samples[4:6]
    elif kind == 6:
        weights[:] = rng.integers(-127, 128, (FINGERS, 2))
        chips[:] = rng.integers(-128, 128, (FINGERS, 2, CHIPS))
    else:
        weights[:] = 127
        chips[:] = (rng.choice((127, -128), (1, 1, CHIPS)))
    return weights, chips


def extreme_frame(seed):
    rng = np.random.default_rng(seed)
    chips_i = np.zeros((FINGERS, SYMBOLS, CHIPS), dtype=np.int64)
    chips_q = np.zeros_like(chips_i)
    weight_i = np.zeros((FINGERS, SYMBOLS), dtype=np.int64)
    weight_q = np.zeros_like(weight_i)
    for n in range(SYMBOLS):
        weights, chips = extreme_symbol(rng, n)
        weight_i[:, n] = weights[:, 0]
        weight_q[:, n] = weights[:, 1]
        chips_i[:, n] = chips[:, 0]
        chips_q[:, n] = chips[:, 1]
    return chips_i, chips_q, weight_i, weight_q


def peak_symbol(rng, n):
    """Transform outputs at the 18-bit limits and at the LLR limits."""
    kind = n % 8
    if kind == 0:
        return np.full(64, VALUE_MAX)
    if kind == 1:
        return np.full(64, VALUE_MIN)
    if kind == 2:
        return np.where(np.arange(64) & 1, VALUE_MAX, VALUE_MIN)
    values = rng.integers(-1000, 1001, 64)
    if kind == 3:
        values[:] = 0
        values[rng.integers(64)] = rng.choice((VALUE_MIN, VALUE_MAX))
    elif kind == 4:
        first, second = rng.choice(64, 2, replace=False)
        values[first] = 100000
        values[second] = -100000
    elif kind == 5:
        # set the best even and odd magnitudes a chosen distance apart
        base = int(rng.integers(20000, 60000))
        step = int(rng.choice((127 * 32, 128 * 32, 127 * 32 + 31, 128 * 32 - 1, 31, 32, -4064, -4065)))
        values[rng.integers(32) * 2] = base + step
        values[rng.integers(32) * 2 + 1] = -base
    elif kind == 6:
        values = rng.integers(VALUE_MIN, VALUE_MAX + 1, 64)
    else:
        values = rng.choice((VALUE_MAX, VALUE_MIN, 0, 1, -1), 64)
    return values


def write_hex(path, digits, values, seed):
    mask = (1 << (4 * digits)) - 1
    with open(path, "w") as stream:
        stream.write(f"// generated by {GENERATOR}, seed {seed}\n")
        for value in values:
            stream.write(f"{int(value) & mask:0{digits}x}\n")


def write_case(output, name, seed, values, chips=None):
    """Write the vectors of one front pass, from chips and weights or from R."""
    if chips is not None:
        chips_i, chips_q, weight_i, weight_q = chips
        products = weight_i[..., None] * chips_i + weight_q[..., None] * chips_q
        combined = combine(chips_i, chips_q, weight_i, weight_q)
        values = transform(combined)
        write_hex(output / f"{name}_products.hex", 5, products.transpose(1, 2, 0).ravel(), seed)
        write_hex(output / f"{name}_combined.hex", 3, combined.ravel(), seed)
        saturated = int((np.abs(combined) == 2047).sum())
        print(f"  {saturated} of {combined.size} z saturated, R from {values.min()} to {values.max()}")

    llr = demap(values)
    writes = (SYMBOL_FIELD << 16) | (SYMBOL_WORD << 8) | (llr & 0xFF)
    write_hex(output / f"{name}_transform.hex", 5, values.ravel(), seed)
    write_hex(output / f"{name}_writes.hex", 5, writes.ravel(), seed)
    saturated = int((np.abs(llr) == 127).sum())
    print(f"  {llr.size} LLRs, {saturated} saturated, {int((llr == 0).sum())} zero")


def main():
    parser = argparse.ArgumentParser(
        description="Write the combiner, transform and demapper vectors from the reference model.")
    parser.add_argument("--seed", type=int, default=5505)
    parser.add_argument("--output", type=pathlib.Path, default=HERE, help="folder of the vectors")
    arguments = parser.parse_args()
    output = arguments.output
    output.mkdir(parents=True, exist_ok=True)

    print(f"frame: one frame at Eb/N0 4 dB, second iteration weights, seed {arguments.seed}")
    write_case(output, "frame", arguments.seed, None, model_frame(arguments.seed, 4.0))

    print(f"extreme: full-scale, tied and edge chip sums, seed {arguments.seed + 1}")
    write_case(output, "extreme", arguments.seed + 1, None, extreme_frame(arguments.seed + 1))

    print(f"peaks: transform outputs at their limits, seed {arguments.seed + 2}")
    rng = np.random.default_rng(arguments.seed + 2)
    write_case(output, "peaks", arguments.seed + 2, np.stack([peak_symbol(rng, n) for n in range(SYMBOLS)]))


if __name__ == "__main__":
    main()
