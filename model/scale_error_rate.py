#!/usr/bin/env python3
# Frame error rate by extrinsic scale

import argparse
import math
import os
import time
from itertools import product
from multiprocessing import Pool

# Keep each process on one thread
for _name in ("OMP_NUM_THREADS", "OPENBLAS_NUM_THREADS", "MKL_NUM_THREADS"):
    os.environ[_name] = "1"

import numpy as np  # noqa: E402

from channel import ChannelSettings, make_frame  # noqa: E402
from receiver import EXTRINSIC_EIGHTHS, decode_frame  # noqa: E402
from turbo_code import INFO_BITS  # noqa: E402

# Normal quantile of a two-sided 95% interval
Z_95 = 1.959964


def wilson(errors, frames):
    """Wilson score interval of a rate at 95%."""
    rate = errors / frames
    spread = Z_95 * math.sqrt(rate * (1 - rate) / frames + Z_95 ** 2 / (4 * frames ** 2))
    centre = rate + Z_95 ** 2 / (2 * frames)
    scale = 1 + Z_95 ** 2 / frames
    return max(0.0, (centre - spread) / scale), min(1.0, (centre + spread) / scale)


def run_point(point, frames, batch, seed):
    """Frame and bit errors after the last iteration for one Eb/N0 and scale value.

    Every scale value decodes the same frames at a given Eb/N0, because the
    frames are drawn from the seed and the Eb/N0 alone.
    """
    ebn0_db, scale = point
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
        errors = (decode_frame(frame, scale=scale)[-1] != info).sum(axis=-1)
        bit_errors += int(errors.sum())
        frame_errors += int((errors > 0).sum())
        done += count
        if done % (50 * batch) == 0 and done < frames:
            print(f"  {ebn0_db:.2f} dB, scale {scale}: {done} of {frames} frames, {frame_errors} in error",
                  flush=True)
    return ebn0_db, scale, bit_errors, frame_errors, time.time() - start


def main():
    parser = argparse.ArgumentParser(description="Measure the frame error rate of every extrinsic scale value.")
    parser.add_argument("--ebn0", type=float, nargs="+", default=[4.25, 4.75])
    parser.add_argument("--scales", type=int, nargs="+", default=[0, 1, 2, 3])
    parser.add_argument("--frames", type=int, default=60000)
    parser.add_argument("--batch", type=int, default=100)
    parser.add_argument("--seed", type=int, default=5505)
    parser.add_argument("--jobs", type=int, default=4, help="points run at once, one process each")
    arguments = parser.parse_args()

    start = time.time()
    points = list(product(arguments.ebn0, arguments.scales))
    print(f"seed {arguments.seed}, {arguments.frames} frames a point, {len(points)} points, "
          f"{arguments.jobs} jobs", flush=True)
    rows = []
    with Pool(arguments.jobs) as pool:
        jobs = [pool.apply_async(run_point, (point, arguments.frames, arguments.batch, arguments.seed))
                for point in points]
        for job in jobs:
            ebn0_db, scale, bit_errors, frame_errors, seconds = job.get()
            print(f"  {ebn0_db:.2f} dB, scale {scale} done in {seconds:.0f} s: {frame_errors} frames and "
                  f"{bit_errors} bits in error", flush=True)
            rows.append((ebn0_db, scale, bit_errors, frame_errors))

    bits = arguments.frames * INFO_BITS
    print(f"{'Eb/N0':>6} {'scale':>5} {'k/8':>4} {'frames':>7} {'errors':>6} {'FER':>9} "
          f"{'95% Wilson interval':>21} {'BER':>9}")
    for ebn0_db, scale, bit_errors, frame_errors in rows:
        low, high = wilson(frame_errors, arguments.frames)
        print(f"{ebn0_db:6.2f} {scale:5d} {EXTRINSIC_EIGHTHS[scale]:4d} {arguments.frames:7d} {frame_errors:6d} "
              f"{frame_errors / arguments.frames:9.2e} {low:10.2e} {high:10.2e} {bit_errors / bits:9.2e}")
    print(f"done in {time.time() - start:.0f} s", flush=True)


if __name__ == "__main__":
    main()
