#!/usr/bin/env python3
# Bit and frame error rates

import argparse
import time
from functools import partial
from multiprocessing import Pool

import numpy as np

from channel import ChannelSettings, make_frame
from receiver import decode_frame
from turbo_code import INFO_BITS


def run_point(ebn0_db, frames, batch, seed):
    """Bit and frame errors after every iteration at one Eb/N0, and the seconds taken."""
    start = time.time()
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
        if done % (10 * batch) == 0 and done < frames:
            print(f"  {ebn0_db:.1f} dB: {done} of {frames} frames, {frame_errors[-1]} in error after"
                  f" iteration 6", flush=True)
    return ebn0_db, bit_errors, frame_errors, time.time() - start


def main():
    parser = argparse.ArgumentParser(description="Measure the decoder's bit and frame error rates.")
    parser.add_argument("--ebn0", type=float, nargs="+", default=[4.0, 4.5, 5.0, 5.5, 6.0])
    parser.add_argument("--frames", type=int, default=12000)
    parser.add_argument("--batch", type=int, default=100)
    parser.add_argument("--seed", type=int, default=5505)
    parser.add_argument("--jobs", type=int, default=2, help="points run at once, one process each")
    arguments = parser.parse_args()

    print(f"seed {arguments.seed}, {arguments.frames} frames a point, {arguments.jobs} jobs", flush=True)
    point = partial(run_point, frames=arguments.frames, batch=arguments.batch, seed=arguments.seed)
    bits = arguments.frames * INFO_BITS
    rows = []
    with Pool(arguments.jobs) as pool:
        for ebn0_db, bit_errors, frame_errors, seconds in pool.imap(point, arguments.ebn0):
            print(f"  {ebn0_db:.1f} dB done in {seconds:.0f} s, bit errors by iteration"
                  f" {' '.join(map(str, bit_errors))}, frame errors {' '.join(map(str, frame_errors))}",
                  flush=True)
            rows.append((ebn0_db, bit_errors, frame_errors))

    print(f"{'Eb/N0':>6} {'BER 1':>9} {'FER 1':>8} {'BER 6':>9} {'FER 6':>8} {'frames in error 1..6'}")
    for ebn0_db, bit_errors, frame_errors in rows:
        print(f"{ebn0_db:6.1f} {bit_errors[0] / bits:9.2e} {frame_errors[0] / arguments.frames:8.4f}"
              f" {bit_errors[-1] / bits:9.2e} {frame_errors[-1] / arguments.frames:8.4f}"
              f" {' '.join(map(str, frame_errors))}", flush=True)


if __name__ == "__main__":
    main()
