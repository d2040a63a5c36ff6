#!/usr/bin/env python3
# ============================================================================
# echo_grid.py : LTF timing over a grid of two-path channels without noise
# ============================================================================
"""Two paths x(n) + a e^(j phi) x(n - d), scaled by 1 / sqrt(1 + a^2), at
level 200 and without noise (the 12-bit rounding only), through the
synchronizer model, one frame a channel, each channel on its own.

The grid takes every delay d from 1 to 30, the amplitudes that --amplitudes
gives, 16 phases phi = 2 pi k / 16 and three CFOs (-12, 0 and +9 kHz).
Each frame starts at a sample drawn from 180 to 579 (seed --seed), which
turns the carrier phase at the frame.

For each amplitude the table gives the frames whose LTF window lies outside
the span that the paths leave free (from d - 32 samples before the second
LTF symbol to its start), those of them early and late, those not at the
nominal place (ADVANCE samples before the symbol), the smallest correlation
magnitude at the first path's peak (LTF offset 160) and the largest one
from age SEARCH_START on ahead of it by three or more samples, the latter
both over all frames and over those with d of 5 or more (where the first
path's own rising edge is not mixed with the later path's).

Usage: echo_grid.py [--amplitudes A ...] [--workers N] [--seed S] [--model FILE]
--model runs another copy of the synchronizer model (for instance that of
an earlier release, written out with git show) in place of model/sync.py.
"""
import argparse
import importlib.util
import math
import pathlib
import sys
from multiprocessing import Pool

import numpy as np

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

import sync  # noqa: E402

MODEL = None
CFOS = (-12e3, 0.0, 9e3)
PHASES = 16


def _model(path):
    """model/sync.py, or the copy of the synchronizer model at path."""
    global sync
    if path:
        spec = importlib.util.spec_from_file_location("sync_copy", path)
        module = importlib.util.module_from_spec(spec)
        spec.loader.exec_module(module)
        sync = module


def _frame(job):
    delay, amplitude, phase_step, cfo, start, model = job
    _model(model)
    rng = np.random.default_rng(0)
    gain = amplitude * np.exp(2j * math.pi * phase_step / PHASES)
    frame_cfg = (1 << 3) | 2
    symbols = sync.symbol_count(frame_cfg)
    length = start + 960 + 160 * symbols + 300
    stream = sync.channel_stream(rng, length, [start], symbols, 200, cfo, 200, modulation=2,
                                 echo=(delay, gain), scaled=True)
    channel = sync.Channel()
    history = [(0, 0)] * (sync.CHANNELS * sync.HISTORY)
    cfg = sync.decode_cfg(sync.SYNC_CFG_RESET)
    peak_slot = start + 640 + 160
    window = None
    at_peak = None
    ahead = -1
    for number, (i, q) in enumerate(stream):
        if channel.mode == sync.MODE_WAIT:
            magnitude = sync.ltf_magnitude(channel)
            if number == peak_slot:
                at_peak = magnitude
            elif number <= peak_slot - 3 and channel.count >= sync.SEARCH_START:
                ahead = max(ahead, magnitude)
        waiting = channel.mode == sync.MODE_WAIT
        sync.process_sample(channel, history, 0, int(i), int(q), cfg, frame_cfg)
        if waiting and channel.mode == sync.MODE_LTF:
            window = number + 1 - (start + 640 + sync.STF_TO_WINDOW)
        if window is not None and number > peak_slot + 40:
            break
    return delay, amplitude, window, at_peak, ahead


def main():
    parser = argparse.ArgumentParser(description=__doc__,
                                     formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--amplitudes", type=float, nargs="+",
                        default=[0.5, 1.0, 1.5, 2.0, 2.5, 3.0, 3.5, 4.0])
    parser.add_argument("--workers", type=int, default=8)
    parser.add_argument("--seed", type=int, default=3)
    parser.add_argument("--model", default="", help="another copy of the synchronizer model")
    args = parser.parse_args()
    _model(args.model)
    rng = np.random.default_rng(args.seed)
    advance = sync.decode_cfg(sync.SYNC_CFG_RESET)["advance"]
    print(f"{'Amplitude':>9s} {'Frames':>7s} {'Outside':>8s} {'Early':>6s} {'Late':>5s} "
          f"{'Not nominal':>12s} {'Least first':>12s} {'Most ahead':>11s} {'Ahead, d>=5':>12s}")
    with Pool(args.workers) as pool:
        for amplitude in args.amplitudes:
            jobs = [(d, amplitude, k, cfo, int(rng.integers(180, 580)), args.model)
                    for d in range(1, 31) for k in range(PHASES) for cfo in CFOS]
            results = pool.map(_frame, jobs, chunksize=4)
            outside = [(d, w) for d, _, w, _, _ in results if w is None or not d - 32 <= w <= 0]
            early = sum(1 for _, w in outside if w is not None and w < 0)
            late = sum(1 for _, w in outside if w is not None and w > 0)
            off = sum(1 for _, _, w, _, _ in results if w != -advance)
            least = min(p for _, _, _, p, _ in results)
            most = max(a for _, _, _, _, a in results)
            most_far = max(a for d, _, _, _, a in results if d >= 5)
            print(f"{amplitude:9.2f} {len(results):7d} {len(outside):8d} {early:6d} {late:5d} "
                  f"{off:12d} {least:12d} {most:11d} {most_far:12d}", flush=True)


if __name__ == "__main__":
    main()
