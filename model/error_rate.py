#!/usr/bin/env python3
# Bit and frame error rates

import argparse
import time

import numpy as np

from channel import ChannelSettings, make_frame
from receiver import decode_frame
from turbo_code import INFO_BITS


def run_point(ebn0_db, frames, batch, seed):
    """Bit and frame errors after every iteration at one Eb/N0."""
    rng = np.random.default_rng([seed, int(round(ebn0_db * 100))])
    settings = ChannelSettings(ebn0_db=ebn0_db)
    bit_errors = 0
    frame_errors = 0
    done = 0
    while done < frames:
        count = min(batch, frames - done)
        info = rng.integers(0, 2, (count, INFO_BITS))
        frame, _ = make_frame(info, settings, rng)
        errors = (decode_frame(frame) != info).sum(axis=-1)
        bit_errors = bit_errors + errors.sum(axis=-1)
        frame_errors = frame_errors + (errors > 0).sum(axis=-1)
        done += count
    return bit_errors, frame_errors


def main():
    parser = argparse.ArgumentParser(description="Measure the decoder's bit and frame error rates.")
    parser.add_argument("--ebn0", type=float, nargs="+", default=[3.0, 4.0, 4.5, 5.0, 5.5, 6.0, 6.5, 7.0])
    parser.add_argument("--frames", type=int, default=1000)
    parser.add_argument("--batch", type=int, default=100)
    parser.add_argument("--seed", type=int, default=5505)
    arguments = parser.parse_args()

    print(f"seed {arguments.seed}, {arguments.frames} frames a point", flush=True)
    print(f"{'Eb/N0':>6} {'BER 1':>9} {'FER 1':>7} {'BER 6':>9} {'FER 6':>7} {'bit errors 1..6'}")
    for ebn0_db in arguments.ebn0:
        start = time.time()
        bit_errors, frame_errors = run_point(ebn0_db, arguments.frames, arguments.batch, arguments.seed)
        bits = arguments.frames * INFO_BITS
        print(f"{ebn0_db:6.1f} {bit_errors[0] / bits:9.2e} {frame_errors[0] / arguments.frames:7.3f}"
              f" {bit_errors[-1] / bits:9.2e} {frame_errors[-1] / arguments.frames:7.3f}"
              f" {' '.join(map(str, bit_errors))}  ({time.time() - start:.0f} s)", flush=True)


if __name__ == "__main__":
    main()
